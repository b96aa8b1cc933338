#!/usr/bin/env python3
"""Judge the clock network reports of the routed levels: root gate delay and slew at the registers."""

import argparse
import re
import sys
from pathlib import Path

NUMBER = r"(-?\d+(?:\.\d+)?)"
LINES = {
    "CLOCK": re.compile(r"^CLOCK level=(\w+) corner=(\w+) spef=\S+$"),
    "PARASITICS": re.compile(r"^PARASITICS unannotated=(\d+) partial=(\d+) ties_or_unloaded=(\d+) "
                             r"loaded_unannotated=(\d+)$"),
    "REGISTERS": re.compile(r"^REGISTERS flops=(\d+) macros=(\d+) unclocked=(\d+)$"),
    "ARRIVAL": re.compile(rf"^ARRIVAL earliest_ps={NUMBER} latest_ps={NUMBER} mean_ps={NUMBER}$"),
    "SLEW": re.compile(rf"^SLEW worst_ps={NUMBER} mean_ps={NUMBER} registers=(\d+) worst=(\S+)$"),
    "ROOT": re.compile(rf"^ROOT (?:none|gate=(\S+) clock_pin_ps={NUMBER} mean_ps={NUMBER} delay_ps={NUMBER})$"),
    "END": re.compile(r"^END$"),
}


def read(path):
    """Return (session, figures, faults) of one report."""
    figures = {}
    faults = []
    seen = {}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        return None, figures, [f"{path}: {error}"]
    for number, line in enumerate(lines, 1):
        key = line.split(" ", 1)[0]
        match = LINES[key].match(line) if key in LINES else None
        if not match:
            faults.append(f"{path}:{number}: unparsed line: {line}")
            continue
        seen[key] = seen.get(key, 0) + 1
        if key == "CLOCK":
            figures["level"], figures["corner"] = match.groups()
        elif key == "PARASITICS" and int(match.group(4)):
            faults.append(f"{path}: {match.group(4)} loaded drivers without parasitics")
        elif key == "REGISTERS":
            flops, macros, unclocked = (int(value) for value in match.groups())
            figures["registers"] = flops + macros
            if flops == 0:
                faults.append(f"{path}: no flop with a clock")
            if unclocked:
                faults.append(f"{path}: {unclocked} register clock pins without a clock")
        elif key == "ARRIVAL":
            figures["earliest"], figures["latest"], figures["mean"] = (float(value) for value in match.groups())
        elif key == "SLEW":
            figures["slew worst"] = float(match.group(1))
            figures["slew mean"] = float(match.group(2))
            figures["slew pin"] = match.group(4)
            if "registers" in figures and int(match.group(3)) != figures["registers"]:
                faults.append(f"{path}: the slew covers {match.group(3)} of {figures['registers']} registers")
        elif key == "ROOT" and match.group(1):
            figures["root gate"] = match.group(1)
            figures["root delay"] = float(match.group(4))
    for key in LINES:
        if seen.get(key, 0) != 1:
            faults.append(f"{path}: {seen.get(key, 0)} {key} lines, expected 1")
    if lines and lines[-1] != "END":
        faults.append(f"{path}: the report does not end with END")
    session = f"{figures['level']}.{figures['corner']}" if "level" in figures else None
    return session, figures, faults


def by_corner(text):
    corner, _, value = text.partition("=")
    try:
        return corner, float(value)
    except ValueError:
        raise argparse.ArgumentTypeError(f"expected CORNER=PS, not {text}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+")
    parser.add_argument("--require", action="append", default=[], help="LEVEL.CORNER that must be among the reports")
    parser.add_argument("--root", action="append", default=[], help="level that must report its root gate")
    parser.add_argument("--root-delay-max", type=by_corner, action="append", default=[],
                        help="CORNER=PS, most delay from the root gate's clock pin to the registers' mean arrival")
    parser.add_argument("--slew-max", type=by_corner, action="append", default=[],
                        help="CORNER=PS, most clock slew at any register")
    arguments = parser.parse_args()
    root_delay_max = dict(arguments.root_delay_max)
    slew_max = dict(arguments.slew_max)

    faults = []
    sessions = {}
    for path in arguments.reports:
        session, figures, found = read(path)
        faults += found
        if session in sessions:
            faults.append(f"{path}: a second report of {session}")
        elif session:
            sessions[session] = figures

    print(f"{'level':<16} {'corner':<8} {'registers':>9} {'root delay':>10} {'slew worst':>10} {'slew mean':>9}"
          "  arrival earliest to latest (mean), worst slew at")
    for session, figures in sessions.items():
        root = f"{figures['root delay']:.1f}" if "root delay" in figures else "-"
        print(f"{figures['level']:<16} {figures['corner']:<8} {figures.get('registers', 0):>9} {root:>10} "
              f"{figures.get('slew worst', float('nan')):>10.1f} {figures.get('slew mean', float('nan')):>9.1f}  "
              f"{figures.get('earliest', float('nan')):.1f} to {figures.get('latest', float('nan')):.1f} "
              f"({figures.get('mean', float('nan')):.1f}) ps, {figures.get('slew pin', '-')}")
        level, corner = figures["level"], figures["corner"]
        if level in arguments.root and "root delay" not in figures:
            faults.append(f"{session}: no root gate delay")
        if "root delay" in figures and corner in root_delay_max and figures["root delay"] > root_delay_max[corner]:
            faults.append(f"{session}: root gate to the registers' mean arrival {figures['root delay']} ps, "
                          f"over {root_delay_max[corner]} ps")
        if corner in slew_max and figures.get("slew worst", 0.0) > slew_max[corner]:
            faults.append(f"{session}: clock slew {figures['slew worst']} ps at {figures['slew pin']}, "
                          f"over {slew_max[corner]} ps")
    for session in arguments.require:
        if session not in sessions:
            faults.append(f"no report of {session}")

    for fault in faults:
        print(f"FAIL: {fault}")
    if faults:
        sys.exit(1)
    limits = [f"root gate delay at most {value} ps at {corner}" for corner, value in root_delay_max.items()]
    limits += [f"clock slew at most {value} ps at {corner}" for corner, value in slew_max.items()]
    print(f"PASS: {len(sessions)} sessions, {', '.join(limits)}")


if __name__ == "__main__":
    main()
