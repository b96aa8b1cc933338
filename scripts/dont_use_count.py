#!/usr/bin/env python3
"""Cells of the layout's don't-use list in gate-level netlists."""

import argparse
import os
import fnmatch
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, os.path.dirname(__file__))
from gate_netlist import NetlistError, fail, load_design

# Listed cells that are still let in: cell pattern, instance name (None for
# any), label and reason. The flow sets the list before every step but hold
# repair, so a hold buffer can only come from there, new or resized from a
# buffer, or from the top's scan-enable delay. Likewise the Vt step alone
# takes SLVT off the list, so a level's SLVT cells are that step's, hold
# buffers among them, and it may hold no more of them than its last Vt step
# left. The first exception that matches a cell is taken.
EXCEPTIONS = [
    ("*_ASAP7_75t_SL", None, "Vt step",
     "SLVT cells of a speed grade's layout, which only its Vt step places, by changing the threshold of "
     "cells on the paths that miss; no more of them than the step's last report of its level"),
    ("HB*xp67_ASAP7_75t_*", None, "hold buffer",
     "hold buffers, let in for hold repair alone, where one gives more delay than BUFx2 at a third "
     "of its leakage or less, and as the top's two delay cells at the scan_en port"),
    ("ICGx1_ASAP7_75t_L", r"u_root_gate\.u_icg", "tile root gate",
     "the tile's root clock gate, put in LVT by the tile's clock-tree script for its enable's setup time"),
    ("FILLER*", None, "fill",
     "fill cells, physical only and never in a Verilog netlist"),
]
VT_STEP_LABEL = "Vt step"
VT_STEP_LINE = re.compile(r"^Vt step .*: setup slack \S+ ps after, (\d+) of (\d+) cells in SLVT")


def vt_step_cells(folder):
    """SLVT cells of a level after its last Vt step, from the layout's logs in stage order, or 0 without one."""
    logs = sorted(Path(folder).rglob("*.log"), key=lambda log: log.name)
    if not logs:
        raise NetlistError(f"no layout logs in {folder}")
    last = 0
    for log in logs:
        for line in log.read_text(errors="replace").splitlines():
            if match := VT_STEP_LINE.match(line):
                last = int(match.group(1))
    return last


def exception_of(cell, instance):
    name = instance.rsplit("/", 1)[-1]
    for pattern, instance_pattern, label, _ in EXCEPTIONS:
        if fnmatch.fnmatchcase(cell, pattern) and (instance_pattern is None or re.fullmatch(instance_pattern, name)):
            return label
    return None


def count_level(level, path, patterns, vt_step_limit):
    """Print one netlist's don't-use cells by pattern and return the instances refused, by cell."""
    design = load_design([path])
    if not design.cells:
        raise NetlistError(f"{path} has no cell instances")
    print(f"{level} ({path}): {len(design.cells)} instances of {len({cell for _, cell, _ in design.cells})} cells")

    verdicts = Counter((cell, exception_of(cell, instance)) for instance, cell, _ in design.cells)
    for pattern in patterns:
        rows = {key: count for key, count in verdicts.items() if fnmatch.fnmatchcase(key[0], pattern)}
        total = sum(rows.values())
        refused_here = sum(count for (_, label), count in rows.items() if label is None)
        print(f"  {pattern}: {total} instances, {refused_here} refused")
        for (cell, label), count in sorted(rows.items(), key=lambda row: (-row[1], row[0][0])):
            print(f"    {cell:28s} {count:7d}  {'let in: ' + label if label else 'REFUSED'}")

    # A cell under two patterns is counted once here.
    listed = {key: count for key, count in verdicts.items()
              if any(fnmatch.fnmatchcase(key[0], pattern) for pattern in patterns)}
    refused = Counter({cell: count for (cell, label), count in listed.items() if label is None})
    let_in = sum(count for (_, label), count in listed.items() if label)
    vt_step = sum(count for (_, label), count in listed.items() if label == VT_STEP_LABEL)
    if vt_step:
        print(f"  {level}: {vt_step} SLVT cells, {vt_step_limit} after the last Vt step")
        if vt_step > vt_step_limit:
            refused[f"SLVT cells beyond the Vt step's {vt_step_limit}"] = vt_step - vt_step_limit
    print(f"  {level}: {sum(refused.values())} instances of {len(refused)} refused cells, {let_in} let in")
    return refused


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patterns", required=True, help="the don't-use list, patterns separated by spaces")
    parser.add_argument("--netlist", action="append", required=True, metavar="LEVEL=FILE")
    parser.add_argument("--vt-step-logs", action="append", default=[], metavar="LEVEL=FOLDER",
                        help="layout logs of a level whose Vt step may place SLVT cells")
    arguments = parser.parse_args()

    patterns = arguments.patterns.split()
    if not patterns:
        fail("the don't-use list is empty")

    levels = []
    for entry in arguments.netlist:
        level, separator, path = entry.partition("=")
        if not separator or not level or not path:
            fail(f"--netlist {entry} is not LEVEL=FILE")
        levels.append((level, path))

    vt_step_logs = {}
    for entry in arguments.vt_step_logs:
        level, separator, folder = entry.partition("=")
        if not separator or not level or not folder:
            fail(f"--vt-step-logs {entry} is not LEVEL=FOLDER")
        vt_step_logs[level] = folder

    print("Let in although listed:")
    for pattern, instance_pattern, label, reason in EXCEPTIONS:
        instances = f", instances {instance_pattern}" if instance_pattern else ""
        print(f"  {label} ({pattern}{instances}): {reason}")

    misses = []
    for level, path in levels:
        try:
            vt_step_limit = vt_step_cells(vt_step_logs[level]) if level in vt_step_logs else 0
            refused = count_level(level, path, patterns, vt_step_limit)
        except (NetlistError, OSError, UnicodeDecodeError) as error:
            fail(f"{level}: {error}")
        if refused:
            misses.append(f"{level} {sum(refused.values())} instances of {len(refused)} cells")

    if misses:
        fail("refused don't-use cells in " + ", ".join(misses))
    print(f"PASS: no refused don't-use cell in {', '.join(level for level, _ in levels)}")


if __name__ == "__main__":
    main()
