#!/usr/bin/env python3
"""Share of SLVT cells in one level's netlist."""

import argparse
import sys
from collections import Counter

sys.path.insert(0, __import__("os").path.dirname(__file__))
from gate_netlist import NetlistError, fail, is_physical_only, kit_flavour, load_design

LIMIT = 0.25
NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--top")
    parser.add_argument("--partition", action="append", default=[],
                        help="module hardened on its own and left out of this level's count")
    parser.add_argument("--limit", type=float, default=LIMIT)
    parser.add_argument("--aim", type=float, help="share that the level aims at, reported but not enforced")
    parser.add_argument("--level", help="name of the level in the lines printed (default the top module)")
    arguments = parser.parse_args()

    try:
        design = load_design(arguments.netlists, arguments.top, arguments.partition)
    except (NetlistError, OSError) as error:
        fail(str(error))

    flavours = Counter()
    skipped = Counter()
    for _, cell, _ in design.cells:
        flavour = kit_flavour(cell)
        if "_ASAP7_75t_" in cell and flavour is None:
            fail(f"cell {cell} has no known threshold flavour")
        if flavour is None:
            skipped[cell] += 1
        elif is_physical_only(cell):
            skipped["fill, tap and decap"] += 1
        else:
            flavours[flavour] += 1

    total = sum(flavours.values())
    level = arguments.level or design.top
    if total == 0:
        fail(f"no standard cells found in {level}")
    print(f"{level}: {total} standard cells")
    for flavour in ("R", "L", "SL", "SRAM"):
        print(f"  {NAMES[flavour]:5s} {flavours[flavour]:8d}  {100.0 * flavours[flavour] / total:6.2f}%")
    for cell, count in sorted(skipped.items()):
        print(f"  not counted: {count} x {cell}")

    share = flavours["SL"] / total
    if arguments.aim is not None:
        verdict = "within" if share <= arguments.aim else "above"
        print(f"  SLVT share {100 * share:.2f}%, {verdict} the aim of {100 * arguments.aim:g}%")
    if share > arguments.limit:
        fail(f"{level}: SLVT share {100 * share:.2f}% exceeds {100 * arguments.limit:.0f}%")
    print(f"PASS: {level}: SLVT share {100 * share:.2f}% (limit {100 * arguments.limit:.0f}%)")


if __name__ == "__main__":
    main()
