# Scan enable tree

# Repair leaves a port under case analysis with all its loads. The case on
# scan_en is lifted while repair runs, so that scan_en gets a buffer tree
# like any other net, and set again after it. The flow sets its don't-use
# list only after this hook.
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
