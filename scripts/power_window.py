#!/usr/bin/env python3
"""Activity window of a testbench run, and the SAIF file written over that window."""

import argparse
import re
import sys
from pathlib import Path

FIGURE = re.compile(r"^FIGURE (\w+) ([-+0-9.eE]+)$")
WINDOW = re.compile(r"^\+power_(from|to)_ns=([0-9.]+)$")
UNITS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def read_log(path):
    log = Path(path)
    if not log.is_file():
        fail(f"simulation log {path} does not exist")
    lines = log.read_text(errors="replace").splitlines()
    for line in lines:
        if line.startswith(("BENCH FAIL", "%Error", "%Fatal", "ERROR", "FATAL")):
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
    if arguments.offset_ns:
        if start + arguments.offset_ns >= end:
            fail(f"{arguments.log}: offset {arguments.offset_ns} ns is past the window from {start} ns to {end} ns")
        start += arguments.offset_ns
    if arguments.longest_ns and end - start > arguments.longest_ns:
        print(f"{arguments.log}: window cut to {arguments.longest_ns} ns from {start} ns", file=sys.stderr)
        end = start + arguments.longest_ns
    print(f"+power_from_ns={start:.1f} +power_to_ns={end:.1f}")


def activity(arguments):
    bounds = {}
    for text in arguments.window:
        match = WINDOW.match(text)
        if not match:
            fail(f"unparsed window argument {text}")
        bounds[match.group(1)] = float(match.group(2))
    if set(bounds) != {"from", "to"}:
        fail("the window needs both +power_from_ns and +power_to_ns")

    lines = read_log(arguments.log)
    expected = f"POWER WINDOW {bounds['from']:.1f} {bounds['to']:.1f}"
    if expected not in lines:
        fail(f"{arguments.log}: the run did not reach the end of the window ({expected})")

    source = Path(arguments.activity)
    if not source.is_file() or source.stat().st_size == 0:
        fail(f"activity file {source} does not exist or is empty")
    output = Path(arguments.output)
    if source.suffix != ".saif" and output.suffix != ".saif":
        source.replace(output)
        print(f"{output}: activity from {bounds['from']:.1f} ns to {bounds['to']:.1f} ns")
        return
    partial = output.with_name(output.name + ".part")
    try:
        rewritten = copy_saif(source, partial, bounds)
    except SystemExit:
        partial.unlink(missing_ok=True)
        raise
    if not rewritten:
        partial.unlink()
        fail(f"{source}: no DURATION")
    partial.replace(output)
    print(f"{output}: activity from {bounds['from']:.1f} ns to {bounds['to']:.1f} ns")


def copy_saif(source, output, bounds):
    timescale = None
    rewritten = False
    with source.open() as stream, output.open("w") as result:
        for number, line in enumerate(stream, 1):
            if not rewritten:
                if match := re.match(r"^\s*\(TIMESCALE\s+(\d+)\s*(\w+)\)\s*$", line):
                    if match.group(2) not in UNITS:
                        fail(f"{source}:{number}: unknown time unit in {line.strip()}")
                    timescale = int(match.group(1)) * UNITS[match.group(2)]
                elif match := re.match(r"^(\s*\(DURATION\s+)(\d+)(\)\s*)$", line):
                    if timescale is None:
                        fail(f"{source}:{number}: DURATION before TIMESCALE")
                    duration = int(match.group(2))
                    start = round(bounds["from"] / timescale)
                    end = round(bounds["to"] / timescale)
                    # Toggle counts start at the dump, so the duration must too.
                    if abs(duration - end) <= 1:
                        duration = end - start
                    elif abs(duration - (end - start)) > 1:
                        fail(f"{source}:{number}: duration {duration} fits neither the window nor its end")
                    line = f"{match.group(1)}{duration}{match.group(3)}"
                    rewritten = True
                elif line.lstrip().startswith("(INSTANCE"):
                    fail(f"{source}:{number}: no DURATION in the header")
            result.write(line)
    return rewritten


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    parse_window = commands.add_parser("window", help="print the window of a passed run as plusargs")
    parse_window.add_argument("--test", required=True)
    parse_window.add_argument("--offset-ns", type=float, default=0.0, help="start this far into the window")
    parse_window.add_argument("--longest-ns", type=float, default=0.0, help="cut the window to this length")
    parse_window.add_argument("log")
    parse_activity = commands.add_parser("activity", help="check a windowed run and keep its activity file")
    parse_activity.add_argument("window", nargs=2, help="+power_from_ns=START +power_to_ns=END")
    parse_activity.add_argument("--log", required=True, help="log of the windowed run")
    parse_activity.add_argument("--output", required=True)
    parse_activity.add_argument("activity")
    arguments = parser.parse_args()
    {"window": window, "activity": activity}[arguments.command](arguments)


if __name__ == "__main__":
    main()
