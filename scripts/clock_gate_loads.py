#!/usr/bin/env python3
"""Largest load that each clock gate drives within a slew aim, from the gates' Liberty tables."""

import argparse
import gzip
import re
import sys

import numpy


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def read_library(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as stream:
        return stream.read()


def cell_text(library, cell):
    start = library.find(f"cell ({cell})")
    if start < 0:
        fail(f"no cell {cell} in the library")
    end = library.find("\n  cell (", start + 1)
    return library[start:end if end > 0 else len(library)]


def table(text, kind):
    match = re.search(kind + r'\s*\(\w+\)\s*\{\s*index_1\s*\("([^"]+)"\);\s*index_2\s*\("([^"]+)"\);'
                      r'\s*values\s*\(([^;]+)\);', text)
    if not match:
        fail(f"no {kind} table")
    slews = numpy.array([float(value) for value in match.group(1).split(",")])
    loads = numpy.array([float(value) for value in match.group(2).split(",")])
    values = numpy.array([[float(value) for value in row.split(",")]
                          for row in re.findall(r'"([^"]+)"', match.group(3))])
    return slews, loads, values


def output_slew(tables, input_slew, load):
    slews, loads, values = tables
    column = [numpy.interp(load, loads, row) for row in values]
    return numpy.interp(input_slew, slews, column)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib", required=True, help="Liberty file of the gates at the corner of the aim")
    parser.add_argument("--aim", type=float, required=True, help="slew aim at the registers, ps")
    parser.add_argument("--input-slew", type=float, required=True, help="slew at the gates' clock pins, ps")
    parser.add_argument("cells", nargs="+")
    arguments = parser.parse_args()

    library = read_library(arguments.lib)
    row = []
    for cell in arguments.cells:
        text = cell_text(library, cell)
        pin = text.find("pin (GCLK)")
        if pin < 0:
            fail(f"{cell} has no GCLK pin")
        tables = table(text[pin:], "rise_transition")
        loads = numpy.linspace(0.1, tables[1][-1], 4000)
        within = [load for load in loads if output_slew(tables, arguments.input_slew, load) <= arguments.aim]
        if not within:
            fail(f"{cell} drives no load within {arguments.aim} ps")
        row.append(f"{cell} {max(within):.1f}")
    print(" ".join(row))


if __name__ == "__main__":
    main()
