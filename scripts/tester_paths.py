#!/usr/bin/env python3
"""Setup slack by endpoint class at SS in one grade, from sign-off, the flow's final reports and flat timing."""

import argparse
import fnmatch
import json
import math
import re
import sys
from pathlib import Path

NUMBER = r"(-?\d+(?:\.\d+)?)"
FLOW_ROW = re.compile(rf"^(\S+) \((\S+)\)\s+{NUMBER}\s+{NUMBER}\s+{NUMBER} \((MET|VIOLATED)\)$")
FLOW_GROUP = re.compile(r"^max_delay/setup group (\S+)$")
FLAT_CLASS = re.compile(rf"^CLASS name=(\w+) endpoints=(\d+)(?: negative=(\d+) slack_ps={NUMBER} to=(\S+))?$")
FLAT_SETUP = re.compile(rf"^SETUP slack_ps={NUMBER} from=\S+ to=(\S+)$")
FLAT_PERIOD = re.compile(rf"^CLOCK_PERIOD clock=clk period_ps={NUMBER}$")
FLAT_FIRST = re.compile(r"^FLAT mode=func corner=slow sdc=\S+$")
ROWS_SHOWN = 5


class Unread(Exception):
    pass


def classify(endpoint, classes):
    for name, pattern in classes:
        if fnmatch.fnmatchcase(endpoint, pattern):
            return name
    return "other"


def summary(slacks, classes):
    """Worst slack, endpoint count and negative count of each class from (endpoint, slack) pairs."""
    table = {name: {"endpoints": 0, "negative": 0, "slack": None, "to": None, "bound": False}
             for name in [name for name, _ in classes] + ["other"]}
    for endpoint, slack in slacks:
        row = table[classify(endpoint, classes)]
        row["endpoints"] += 1
        row["negative"] += slack < 0
        if row["slack"] is None or slack < row["slack"]:
            row["slack"], row["to"] = slack, endpoint
    return table


def signoff(folder, classes):
    """Every setup endpoint of the functional mode at SS, from sign-off's timing facts."""
    folder = Path(folder)
    try:
        report = json.loads((folder / "report.json").read_text())
        worst_ns = report["figures"]["setup_slack_func_SS_ns"]
        period_ns = report["figures"]["period_clk_ns"]
        lines = (folder / "timing" / "func" / "SS" / "sta.tsv").read_text().splitlines()
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise Unread(f"{folder}: {error!r}")
    slacks = []
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if fields[0] != "slack" or fields[1] != "max":
            continue
        if len(fields) != 7:
            raise Unread(f"{folder}/timing/func/SS/sta.tsv:{number}: unparsed slack line")
        try:
            slacks.append((fields[5], 1000.0 * float(fields[4])))
        except ValueError:
            raise Unread(f"{folder}/timing/func/SS/sta.tsv:{number}: unparsed slack {fields[4]}")
    if not slacks:
        raise Unread(f"{folder}: no setup endpoint")
    least = min(slack for _, slack in slacks)
    if not isinstance(worst_ns, (int, float)) or abs(least - 1000.0 * worst_ns) > 0.05:
        raise Unread(f"{folder}: the endpoints' least slack {least:.2f} ps is not the report's {worst_ns} ns")
    return summary(slacks, classes), 1000.0 * period_ns


def flow_report(path, classes, bounded):
    """The five worst setup endpoints of each clock in the flow's final report. A class of the level
    (bounded) that is not among them has at least the slack of the last endpoint shown, which is
    given as a bound."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Unread(f"{path}: {error}")
    groups = {}
    group = None
    for line in lines:
        match = FLOW_GROUP.match(line)
        if match:
            group = groups.setdefault(match.group(1), [])
            continue
        if group is None:
            continue
        match = FLOW_ROW.match(line)
        if match:
            group.append((match.group(1), float(match.group(5))))
        elif line.startswith("Startpoint:"):
            group = None
    if not groups or not all(groups.values()):
        raise Unread(f"{path}: no setup endpoint table")
    table = summary([row for rows in groups.values() for row in rows], classes)
    full = [rows[-1][1] for rows in groups.values() if len(rows) >= ROWS_SHOWN]
    for name, row in table.items():
        row["endpoints"] = None
        row["negative"] = None
        if row["slack"] is None and full and name in bounded:
            row["slack"], row["bound"] = min(full), True
    return table


def flat(path):
    """Endpoint classes of the flat timing report of the functional mode at SS."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Unread(f"{path}: {error}")
    if not lines or not FLAT_FIRST.match(lines[0]) or lines[-1] != "END":
        raise Unread(f"{path}: not a whole flat timing report of func at the slow corner")
    table = {}
    period = None
    for line in lines:
        match = FLAT_CLASS.match(line)
        if match:
            name, count, negative, slack, end = match.groups()
            table[name] = {"endpoints": int(count), "negative": int(negative or 0),
                           "slack": float(slack) if slack is not None else None, "to": end, "bound": False}
        match = FLAT_PERIOD.match(line)
        if match:
            period = float(match.group(1))
    if not table or period is None:
        raise Unread(f"{path}: no endpoint classes or no period of clk")
    return table, period


def cell(row):
    if row is None or row["slack"] is None:
        return "-"
    text = f"{'>= ' if row['bound'] else ''}{row['slack']:.1f}"
    if row["endpoints"] is not None:
        text += f" ({row['negative']}/{row['endpoints']})"
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--levels", required=True, help="the grade's levels, for the title")
    parser.add_argument("--tile-signoff", required=True, help="sign-off folder of the grade's tile")
    parser.add_argument("--top-signoff", required=True, help="sign-off folder of the grade's top")
    parser.add_argument("--tile-report", required=True, help="the flow's final report of the grade's tile")
    parser.add_argument("--top-report", required=True, help="the flow's final report of the grade's top")
    parser.add_argument("--flat", required=True, help="flat timing report of func at the slow corner")
    parser.add_argument("--classes", required=True,
                        help="endpoint classes as pairs of a name and a pin pattern, the first match counting; "
                             "the rest are 'other'")
    arguments = parser.parse_args()
    words = arguments.classes.split()
    if not words or len(words) % 2:
        parser.error(f"--classes holds pairs of a name and a pattern, not {arguments.classes!r}")
    classes = list(zip(words[0::2], words[1::2]))
    names = [name for name, _ in classes] + ["other"]

    rows = []
    faults = []
    periods = {}
    # The top times its tiles by their views, so its own endpoints are all of the class "other".
    readers = [
        ("sign-off, tile", lambda: signoff(arguments.tile_signoff, classes)),
        ("sign-off, top", lambda: signoff(arguments.top_signoff, classes)),
        ("flow's report, tile", lambda: (flow_report(arguments.tile_report, classes, names), None)),
        ("flow's report, top", lambda: (flow_report(arguments.top_report, classes, ["other"]), None)),
        ("flat timing", lambda: flat(arguments.flat)),
    ]
    for source, reader in readers:
        try:
            table, period = reader()
        except Unread as error:
            faults.append(str(error))
            rows.append((source, None))
            continue
        if period is not None:
            periods[source] = period
        rows.append((source, table))

    print(f"Setup slack by endpoint class, functional mode at SS, {arguments.levels}")
    print("ps, with (negative/endpoints) where every endpoint is read; '>=' is the flow's report's bound for a "
          f"class outside its {ROWS_SHOWN} worst endpoints of a clock")
    print(f"{'source':<22}" + "".join(f" {name:>22}" for name in names))
    for source, table in rows:
        if table is None:
            print(f"{source:<22}" + "".join(f" {'unread':>22}" for _ in names))
            continue
        print(f"{source:<22}" + "".join(f" {cell(table.get(name)):>22}" for name in names))
    print()
    print("worst endpoint of each class")
    for source, table in rows:
        for name in names:
            row = (table or {}).get(name)
            if row and row["slack"] is not None and not row["bound"]:
                print(f"{source:<22} {name:<16} {row['slack']:>8.1f}  {row['to']}")
    if len(set(periods.values())) > 1:
        faults.append(f"the sources time clk at different periods: {periods}")
    for fault in faults:
        print(f"FAIL: {fault}")
    if faults:
        sys.exit(1)
    period = next(iter(periods.values()), math.nan)
    print(f"every source read, clk at {period:.0f} ps")


if __name__ == "__main__":
    main()
