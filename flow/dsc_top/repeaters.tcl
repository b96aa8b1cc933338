# Repeaters on long wires, and the scan enable tree

# The tile bus, the masks and the candidate transport cross up to 330 um of
# the top. Slew repair alone left them as chains of the smallest buffer, so
# every wire is cut at a length where a repeater pays for itself.
#
# Repair leaves a port under case analysis with all its loads. The case on
# scan_en is lifted while repair runs, so that scan_en gets a buffer tree
# like any other net, and set again after it. The flow sets its don't-use
# list only after this hook.
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

unset_case_analysis [get_ports scan_en]
repair_design -max_wire_length $::env(MAX_WIRE_LENGTH_UM)
set_case_analysis 0 [get_ports scan_en]

# scan enable delay
# scan_en may change at a clock edge in the shift mode, whose hold budget is
# 0 ps, and repair hangs the flops nearest the port on the port's own net,
# up to 71 ps short of hold. Two delay cells at the port put 90 ps at the
# fast corner ahead of every scan enable, where the shift leaves over 6 ns of
# setup slack. The delay cells can be neither sized nor buffered, and the
# last one drove the tree's first buffers at over 0.35 ns of slew, so a plain
# buffer goes in first and takes the tree, and later repair can size it.
proc scan_en_stage {cell name} {
  set port_net [[[ord::get_db_block] findBTerm scan_en] getNet]
  return [insert_buffer -net [get_nets [$port_net getName]] -buffer_cell $cell \
    -buffer_name $name -net_name ${name}_out]
}

scan_en_stage BUFx4_ASAP7_75t_R scan_en_drive
foreach stage {1 2} {
  set_dont_touch [scan_en_stage HB4xp67_ASAP7_75t_R scan_en_delay]
}
