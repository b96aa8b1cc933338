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
set stream [open $::env(POWER_REPORT)]
puts -nonewline [read $stream]
close $stream

# power by level and cell kind
if {[info exists ::env(POWER_GROUPS)] && $::env(POWER_GROUPS) ne ""} {
  set clock_tree {}
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet -hierarchical *clknet_*] -filter "direction == output"] {
    dict set clock_tree [get_full_name [get_cells -of_objects $pin]] 1
  }

  set scene [sta::cmd_scene]
  array set power {}
  array set count {}
  foreach cell [get_cells -hierarchical *] {
    set master [get_property $cell ref_name]
    if {$master eq "dsc_tile"} {
      continue
    }
    set name [get_full_name $cell]
    if {[string match {gen_tile\[*} $name]} {
      set level tile
    } else {
      set level top
    }
    if {[string match ICG* $master]} {
      set kind clock_gate
    } elseif {[dict exists $clock_tree $name]} {
      set kind clock_tree
    } elseif {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $master]} {
      set kind register
    } elseif {[string match fakeram* $master]} {
      set kind macro
    } else {
      set kind logic
    }
    set unit $level
    if {$level eq "top" && [regexp {^(u_[a-z_]+)\.} $name -> prefix]} {
      set unit $prefix
    }
    set cell_power [sta::instance_power $cell $scene]
    foreach key [lsort -unique [list "$level $kind" "$unit $kind"]] {
      if {![info exists power($key)]} {
        set power($key) {0 0 0 0}
        set count($key) 0
      }
      set power($key) [lmap sum $power($key) part $cell_power {expr {$sum + $part}}]
      incr count($key)
    }
  }

  set stream [open $::env(POWER_GROUPS) w]
  puts $stream [format "%-22s %-11s %7s %11s %11s %11s %11s" group kind cells internal switching leakage total]
  foreach key [lsort [array names power]] {
    lassign $key group kind
    puts $stream [format "%-22s %-11s %7d %11.3e %11.3e %11.3e %11.3e" $group $kind $count($key) {*}$power($key)]
  }
  close $stream
}
exit 0
