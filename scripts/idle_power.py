#!/usr/bin/env python3
"""Idle standard-cell power against full-load standard-cell power, from two power reports."""

import argparse
import re
import sys
from pathlib import Path

LIMIT = 0.15
NUMBER = r"([-+0-9.eE]+)"
ROW = re.compile(rf"^(\w+)\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}%$")
ANNOTATION = re.compile(r"^(\w+)\s+(\d+)$")
UNANNOTATED_LIMIT = 0.05
STANDARD = {"Sequential", "Combinational", "Clock"}
EXCLUDED = {"Macro", "Pad"}


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def standard_cell_power(path):
    report = Path(path)
    if not report.is_file():
        fail(f"power report {path} does not exist")
    lines = report.read_text(errors="replace").splitlines()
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
            if groups.get("Total") is not None:
                break
            fail(f"{path}:{number}: unparsed line: {line}")
        name = match.group(1)
        try:
            groups[name] = float(match.group(5))
        except ValueError:
            fail(f"{path}:{number}: unparsed number in: {line}")
        if name == "Total":
            end = number
            break
        if name not in STANDARD | EXCLUDED:
            fail(f"{path}:{number}: unknown power group {name}")

    missing = (STANDARD | EXCLUDED | {"Total"}) - set(groups)
    if missing:
        fail(f"{path}: power table lacks {', '.join(sorted(missing))}")
    # Pins that the activity file does not reach would get default activity and hide an idle fault.
    annotation = {}
    for line in lines[end:]:
        if match := ANNOTATION.match(line.strip()):
            annotation[match.group(1)] = int(match.group(2))
    if "unannotated" not in annotation:
        fail(f"{path}: no activity annotation report")
    annotated = sum(count for source, count in annotation.items() if source in ("vcd", "saif"))
    pins = sum(annotation.values())
    if annotated == 0 or annotation["unannotated"] > UNANNOTATED_LIMIT * pins:
        fail(f"{path}: the activity file annotates {annotated} of {pins} pins")
    print(f"{path}: activity annotated on {annotated} of {pins} pins")

    standard = sum(groups[name] for name in STANDARD)
    remainder = groups["Total"] - sum(groups[name] for name in EXCLUDED)
    if abs(standard - remainder) > 0.01 * max(abs(groups["Total"]), 1e-15):
        fail(f"{path}: groups add up to {standard:.3e} W, the total without macros to {remainder:.3e} W")
    return standard, groups


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--load", required=True, help="report_power under the full-load activity")
    parser.add_argument("--idle", required=True, help="report_power under the idle activity")
    parser.add_argument("--limit", type=float, default=LIMIT)
    arguments = parser.parse_args()

    load, load_groups = standard_cell_power(arguments.load)
    idle, idle_groups = standard_cell_power(arguments.idle)
    if load <= 0.0:
        fail(f"{arguments.load}: full-load standard-cell power is {load:.3e} W")

    print(f"{'group':14s} {'full load (W)':>14s} {'idle (W)':>12s}")
    for name in ("Sequential", "Combinational", "Clock", "Macro"):
        print(f"{name:14s} {load_groups[name]:14.3e} {idle_groups[name]:12.3e}")
    share = idle / load
    print(f"standard cells: full load {load:.3e} W, idle {idle:.3e} W, idle share {100 * share:.2f}%")
    if share > arguments.limit:
        fail(f"idle standard-cell power is {100 * share:.2f}% of full load, above {100 * arguments.limit:.0f}%")
    print(f"PASS: idle standard-cell power {100 * share:.2f}% of full load (limit {100 * arguments.limit:.0f}%)")


if __name__ == "__main__":
    main()
