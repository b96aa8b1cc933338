#!/usr/bin/env python3
"""Four-state reset check: no control output of dsc_top is X or Z after the reset's minimum length."""

import argparse
import re
import subprocess
import sys
from pathlib import Path

OUTPUTS = ["ray_ready", "tri_ready", "cand_valid", "axi_phase", "awready", "wready", "bvalid", "bresp",
           "arready", "rvalid", "rresp"]
BEGIN = re.compile(r"^FOUR_STATE begin reset_cycles=(\d+) check_cycles=(\d+)$")
CYCLE = re.compile(r"^FOUR_STATE cycle=(\d+) rst_n=([01xzXZ]) " +
                   " ".join(f"{name}=([01xzXZ]+)" for name in OUTPUTS) + "$")
END = re.compile(r"^FOUR_STATE end cycles=(\d+)$")


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulate", required=True, help="four-state simulation script")
    parser.add_argument("--top", default="four_state_tb")
    parser.add_argument("--log", default="build/checks/four_state/sim.log")
    parser.add_argument("--reset-cycles", type=int, default=32)
    parser.add_argument("--check-cycles", type=int, default=256)
    parser.add_argument("--seconds", type=int, default=600)
    parser.add_argument("files", nargs="+")
    arguments = parser.parse_args()

    for path in arguments.files:
        if not Path(path).is_file():
            fail(f"source {path} does not exist")

    command = [arguments.simulate, "-t", arguments.top, "-l", arguments.log, "-s", str(arguments.seconds),
               "-p", f"+reset_cycles={arguments.reset_cycles}", "-p", f"+check_cycles={arguments.check_cycles}", "--",
               *arguments.files]
    try:
        status = subprocess.run(command, timeout=arguments.seconds + 60).returncode
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"simulation did not run: {error}")
    log = Path(arguments.log)
    if not log.is_file():
        fail(f"simulation wrote no log {log}")
    lines = log.read_text(errors="replace").splitlines()
    if status != 0:
        print("\n".join(lines[-20:]))
        fail(f"simulation exited with status {status} (log {log})")

    # parse the testbench's lines
    begin = None
    end = None
    cycles = []
    for number, line in enumerate(lines, 1):
        if not line.startswith("FOUR_STATE"):
            continue
        if match := BEGIN.match(line):
            begin = (int(match.group(1)), int(match.group(2)))
        elif match := END.match(line):
            end = int(match.group(1))
        elif match := CYCLE.match(line):
            cycles.append((int(match.group(1)), match.group(2), dict(zip(OUTPUTS, match.groups()[2:]))))
        else:
            fail(f"{log}:{number}: unparsed line: {line}")
    if begin != (arguments.reset_cycles, arguments.check_cycles):
        fail(f"testbench reported {begin}, not reset_cycles={arguments.reset_cycles} check_cycles={arguments.check_cycles}")
    if end != arguments.check_cycles or [cycle for cycle, _, _ in cycles] != list(range(arguments.check_cycles)):
        fail(f"testbench did not print {arguments.check_cycles} consecutive cycles and its end line")

    # every control output known
    unknown = []
    for cycle, reset, values in cycles:
        for name, value in values.items():
            if re.search("[xzXZ]", value):
                unknown.append(f"cycle {cycle} (rst_n={reset}): {name}={value}")
    for line in unknown[:20]:
        print(f"  unknown {line}")
    if unknown:
        fail(f"{len(unknown)} unknown control output values after a {arguments.reset_cycles}-cycle reset")
    print(f"PASS: {len(OUTPUTS)} control outputs known in all {len(cycles)} cycles after a "
          f"{arguments.reset_cycles}-cycle reset, with data inputs X")


if __name__ == "__main__":
    main()
