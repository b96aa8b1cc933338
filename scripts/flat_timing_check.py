#!/usr/bin/env python3
"""Judge the flat timing reports of dsc_top with its tiles."""

import argparse
import re
import sys
from pathlib import Path

NUMBER = r"(-?\d+(?:\.\d+)?)"
LINES = {
    "FLAT": re.compile(r"^FLAT mode=(\w+) corner=(\w+) sdc=\S+$"),
    "INPUT": re.compile(r"^INPUT top=\S+ tile=\S+ tiles=(\d+)$"),
    "CLOCK_PERIOD": re.compile(rf"^CLOCK_PERIOD clock=(\w+) period_ps={NUMBER}$"),
    "PARASITICS": re.compile(r"^PARASITICS unannotated=(\d+) partial=(\d+) ties_or_unloaded=(\d+) "
                             r"loaded_unannotated=(\d+)( first=\S+)?$"),
    "SETUP": re.compile(rf"^SETUP slack_ps={NUMBER} from=\S+ to=\S+$"),
    "HOLD": re.compile(rf"^HOLD slack_ps={NUMBER} from=\S+ to=\S+$"),
    "BOUNDARY": re.compile(rf"^BOUNDARY (setup|hold) ((?:into|out_of)_tiles(?:_functional)?) slack_ps={NUMBER} from=\S+ to=\S+$"),
    "SCAN_ENABLE": re.compile(rf"^SCAN_ENABLE (setup|hold) slack_ps={NUMBER} to=\S+$"),
    "CLASS": re.compile(rf"^CLASS name=(\w+) endpoints=(\d+)(?: negative=(\d+) slack_ps={NUMBER} to=(\S+))?$"),
    "REGISTERS": re.compile(r"^REGISTERS flops=(\d+) macros=(\d+) unclocked=(\d+)((?: \w+=\d+)+)$"),
    "SKEW_OCV": re.compile(rf"^SKEW_OCV late_spread_ps={NUMBER} late_minus_early_ps={NUMBER}$"),
    "LEVEL": re.compile(rf"^LEVEL (\S+) registers=(\d+) earliest_ps={NUMBER} latest_ps={NUMBER} spread_ps={NUMBER}$"),
    "SKEW": re.compile(rf"^SKEW spread_ps={NUMBER} earliest_ps={NUMBER} latest_ps={NUMBER} earliest=\S+ latest=\S+$"),
    "CLOCK_SKEW": re.compile(rf"^CLOCK_SKEW clock=(\w+) registers=(\d+) spread_ps={NUMBER} earliest_ps={NUMBER} "
                             rf"latest_ps={NUMBER} earliest=(\S+) latest=(\S+)$"),
    "END": re.compile(r"^END$"),
}
BOUNDARIES = {(kind, direction) for kind in ("setup", "hold")
              for direction in ("into_tiles", "out_of_tiles", "into_tiles_functional", "out_of_tiles_functional")}
LEVELS = {"top"} | {f"gen_tile[{tile}].u_tile" for tile in range(8)}
CLOCKS = ("clk", "axi_clk")


def judge(path, limits):
    """Return (session, figures, faults, skew of clk, classes) for one report."""
    faults = []
    seen = {}
    boundaries = {}
    levels = {}
    figures = {}
    periods = {}
    classes = {}
    clock_counts = {}
    clock_skews = {}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        return None, figures, [f"{path}: {error}"], None, classes
    for number, line in enumerate(lines, 1):
        key = line.split(" ", 1)[0]
        match = LINES[key].match(line) if key in LINES else None
        if not match:
            faults.append(f"{path}:{number}: unparsed line: {line}")
            continue
        seen[key] = seen.get(key, 0) + 1
        if key == "FLAT":
            figures["session"] = f"{match.group(1)}.{match.group(2)}"
        elif key == "INPUT" and int(match.group(1)) != 8:
            faults.append(f"{path}: {match.group(1)} tile instances, not 8")
        elif key == "CLOCK_PERIOD":
            periods[match.group(1)] = float(match.group(2))
        elif key == "CLASS":
            name, count, negative, slack, end = match.groups()
            classes[name] = {"endpoints": int(count), "negative": int(negative or 0),
                             "slack": float(slack) if slack is not None else None, "to": end}
        elif key == "PARASITICS" and int(match.group(4)):
            faults.append(f"{path}: {match.group(4)} loaded drivers without parasitics")
        elif key in ("SETUP", "HOLD"):
            figures[key.lower()] = float(match.group(1))
        elif key == "BOUNDARY":
            boundaries[(match.group(1), match.group(2))] = float(match.group(3))
        elif key == "SCAN_ENABLE":
            figures[f"scan_en {match.group(1)}"] = float(match.group(2))
        elif key == "REGISTERS":
            counts = dict(item.split("=") for item in match.group(4).split())
            clock_counts = {clock: int(count) for clock, count in counts.items()}
            if int(match.group(3)):
                faults.append(f"{path}: {match.group(3)} register clock pins without a clock")
            for clock in CLOCKS:
                if int(counts.get(clock, 0)) == 0:
                    faults.append(f"{path}: no register on {clock}")
            figures["registers"] = int(match.group(1)) + int(match.group(2))
        elif key == "LEVEL":
            levels[match.group(1)] = int(match.group(2))
        elif key == "SKEW":
            figures["skew"] = float(match.group(1))
        elif key == "CLOCK_SKEW":
            clock, registers, spread, earliest, latest, first, last = match.groups()
            clock_skews[clock] = {"registers": int(registers), "spread": float(spread), "earliest": first,
                                  "earliest_ps": float(earliest), "latest": last, "latest_ps": float(latest)}
    session = figures.get("session", "")
    mode, _, corner = session.partition(".")
    for key in LINES:
        expected = {"BOUNDARY": len(BOUNDARIES), "LEVEL": len(LEVELS), "SCAN_ENABLE": 2 if mode == "shift" else 0,
                    "CLOCK_SKEW": len(clock_counts), "CLOCK_PERIOD": max(len(periods), 1),
                    "CLASS": max(len(classes), 1)}.get(key, 1)
        if seen.get(key, 0) != expected:
            faults.append(f"{path}: {seen.get(key, 0)} {key} lines, expected {expected}")
    if lines and lines[-1] != "END":
        faults.append(f"{path}: the report does not end with END")
    if set(boundaries) != BOUNDARIES:
        faults.append(f"{path}: boundary paths missing: {sorted(BOUNDARIES - set(boundaries))}")
    if set(levels) != LEVELS:
        faults.append(f"{path}: levels missing from the skew: {sorted(LEVELS - set(levels))}")
    if "registers" in figures and sum(levels.values()) != figures["registers"]:
        faults.append(f"{path}: the levels hold {sum(levels.values())} of {figures['registers']} registers")
    for clock, count in sorted(clock_counts.items()):
        if clock not in clock_skews:
            faults.append(f"{path}: no skew of {clock}")
        elif clock_skews[clock]["registers"] != count:
            faults.append(f"{path}: the skew of {clock} covers {clock_skews[clock]['registers']} of {count} registers")
    if "clk" in clock_skews:
        figures["clk skew"] = clock_skews["clk"]["spread"]

    # the grade's period, and the endpoint classes that must be found
    if mode == "func" and limits.period_ps is not None:
        if periods.get("clk") != limits.period_ps:
            faults.append(f"{path}: clk has a period of {periods.get('clk')} ps, not {limits.period_ps} ps")
    for name in limits.classes:
        if classes.get(name, {}).get("endpoints", 0) == 0:
            faults.append(f"{path}: no endpoint of the class {name}")
    for name, found in classes.items():
        if found["endpoints"] and found["slack"] is None:
            faults.append(f"{path}: no slack for the class {name}")

    # slack bounds of the corner, and no negative slack anywhere
    bounds = {"setup": limits.setup_min.get(corner, 0.0), "hold": limits.hold_min.get(corner, 0.0),
              "scan_en setup": 0.0, "scan_en hold": 0.0}
    for name, bound in bounds.items():
        if figures.get(name, bound) < bound:
            faults.append(f"{path}: {name} slack {figures[name]} ps under {bound} ps")
    for (kind, direction), slack in sorted(boundaries.items()):
        figures[f"{kind} {direction}"] = slack
        if slack < 0:
            faults.append(f"{path}: {kind} slack {slack} ps on a path {direction.replace('_', ' ')}")
    if figures.get("skew", 0.0) > limits.skew_limit:
        faults.append(f"{path}: clock skew {figures['skew']} ps over {limits.skew_limit} ps")
    return figures.get("session"), figures, faults, clock_skews.get("clk"), classes


def by_corner(text):
    """CORNER=PS as a pair for argparse."""
    corner, _, value = text.partition("=")
    try:
        return corner, float(value)
    except ValueError:
        raise argparse.ArgumentTypeError(f"expected CORNER=PS, not {text}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+")
    parser.add_argument("--require", action="append", default=[], help="MODE.CORNER that must be among the reports")
    parser.add_argument("--corner", action="append", help="corner that must have the skew of clk (slow and fast)")
    parser.add_argument("--skew-limit", type=float, default=100.0, help="ps")
    parser.add_argument("--skew-aim", type=by_corner, action="append", default=[],
                        help="CORNER=PS, an aim that is printed and not judged")
    parser.add_argument("--period-ps", type=float, help="period of clk in the functional mode")
    parser.add_argument("--setup-min", type=by_corner, action="append", default=[],
                        help="CORNER=PS, least setup slack at that corner (0 elsewhere)")
    parser.add_argument("--hold-min", type=by_corner, action="append", default=[],
                        help="CORNER=PS, least hold slack at that corner (0 elsewhere)")
    parser.add_argument("--class", dest="classes", action="append", default=[],
                        help="endpoint class that must hold endpoints in every report")
    arguments = parser.parse_args()
    arguments.setup_min = dict(arguments.setup_min)
    arguments.hold_min = dict(arguments.hold_min)

    faults = []
    sessions = set()
    skews = {}
    class_tables = {}
    for path in arguments.reports:
        session, figures, found, skew, classes = judge(path, arguments)
        faults += found
        if session:
            sessions.add(session)
            class_tables[session] = classes
            if skew:
                skews[session] = skew
        shown = " ".join(f"{name}={value}" for name, value in figures.items() if name != "session")
        print(f"{session or path}: {shown}")
    for session in arguments.require:
        if session not in sessions:
            faults.append(f"no report of {session}")

    print("skew of clk, latest minus earliest register clock arrival without derates")
    print(f"{'session':<12} {'skew ps':>8}  earliest register (ps), latest register (ps)")
    for session, skew in sorted(skews.items()):
        print(f"{session:<12} {skew['spread']:>8.1f}  {skew['earliest']} ({skew['earliest_ps']:.1f}), "
              f"{skew['latest']} ({skew['latest_ps']:.1f})")
    for corner in arguments.corner or ["slow", "fast"]:
        if not any(session.split(".")[-1] == corner for session in skews):
            faults.append(f"no skew of clk at the {corner} corner")
    for corner, aim in arguments.skew_aim:
        for session, skew in sorted(skews.items()):
            if session.split(".")[-1] == corner:
                verdict = "within" if skew["spread"] <= aim else f"{skew['spread'] - aim:.1f} ps over"
                print(f"{session}: skew {skew['spread']:.1f} ps, {verdict} the aim of {aim} ps")

    print("setup slack by endpoint class (ps)")
    print(f"{'session':<12} {'class':<16} {'endpoints':>9} {'negative':>8} {'worst':>8}  worst endpoint")
    for session, classes in sorted(class_tables.items()):
        for name, found in classes.items():
            worst = f"{found['slack']:.1f}" if found["slack"] is not None else "-"
            print(f"{session:<12} {name:<16} {found['endpoints']:>9} {found['negative']:>8} {worst:>8}  {found['to'] or '-'}")

    for fault in faults:
        print(f"FAIL: {fault}")
    if faults:
        sys.exit(1)
    bounds = ", ".join([f"setup at least {value} ps at {corner}" for corner, value in arguments.setup_min.items()]
                       + [f"hold at least {value} ps at {corner}" for corner, value in arguments.hold_min.items()])
    print(f"PASS: {len(sessions)} sessions, no negative slack{', ' + bounds if bounds else ''}, "
          f"skew within {arguments.skew_limit} ps")


if __name__ == "__main__":
    main()
