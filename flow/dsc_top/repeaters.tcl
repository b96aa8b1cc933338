# Repeaters on long wires, and the scan enable tree

# The tile bus, the masks and the candidate transport cross up to 330 um of
# the top. Slew repair alone left them as chains of the smallest buffer, so
# every wire is cut at a length where a repeater pays for itself.
#
# Repair leaves a port under case analysis with all its loads. The case on
# scan_en is lifted while repair runs, so that scan_en gets a buffer tree
# like any other net, and set again after it.
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

unset_case_analysis [get_ports scan_en]
repair_design -max_wire_length $::env(MAX_WIRE_LENGTH_UM)
set_case_analysis 0 [get_ports scan_en]
