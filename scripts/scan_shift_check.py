#!/usr/bin/env python3
"""Scan shift simulation through every chain of a stitched netlist."""

import argparse
import random
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, __import__("os").path.dirname(__file__))
from gate_netlist import NetlistError, bit_range, fail, kit_flavour, load_design

SCAN_FLOPS = ("SDF",)
FLOPS = ("DFF", "SDF")
CLOCK_PASS = ("BUF", "INV", "HB")
LINE = re.compile(r"^SHIFT cycle=(\d+) out=([01xzXZ]+)$")


def follow(design, loads, net, ends):
    """Next scan flop (or chain end) reached from a net through buffers and inverters."""
    found = []
    frontier = [(net, 0)]
    seen = set()
    while frontier:
        net, inversion = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in ends:
            found.append(("end", ends[net], inversion))
        for index, pin in loads.get(net, []):
            path, cell, pins = design.cells[index]
            if kit_flavour(cell) is None:
                continue
            if cell.startswith(SCAN_FLOPS) and pin == "SI":
                found.append(("flop", index, inversion))
            elif cell.startswith(CLOCK_PASS) and pin == "A":
                output = design.find(pins["Y"][0])
                frontier.append((output, inversion ^ cell.startswith("INV")))
    return found


def trace_chains(design, scan_in, scan_out):
    _, loads = design.drivers_and_loads()
    ends = {net: bit for bit, net in enumerate(reversed(design.port_nets(scan_out)))}
    chains = []
    used = set()
    for bit, net in enumerate(reversed(design.port_nets(scan_in))):
        flops = []
        inversion = 0
        while True:
            found = follow(design, loads, net, ends)
            if len(found) != 1:
                places = ", ".join(design.cells[where][0] if kind == "flop" else f"{scan_out}[{where}]"
                                   for kind, where, _ in found) or "nothing"
                last = design.cells[flops[-1]][0] if flops else f"{scan_in}[{bit}]"
                fail(f"chain {bit}: after {last} the scan path reaches {places}")
            kind, where, step = found[0]
            inversion ^= step
            if kind == "end":
                if where != bit:
                    fail(f"chain {bit} ends at {scan_out}[{where}]")
                break
            if where in used:
                fail(f"chain {bit}: {design.cells[where][0]} is on two chains or a loop")
            used.add(where)
            flops.append(where)
            _, cell, pins = design.cells[where]
            if "QN" in pins:
                net, inversion = design.find(pins["QN"][0]), inversion ^ 1
            elif "Q" in pins:
                net = design.find(pins["Q"][0])
            else:
                fail(f"{design.cells[where][0]} ({cell}) has no output")
        chains.append((flops, inversion))
    return chains, used


def write_bench(design, arguments, chains, pattern, folder):
    module = design.modules[design.top]
    width = len(chains)
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    connections = []
    for port in module.ports:
        size = len(bit_range(module.ranges.get(port)))
        declaration = f"  logic [{size - 1}:0] {port}" if size > 1 else f"  logic {port}"
        if module.directions.get(port) == "input":
            value = "1'b0" if port in (arguments.clock,) else f"{size}'d0"
            if port == arguments.scan_enable:
                value = "1'b1"
            lines.append(f"{declaration} = {value};")
        else:
            lines.append(f"{declaration};")
        connections.append(f".{port}({port})")
    lines += [
        f"  logic [{width - 1}:0] pattern [0:{len(pattern) - 1}];",
        f"  always #{arguments.half_period} {arguments.clock} = ~{arguments.clock};",
        f"  {design.top} dut ({', '.join(connections)});",
        "  initial begin",
        f'    $readmemb("{folder}/pattern.txt", pattern);',
        f"    @(negedge {arguments.clock});",
        f"    {arguments.scan_in} = pattern[0];",
        f"    for (int cycle = 0; cycle < {len(pattern)}; cycle++) begin",
        f"      @(negedge {arguments.clock});",
        f'      $display("SHIFT cycle=%0d out=%b", cycle, {arguments.scan_out});',
        f"      if (cycle + 1 < {len(pattern)}) {arguments.scan_in} = pattern[cycle + 1];",
        "    end",
        '    $display("SHIFT end");',
        "    $finish;",
        "  end",
        "endmodule",
    ]
    bench = folder / "scan_shift_tb.sv"
    bench.write_text("\n".join(lines) + "\n")
    (folder / "pattern.txt").write_text("".join(f"{word:0{width}b}\n" for word in pattern))
    return bench


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--top")
    parser.add_argument("--simulate", required=True, help="four-state simulation script")
    parser.add_argument("--cells", required=True, help="file list of the kit's cell models")
    parser.add_argument("--model", action="append", default=[], help="simulation model of a macro")
    parser.add_argument("--folder", default="build/checks/scan")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--half-period", type=int, default=5)
    parser.add_argument("--extra-bits", type=int, default=64, help="pattern bits checked per chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--seconds", type=int, default=1200)
    arguments = parser.parse_args()

    for path in [arguments.cells, *arguments.model]:
        if not Path(path).is_file():
            fail(f"{path} does not exist")
    try:
        design = load_design(arguments.netlists, arguments.top)
    except (NetlistError, OSError) as error:
        fail(str(error))
    for port in (arguments.clock, arguments.scan_enable, arguments.scan_in, arguments.scan_out):
        if port not in design.ports:
            fail(f"{design.top} has no port {port}")

    # chains from the netlist
    chains, used = trace_chains(design, arguments.scan_in, arguments.scan_out)
    scan_flops = [i for i, (_, cell, _) in enumerate(design.cells) if kit_flavour(cell) and cell.startswith(SCAN_FLOPS)]
    plain_flops = [i for i, (_, cell, _) in enumerate(design.cells) if kit_flavour(cell) and cell.startswith("DFF")]
    for bit, (flops, inversion) in enumerate(chains):
        print(f"chain {bit}: {len(flops)} scan flops, {'inverting' if inversion else 'not inverting'}")
    print(f"{design.top}: {len(used)} of {len(scan_flops)} scan flops on chains, {len(plain_flops)} flops without scan")
    unchained = [design.cells[i][0] for i in scan_flops if i not in used]
    if unchained:
        fail(f"{len(unchained)} scan flops on no chain, such as {unchained[0]}")
    if not used:
        fail("no scan flop is on a chain")

    # shift a random pattern through
    longest = max(len(flops) for flops, _ in chains)
    randomizer = random.Random(arguments.seed)
    pattern = [randomizer.getrandbits(len(chains)) for _ in range(longest + arguments.extra_bits)]
    folder = Path(arguments.folder)
    folder.mkdir(parents=True, exist_ok=True)
    bench = write_bench(design, arguments, chains, pattern, folder)
    log = folder / "sim.log"
    command = [arguments.simulate, "-t", "scan_shift_tb", "-l", str(log), "-s", str(arguments.seconds), "--",
               "-f", arguments.cells, *arguments.model, *arguments.netlists, str(bench)]
    try:
        status = subprocess.run(command, timeout=arguments.seconds + 60).returncode
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"simulation did not run: {error}")
    if not log.is_file():
        fail(f"simulation wrote no log {log}")
    lines = log.read_text(errors="replace").splitlines()
    if status != 0:
        print("\n".join(lines[-20:]))
        fail(f"simulation exited with status {status} (log {log})")

    outputs = []
    ended = False
    for number, line in enumerate(lines, 1):
        if not line.startswith("SHIFT"):
            continue
        if line == "SHIFT end":
            ended = True
        elif (match := LINE.match(line)) and int(match.group(1)) == len(outputs) and len(match.group(2)) == len(chains):
            outputs.append(match.group(2))
        else:
            fail(f"{log}:{number}: unparsed line: {line}")
    if not ended or len(outputs) != len(pattern):
        fail(f"simulation printed {len(outputs)} of {len(pattern)} cycles")

    # compare each chain after its length
    errors = 0
    for bit, (flops, inversion) in enumerate(chains):
        lag = max(len(flops) - 1, 0)
        column = len(chains) - 1 - bit
        wrong = [cycle for cycle in range(lag, len(pattern))
                 if outputs[cycle][column] != str(((pattern[cycle - lag] >> bit) & 1) ^ inversion)]
        checked = len(pattern) - lag
        if wrong:
            errors += 1
            print(f"chain {bit}: {len(wrong)} of {checked} bits wrong, first at cycle {wrong[0]} "
                  f"(got {outputs[wrong[0]][column]})")
        else:
            print(f"chain {bit}: {checked} bits came out after {len(flops)} flops")
    if errors:
        fail(f"{errors} of {len(chains)} chains do not shift")
    print(f"PASS: {len(chains)} chains shift, {len(used)} scan flops")


if __name__ == "__main__":
    main()
