# Clock arrival and slew at the registers of one routed level, one corner a session

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    puts "ERROR: $name is not set"
    exit 1
  }
  return $default
}

set level [setting CLOCK_LEVEL]
set corner [setting CLOCK_CORNER]
set report_file [setting CLOCK_REPORT]
set root_gate [setting CLOCK_ROOT_GATE none]
set spef [setting CLOCK_SPEF]
set sdc [setting CLOCK_SDC]
file mkdir [file dirname $report_file]
file delete -force $report_file

# design
foreach lib [setting CLOCK_LIBS] {
  read_liberty $lib
}
read_db [setting CLOCK_ODB]
set ::clock_tree_built 1
foreach file $sdc {
  read_sdc $file
}
read_spef $spef
set_propagated_clock [all_clocks]

set_cmd_units -time ps
set report [open $report_file w]
puts $report "CLOCK level=$level corner=$corner spef=$spef"

# annotation
# Tie cells and pins that drive nothing have no net in the SPEF, so only
# unannotated drivers with loads count against the run.
with_output_to_variable parasitics {
  report_parasitic_annotation -report_unannotated
}
set counts {}
set loaded_unannotated 0
set harmless 0
foreach line [split $parasitics "\n"] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count kind]} {
    dict set counts $kind $count
  } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
      incr loaded_unannotated
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    set loads {}
    if {$net ne ""} {
      set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    }
    set cell [get_cells -quiet -of_objects $pin]
    if {($cell ne "" && [string match TIE* [get_property $cell ref_name]]) || [llength $loads] == 0} {
      incr harmless
    } else {
      incr loaded_unannotated
    }
  }
}
if {[dict size $counts] == 2} {
  puts $report [format "PARASITICS unannotated=%d partial=%d ties_or_unloaded=%d loaded_unannotated=%d" \
    [dict get $counts unannotated] [dict get $counts "partially unannotated"] $harmless $loaded_unannotated]
} else {
  puts $report "PARASITICS unparsed"
}

# registers
# Arrivals are the late ones with the constraints' derates, as the setup
# checks see them. The mean is taken over the flops, the slew over every
# register clock pin, macros included, each pin at its slower edge.
set flops 0
set macros 0
set unclocked 0
set arrivals {}
set slew_sum 0.0
set slew_worst ""
set slew_pin -
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[llength [get_property $pin clocks]] == 0} {
    incr unclocked
    continue
  }
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  set slew_sum [expr {$slew_sum + $slew}]
  if {$slew_worst eq "" || $slew > $slew_worst} {
    set slew_worst $slew
    set slew_pin [get_full_name $pin]
  }
  if {[regexp {^(DFF|SDF)} [get_property [get_cells -of_objects $pin] ref_name]]} {
    incr flops
    lappend arrivals [get_property $pin arrival_max_rise]
  } else {
    incr macros
  }
}
puts $report "REGISTERS flops=$flops macros=$macros unclocked=$unclocked"
if {$flops == 0} {
  puts $report "ARRIVAL none"
  puts $report "SLEW none"
  puts $report "ROOT none"
  puts $report "END"
  close $report
  exit 0
}

set arrivals [lsort -real $arrivals]
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts $report [format "ARRIVAL earliest_ps=%.1f latest_ps=%.1f mean_ps=%.1f" [lindex $arrivals 0] [lindex $arrivals end] $mean]
puts $report [format "SLEW worst_ps=%.1f mean_ps=%.1f registers=%d worst=%s" $slew_worst \
  [expr {$slew_sum / ($flops + $macros)}] [expr {$flops + $macros}] $slew_pin]

# root gate
# The tile's root gate captures its enable at its own clock pin, ahead of the
# registers' mean arrival, from which the port budgets count.
if {$root_gate eq "none"} {
  puts $report "ROOT none"
} else {
  set clock_pin [get_pins -quiet $root_gate/CLK]
  if {[llength $clock_pin] != 1} {
    puts $report "ROOT missing gate=$root_gate"
  } else {
    set at_gate [get_property $clock_pin arrival_max_rise]
    puts $report [format "ROOT gate=%s clock_pin_ps=%.1f mean_ps=%.1f delay_ps=%.1f" $root_gate $at_gate $mean \
      [expr {$mean - $at_gate}]]
  }
}
puts $report "END"
close $report
exit 0
