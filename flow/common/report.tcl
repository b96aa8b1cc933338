# Figures of a placed or routed design at the slow corner

foreach lib $::env(REPORT_LIBS) {
  read_liberty $lib
}
read_db $::env(REPORT_ODB)
if {[info exists ::env(REPORT_PARASITICS)] && $::env(REPORT_PARASITICS) eq "extraction"} {
  set ::clock_tree_built 1
  read_sdc $::env(REPORT_SDC)
  set_propagated_clock [all_clocks]
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(REPORT_SPEF)
  read_spef $::env(REPORT_SPEF)
} else {
  read_sdc $::env(REPORT_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set cells 0
set area 0.0
set slvt 0
set flops 0
set gates 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
    continue
  }
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  if {[string match *_SL $name]} { incr slvt }
  if {[string match SDF* $name] || [string match DFF* $name]} { incr flops }
  if {[string match ICG* $name]} { incr gates }
}
set dbu [$block getDbUnitsPerMicron]
set area [expr {$area / double($dbu * $dbu)}]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]

puts [format "cells %d" $cells]
puts [format "cell_area_um2 %.1f" $area]
puts [format "core_um %.2f x %.2f" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
puts [format "flops %d" $flops]
puts [format "clock_gates %d" $gates]
puts [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
report_design_area
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
if {[info exists ::env(REPORT_PARASITICS)]} {
  report_clock_skew -digits 1
}
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 1
