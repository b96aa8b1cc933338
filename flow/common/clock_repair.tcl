# Timing repair behind the clock tree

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

repair_timing_helper
detailed_placement
check_placement

estimate_parasitics -placement
puts "Clocked timing after repair"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
