#!/usr/bin/env python3
"""Write the pin table of a hardened level from its LEF abstract."""

import argparse
import hashlib
import os
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("lef", help="LEF abstract of the level, in its hand-off folder")
parser.add_argument("--macro", default="dsc_top")
parser.add_argument("--release", required=True, help="release that delivered the abstract, such as 1.2")
parser.add_argument("--output", required=True)
parser.add_argument("--records-changed", action="store_true",
                    help="accept a hand-off whose work tree differed only in its run records")
args = parser.parse_args()


def fail(text):
    sys.exit(f"pin_table: {text}")


# provenance from the hand-off manifest beside the LEF
with open(args.lef, "rb") as handle:
    digest = hashlib.sha256(handle.read()).hexdigest()
manifest_path = os.path.join(os.path.dirname(os.path.abspath(args.lef)), "MANIFEST")
if not os.path.exists(manifest_path):
    fail(f"no MANIFEST beside {args.lef}, so the abstract's commit is unknown")
with open(manifest_path) as handle:
    manifest = handle.read()
commit = re.search(r"^commit ([0-9a-f]{7,40})$", manifest, re.M)
if not commit:
    fail(f"no commit line in {manifest_path}")
listed = re.search(rf"^([0-9a-f]{{64}})\s+\d+\s+{re.escape(os.path.basename(args.lef))}\b", manifest, re.M)
if not listed or listed.group(1) != digest:
    fail(f"{args.lef} does not match its entry in {manifest_path}")
# A release run records its sign-off figures and logs beside the sources,
# so with --records-changed a tree whose only changes are those still serves.
records_note = ""
if "work tree clean" not in manifest:
    if not args.records_changed:
        fail(f"{manifest_path} was written from a work tree with changes")
    changes = re.search(r"^work tree with \d+ uncommitted changes?:\n((?:  .*\n)+)", manifest, re.M)
    if not changes:
        fail(f"no list of changes in {manifest_path}")
    for change in changes.group(1).splitlines():
        status, path = change.split(None, 1)
        if not (path == "runs/signoff.csv" or (status == "??" and "/" not in path)):
            fail(f"{manifest_path}: {path} changed, which is no run record")
    records_note = "# Its work tree differed from the commit only in the run's records.\n"

# LEF statements, each ending at ';' or at a bare keyword line
with open(args.lef) as handle:
    lines = [line.split("#", 1)[0].strip() for line in handle]

macro = None
size = None
foreign = None
pins = []
pin = None
in_port = False
layer = None
for number, line in enumerate(lines, 1):
    if not line:
        continue
    words = line.rstrip(";").split()
    keyword = words[0]

    if macro is None:
        if keyword == "MACRO" and words[1] == args.macro:
            macro = args.macro
        continue

    if pin is None:
        if keyword == "PIN":
            pin = {"name": words[1], "direction": None, "use": None, "shapes": []}
        elif keyword == "SIZE":
            size = (words[1], words[3])
        elif keyword == "FOREIGN":
            foreign = words[2:4]
        elif keyword == "ORIGIN":
            if float(words[1]) != 0 or float(words[2]) != 0:
                fail(f"line {number}: origin {words[1]} {words[2]}, the table needs 0 0")
        elif keyword == "OBS" or (keyword == "END" and words[1:] == [args.macro]):
            break
        continue

    if in_port:
        if keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT" and len(words) == 5 and layer:
            pin["shapes"].append((layer, words[1:5]))
        elif keyword == "END" and len(words) == 1:
            in_port = False
            layer = None
        else:
            fail(f"line {number}: '{line}' in the port of {pin['name']} is not a plain rectangle")
        continue

    if keyword == "DIRECTION":
        pin["direction"] = words[1].lower()
    elif keyword == "USE":
        pin["use"] = words[1].lower()
    elif keyword == "PORT":
        in_port = True
    elif keyword in ("SHAPE",) or keyword.startswith("ANTENNA"):
        pass
    elif keyword == "END" and words[1:] == [pin["name"]]:
        if not pin["shapes"]:
            fail(f"pin {pin['name']} has no rectangle")
        pins.append(pin)
        pin = None
    else:
        fail(f"line {number}: '{line}' in pin {pin['name']} is not understood")

if macro is None:
    fail(f"no macro {args.macro} in {args.lef}")
if pin is not None or in_port:
    fail(f"{args.lef} ends inside pin {pin['name']}")
if size is None:
    fail(f"macro {args.macro} has no SIZE")
if foreign is not None and any(float(value) != 0 for value in foreign):
    fail(f"FOREIGN offset {' '.join(foreign)}, the table needs 0 0")
names = [item["name"] for item in pins]
if len(set(names)) != len(names):
    fail("a pin is given twice")

# table
repository = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
output_name = os.path.relpath(os.path.abspath(args.output), repository)
signal_count = sum(1 for item in pins if item["use"] in (None, "signal"))
header = f"""\
# Pins of {args.macro} in release {args.release}, generated by scripts/pin_table.py. Do not edit.
# Source: {os.path.basename(args.lef)} of the hand-off built from commit {commit.group(1)[:7]}
# (sha256 {digest}).
# Command: scripts/pin_table.py --macro {args.macro} --release {args.release} {'--records-changed ' if args.records_changed else ''}--output {output_name} HANDOFF/{os.path.basename(args.lef)}
# (HANDOFF is that build's hand-off folder).
{records_note}# {len(pins)} pins ({signal_count} signal), outline {size[0]} by {size[1]} um.
# Rectangles are in um from the outline's lower-left corner, as the LEF gives
# them. A pin with several rectangles has one line for each.
# pin direction use layer x_min y_min x_max y_max
"""
with open(args.output, "w") as handle:
    handle.write(header)
    for item in pins:
        for shape_layer, box in item["shapes"]:
            handle.write(" ".join([item["name"], item["direction"] or "-", item["use"] or "signal", shape_layer, *box]) + "\n")
print(f"pin_table: {len(pins)} pins, {sum(len(item['shapes']) for item in pins)} rectangles -> {args.output}")
