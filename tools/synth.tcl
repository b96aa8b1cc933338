# Synthesis of one level with gatesyn, run as: gatesyn tools/synth.tcl
# Settings come from the environment that tools/tools.mk exports.

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# libraries
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lib [expr {[info exists ::env(SYNTH_MACRO_LIBS)] ? $::env(SYNTH_MACRO_LIBS) : ""}] {
  read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}
set_dont_use $::env(SYNTH_DONT_USE)

# registers
# Every register of the text keeps its cell and name, so the RTL checks of
# sign-off and the scan chains see the registers that the source declares.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# clock gates
set_clock_gating -cells $::env(SYNTH_CLOCK_GATE)

# design
set blackboxes {}
foreach box [expr {[info exists ::env(SYNTH_BLACKBOXES)] ? $::env(SYNTH_BLACKBOXES) : ""}] {
  lappend blackboxes -blackbox $box
}
read_rtl -top $top {*}$blackboxes {*}$::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out/stages

# results
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
report_estimate > $out/estimate.txt
report_self_check > $out/self_check.txt
write_hints $out/stages
write_netlist $out/$top.v
file copy -force $::env(SYNTH_SDC) $out/$top.sdc
