#!/usr/bin/env python3
"""Stall-hold check: every pipeline register of the top and the tiles holds at each clk edge that the stall suppresses."""

import argparse
import fnmatch
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Registers outside the held region. The output buffer, its credit counter and the credit return run on
# the ungated clock, the register interface and counters keep counting, and the reset, stall and clock
# logic carries the stall itself.
OUTSIDE_HELD_REGION = [
    ("u_regs.*", "register interface, counters and error flags"),
    ("u_control.*", "reset entry, stall tree r0 to r2, axi_clk divider"),
    ("u_cand_output.buf_*", "output buffer"),
    ("u_cand_output.out_q", "output buffer"),
    ("u_cand_output.out_valid", "output buffer"),
    ("u_cand_output.idle", "status of the output buffer"),
    ("u_cand_output.credit_*", "credit return"),
    ("u_cand_output.popped", "credit counter"),
    ("*.run3", "stall tree r3"),
    ("u_prism_path.u_loader.ready_q", "tri_ready register, the loader's copy of r3"),
    ("*.run_q", "stall tree r3"),
    ("*.run_tile", "stall tree r3 in a tile"),
]

# Edges after a reset in which the stall tree may still be held at run
RESET_GUARD_EDGES = 16

# Stall tree depth: an edge is suppressed when cand_ready was sampled low this many edges before it
STALL_EDGES = 4


def list_registers(path):
    """Writes the flip-flop outputs of dsc_top, flattened, from the RTL and the memory models."""
    rtl = os.path.join(ROOT, "rtl")
    package = os.path.join(rtl, "dsc_pkg.sv")
    files = [package] + sorted(os.path.join(rtl, name) for name in os.listdir(rtl)
                               if name.endswith(".sv") and name != "dsc_pkg.sv")
    models = os.path.join(ROOT, "tb", "models")
    files += [os.path.join(rtl, "models", "fakeram7_64x256.sv")]
    files += sorted(os.path.join(models, name) for name in os.listdir(models) if name.endswith(".sv"))
    script = (f"read_slang --top dsc_top {' '.join(files)}; proc; flatten; opt_clean; "
              f"tee -q -o {path} select -list t:$*dff* %co:+[Q] w:* %i")
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-2000:] + result.stderr[-2000:])
        return False
    return os.path.exists(path) and os.path.getsize(path) > 0


def read_registers(path):
    names = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            # "dsc_top/u_unit.name" as written by the register list step
            names.append(line.split("/", 1)[1] if "/" in line else line)
    return names


def excluded(name, patterns):
    for pattern, _ in patterns:
        if fnmatch.fnmatchcase(name, pattern):
            return True
    return False


class Dump:
    """Value-change dump reader for the signals that the check needs."""

    def __init__(self, path, scope):
        self.path = path
        self.scope = scope
        self.codes = {}

    def header(self, wanted):
        stack = []
        found = {}
        with open(self.path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "$scope":
                    stack.append(words[2])
                elif words[0] == "$upscope":
                    stack.pop()
                elif words[0] == "$var":
                    full = ".".join(stack + [words[4]])
                    if full.startswith(self.scope + "."):
                        local = full[len(self.scope) + 1:]
                        # elements of an unpacked array count for the array
                        base = local
                        while base.endswith("]") and "[" in base and base not in wanted:
                            base = base[:base.rindex("[")]
                        if base in wanted:
                            found.setdefault(base, []).append(words[3])
                elif words[0] == "$enddefinitions":
                    break
        return found

    def changes(self):
        """Yields (time, [(code, value), ...]) for each time step."""
        time = None
        batch = []
        started = False
        with open(self.path) as handle:
            for line in handle:
                if not started:
                    if line.startswith("$enddefinitions"):
                        started = True
                    continue
                line = line.strip()
                if not line or line.startswith("$"):
                    continue
                head = line[0]
                if head == "#":
                    if time is not None:
                        yield time, batch
                    time = int(line[1:])
                    batch = []
                elif head in "bBrR":
                    value, code = line[1:].split()
                    batch.append((code, value))
                else:
                    batch.append((line[1:], head))
        if time is not None:
            yield time, batch


def check(dump_path, register_path, scope, inject=None):
    registers = read_registers(register_path)
    held = [name for name in registers if not excluded(name, OUTSIDE_HELD_REGION)]
    ports = ["clk", "rst_n", "cand_ready"]
    dump = Dump(dump_path, scope)
    codes = dump.header(set(held) | set(ports))

    problems = []
    for port in ports:
        if port not in codes:
            problems.append(f"port {port} not in the dump under {scope}")
    missing = [name for name in held if name not in codes]
    for name in missing:
        problems.append(f"register {name} not in the dump")
    if problems:
        return problems, {}

    watched = {}
    for name in held:
        for code in codes[name]:
            watched.setdefault(code, []).append(name)
    if inject is not None and inject not in codes:
        return [f"register {inject} to corrupt is not in the dump"], {}

    value = {}
    clk_code = codes["clk"][0]
    rst_code = codes["rst_n"][0]
    ready_code = codes["cand_ready"][0]
    samples = []
    edges_since_reset = 0
    suppressed = 0
    windows = 0
    previous_suppressed = False
    violations = []
    injected = False

    for time, batch in dump.changes():
        rising = any(code == clk_code and bit == "1" for code, bit in batch) and value.get(clk_code) == "0"
        before = dict(value)
        for code, bit in batch:
            value[code] = bit
        if not rising:
            continue

        # values in the cycle that this edge ends
        samples.append(before.get(ready_code) == "1")
        if before.get(rst_code) != "1":
            edges_since_reset = 0
        else:
            edges_since_reset += 1
        closed = (len(samples) > STALL_EDGES and not samples[-1 - STALL_EDGES]
                  and edges_since_reset > RESET_GUARD_EDGES + STALL_EDGES)
        if closed and not previous_suppressed:
            windows += 1
        previous_suppressed = closed
        if not closed:
            continue
        suppressed += 1

        if inject is not None and not injected:
            code = codes[inject][0]
            old = value.get(code, "x")
            value[code] = ("1" if old != "1" else "0") if len(old) == 1 else old[:-1] + ("1" if old[-1] != "1" else "0")
            injected = True

        for code, names in watched.items():
            if before.get(code) != value.get(code):
                for name in names:
                    violations.append(f"{time} ps: {name} changed from {before.get(code)} to {value.get(code)} at a suppressed edge")

    summary = {"registers": len(held), "excluded": len(registers) - len(held), "windows": windows, "edges": suppressed}
    if suppressed == 0:
        violations.append("no suppressed clk edge in the dump, so nothing was checked")
    return violations, summary


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dump", help="value-change dump of the stall run (made by 'make -f tools/sim.mk stall-dump' when absent)")
    parser.add_argument("--registers", help="register list, one hierarchical name a line (made from the RTL when absent)")
    parser.add_argument("--scope", default="stall_hold_dump.bench.dut", help="scope of dsc_top in the dump")
    parser.add_argument("--corrupt", metavar="REGISTER", help="flip REGISTER at the first suppressed edge; the check must then fail")
    args = parser.parse_args()

    build = os.path.join(ROOT, "build", "stall_hold")
    os.makedirs(build, exist_ok=True)
    dump = args.dump or os.path.join(build, "stall_toggle.vcd")
    registers = args.registers or os.path.join(build, "registers.txt")
    if not args.dump:
        result = subprocess.run(["make", "-C", ROOT, "-f", "tools/sim.mk", "stall-dump", f"STALL_DUMP={dump}"])
        if result.returncode != 0 or not os.path.exists(dump):
            print("STALL HOLD FAIL: the stall run with a dump could not be made")
            return 1
    if not args.registers and not list_registers(registers):
        print("STALL HOLD FAIL: the register list could not be made")
        return 1

    violations, summary = check(dump, registers, args.scope, args.corrupt)
    for line in violations[:40]:
        print(line)
    if len(violations) > 40:
        print(f"... {len(violations) - 40} more")
    if summary:
        print(f"{summary['registers']} registers checked ({summary['excluded']} outside the held region), "
              f"{summary['windows']} stall windows, {summary['edges']} suppressed edges")
    if violations:
        print("STALL HOLD FAIL")
        return 1
    print("STALL HOLD PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
