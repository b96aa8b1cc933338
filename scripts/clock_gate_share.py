#!/usr/bin/env python3
"""Share of flip-flops whose clock passes through a clock gate."""

import argparse
import fnmatch
import sys
from collections import Counter

sys.path.insert(0, __import__("os").path.dirname(__file__))
from gate_netlist import NetlistError, fail, kit_flavour, load_design

LIMIT = 0.90
FLOPS = ("DFF", "SDF")
LATCHES = ("DHL", "DLL")
CLOCK_PASS = ("BUF", "INV", "HB", "CKINV", "CKBUF")


def trace(design, net, drivers, gates):
    """Follow a clock net back to its source: a clock gate, a port or another cell."""
    seen = set()
    while net not in seen:
        seen.add(net)
        if net.startswith("1'b"):
            return "constant", net
        sources = drivers.get(net, [])
        if len(sources) > 1:
            return "several drivers", net
        if not sources:
            for port, nets in design.ports.items():
                if net in [design.find(bit) for bit in nets]:
                    return "port", port
            return "no driver", net
        index, _ = sources[0]
        path, cell, pins = design.cells[index]
        if any(fnmatch.fnmatchcase(cell, pattern) for pattern in gates):
            return "gate", path
        if cell.startswith(CLOCK_PASS) and "A" in pins:
            net = design.find(pins["A"][0])
            continue
        return "logic", f"{path} ({cell})"
    return "loop", net


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--top")
    parser.add_argument("--partition", action="append", default=[],
                        help="module hardened on its own, whose flops count at its own level")
    parser.add_argument("--gate", action="append", default=[],
                        help="clock-gate cell name pattern (default ICG*)")
    parser.add_argument("--limit", type=float, default=LIMIT)
    parser.add_argument("--level", help="name of the level in the lines printed (default the top module)")
    arguments = parser.parse_args()
    gates = arguments.gate or ["ICG*"]

    try:
        design = load_design(arguments.netlists, arguments.top, arguments.partition)
    except (NetlistError, OSError) as error:
        fail(str(error))
    drivers, _ = design.drivers_and_loads()

    flops = Counter()
    latches = Counter()
    ungated = Counter()
    for path, cell, pins in design.cells:
        if kit_flavour(cell) is None:
            continue
        if cell.startswith(FLOPS):
            counter = flops
        elif cell.startswith(LATCHES):
            counter = latches
        else:
            continue
        if "CLK" not in pins or len(pins["CLK"]) != 1:
            fail(f"{path} ({cell}) has no single CLK connection")
        kind, where = trace(design, design.find(pins["CLK"][0]), drivers, gates)
        counter[kind == "gate"] += 1
        if kind != "gate":
            ungated[f"{kind} {where}"] += 1

    total = flops[True] + flops[False]
    level = arguments.level or design.top
    if total == 0:
        fail(f"no flip-flops found in {level}")
    share = flops[True] / total
    print(f"{level}: {flops[True]} of {total} flip-flops behind a clock gate ({100 * share:.2f}%)")
    if latches:
        print(f"{level}: {sum(latches.values())} latches, {latches[True]} behind a clock gate (not in the share)")
    for source, count in ungated.most_common(10):
        print(f"  ungated: {count} clocked from {source}")
    if share < arguments.limit:
        fail(f"gated flip-flop share {100 * share:.2f}% is below {100 * arguments.limit:.0f}%")
    print(f"PASS: gated flip-flop share {100 * share:.2f}% (limit {100 * arguments.limit:.0f}%)")


if __name__ == "__main__":
    main()
