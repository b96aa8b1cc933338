#!/usr/bin/env python3
"""Checks that a hand-off SDC stands alone and gives every port's delays as numbers."""

import argparse
import re
import sys

NUMBER = re.compile(r"^-?\d+(\.\d+)?([eE][-+]?\d+)?$")
PORTS = re.compile(r"\[get_ports \{([^}]*)\}\]")


def netlist_ports(path, top):
    """Input and output bits of the module named top."""
    with open(path) as netlist:
        text = netlist.read()
    start = re.search(r"^module\s+%s\b" % re.escape(top), text, re.MULTILINE)
    if not start:
        sys.exit(f"FAIL check_handoff_sdc: no module {top} in {path}")
    end = text.find("endmodule", start.end())
    body = text[start.end():end]
    ports = {"input": set(), "output": set()}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body, re.MULTILINE):
        for name in (name.strip() for name in names.split(",")):
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                ports[direction].update(f"{name}[{bit}]" for bit in range(low, high + 1))
            else:
                ports[direction].add(name)
    if not ports["input"] and not ports["output"]:
        sys.exit(f"FAIL check_handoff_sdc: module {top} of {path} has no ports")
    return ports


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--clock-period", metavar="CLOCK=PS",
                        help="a clock whose period the file must give, such as the grade's core clock")
    args = parser.parse_args()
    expected = None
    if args.clock_period:
        clock, separator, period = args.clock_period.partition("=")
        if not separator or not NUMBER.match(period):
            sys.exit(f"FAIL check_handoff_sdc: --clock-period wants CLOCK=PS, not {args.clock_period}")
        expected = (clock, float(period))

    ports = netlist_ports(args.netlist, args.top)
    with open(args.sdc) as sdc:
        lines = sdc.read().splitlines()

    problems = []
    delays = {"set_input_delay": {}, "set_output_delay": {}}
    clock_ports = set()
    periods = {}
    held_ports = set()
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        command = words[0]

        # Nothing may be read from elsewhere or computed when the file is read.
        if command in ("source", "set", "proc", "package", "namespace", "eval", "uplevel"):
            problems.append(f"line {number}: {command}")
            continue
        outside_braces = re.sub(r"\{[^}]*\}", "", line)
        if "$" in outside_braces:
            problems.append(f"line {number}: a variable")
        for called in re.findall(r"\[(\S+)", outside_braces):
            if not re.match(r"(get|all)_", called):
                problems.append(f"line {number}: [{called} ...]")

        # A library name ties the file to the corner whose library it is.
        if "-library" in words:
            problems.append(f"line {number}: {command} -library")

        if command == "create_clock":
            clock_ports.update(PORTS.findall(line))
            if "-name" in words and "-period" in words:
                name = words[words.index("-name") + 1]
                period = words[words.index("-period") + 1]
                if NUMBER.match(period):
                    periods[name] = float(period)
                else:
                    problems.append(f"line {number}: create_clock {name} without a numeric period")
        elif command == "set_case_analysis":
            held_ports.update(PORTS.findall(line))
        elif command in delays:
            if len(words) < 2 or not NUMBER.match(words[1]):
                problems.append(f"line {number}: {command} without a number")
                continue
            targets = PORTS.findall(line)
            if not targets:
                problems.append(f"line {number}: {command} names no port")
            for port in targets:
                for limit in ("-min", "-max"):
                    if limit in words or ("-min" not in words and "-max" not in words):
                        delays[command].setdefault(port, set()).add(limit)

    # every port has both delays, except the clocks and the ports held by case analysis
    for command, direction in (("set_input_delay", "input"), ("set_output_delay", "output")):
        for port in sorted(ports[direction] - clock_ports - held_ports):
            missing = {"-min", "-max"} - delays[command].get(port, set())
            if missing:
                problems.append(f"{port}: no {command} {' '.join(sorted(missing))}")
        for port in sorted(set(delays[command]) - ports[direction]):
            problems.append(f"{port}: {command} on a port that is no {direction} of {args.top}")

    if expected:
        clock, period = expected
        if clock not in periods:
            problems.append(f"no create_clock of {clock} with -name and -period")
        elif abs(periods[clock] - period) > 0.005:
            problems.append(f"{clock} has a period of {periods[clock]:g} ps, not {period:g} ps")

    if problems:
        for problem in problems[:20]:
            print(f"MISS  {problem}")
        print(f"FAIL check_handoff_sdc {args.sdc}: {len(problems)} misses")
        return 1
    counted = sum(len(found) for found in delays.values())
    period = f", {expected[0]} at {expected[1]:g} ps" if expected else ""
    print(f"PASS check_handoff_sdc {args.sdc}: {counted} ports with numeric -min and -max delays, "
          f"{len(clock_ports)} clock and {len(held_ports)} held ports left out{period}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
