# Setup repair on the legalized placement

# The flow's placement step sets no don't-use list of its own.
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
puts "Placed timing before repair"
report_worst_slack -max -digits 1
report_tns -digits 1
write_db $::env(RESULTS_DIR)/3_5_place_dp_unrepaired.odb

repair_timing_helper -setup
if {[info exists ::env(VT_STEP_TCL)]} {
  source $::env(VT_STEP_TCL)
  vt_step placed
}
detailed_placement
check_placement

estimate_parasitics -placement
puts "Placed timing after repair"
report_worst_slack -max -digits 1
report_tns -digits 1
