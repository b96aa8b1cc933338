#!/usr/bin/env python3
"""Pin activity of the final netlists, from the simulator's toggle counts of their nets."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from gate_netlist import NetlistError, bit_range, read_modules

TOKEN = re.compile(r'\(|\)|"[^"]*"|(?:\\.|[^\s()\\"])+')
STATES = ("T0", "T1", "TX", "TC")
ESCAPED = re.compile(r"([^A-Za-z0-9_])")


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


class Scope:
    def __init__(self, name):
        self.name = name
        self.nets = {}
        self.children = {}


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def escape(name):
    return ESCAPED.sub(r"\\\1", name)


def read_saif(path):
    """Header and scope tree of a SAIF file, with every net's state durations."""
    source = Path(path)
    if not source.is_file() or source.stat().st_size == 0:
        fail(f"activity file {path} does not exist or is empty")
    tokens = TOKEN.findall(source.read_text(errors="replace"))
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            fail(f"{path}: ends inside a section")
        token = tokens[position]
        if expected is not None and token != expected:
            fail(f"{path}: expected '{expected}' at token {position}, found '{token}'")
        position += 1
        return token

    def skip_section():
        depth = 1
        while depth:
            token = take()
            depth += {"(": 1, ")": -1}.get(token, 0)

    def net_entry():
        name = unescape(take())
        durations = {}
        while tokens[position] == "(":
            take("(")
            state = take()
            value = take()
            take(")")
            if not value.isdigit():
                fail(f"{path}: net {name} has {state} {value}")
            durations[state] = int(value)
        take(")")
        missing = [state for state in STATES if state not in durations]
        if missing:
            fail(f"{path}: net {name} lacks {' '.join(missing)}")
        return name, tuple(durations[state] for state in STATES)

    def instance():
        name = take()
        if name.startswith('"'):
            name = take()
        scope = Scope(unescape(name))
        while True:
            token = take()
            if token == ")":
                return scope
            if token != "(":
                fail(f"{path}: unparsed token '{token}' in instance {scope.name}")
            keyword = take()
            if keyword == "INSTANCE":
                child = instance()
                scope.children[child.name] = child
            elif keyword in ("NET", "PORT"):
                while take() == "(":
                    net, durations = net_entry()
                    scope.nets[net] = durations
            else:
                skip_section()

    header = {}
    roots = {}
    take("(")
    take("SAIFILE")
    while True:
        token = take()
        if token == ")":
            break
        if token != "(":
            fail(f"{path}: unparsed token '{token}' in the header")
        keyword = take()
        if keyword == "INSTANCE":
            root = instance()
            roots[root.name] = root
            continue
        words = []
        while (word := take()) != ")":
            if word == "(":
                fail(f"{path}: unparsed section in {keyword}")
            words.append(word)
        header[keyword] = words
    for keyword in ("TIMESCALE", "DURATION"):
        if keyword not in header:
            fail(f"{path}: no {keyword} in the header")
    return header, roots


def find_scope(roots, path, source):
    names = [name for name in path.split("/") if name]
    scope = roots.get(names[0])
    for name in names[1:]:
        if scope is None:
            break
        scope = scope.children.get(name)
    if scope is None:
        fail(f"{source}: no instance {path}")
    return scope


class Writer:
    def __init__(self, stream, duration):
        self.stream = stream
        self.duration = duration
        self.pins = 0
        self.missing = []

    def entry(self, pin, durations):
        self.stream.write(f"({escape(pin)} " + " ".join(f"({state} {value})" for state, value in zip(STATES, durations)) + ")\n")
        self.pins += 1

    def constant(self, bit):
        if bit in ("1'b0", "1'b1"):
            high = self.duration if bit == "1'b1" else 0
            return (self.duration - high, high, 0, 0)
        return (0, 0, self.duration, 0)

    def module(self, modules, module, scope, path):
        aliases = {}
        for left, right in module.assigns:
            left_bits = [net for name, bit in left for net in bits(module, name, bit)]
            right_bits = [net for name, bit in right for net in bits(module, name, bit)]
            for target, source in zip(left_bits, right_bits[-len(left_bits):]):
                aliases[target] = source
                aliases.setdefault(source, target)

        def lookup(net, where):
            if net.startswith("1'b"):
                return self.constant(net)
            for name in (net, aliases.get(net)):
                if name in scope.nets:
                    return scope.nets[name]
            self.missing.append(f"{path}: net {net} of {where}")
            return None

        self.stream.write("(NET\n")
        for port in module.ports:
            for net in bits(module, port, None):
                durations = lookup(net, f"port {port}")
                if durations:
                    self.entry(net, durations)
        self.stream.write(")\n")

        for cell, name, pins in module.instances:
            child_path = f"{path}/{name}"
            if cell in modules:
                child_scope = scope.children.get(name)
                if child_scope is None:
                    self.missing.append(f"{child_path}: no instance of {cell}")
                    continue
                self.stream.write(f"(INSTANCE {escape(name)}\n")
                self.module(modules, modules[cell], child_scope, child_path)
                self.stream.write(")\n")
                continue

            # Cells whose ports are all connected nets have no scope of their own in the
            # simulator's file, so each pin takes the activity of the net on it.
            own = scope.children.get(name)
            self.stream.write(f"(INSTANCE {escape(name)}\n(NET\n")
            for pin, expression in pins.items():
                nets = [net for bit_name, bit in expression for net in bits(module, bit_name, bit)]
                if own is not None and len(nets) > 1:
                    pin_bits = [f"{pin}[{index}]" for index in range(len(nets) - 1, -1, -1)]
                elif len(nets) == 1:
                    pin_bits = [pin]
                else:
                    self.missing.append(f"{child_path}: {cell} pin {pin} has {len(nets)} bits and no scope of its own")
                    continue
                for pin_bit, net in zip(pin_bits, nets):
                    if own is not None and pin_bit in own.nets:
                        durations = own.nets[pin_bit]
                    else:
                        durations = lookup(net, f"{child_path} pin {pin_bit}")
                    if durations:
                        self.entry(pin_bit, durations)
            self.stream.write(")\n)\n")


def bits(module, name, bit):
    if name.startswith("1'b"):
        return [name]
    if bit is not None:
        return [f"{name}[{bit}]"]
    width = module.ranges.get(name)
    return [name if index is None else f"{name}[{index}]" for index in bit_range(width)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--scope", required=True, help="instance path of the top in the activity file, with '/'")
    parser.add_argument("--output", required=True)
    parser.add_argument("activity")
    arguments = parser.parse_args()

    try:
        modules = read_modules(arguments.netlist)
    except (NetlistError, OSError) as error:
        fail(str(error))
    if arguments.top not in modules:
        fail(f"module {arguments.top} is not in {' '.join(arguments.netlist)}")
    header, roots = read_saif(arguments.activity)
    scope = find_scope(roots, arguments.scope, arguments.activity)
    duration = int(header["DURATION"][0])

    # Names are written with every character but letters, digits and '_' escaped.
    output = Path(arguments.output)
    partial = output.with_name(output.name + ".part")
    with partial.open("w") as stream:
        stream.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DESIGN )\n(DIVIDER / )\n')
        stream.write(f"(TIMESCALE {' '.join(header['TIMESCALE'])})\n(DURATION {duration})\n")
        names = [name for name in arguments.scope.split("/") if name]
        for name in names:
            stream.write(f"(INSTANCE {escape(name)}\n")
        writer = Writer(stream, duration)
        writer.module(modules, modules[arguments.top], scope, arguments.scope)
        stream.write(")\n" * len(names) + ")\n")

    if writer.missing:
        partial.unlink()
        for line in writer.missing[:10]:
            print(f"  missing: {line}")
        fail(f"{arguments.activity}: {len(writer.missing)} pins or instances of the netlists have no activity")
    partial.replace(output)
    print(f"{output}: activity of {writer.pins} pins over {duration} x {' '.join(header['TIMESCALE'])}")


if __name__ == "__main__":
    main()
