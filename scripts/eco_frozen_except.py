#!/usr/bin/env python3
"""Print the frozen.except list of the ECO's sign-off configuration from the
ECO script's own lists: the new registers of the patch, the new clock leaf
buffers, and the released cells that the ECO removed."""
import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("--patch", required=True, help="the patch as Tcl lists (patch.tcl)")
parser.add_argument("--removed", required=True, help="the ECO's removed_cells.txt")
parser.add_argument("--clock-buffers", type=int, required=True, help="number of new clock leaf buffers")
args = parser.parse_args()

with open(args.patch) as source:
    text = source.read()
block = text[text.index("set eco_new_registers {"):text.index("set eco_changed_pins {")]
registers = re.findall(r"^  \{\{([^}]*)\}", block, re.M)
with open(args.removed) as source:
    removed = [line.strip() for line in source if line.strip()]


def quoted(name):
    return '"' + name.replace("\\", "\\\\") + '"'


print("except = [")
print("  # new registers, new sinks of their gates' trees")
for name in registers:
    print(f"  {quoted(name)},")
print("  # new leaf buffers of the status clock")
print("  " + " ".join(quoted(f"eco_clkbuf_{index}") + "," for index in range(args.clock_buffers)))
print("  # the released cones of s_axi_rdata and of the status gate's enable, with their buffers")
for start in range(0, len(removed), 8):
    print("  " + " ".join(quoted(name) + "," for name in removed[start:start + 8]))
print("]")
