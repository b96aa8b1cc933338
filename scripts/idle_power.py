#!/usr/bin/env python3
"""Idle standard-cell power against full load, per level and for the whole, over start-state seeds."""

import argparse
import re
import sys
from pathlib import Path

LIMIT = 0.15
GATED_LIMIT = 0.90
NUMBER = r"([-+0-9.eE]+)"
ROW = re.compile(rf"^(\w+)\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}%$")
GROUP_ROW = re.compile(rf"^(\S+)\s+(\w+)\s+(\d+)\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}$")
ANNOTATION = re.compile(r"^(\w+)\s+(\d+)$")
CLOCK = re.compile(r"^CLOCK clk_period=([0-9.]+) axi_clk_period=([0-9.]+)$")
PARASITICS = re.compile(r"^PARASITICS unannotated=(\d+) partial=(\d+) ties_or_unloaded=(\d+) loaded_unannotated=(\d+)")
GATED = re.compile(r"^(\S+): (\d+) of (\d+) flip-flops behind a clock gate")
STANDARD = {"Sequential", "Combinational", "Clock"}
EXCLUDED = {"Macro", "Pad"}
LEVELS = {"tile": "tiles", "top": "top"}
PARTS = {
    "synthesized_gate": "synthesized gates",
    "unit_gate": "unit and root gates",
    "tree_synthesized": "tree behind a synthesized gate",
    "tree_unit": "tree behind a unit or root gate only",
    "tree_free": "tree on the free clock",
    "register": "registers",
    "hold_buffer": "hold buffers",
    "logic": "other logic",
}
KINDS = set(PARTS) | {"macro"}


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def read_lines(path, what):
    source = Path(path)
    if not source.is_file():
        fail(f"{what} {path} does not exist")
    return source.read_text(errors="replace").splitlines()


def power_report(path):
    """Standard-cell power of one report, after checking its inputs, clocks, parasitics and activity."""
    lines = read_lines(path, "power report")
    inputs = next((line for line in lines if line.startswith("INPUT ")), None)
    if inputs is None:
        fail(f"{path}: no INPUT line")

    clock = next((match for line in lines if (match := CLOCK.match(line))), None)
    if clock is None:
        fail(f"{path}: no CLOCK line")
    core, axi = float(clock.group(1)), float(clock.group(2))
    if core <= 0 or abs(axi - 2 * core) > 0.001 * core:
        fail(f"{path}: axi_clk period {axi} is not twice the clk period {core}")

    parasitics = next((match for line in lines if (match := PARASITICS.match(line))), None)
    if parasitics is None:
        fail(f"{path}: no PARASITICS line")
    if int(parasitics.group(2)) or int(parasitics.group(4)):
        fail(f"{path}: parasitics missing on loaded drivers: {parasitics.group(0)}")

    try:
        start = next(i for i, line in enumerate(lines) if line.split()[:1] == ["Group"])
    except StopIteration:
        fail(f"{path}: no power table")
    groups = {}
    end = None
    for number, line in enumerate(lines[start + 2:], start + 3):
        if not line.strip() or set(line.strip()) == {"-"}:
            continue
        match = ROW.match(line.strip())
        if not match:
            fail(f"{path}:{number}: unparsed line: {line}")
        name = match.group(1)
        groups[name] = float(match.group(5))
        if name == "Total":
            end = number
            break
        if name not in STANDARD | EXCLUDED:
            fail(f"{path}:{number}: unknown power group {name}")
    missing = (STANDARD | EXCLUDED | {"Total"}) - set(groups)
    if missing:
        fail(f"{path}: power table lacks {', '.join(sorted(missing))}")

    # A pin that the activity file misses would take the reader's default rate and hide an idle fault.
    annotation = {}
    for line in lines[end:]:
        if match := ANNOTATION.match(line.strip()):
            annotation[match.group(1)] = int(match.group(2))
    if "unannotated" not in annotation or "saif" not in annotation:
        fail(f"{path}: no activity annotation report for a SAIF file")
    pins = sum(annotation.values())
    if annotation["saif"] == 0 or annotation["unannotated"] != 0:
        fail(f"{path}: the activity file annotates {annotation['saif']} of {pins} pins")

    standard = sum(groups[name] for name in STANDARD)
    remainder = groups["Total"] - sum(groups[name] for name in EXCLUDED)
    if abs(standard - remainder) > 0.01 * max(abs(groups["Total"]), 1e-15):
        fail(f"{path}: groups add up to {standard:.3e} W, the total without macros to {remainder:.3e} W")
    return {"inputs": inputs, "standard": standard, "pins": pins, "groups": groups}


def group_table(path):
    """Cells and power (internal, switching, leakage, total) of each group and part of one group report."""
    lines = read_lines(path, "group report")
    if not lines or lines[0].split()[:3] != ["group", "kind", "cells"]:
        fail(f"{path}: no group header")
    table = {}
    for number, line in enumerate(lines[1:], 2):
        match = GROUP_ROW.match(line.strip())
        if not match:
            fail(f"{path}:{number}: unparsed line: {line}")
        group, kind = match.group(1), match.group(2)
        if kind not in KINDS:
            fail(f"{path}:{number}: unknown part {kind}")
        if kind in table.get(group, {}):
            fail(f"{path}:{number}: a second row of {group} {kind}")
        table.setdefault(group, {})[kind] = (int(match.group(3)), *(float(match.group(n)) for n in range(4, 8)))
    for level in LEVELS:
        missing = KINDS - set(table.get(level, {}))
        if missing:
            fail(f"{path}: {level} lacks the parts {', '.join(sorted(missing))}")
    return table


def level_power(path, standard):
    """Standard-cell power of the top's own cells and of the tiles, from the per-cell groups."""
    table = group_table(path)
    levels = {level: sum(row[4] for kind, row in table[level].items() if kind != "macro") for level in LEVELS}
    if not all(levels.values()):
        fail(f"{path}: no standard cells counted for {[name for name, value in levels.items() if not value]}")
    whole = sum(levels.values())
    if abs(whole - standard) > 0.01 * standard:
        fail(f"{path}: levels add up to {whole:.3e} W, the report's standard cells to {standard:.3e} W")
    levels["whole"] = whole
    return levels


def breakdown(load_path, idle_path):
    """Cells and power of each part by level, full load beside idle, in mW."""
    runs = (group_table(load_path), group_table(idle_path))
    heading = " ".join(f"{name:>9s}" for name in ("internal", "switching", "leakage", "total"))
    lines = [f"{'':54s}{'full load':^39s}   {'idle':^39s}".rstrip(),
             f"{'level':6s} {'part':36s} {'cells':>7s}   {heading}   {heading}"]

    def line(level, label, cells, powers):
        values = "   ".join(" ".join(f"{1e3 * value:9.3f}" for value in run) for run in powers)
        return f"{LEVELS.get(level, level):6s} {label:36s} {cells:7d}   {values}"

    for level in ("tile", "top", "whole"):
        members = list(LEVELS) if level == "whole" else [level]
        total_cells = 0
        totals = [[0.0] * 4 for _ in runs]
        for part, label in PARTS.items():
            counts = [sum(run[member][part][0] for member in members) for run in runs]
            if counts[0] != counts[1]:
                fail(f"{level} {part}: {counts[0]} cells at full load, {counts[1]} idle")
            powers = [[sum(run[member][part][column] for member in members) for column in range(1, 5)] for run in runs]
            lines.append(line(level, label, counts[0], powers))
            total_cells += counts[0]
            totals = [[a + b for a, b in zip(total, power)] for total, power in zip(totals, powers)]
        lines.append(line(level, "standard cells", total_cells, totals))
    return lines


def gated_share(level, path, limit):
    lines = read_lines(path, f"gated-flop log of {level}")
    match = next((match for line in lines if (match := GATED.match(line))), None)
    if match is None:
        fail(f"{path}: no gated-flop count")
    gated, total = int(match.group(2)), int(match.group(3))
    if total == 0:
        fail(f"{path}: no flip-flops counted")
    if gated / total < limit:
        fail(f"{level}: {gated} of {total} flip-flops gated ({100 * gated / total:.2f}%), below {100 * limit:.0f}%")
    return gated, total


def pair(text, what):
    name, separator, path = text.partition("=")
    if not separator or not name or not path:
        fail(f"unparsed {what} argument {text}: give NAME=PATH")
    return name, path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", action="append", required=True,
                        help="SEED=FOLDER holding workload.rpt, idle.rpt, workload.groups and idle.groups")
    parser.add_argument("--gated", action="append", required=True, help="LEVEL=LOG of the gated-flop script")
    parser.add_argument("--limit", type=float, default=LIMIT)
    parser.add_argument("--gated-limit", type=float, default=GATED_LIMIT)
    arguments = parser.parse_args()

    shares = {}
    inputs = set()
    tables = {}
    print(f"{'seed':>4s} {'level':6s} {'full load (mW)':>15s} {'idle (mW)':>10s} {'idle share':>11s}")
    for text in arguments.seed:
        seed, folder = pair(text, "--seed")
        folder = Path(folder)
        load = power_report(folder / "workload.rpt")
        idle = power_report(folder / "idle.rpt")
        inputs.update({load["inputs"].split(" activity=")[0], idle["inputs"].split(" activity=")[0]})
        load_levels = level_power(folder / "workload.groups", load["standard"])
        idle_levels = level_power(folder / "idle.groups", idle["standard"])
        for level in ("tile", "top", "whole"):
            share = idle_levels[level] / load_levels[level]
            shares.setdefault(level, []).append(share)
            print(f"{seed:>4s} {LEVELS.get(level, level):6s} {1e3 * load_levels[level]:15.2f} "
                  f"{1e3 * idle_levels[level]:10.3f} {100 * share:10.2f}%")
        print(f"     seed {seed}: {load['pins']} pins annotated in both runs")
        tables[seed] = breakdown(folder / "workload.groups", folder / "idle.groups")
    if len(inputs) != 1:
        fail(f"the reports were made from different netlists or parasitics: {sorted(inputs)}")

    if len(arguments.seed) > 1:
        for level, values in shares.items():
            print(f"spread of the {LEVELS.get(level, level)} idle share over {len(values)} seeds: "
                  f"{100 * min(values):.3f}% to {100 * max(values):.3f}% ({100 * (max(values) - min(values)):.3f} points)")

    for seed, lines in tables.items():
        print(f"seed {seed}: standard-cell power by part (mW)")
        for line in lines:
            print(f"  {line}")

    for text in arguments.gated:
        level, path = pair(text, "--gated")
        gated, total = gated_share(level, path, arguments.gated_limit)
        print(f"gated flops, {level}: {gated} of {total} ({100 * gated / total:.2f}%)")

    worst = max(shares["whole"])
    if worst > arguments.limit:
        fail(f"idle standard-cell power is up to {100 * worst:.2f}% of full load, above {100 * arguments.limit:.0f}%")
    seeds = f"{len(arguments.seed)} seed" + ("s" if len(arguments.seed) > 1 else "")
    print(f"PASS: idle standard-cell power at most {100 * worst:.2f}% of full load over {seeds} "
          f"(limit {100 * arguments.limit:.0f}%), every level's flops at least "
          f"{100 * arguments.gated_limit:.0f}% gated")


if __name__ == "__main__":
    main()
