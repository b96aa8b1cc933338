# Hold buffers of a layout by launching and capturing clock, one mode a session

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

# corners and database
# The flow loads the slow and fast corners together. HOLD_CORNERS = fast
# gives the session of one corner that sign-off runs at FF.
set corners [setting HOLD_CORNERS "slow fast"]
define_corners {*}$corners
foreach corner $corners {
  foreach lib [setting HOLD_[string toupper $corner]_LIBS] {
    read_liberty -corner $corner $lib
  }
}
read_db [setting HOLD_ODB]

# The port budgets count from the register nearest the mean clock arrival,
# picked when the constraints are read, so they are read once the wires are
# known, and read again after an estimate, as the flow does. HOLD_SDC lists
# the grade's period ahead of the functional mode's file.
set ::clock_tree_built 1
set sdc [setting HOLD_SDC]
set parasitics [setting HOLD_PARASITICS placement]
if {$parasitics in {placement global_routing}} {
  foreach file $sdc {
    read_sdc $file
  }
  set_propagated_clock [all_clocks]
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -$parasitics
} else {
  foreach corner $corners {
    read_spef -corner $corner $parasitics
  }
}
foreach file $sdc {
  read_sdc $file
}
set_propagated_clock [all_clocks]

# The resizer names every buffer that it inserts for hold hold<N>, and keeps
# the name when a later repair resizes it.
set buffers {}
foreach inst [get_cells hold*] {
  if {[regexp {^hold[0-9]+$} [get_full_name $inst]]} {
    lappend buffers $inst
  }
}
if {[llength $buffers] == 0} {
  puts "ERROR: no hold<N> instance in [setting HOLD_ODB]"
  exit 1
}

proc kind {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {$master eq "dsc_tile"} {
    return tile
  }
  if {[string match fakeram* $master]} {
    return SRAM
  }
  return register
}

proc side {clock kind direction} {
  if {$kind eq "port"} {
    return "$direction ($clock)"
  }
  return $clock
}

# worst hold path through each buffer
# HOLD_LIST gets a line a buffer: name, cell, area, clock pair, slack, endpoint.
set list_file [setting HOLD_LIST none]
if {$list_file ne "none"} {
  set list [open $list_file w]
}
set mixed 0
foreach table {pair kinds} {
  set count($table) {}
  set area_sum($table) {}
  set least($table) {}
}
foreach inst $buffers {
  set name [get_full_name $inst]
  set area [get_property [get_lib_cells -of_objects $inst] area]
  set output [get_pins -of_objects $inst -filter "direction == output"]
  set ends [find_timing_paths -through $output -path_delay min -group_path_count 100000 -endpoint_path_count 1]

  set worst ""
  set pairs {}
  foreach end $ends {
    set start [get_property $end startpoint]
    set stop [get_property $end endpoint]
    set launch [side [get_property [get_property $end startpoint_clock] full_name] [kind $start] input]
    set capture [side [get_property [get_property $end endpoint_clock] full_name] [kind $stop] output]
    dict set pairs "$launch -> $capture" 1
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set pair "$launch -> $capture"
      set kinds "[kind $start] -> [kind $stop]"
      set endpoint [get_full_name $stop]
    }
  }
  if {$worst eq ""} {
    set pair unconstrained
    set kinds unconstrained
    set endpoint -
    set worst 0
  }
  if {[dict size $pairs] > 1} {
    incr mixed
  }

  foreach {table key} [list pair $pair kinds $kinds] {
    dict incr count($table) $key
    set sum [expr {[dict exists $area_sum($table) $key] ? [dict get $area_sum($table) $key] : 0.0}]
    dict set area_sum($table) $key [expr {$sum + $area}]
    if {$key ne "unconstrained" && (![dict exists $least($table) $key] || $worst < [dict get $least($table) $key])} {
      dict set least($table) $key $worst
    }
  }
  if {$list_file ne "none"} {
    puts $list [format "%s %s %.4f %s %.2f %s" $name [get_property $inst ref_name] $area [string map {" " ""} $pair] $worst $endpoint]
  }
}
if {$list_file ne "none"} {
  close $list
}

# tables
puts "Hold buffers of [setting HOLD_ODB]"
puts "constraints [join [lmap file $sdc {file tail $file}] { and }], corners $corners, parasitics [file tail $parasitics]"
puts "[llength $buffers] hold buffers, $mixed of them on paths of more than one clock pair (counted by the worst)"
puts "slack is the least hold slack of the paths through the buffers of a row"
foreach {table title} {pair "clock pair" kinds "start and end"} {
  puts ""
  puts [format "%-36s %8s %10s %12s" $title buffers "area um2" "slack ps"]
  set total_count 0
  set total_area 0.0
  foreach key [lsort [dict keys $count($table)]] {
    set worst [expr {[dict exists $least($table) $key] ? [format %.1f [dict get $least($table) $key]] : "-"}]
    puts [format "%-36s %8d %10.2f %12s" $key [dict get $count($table) $key] [dict get $area_sum($table) $key] $worst]
    incr total_count [dict get $count($table) $key]
    set total_area [expr {$total_area + [dict get $area_sum($table) $key]}]
  }
  puts [format "%-36s %8d %10.2f" total $total_count $total_area]
}

# target on the count
# The specification sets no limit on hold buffers, only a target for each
# grade, so a count over it is printed as a miss for the run record.
set target [setting HOLD_TARGET none]
if {$target ne "none"} {
  if {![string is integer -strict $target]} {
    puts "FAIL: HOLD_TARGET is a count, not $target"
    exit 1
  }
  puts ""
  if {[llength $buffers] > $target} {
    puts "MISS: [llength $buffers] hold buffers, over the target of $target"
  } else {
    puts "MET: [llength $buffers] hold buffers, within the target of $target"
  }
}
