#!/usr/bin/env python3
"""Functional patch of an ECO: the registers and clock gates whose next state
changed between two synthesized netlists of the same design, and the cells of
their fan-in cones in the new netlist.

Registers are matched by name. Each register's next state (its D function and
the enables of the clock gates on its clock path) is simulated on the same
random patterns in both netlists; a register whose next state differs, or
that is new, is changed. The cones of the changed registers and gates are
written out for the layout's ECO script, which copies them into the routed
database. The patterns only select the cones: the equivalence check of the
final netlist against the new synthesis is the proof.
"""
import argparse
import gzip
import json
import random
import re
import sys

PATTERNS = 1 << 18
MASK = (1 << PATTERNS) - 1


# Liberty: pin directions, output functions, sequential cells
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as source:
            text = source.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            position = start
            while depth:
                brace = re.compile(r"[{}]").search(text, position)
                depth += 1 if brace.group() == "{" else -1
                position = brace.end()
            body = text[start:position]
            sequential = bool(re.search(r"\b(ff|latch|clock_gating_integrated_cell|statetable)\b\s*[\(:]", body))
            pins = {}
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_start = pin.end()
                depth = 1
                pin_position = pin_start
                while depth:
                    brace = re.compile(r"[{}]").search(body, pin_position)
                    depth += 1 if brace.group() == "{" else -1
                    pin_position = brace.end()
                pin_body = body[pin_start:pin_position]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body).group(1)
                function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", pin_body)
                pins[pin.group(1)] = (direction, function.group(1) if function else None)
            cells[name] = {"sequential": sequential, "pins": pins}
    return cells


FUNCTIONS = {}


def python_function(text):
    if text in FUNCTIONS:
        return FUNCTIONS[text]
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\b1\b", "MASK", expression)
    FUNCTIONS[text] = compile(expression.strip(), text, "eval")
    return FUNCTIONS[text]


# structural netlist of one module, bit-blasted
def read_netlist(path):
    with open(path) as source:
        text = source.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    ports = {}
    for match in re.finditer(r"\n\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([\w\\$.\[\]]+)\s*;", text):
        direction, high, low, name = match.groups()
        if high is None:
            ports[name] = direction
        else:
            for bit in range(int(low), int(high) + 1):
                ports[f"{name}[{bit}]"] = direction
    if re.search(r"\n\s*assign\b", text):
        sys.exit("eco_cones: assign statements are not read")
    instances = {}
    pattern = re.compile(r"\n\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S)
    for match in pattern.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire"):
            continue
        name = name[1:] if name.startswith("\\") else name
        pins = {}
        for connection in re.finditer(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)\s*(?=,|$)", body.strip()):
            pin, value = connection.groups()
            value = value.strip()
            if value.startswith("{"):
                bits = [net_name(bit) for bit in value[1:-1].split(",")]
                width = len(bits)
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{width - 1 - index}]"] = bit
            elif value:
                pins[pin] = net_name(value)
        instances[name] = (cell, pins)
    return ports, instances


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


class Design:
    def __init__(self, path, library):
        self.ports, self.instances = read_netlist(path)
        self.library = library
        self.driver = {}
        self.loads = {}
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                direction = self.direction(cell, pin)
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = (None, port)
        self.values = {}

    def direction(self, cell, pin):
        if cell not in self.library:
            # macros and hardened blocks: their outputs, by the usual names
            base = pin.split("[")[0]
            return "output" if base in ("rd_out", "mask_valid", "mask", "scan_out") else "input"
        return self.library[cell]["pins"][pin.split("[")[0]][0]

    def is_register(self, name):
        cell = self.instances[name][0]
        return cell in self.library and self.library[cell]["sequential"] and not cell.startswith("ICG")

    def is_gate(self, name):
        return self.instances[name][0].startswith("ICG")

    # A boundary source: a register's output, a gate's output, a macro's
    # output or an input port, each with a value drawn from its name.
    def source_value(self, net):
        name, pin = self.driver[net]
        if name is None:
            key = f"port {pin}"
        else:
            cell = self.instances[name][0]
            if cell in self.library and self.library[cell]["sequential"]:
                key = f"register {name}"
                value = random.Random(key).getrandbits(PATTERNS)
                return value ^ MASK if pin == "QN" else value
            key = f"macro {name} {pin}"
        return random.Random(key).getrandbits(PATTERNS)

    def is_source(self, net):
        if net not in self.driver:
            sys.exit(f"eco_cones: net {net} has no driver")
        name, _ = self.driver[net]
        if name is None:
            return True
        cell = self.instances[name][0]
        return cell not in self.library or self.library[cell]["sequential"]

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if self.is_source(current):
                self.values[current] = self.source_value(current)
                stack.pop()
                continue
            name, pin = self.driver[current]
            cell, pins = self.instances[name]
            inputs = [pins[p] for p, (d, _) in self.library[cell]["pins"].items() if d == "input" and p in pins]
            missing = [n for n in inputs if n not in self.values]
            if missing:
                stack.extend(missing)
                continue
            function = self.library[cell]["pins"][pin][1]
            scope = {p: self.values[pins[p]] for p, (d, _) in self.library[cell]["pins"].items() if d == "input" and p in pins}
            scope["MASK"] = MASK
            self.values[current] = eval(python_function(function), {}, scope) & MASK
            stack.pop()
        return self.values[net]

    # nets that a combinational path reaches from the given nets
    def fanout_nets(self, nets):
        reached = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in reached:
                continue
            reached.add(net)
            for name, _ in self.loads.get(net, []):
                cell, pins = self.instances[name]
                if cell not in self.library or self.library[cell]["sequential"]:
                    continue
                for pin, (direction, _) in self.library[cell]["pins"].items():
                    if direction == "output" and pin in pins:
                        stack.append(pins[pin])
        return reached

    # the clock gates between a register's clock pin and the clock port
    def gates_of(self, name):
        gates = []
        net = self.instances[name][1]["CLK"]
        while True:
            driver, _ = self.driver.get(net, (None, None))
            if driver is None or not self.is_gate(driver):
                return gates
            gates.append(driver)
            net = self.instances[driver][1]["CLK"]

    def next_state(self, name):
        pins = self.instances[name][1]
        enables = tuple(self.value(self.instances[gate][1]["ENA"]) for gate in self.gates_of(name))
        return self.value(pins["D"]), enables

    # combinational cells behind a pin, up to registers, gates, macros and ports
    def cone(self, nets):
        cells = []
        seen = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if self.is_source(net):
                continue
            name, _ = self.driver[net]
            if name in seen:
                continue
            seen.add(name)
            cells.append(name)
            cell, pins = self.instances[name]
            for pin, (direction, _) in self.library[cell]["pins"].items():
                if direction == "input" and pin in pins:
                    stack.append(pins[pin])
        return cells


def tcl_list(items):
    words = []
    for item in items:
        if re.fullmatch(r"[\w.\-]+", item):
            words.append(item)
        else:
            words.append("{" + item + "}")
    return " ".join(words)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="released synthesized netlist")
    parser.add_argument("--new", required=True, help="patched synthesized netlist")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--out", required=True, help="the patch, for the run record")
    parser.add_argument("--tcl", required=True, help="the patch as Tcl lists, for the ECO script")
    args = parser.parse_args()

    library = read_liberty(args.lib)
    old = Design(args.old, library)
    new = Design(args.new, library)

    old_registers = {name for name in old.instances if old.is_register(name)}
    new_registers = {name for name in new.instances if new.is_register(name)}
    removed = sorted(old_registers - new_registers)
    added = sorted(new_registers - old_registers)
    # Random patterns seldom reach a wide decode (a read of one address),
    # so a register whose new cone reads a new register counts as changed
    # too, whatever the patterns showed.
    tainted = new.fanout_nets([new.instances[name][1]["QN"] for name in added])
    changed = []
    for name in sorted(old_registers & new_registers):
        old_state = old.next_state(name)
        new_state = new.next_state(name)
        reads_new = new.instances[name][1]["D"] in tainted
        if old_state[0] != new_state[0] or reads_new:
            changed.append(name)
        elif old_state[1] != new_state[1]:
            changed.append(name)
        elif any(new.instances[gate][1]["ENA"] in tainted for gate in new.gates_of(name)):
            changed.append(name)

    # Gates: a changed register whose D function is unchanged moved only by
    # its gate's enable, which is then replaced. Gates are matched by name
    # where both netlists have them (the wrappers' gates), else by the
    # registers that they clock.
    changed_gates = []
    d_changed = []
    for name in changed:
        old_d, old_enables = old.next_state(name)
        new_d, new_enables = new.next_state(name)
        if old_d != new_d or new.instances[name][1]["D"] in tainted:
            d_changed.append(name)
        for old_gate, new_gate, old_enable, new_enable in zip(old.gates_of(name), new.gates_of(name), old_enables, new_enables):
            gate_changed = old_enable != new_enable or new.instances[new_gate][1]["ENA"] in tainted
            if gate_changed and new_gate not in changed_gates:
                if old_gate != new_gate:
                    sys.exit(f"eco_cones: gate of {name} changed its enable and has no matching name ({old_gate}, {new_gate})")
                changed_gates.append(new_gate)

    # clocks of new registers: the registers that the same gate clocks in
    # the new netlist, and whose D function is unchanged, give the clock nets
    # that the layout may hang them on
    siblings = {}
    for name in added:
        clock_net = new.instances[name][1]["CLK"]
        candidates = sorted(
            sibling for sibling, _ in new.loads.get(clock_net, [])
            if sibling in old_registers and sibling not in d_changed and new.is_register(sibling))
        if not candidates:
            sys.exit(f"eco_cones: new register {name} shares its clock with no unchanged register")
        siblings[name] = candidates

    # cones
    roots = [new.instances[name][1]["D"] for name in d_changed + added]
    roots += [new.instances[gate][1]["ENA"] for gate in changed_gates]
    cone_cells = new.cone(roots)
    boundary = {}
    cells = []
    for name in sorted(cone_cells):
        cell, pins = new.instances[name]
        cells.append({"name": name, "master": cell, "pins": pins})
        for pin, net in pins.items():
            if library[cell]["pins"][pin.split("[")[0]][0] == "input" and new.is_source(net):
                driver, driver_pin = new.driver[net]
                if driver is None:
                    boundary[net] = {"kind": "port", "port": driver_pin}
                elif driver in added:
                    boundary[net] = {"kind": "new_register", "instance": driver, "pin": driver_pin}
                elif driver in old.instances and (new.is_register(driver) or new.is_gate(driver)):
                    boundary[net] = {"kind": "register", "instance": driver, "pin": driver_pin}
                elif new.instances[driver][0] not in library:
                    boundary[net] = {"kind": "macro", "instance": driver, "pin": driver_pin}
                else:
                    sys.exit(f"eco_cones: cone input {net} from {driver} has no match in the layout")

    registers = []
    for name in added:
        cell, pins = new.instances[name]
        registers.append({"name": name, "master": cell, "D": pins["D"], "QN": pins["QN"], "clock_of": siblings[name]})
    changed_pins = [{"instance": name, "pin": "D", "net": new.instances[name][1]["D"]} for name in d_changed]
    changed_pins += [{"instance": gate, "pin": "ENA", "net": new.instances[gate][1]["ENA"]} for gate in changed_gates]

    result = {
        "removed_registers": removed,
        "new_registers": registers,
        "changed_pins": changed_pins,
        "cells": cells,
        "boundary": boundary,
    }
    with open(args.out, "w") as out:
        json.dump(result, out, indent=1, sort_keys=True)
        out.write("\n")

    with open(args.tcl, "w") as out:
        out.write("# Generated by scripts/eco_cones.py from the released and the patched synthesis\n")
        out.write("set eco_new_registers {\n")
        for register in registers:
            fields = [register[key] for key in ("name", "master", "D", "QN")] + [tcl_list(register["clock_of"])]
            out.write("  {" + tcl_list(fields) + "}\n")
        out.write("}\nset eco_changed_pins {\n")
        for entry in changed_pins:
            out.write("  {" + tcl_list([entry["instance"], entry["pin"], entry["net"]]) + "}\n")
        out.write("}\nset eco_cells {\n")
        for cell in cells:
            pins = [item for pin in sorted(cell["pins"]) for item in (pin, cell["pins"][pin])]
            out.write("  {" + tcl_list([cell["name"], cell["master"], tcl_list(pins)]) + "}\n")
        out.write("}\nset eco_boundary {\n")
        for net in sorted(boundary):
            entry = boundary[net]
            if entry["kind"] == "port":
                value = ["port", entry["port"]]
            else:
                value = [entry["kind"], entry["instance"], entry["pin"]]
            out.write("  " + tcl_list([net, tcl_list(value)]) + "\n")
        out.write("}\n")

    print(f"registers: {len(old_registers)} released, {len(new_registers)} patched")
    print(f"new registers: {len(added)}  {' '.join(added)}")
    print(f"removed registers: {len(removed)}  {' '.join(removed)}")
    print(f"registers with a new D function: {len(d_changed)}  {' '.join(d_changed)}")
    print(f"registers with a new clock enable only: {len(changed) - len(d_changed)}")
    print(f"clock gates with a new enable: {len(changed_gates)}  {' '.join(changed_gates)}")
    print(f"cone cells to copy: {len(cells)}, inputs from the released design: {len(boundary)}")
    if removed:
        sys.exit("eco_cones: the patch removes registers, which the ECO script does not handle")


if __name__ == "__main__":
    main()
