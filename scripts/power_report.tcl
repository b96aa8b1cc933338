# Power of one netlist under one activity file, set by the POWER_* environment variables

foreach name {POWER_LEFS POWER_LIBS POWER_NETLISTS POWER_TOP POWER_SDC POWER_ACTIVITY POWER_SCOPE POWER_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "ERROR: $name is not set"
    exit 1
  }
}

# design
foreach lef $::env(POWER_LEFS) {
  read_lef $lef
}
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(POWER_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(POWER_TOP)
read_sdc $::env(POWER_SDC)

# activity
set activity $::env(POWER_ACTIVITY)
if {![file exists $activity]} {
  puts "ERROR: activity file $activity does not exist"
  exit 1
}
if {[string match *.saif $activity]} {
  read_saif -scope $::env(POWER_SCOPE) $activity
} else {
  read_vcd -scope $::env(POWER_SCOPE) $activity
}

# report
file mkdir [file dirname $::env(POWER_REPORT)]
report_power > $::env(POWER_REPORT)
report_activity_annotation >> $::env(POWER_REPORT)
report_power
exit 0
