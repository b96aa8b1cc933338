# Timing view of a placed or routed block at one corner, and its LEF

# One corner a session, because with several loaded the fast view takes the
# slow clock-to-output. The SDC is read without set_driving_cell, which the
# model would otherwise count into every arc.
foreach lib $::env(ABSTRACT_LIBS) {
  read_liberty $lib
}
read_db $::env(ABSTRACT_ODB)

set sdc [open $::env(ABSTRACT_SDC)]
set lines [split [read $sdc] "\n"]
close $sdc
set stripped [file rootname $::env(ABSTRACT_LIB)].sdc
set sdc [open $stripped w]
puts $sdc [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}] "\n"]
close $sdc

# A routed block is timed behind its clock tree on extracted wires, so its
# view carries the tree's insertion delay.
if {$::env(ABSTRACT_PARASITICS) eq "extraction"} {
  set ::clock_tree_built 1
  read_sdc $stripped
  set_propagated_clock [all_clocks]
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set spef [file rootname $::env(ABSTRACT_LIB)].spef
  write_spef $spef
  read_spef $spef
} else {
  read_sdc $stripped
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# write_timing_model counts the clock's source latency into the arcs.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(ABSTRACT_NAME)_$::env(ABSTRACT_CORNER) $::env(ABSTRACT_LIB)

if {[info exists ::env(ABSTRACT_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
}
