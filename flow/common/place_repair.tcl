# Setup repair on the legalized placement

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
puts "Placed timing before repair"
report_worst_slack -max -digits 1
report_tns -digits 1
write_db $::env(RESULTS_DIR)/3_5_place_dp_unrepaired.odb

repair_timing -setup -repair_tns $::env(TNS_END_PERCENT)
detailed_placement
check_placement

estimate_parasitics -placement
puts "Placed timing after repair"
report_worst_slack -max -digits 1
report_tns -digits 1
