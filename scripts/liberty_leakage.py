#!/usr/bin/env python3
"""State-averaged leakage of Liberty cells, in nW."""

import argparse
import gzip
import re
import sys
from pathlib import Path

CELL = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{')
GROUP = re.compile(r'^\s*leakage_power\s*\(\s*\)\s*\{')
VALUE = re.compile(r'^\s*value\s*:\s*"?([-+0-9.eE]+)"?\s*;')
WHEN = re.compile(r'^\s*when\s*:\s*"([^"]*)"\s*;')
UNIT = re.compile(r'^\s*leakage_power_unit\s*:\s*"?([0-9.]+)\s*([munpf]?)W"?\s*;')
SCALE_TO_NW = {"": 1e9, "m": 1e6, "u": 1e3, "n": 1.0, "p": 1e-3, "f": 1e-6}


def open_text(path):
    path = Path(path)
    if path.suffix == ".gz":
        return gzip.open(path, "rt", errors="replace")
    return path.open(errors="replace")


def read_library(path):
    """Return {cell: nW}, each cell's leakage_power groups averaged over their when states.

    The groups of one state are summed over their supply pins first. A cell
    with no state-dependent group takes its groups without a when."""
    scale = None
    cells = {}
    cell = None
    depth = 0
    cell_depth = None
    group = None
    with open_text(path) as handle:
        for line in handle:
            if scale is None and (match := UNIT.match(line)):
                scale = float(match.group(1)) * SCALE_TO_NW[match.group(2)]
            if cell is None and (match := CELL.match(line)):
                cell = match.group(1)
                cell_depth = depth
                states = {}
            elif cell is not None and group is None and depth == cell_depth + 1 and GROUP.match(line):
                group = {"value": None, "when": None, "depth": depth}
            elif group is not None:
                if match := VALUE.match(line):
                    group["value"] = float(match.group(1))
                elif match := WHEN.match(line):
                    group["when"] = match.group(1)
            depth += line.count("{") - line.count("}")
            if group is not None and depth == group["depth"]:
                if group["value"] is None:
                    raise ValueError(f"{path}: leakage_power group of {cell} without a value")
                states[group["when"]] = states.get(group["when"], 0.0) + group["value"]
                group = None
            if cell is not None and depth == cell_depth:
                conditional = [value for when, value in states.items() if when is not None]
                if conditional:
                    cells[cell] = sum(conditional) / len(conditional)
                elif None in states:
                    cells[cell] = states[None]
                cell = None
    if scale is None:
        raise ValueError(f"{path}: no leakage_power_unit")
    return {name: value * scale for name, value in cells.items()}


def read_libraries(paths):
    cells = {}
    for path in paths:
        cells.update(read_library(path))
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("libraries", nargs="+", help="Liberty files, plain or gzipped")
    parser.add_argument("--cell", action="append", default=[], help="cells to print (default: all)")
    arguments = parser.parse_args()
    cells = read_libraries(arguments.libraries)
    names = arguments.cell or sorted(cells)
    missing = [name for name in names if name not in cells]
    if missing:
        print(f"FAIL: no leakage for {', '.join(missing)}")
        sys.exit(1)
    for name in names:
        print(f"{name} {cells[name]:.4g}")


if __name__ == "__main__":
    main()
