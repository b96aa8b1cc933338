#!/usr/bin/env python3
"""Activity window of a testbench run, and the check of the toggle counts taken over it."""

import argparse
import re
import sys
from pathlib import Path

FIGURE = re.compile(r"^FIGURE (\w+) ([-+0-9.eE]+)$")
WINDOW = re.compile(r"^\+power_(from|to)_ns=([0-9.]+)$")
UNITS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}
HEADER_LINES = 40
ROUNDING_PS = 50


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def read_log(path):
    log = Path(path)
    if not log.is_file():
        fail(f"simulation log {path} does not exist")
    lines = log.read_text(errors="replace").splitlines()
    for line in lines:
        if line.startswith(("BENCH FAIL", "POWER FAIL", "%Error", "%Fatal", "ERROR", "FATAL")):
            fail(f"{path}: {line}")
    return lines


def window(arguments):
    lines = read_log(arguments.log)
    if "BENCH PASS" not in lines:
        fail(f"{arguments.log}: the run did not end with BENCH PASS")
    figures = {}
    for line in lines:
        if match := FIGURE.match(line.strip()):
            figures[match.group(1)] = float(match.group(2))
    names = [f"{arguments.test}_window_start_ns", f"{arguments.test}_window_end_ns"]
    missing = [name for name in names if name not in figures]
    if missing:
        fail(f"{arguments.log}: no FIGURE {' or '.join(missing)}")
    start, end = (figures[name] for name in names)
    if end <= start:
        fail(f"{arguments.log}: window from {start} ns to {end} ns is empty")
    print(f"+power_from_ns={start:.1f} +power_to_ns={end:.1f}")


def check(arguments):
    bounds = {}
    for text in arguments.window:
        match = WINDOW.match(text)
        if not match:
            fail(f"unparsed window argument {text}")
        bounds[match.group(1)] = float(match.group(2))
    if set(bounds) != {"from", "to"}:
        fail("the window needs both +power_from_ns and +power_to_ns")

    lines = read_log(arguments.log)
    expected = f"POWER WINDOW {bounds['from']:.1f} {bounds['to']:.1f} END "
    ends = [line[len(expected):] for line in lines if line.startswith(expected)]
    if len(ends) != 1:
        fail(f"{arguments.log}: no single '{expected.strip()}' line")
    try:
        end = float(ends[0])
    except ValueError:
        fail(f"{arguments.log}: unparsed end time {ends[0]}")
    if abs(round(1000 * (end - bounds["to"]))) > ROUNDING_PS:
        fail(f"{arguments.log}: the run ended at {end} ns, not at the end of the window ({bounds['to']:.1f} ns)")

    source = Path(arguments.activity)
    if not source.is_file() or source.stat().st_size == 0:
        fail(f"activity file {source} does not exist or is empty")
    timescale = None
    duration = None
    with source.open() as stream:
        for number, line in zip(range(1, HEADER_LINES + 1), stream):
            if match := re.match(r"^\s*\(TIMESCALE\s+(\d+)\s*(\w+)\)\s*$", line):
                if match.group(2) not in UNITS:
                    fail(f"{source}:{number}: unknown time unit in {line.strip()}")
                timescale = int(match.group(1)) * UNITS[match.group(2)]
            elif match := re.match(r"^\s*\(DURATION\s+(\d+)\)\s*$", line):
                duration = int(match.group(1))
            elif line.lstrip().startswith("(INSTANCE"):
                break
    if timescale is None or duration is None:
        fail(f"{source}: no TIMESCALE or DURATION in the header")

    # The counts must cover the window and nothing else, so that toggles over duration is a rate.
    length = round((end - bounds["from"]) / timescale)
    if abs(duration - length) > 1:
        fail(f"{source}: duration {duration} x {timescale} ns does not match the window of {length}")
    print(f"{source}: activity from {bounds['from']:.1f} ns to {end:.3f} ns")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    parse_window = commands.add_parser("window", help="print the window of a passed run as plusargs")
    parse_window.add_argument("--test", required=True)
    parse_window.add_argument("log")
    parse_check = commands.add_parser("check", help="check a windowed run and the header of its activity file")
    parse_check.add_argument("window", nargs=2, help="+power_from_ns=START +power_to_ns=END")
    parse_check.add_argument("--log", required=True, help="log of the windowed run")
    parse_check.add_argument("activity")
    arguments = parser.parse_args()
    {"window": window, "check": check}[arguments.command](arguments)


if __name__ == "__main__":
    main()
