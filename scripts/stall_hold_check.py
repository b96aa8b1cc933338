#!/usr/bin/env python3
"""Stall-hold check: every pipeline register of the top and the tiles holds within four edges of a stall."""

import argparse
import fnmatch
import os
import re
import subprocess
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gate_netlist import NetlistError, kit_flavour, read_modules

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Registers outside the held region. The output buffer, its credit counter and the credit return run on
# the ungated clock, the register interface and counters keep counting, and the reset, stall and clock
# logic carries the stall itself.
OUTSIDE_HELD_REGION = [
    ("u_regs.*", "register interface, counters and error flags"),
    ("u_control.*", "reset entry, stall tree r0 to r2, axi_clk divider"),
    ("u_cand_output.buf_*", "output buffer"),
    ("u_cand_output.gen_buffer.word", "output buffer"),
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

# Edge 0 samples cand_ready low, and every held register must be still from this edge on
HOLD_LIMIT = 4

FLOP_CELL = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
LATCH_CELL = re.compile(r"^(DHL|DLL)")
SYNTH_SUFFIX = re.compile(r"\$_[A-Za-z0-9_]+_$")
BIT_SUFFIX = re.compile(r"(\[\d+\])+$")
PORTS = ("clk", "rst_n", "cand_ready", "scan_en")
END_LINE = re.compile(r"^STALL DUMP END ([0-9.]+) ns$")

# The clock toggles every half period, so a whole dump has its last change within one period of the end.
END_TOLERANCE_NS = 1.0


def excluded(name):
    for pattern, _ in OUTSIDE_HELD_REGION:
        if fnmatch.fnmatchcase(name, pattern):
            return True
    return False


def register_of(bit_name):
    return BIT_SUFFIX.sub("", bit_name)


# flop outputs of the netlists

def flop_outputs(module, prefix, problems):
    """Yields (net, register bit) for every flop of one netlist module."""
    for cell, name, pins in module.instances:
        if kit_flavour(cell) is None:
            continue
        if LATCH_CELL.match(cell):
            problems.append(f"{prefix}{name} ({cell}) is a latch, which the check does not follow")
            continue
        if not FLOP_CELL.match(cell):
            continue
        outputs = [pin for pin in ("Q", "QN") if pins.get(pin)]
        if not outputs:
            problems.append(f"{prefix}{name} ({cell}) has no connected output")
            continue
        bits = pins[outputs[0]]
        if len(bits) != 1 or bits[0][1] is not None or bits[0][0].startswith("1'b"):
            problems.append(f"{prefix}{name} ({cell}) drives {bits}, not one scalar net")
            continue
        yield bits[0][0], prefix + SYNTH_SUFFIX.sub("", name)


def write_nets(arguments):
    try:
        modules = read_modules(arguments.netlist)
    except (NetlistError, OSError) as error:
        print(f"STALL HOLD FAIL: {error}")
        return 1
    for name in (arguments.top, arguments.partition):
        if name not in modules:
            print(f"STALL HOLD FAIL: module {name} is not in {' '.join(arguments.netlist)}")
            return 1

    problems = []
    rows = []
    top = modules[arguments.top]
    for net, bit in flop_outputs(top, "", problems):
        rows.append(("top", net, bit))
    tiles = [name for cell, name, _ in top.instances if cell == arguments.partition]
    tile_flops = list(flop_outputs(modules[arguments.partition], "", problems))
    for tile in tiles:
        for net, bit in tile_flops:
            rows.append(("tile", f"{tile}.{net}", f"{tile}.{bit}"))

    # SRAM read data, which the memory models hold in a register
    macros = [(name, pins) for cell, name, pins in top.instances
              if cell not in modules and kit_flavour(cell) is None]
    for name, pins in macros:
        bits = pins.get(arguments.macro_output, [])
        if not bits:
            problems.append(f"{name} has no {arguments.macro_output} connection")
        for position, (net, index) in enumerate(bits):
            if index is not None or net.startswith("1'b"):
                problems.append(f"{name}.{arguments.macro_output} bit {position} drives {net}, not one scalar net")
                continue
            rows.append(("top", net, f"{name}.{arguments.macro_output}[{len(bits) - 1 - position}]"))

    if not tiles:
        problems.append(f"no instance of {arguments.partition} in {arguments.top}")
    if not tile_flops:
        problems.append(f"no flops in {arguments.partition}")
    if problems:
        for line in problems[:20]:
            print(line)
        print("STALL HOLD FAIL: the flop outputs could not all be named")
        return 1

    names = [bit for _, _, bit in rows]
    if len(set(names)) != len(names):
        print("STALL HOLD FAIL: two flops map to one register bit")
        return 1

    scope = arguments.scope
    with open(arguments.sv, "w") as stream:
        stream.write(f"// Written by scripts/stall_hold_check.py from {' '.join(arguments.netlist)}\n")
        stream.write(f"module {arguments.module};\n\n  dsc_tb bench ();\n\n  initial begin\n    string file;\n")
        stream.write("    if (!$value$plusargs(\"stall_dump=%s\", file)) begin\n")
        stream.write("      $fatal(1, \"STALL HOLD FAIL: no +stall_dump=FILE\");\n    end\n")
        stream.write("    $dumpfile(file);\n")
        for port in PORTS:
            stream.write(f"    $dumpvars(0, {scope}.{port});\n")
        for _, path, _ in rows:
            stream.write(f"    $dumpvars(0, {scope}.{escape_path(path)});\n")
        stream.write("  end\n\n  final begin\n    $display(\"STALL DUMP END %0.3f ns\", $realtime / 1ns);\n  end\n")
        stream.write("\nendmodule\n")
    with open(arguments.map, "w") as stream:
        stream.write(f"# {arguments.module}.{scope}: level, dumped net, register bit\n")
        for level, path, bit in rows:
            stream.write(f"{level}\t{path}\t{bit}\n")

    followed = [row for row in rows if not excluded(register_of(row[2]))]
    print(f"{arguments.sv}: {len(rows)} flop outputs ({len(tiles)} tiles, {len(macros)} SRAMs), "
          f"{len(followed)} in the held region")
    return 0


def escape_path(path):
    """Hierarchical name with every part that is not a plain identifier escaped."""
    parts = []
    for part in split_path(path):
        parts.append(part if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", part) else f"\\{part} ")
    return ".".join(parts)


def split_path(path):
    """Instance names keep their dots and brackets, so the net is the last plain name."""
    instance, _, net = path.rpartition(".")
    if not instance:
        return [net]
    return [instance, net]


# value-change dump

class Dump:
    """Value-change dump reader for the signals that the check needs."""

    UNITS_NS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}

    def __init__(self, path, scope):
        self.path = path
        self.scope = scope
        self.unit_ns = None
        self.widths = defaultdict(int)

    def header(self, wanted):
        """Maps each wanted name, relative to the scope, to its identifier codes."""
        stack = []
        found = {}
        timescale = None
        with open(self.path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if timescale is not None:
                    timescale += words
                    if "$end" in timescale:
                        self.set_unit(timescale[:timescale.index("$end")])
                        timescale = None
                elif words[0] == "$timescale":
                    timescale = words[1:]
                    if "$end" in timescale:
                        self.set_unit(timescale[:timescale.index("$end")])
                        timescale = None
                elif words[0] == "$scope":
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
                            self.widths[base] += int(words[2])
                elif words[0] == "$enddefinitions":
                    if self.unit_ns is None:
                        raise ValueError(f"{self.path} has no $timescale")
                    return found
        raise ValueError(f"{self.path} has no $enddefinitions")

    def set_unit(self, words):
        match = re.fullmatch(r"(1|10|100)\s*(s|ms|us|ns|ps|fs)", " ".join(words))
        if not match:
            raise ValueError(f"{self.path}: unparsed timescale {' '.join(words)}")
        self.unit_ns = int(match.group(1)) * self.UNITS_NS[match.group(2)]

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
                if not line or line[0] == "$":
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
                elif head in "01xXzZ":
                    batch.append((line[1:], head))
                else:
                    raise ValueError(f"{self.path}: unparsed line '{line[:40]}'")
        if time is not None:
            yield time, batch


def read_map(path):
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            words = line.rstrip("\n").split("\t")
            if len(words) != 3 or words[0] not in ("top", "tile"):
                raise ValueError(f"{path}:{number}: unparsed line")
            rows.append(tuple(words))
    if not rows:
        raise ValueError(f"{path} lists no registers")
    return rows


# the check

class Register:
    def __init__(self, name, level):
        self.name = name
        self.level = level
        self.bits = 0
        self.hold = 0
        self.moves = 0
        self.violations = 0


def check(dump_path, rows, scope, corrupt=None):
    """Returns (problems, violations, registers, summary) for one dump."""
    registers = {}
    watched = defaultdict(list)
    wanted = {}
    for level, path, bit in rows:
        name = register_of(bit)
        if excluded(name):
            continue
        wanted[path] = registers.setdefault(name, Register(name, level))

    dump = Dump(dump_path, scope)
    try:
        codes = dump.header(set(wanted) | set(PORTS))
    except (OSError, ValueError) as error:
        return [str(error)], [], registers, {}
    problems = [f"port {port} not in the dump under {scope}" for port in PORTS if port not in codes]
    missing = [path for path in wanted if path not in codes]
    problems += [f"{wanted[path].name} ({path}) not in the dump" for path in missing[:20]]
    if len(missing) > 20:
        problems.append(f"... {len(missing) - 20} more flop outputs not in the dump")
    if problems:
        return problems, [], registers, {}
    for path, register in wanted.items():
        register.bits += dump.widths[path]
        for code in codes[path]:
            watched[code].append(register)
    if corrupt is not None and corrupt not in registers:
        return [f"register {corrupt} to corrupt is not followed"], [], registers, {}

    clk, rst, ready, scan = (codes[port][0] for port in PORTS)
    value = {}
    samples = []
    falls = []
    fall_count = 0
    edge = 0
    since_reset = 0
    closed_edges = 0
    violations = []
    injected = False

    last_time = 0
    try:
        for time, batch in dump.changes():
            last_time = time
            before = {}
            for code, bit in batch:
                if code not in before:
                    before[code] = value.get(code)
                value[code] = bit
            rising = before.get(clk, value.get(clk)) == "0" and value.get(clk) == "1"
            moved = [code for code in before if code in watched and before[code] != value[code]]

            if not rising:
                if moved and since_reset > RESET_GUARD_EDGES:
                    for code in moved:
                        for register in watched[code]:
                            violations.append((time * dump.unit_ns, register.name, "changed between clock edges"))
                            register.violations += 1
                continue

            # values in the cycle that this edge ends
            edge += 1
            scan_value, rst_value, ready_value = (before.get(code, value.get(code)) for code in (scan, rst, ready))
            if scan_value != "0":
                violations.append((time * dump.unit_ns, "scan_en", f"scan_en is {scan_value} at a clock edge"))
            if rst_value != "1":
                since_reset = 0
                falls.clear()
            else:
                since_reset += 1
            low = ready_value == "0"
            if ready_value not in ("0", "1") and since_reset > RESET_GUARD_EDGES:
                violations.append((time * dump.unit_ns, "cand_ready", f"cand_ready is {ready_value} at a clock edge"))
            if low and since_reset > RESET_GUARD_EDGES and (not samples or samples[-1]):
                falls.append(edge)
                fall_count += 1
            samples.append(not low)

            # held edges: cand_ready was low at the edge HOLD_LIMIT earlier, in a window after a reset
            closed = (len(samples) > HOLD_LIMIT and not samples[-1 - HOLD_LIMIT]
                      and falls and falls[0] <= edge - HOLD_LIMIT)
            start = None
            if closed:
                closed_edges += 1
                start = max(fall for fall in falls if fall <= edge - HOLD_LIMIT)
                if corrupt is not None and not injected:
                    code = next(code for code, owners in watched.items() if registers[corrupt] in owners)
                    flipped = "1" if value.get(code) != "1" else "0"
                    if len(value.get(code) or "0") > 1:
                        flipped = value[code][:-1] + ("1" if value[code][-1] != "1" else "0")
                    before.setdefault(code, value.get(code))
                    value[code] = flipped
                    moved.append(code)
                    injected = True

            # edges before the hold: the offset from the oldest fall that is at most three edges back
            recent = [fall for fall in falls if 0 <= edge - fall < HOLD_LIMIT]
            offset = edge - recent[0] if recent else None
            while falls and falls[0] < edge - 64 and len(falls) > 1 and falls[1] <= edge - HOLD_LIMIT:
                falls.pop(0)

            for code in moved:
                for register in watched[code]:
                    if closed:
                        hold = edge - start + 1
                        register.hold = max(register.hold, hold)
                        register.violations += 1
                        violations.append((time * dump.unit_ns, register.name,
                                           f"changed at edge {edge - start} of a stall, "
                                           f"where it must hold from edge {HOLD_LIMIT}"))
                    elif offset is not None:
                        register.hold = max(register.hold, offset + 1)
                        register.moves += 1
    except (OSError, ValueError) as error:
        return [str(error)], violations, registers, {}

    summary = {"edges": edge, "falls": fall_count, "closed": closed_edges, "end_ns": last_time * dump.unit_ns}
    if closed_edges == 0:
        problems.append("no held clock edge in the dump, so nothing was checked")
    return problems, violations, registers, summary


def run_end(log_path, dump_end_ns):
    """The dump must reach the end of its run, which the wrapper writes into the run's log."""
    try:
        with open(log_path, errors="replace") as handle:
            ends = [float(match.group(1)) for match in map(END_LINE.match, handle) if match]
    except OSError:
        return [f"run log {log_path} does not exist"]
    if len(ends) != 1:
        return [f"{log_path} has {len(ends)} lines 'STALL DUMP END', not one"]
    if dump_end_ns < ends[0] - END_TOLERANCE_NS:
        return [f"the dump ends at {dump_end_ns:.1f} ns, before the end of its run at {ends[0]:.1f} ns"]
    return []


def unit_of(name):
    """A tile, or the top unit of a register down to its second level."""
    parts = name.split(".")
    if parts[0].startswith("gen_tile["):
        return ".".join(parts[:2])
    units = [part for part in parts[:-1][:2] if part.startswith("u_")]
    return ".".join(units) or "(top)"


def report(label, registers, path):
    ordered = sorted(registers.values(), key=lambda register: (register.level != "top", register.name))
    with open(path, "w") as stream:
        stream.write(f"Stall hold of {label}: edge from which each register held, counting the edge that samples "
                     f"cand_ready low as edge 0 (limit {HOLD_LIMIT}); '-' where it never moved in edges 0 to "
                     f"{HOLD_LIMIT - 1} of a stall\n\n")
        stream.write(f"{'level':<6} {'register':<64} {'bits':>5} {'held':>5} {'moves':>7} {'faults':>7}\n")
        for register in ordered:
            held = str(register.hold) if register.hold else "-"
            stream.write(f"{register.level:<6} {register.name:<64} {register.bits:>5} {held:>5} "
                         f"{register.moves:>7} {register.violations:>7}\n")

    units = defaultdict(list)
    for register in ordered:
        units[unit_of(register.name)].append(register)
    print(f"{'unit':<48} {'registers':>9} {'flops':>6} {'moved':>6} {'held by edge':>13}")
    for unit, members in units.items():
        moved = [register for register in members if register.hold]
        worst = max((register.hold for register in members), default=0)
        print(f"{unit:<48} {len(members):>9} {sum(register.bits for register in members):>6} {len(moved):>6} "
              f"{worst if worst else '-':>13}")


def summarize(label, registers, summary):
    levels = defaultdict(lambda: [0, 0])
    for register in registers.values():
        levels[register.level][0] += 1
        levels[register.level][1] += register.bits
    worst = max(registers.values(), key=lambda register: register.hold)
    moved = sum(1 for register in registers.values() if register.hold)
    at_worst = sum(1 for register in registers.values() if worst.hold and register.hold == worst.hold)
    print(f"{label}: followed {levels['top'][0]} registers ({levels['top'][1]} flops) of the top and "
          f"{levels['tile'][0]} ({levels['tile'][1]} flops) in the eight tiles, "
          f"{moved} of them moved in edges 0 to {HOLD_LIMIT - 1} of a stall")
    if worst.hold:
        held = (f"the latest held from edge {worst.hold} ({at_worst} register{'s' if at_worst > 1 else ''}, "
                f"such as {worst.name})")
    else:
        held = "no register moved in the edges before a hold"
    print(f"{label}: {summary['falls']} falls of cand_ready, {summary['closed']} held edges of "
          f"{summary['edges']}, {held}, limit {HOLD_LIMIT}")


def run_check(arguments):
    try:
        rows = read_map(arguments.map)
    except (OSError, ValueError) as error:
        print(f"STALL HOLD FAIL: {error}")
        return 1

    if arguments.log and len(arguments.dumps) > 1:
        print("STALL HOLD FAIL: --log goes with one dump")
        return 1

    status = 0
    results = []
    for dump_path in arguments.dumps:
        label = os.path.splitext(os.path.basename(dump_path))[0]
        print(f"=== {label}")
        if not os.path.isfile(dump_path) or os.path.getsize(dump_path) == 0:
            print(f"STALL HOLD FAIL: {dump_path} does not exist or is empty")
            status = 1
            continue
        problems, violations, registers, summary = check(dump_path, rows, arguments.scope, arguments.corrupt)
        log_path = arguments.log or os.path.splitext(dump_path)[0] + ".log"
        if summary:
            problems += run_end(log_path, summary["end_ns"])
        if not problems:
            report(label, registers, os.path.splitext(dump_path)[0] + ".rpt")
        for line in problems:
            print(line)
        grouped = defaultdict(int)
        for time, name, text in violations:
            grouped[(time, name, text)] += 1
        for (time, name, text), bits in list(grouped.items())[:40]:
            print(f"{time:.1f} ns: {name} {text}{f' ({bits} flops)' if bits > 1 else ''}")
        if len(grouped) > 40:
            print(f"... {len(grouped) - 40} more")
        if not problems:
            summarize(label, registers, summary)
            results.append(label)
        if problems or violations:
            failed = sorted({name for _, name, _ in violations})
            if failed:
                print(f"{label}: registers that moved while held: {' '.join(failed[:20])}"
                      f"{' ...' if len(failed) > 20 else ''}")
            print(f"STALL HOLD FAIL: {label}")
            status = 1
        else:
            print(f"STALL HOLD PASS: {label}")
    if status == 0 and len(results) == len(arguments.dumps):
        print("STALL HOLD PASS")
    else:
        status = 1
        print("STALL HOLD FAIL")
    return status


# register list and dump of the RTL

def list_rtl_registers(path):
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


def run_rtl(arguments):
    build = os.path.join(ROOT, "build", "stall_hold")
    os.makedirs(build, exist_ok=True)
    dump = arguments.dump or os.path.join(build, "stall_toggle.vcd")
    registers = os.path.join(build, "registers.txt")
    if not arguments.dump:
        result = subprocess.run(["make", "-C", ROOT, "-f", "tools/sim.mk", "stall-dump", f"STALL_DUMP={dump}"])
        if result.returncode != 0 or not os.path.exists(dump):
            print("STALL HOLD FAIL: the stall run with a dump could not be made")
            return 1
    if not list_rtl_registers(registers):
        print("STALL HOLD FAIL: the register list could not be made")
        return 1

    # "dsc_top/u_unit.name" as written by the register list step
    map_path = os.path.join(build, "registers.map")
    with open(registers) as source, open(map_path, "w") as target:
        for line in source:
            name = line.strip().split("/", 1)[-1]
            if name and not name.startswith("#"):
                target.write(f"{'tile' if name.startswith('gen_tile[') else 'top'}\t{name}\t{name}\n")
    arguments.map = map_path
    arguments.dumps = [dump]
    arguments.log = arguments.log or os.path.join(os.path.dirname(dump), "run.log")
    return run_check(arguments)


# a netlist copy with one register on the ungated clock

def write_ungated(arguments):
    instance = r"^(\s*\S+\s+\\" + re.escape(arguments.register) + r"(\[\d+\])*\$_\S*\s+"
    pattern = re.compile(instance + r"\(\.CLK\()([^)]*)(\).*)$")
    count = 0
    with open(arguments.netlist) as source, open(arguments.output, "w") as target:
        for line in source:
            match = pattern.match(line)
            if match:
                line = match.group(1) + arguments.clock + match.group(4) + "\n"
                count += 1
            target.write(line)
    if count == 0:
        print(f"STALL HOLD FAIL: no flop of {arguments.register} with its clock on the instance line")
        return 1
    print(f"{arguments.output}: {count} flops of {arguments.register} clocked from {arguments.clock}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    nets = commands.add_parser("nets", help="list the flop outputs of the netlists and write the dump wrapper")
    nets.add_argument("netlist", nargs="+")
    nets.add_argument("--top", default="dsc_top")
    nets.add_argument("--partition", default="dsc_tile")
    nets.add_argument("--macro-output", default="rd_out", help="registered read data pin of the SRAM models")
    nets.add_argument("--module", default="stall_hold_gates", help="name of the wrapper module")
    nets.add_argument("--scope", default="bench.dut", help="instance of the top in the wrapper")
    nets.add_argument("--sv", required=True)
    nets.add_argument("--map", required=True)

    dumps = commands.add_parser("check", help="check dumps of the netlists")
    dumps.add_argument("dumps", nargs="+")
    dumps.add_argument("--map", required=True)
    dumps.add_argument("--scope", default="stall_hold_gates.bench.dut")
    dumps.add_argument("--log", help="log of the run, with its end time (default: the dump's name with .log)")
    dumps.add_argument("--corrupt", metavar="REGISTER",
                       help="flip REGISTER at the first held edge; the check must then fail")

    rtl = commands.add_parser("rtl", help="check a dump of the RTL stall_toggle run")
    rtl.add_argument("--dump", help="value-change dump (made by 'make -f tools/sim.mk stall-dump' when absent)")
    rtl.add_argument("--scope", default="stall_hold_dump.bench.dut")
    rtl.add_argument("--log", help="log of the run (default: run.log beside the dump)")
    rtl.add_argument("--corrupt", metavar="REGISTER")

    ungate = commands.add_parser("ungate", help="copy a netlist with one register clocked from the ungated clock")
    ungate.add_argument("netlist")
    ungate.add_argument("--register", required=True)
    ungate.add_argument("--clock", default="clk")
    ungate.add_argument("--output", required=True)

    arguments = parser.parse_args()
    handlers = {"nets": write_nets, "check": run_check, "rtl": run_rtl, "ungate": write_ungated}
    return handlers[arguments.command](arguments)


if __name__ == "__main__":
    sys.exit(main())
