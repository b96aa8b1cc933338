# Timing repair behind the clock tree

# The chains are stitched again along the built tree, so that most scan links
# join two flops of one leaf and need no hold buffer.
source [file dirname [info script]]/scan_stitch.tcl

# The SDC's port budgets take a reference pin once the tree is built, so it
# is read again before repair.
set ::clock_tree_built 1
read_sdc $::env(CLOCKED_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

puts "Clocked timing before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_clock_skew -digits 1

repair_timing_helper -setup
if {[info exists ::env(VT_STEP_TCL)]} {
  source $::env(VT_STEP_TCL)
  vt_step clocked
}

# hold repair
# The kit's hold buffers fall under the platform's don't-use pattern of the
# *xp* cells, but their pins are drawn as those of BUFx2 to BUFx4. They are
# let in for hold repair alone: at the fast corner one gives 16 to 43 ps,
# against 14 ps for BUFx2, at a third of its leakage or less.
set hold_buffers [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_dont_use $hold_buffers
repair_timing_helper -hold
set_dont_use $hold_buffers

detailed_placement
check_placement

estimate_parasitics -placement
puts "Clocked timing after repair"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
