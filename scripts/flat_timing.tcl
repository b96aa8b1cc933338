# Flat timing of dsc_top with its eight tiles, one mode and one corner a session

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

# The layouts and constraints are those of one speed grade, so none of
# them has a default.
set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
set report_file [setting FLAT_REPORT]
set paths_file [file rootname $report_file].paths
set top_final [setting FLAT_TOP_FINAL]
set tile_final [setting FLAT_TILE_FINAL]
set lib_dir [setting FLAT_LIB_DIR $::env(FLOW_HOME)/platforms/asap7/lib/NLDM]
file mkdir [file dirname $report_file]
file delete -force $report_file $paths_file

# cells of one corner
# Cell Liberty goes first so that its picosecond unit holds, and the 250407
# copy of the simple cells is left out because it repeats the 211120 one.
switch $corner {
  slow { set process SS }
  fast { set process FF }
  default {
    puts "ERROR: unknown corner $corner"
    exit 1
  }
}
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_2*.lib*]
    set found [lsearch -all -inline -not $found *250407*]
    if {[llength $found] != 1} {
      puts "ERROR: expected one $group $vt $process library in $lib_dir, found [llength $found]"
      exit 1
    }
    read_liberty [lindex $found 0]
  }
}

# SRAMs, typical view only
foreach ram {fakeram_256x64 fakeram_256x128 fakeram7_64x256 fakeram7_256x32} {
  read_liberty $lib_dir/$ram.lib
}

# both levels, linked flat
read_verilog $tile_final/dsc_tile.v
read_verilog $top_final/dsc_top.v
link_design dsc_top
set tiles [get_cells -filter "ref_name == dsc_tile" *]
if {[llength $tiles] != 8} {
  puts "ERROR: dsc_top holds [llength $tiles] dsc_tile instances, not 8"
  exit 1
}

# parasitics of the top and of each tile instance
read_spef $top_final/dsc_top.spef
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $tile_final/dsc_tile.spef
}

# constraints behind the built tree
# The functional mode reads the grade's period first, then the mode's file.
set ::clock_tree_built 1
set sdc [setting FLAT_SDC]
foreach file $sdc {
  read_sdc $file
}
set_propagated_clock [all_clocks]

# The SDC sets port loads after the top's parasitics are in, and a load set
# later is only timed once the SPEF is read again.
read_spef $top_final/dsc_top.spef

set_cmd_units -time ps
set report [open $report_file w]
puts $report "FLAT mode=$mode corner=$corner sdc=[join $sdc ,]"
puts $report "INPUT top=$top_final/dsc_top.v tile=$tile_final/dsc_tile.v tiles=[llength $tiles]"
foreach clock [lsort [lmap clock [all_clocks] {get_property $clock name}]] {
  puts $report [format "CLOCK_PERIOD clock=%s period_ps=%.1f" $clock [get_property [get_clocks $clock] period]]
}

# annotation
# Tie cells and pins that drive nothing have no net in the SPEF, so only
# unannotated drivers with loads count against the run.
with_output_to_variable parasitics {
  report_parasitic_annotation -report_unannotated
}
set counts {}
set unannotated_loaded {}
set harmless 0
foreach line [split $parasitics "\n"] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count kind]} {
    dict set counts $kind $count
  } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      lappend unannotated_loaded $name
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    set loads {}
    if {$net ne ""} {
      set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    }
    if {[string match TIE* [get_property [get_cells -of_objects $pin] ref_name]] || [llength $loads] == 0} {
      incr harmless
    } else {
      lappend unannotated_loaded $name
    }
  }
}
if {[dict size $counts] == 2} {
  puts $report [format "PARASITICS unannotated=%d partial=%d ties_or_unloaded=%d loaded_unannotated=%d%s" \
    [dict get $counts unannotated] [dict get $counts "partially unannotated"] $harmless \
    [llength $unannotated_loaded] [expr {[llength $unannotated_loaded] ? " first=[lindex $unannotated_loaded 0]" : ""}]]
} else {
  puts $report "PARASITICS unparsed"
}

# worst slack over the whole die
proc slack_line {kind path_group} {
  set paths [find_timing_paths -path_delay $path_group -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    return "$kind slack_ps=none"
  }
  set path [lindex $paths 0]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  return [format "%s slack_ps=%.1f from=%s to=%s" $kind [get_property $path slack] $start $end]
}
puts $report [slack_line SETUP max]
puts $report [slack_line HOLD min]

# paths across the tile boundary
set into_tiles {}
set out_of_tiles {}
foreach tile $tiles {
  foreach pin [get_pins -of_objects $tile] {
    if {[get_property $pin direction] eq "input"} {
      lappend into_tiles $pin
    } elseif {[get_property $pin direction] eq "output"} {
      lappend out_of_tiles $pin
    }
  }
}

# The scan ports reach the tiles' chains in every mode, so the functional
# paths across the boundary are also reported without them.
set functional_starts {}
foreach start [concat [all_registers -clock_pins] [all_inputs -no_clocks]] {
  if {![string match scan_in* [get_full_name $start]]} {
    lappend functional_starts $start
  }
}
set functional_ends {}
foreach end [concat [all_registers -data_pins] [all_outputs]] {
  if {![string match scan_out* [get_full_name $end]]} {
    lappend functional_ends $end
  }
}
set crossings [list \
  into_tiles [list -through $into_tiles] \
  out_of_tiles [list -through $out_of_tiles] \
  into_tiles_functional [list -from $functional_starts -through $into_tiles] \
  out_of_tiles_functional [list -through $out_of_tiles -to $functional_ends]]
foreach {direction selection} $crossings {
  foreach {kind path_group} {setup max hold min} {
    set paths [find_timing_paths {*}$selection -path_delay $path_group -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
      puts $report "BOUNDARY $kind $direction slack_ps=none"
      continue
    }
    set path [lindex $paths 0]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts $report [format "BOUNDARY %s %s slack_ps=%.1f from=%s to=%s" $kind $direction \
      [get_property $path slack] $start $end]
  }
}

# setup slack by endpoint class
# FLAT_CLASSES holds pairs of a name and a pattern of endpoint pins. Each
# register input and output port counts in the first class that it matches,
# and the rest in the class "other".
set classes [concat [setting FLAT_CLASSES none] other *]
if {[lindex $classes 0] eq "none"} {
  set classes [lrange $classes 1 end]
}
foreach {name pattern} $classes {
  set class_count($name) 0
  set class_negative($name) 0
  set class_worst($name) ""
  set class_end($name) -
}
foreach pin [concat [all_registers -data_pins] [all_outputs]] {
  set slack [get_property $pin slack_max]
  if {![string is double -strict $slack] || abs($slack) > 1e29} {
    continue
  }
  set pin_name [get_full_name $pin]
  foreach {name pattern} $classes {
    if {[string match $pattern $pin_name]} {
      break
    }
  }
  incr class_count($name)
  if {$slack < 0} {
    incr class_negative($name)
  }
  if {$class_worst($name) eq "" || $slack < $class_worst($name)} {
    set class_worst($name) $slack
    set class_end($name) $pin_name
  }
}
foreach {name pattern} $classes {
  if {$class_count($name) == 0} {
    puts $report "CLASS name=$name endpoints=0"
    continue
  }
  puts $report [format "CLASS name=%s endpoints=%d negative=%d slack_ps=%.1f to=%s" $name \
    $class_count($name) $class_negative($name) $class_worst($name) $class_end($name)]
}

# paths in full, for reading
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $paths_file
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $paths_file
foreach {direction selection} $crossings {
  report_checks {*}$selection -path_delay max -format full_clock_expanded -digits 1 >> $paths_file
  report_checks {*}$selection -path_delay min -format full_clock_expanded -digits 1 >> $paths_file
}

# scan enable
# Both levels hold scan_en by case analysis in each mode. It changes only
# between shifts, so in the shift mode the case is lifted here and its path
# from the top's port to every gate and flop of both levels is timed with the
# mode's port budget, then the case is set again.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  foreach {kind path_group} {setup max hold min} {
    set paths [find_timing_paths -from [get_ports scan_en] -path_delay $path_group -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
      puts $report "SCAN_ENABLE $kind slack_ps=none"
      continue
    }
    set path [lindex $paths 0]
    puts $report [format "SCAN_ENABLE %s slack_ps=%.1f to=%s" $kind [get_property $path slack] \
      [get_full_name [get_property $path endpoint]]]
  }
  report_checks -from [get_ports scan_en] -path_delay max -format full_clock_expanded -digits 1 >> $paths_file
  report_checks -from [get_ports scan_en] -path_delay min -format full_clock_expanded -digits 1 >> $paths_file
  set_case_analysis 1 [get_ports scan_en]
}

# clock arrival at every register of the top and the tiles
# Both clocks are timed from the rising edge of clk at time zero, so their
# rise arrivals compare directly. Each pin's own arrival is used because
# report_clock_latency traces the source latency of axi_clk differently from
# the paths that are checked.
proc clock_arrivals {property} {
  set arrivals {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0} {
      continue
    }
    set names [lmap clock $clocks {get_property $clock name}]
    lappend arrivals [list [get_property $pin $property] [get_full_name $pin] $names]
  }
  return [lsort -real -index 0 $arrivals]
}

proc level_of {pin} {
  if {[regexp {^(gen_tile\[\d+\]\.u_tile)/} $pin -> tile]} {
    return $tile
  }
  return top
}

set flops 0
set macros 0
set unclocked 0
set counted [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 0} {
    incr unclocked
    continue
  }
  foreach clock $clocks {
    dict incr counted [get_property $clock name]
  }
  if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
    incr macros
  } else {
    incr flops
  }
}
set by_clock {}
foreach clock [lsort [dict keys $counted]] {
  lappend by_clock "$clock=[dict get $counted $clock]"
}
puts $report "REGISTERS flops=$flops macros=$macros unclocked=$unclocked [join $by_clock { }]"

set late [clock_arrivals arrival_max_rise]
set early [clock_arrivals arrival_min_rise]
if {[llength $late] > 0} {
  puts $report [format "SKEW_OCV late_spread_ps=%.1f late_minus_early_ps=%.1f" \
    [expr {[lindex $late end 0] - [lindex $late 0 0]}] [expr {[lindex $late end 0] - [lindex $early 0 0]}]]
}

# The skew target is judged on nominal arrivals, so the derates go last.
unset_timing_derate
set nominal [clock_arrivals arrival_max_rise]
if {[llength $nominal] > 0} {
  set levels [dict create]
  foreach arrival $nominal {
    dict lappend levels [level_of [lindex $arrival 1]] [lindex $arrival 0]
  }
  foreach level [lsort [dict keys $levels]] {
    set values [dict get $levels $level]
    puts $report [format "LEVEL %s registers=%d earliest_ps=%.1f latest_ps=%.1f spread_ps=%.1f" \
      $level [llength $values] [lindex $values 0] [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}]]
  }
  puts $report [format "SKEW spread_ps=%.1f earliest_ps=%.1f latest_ps=%.1f earliest=%s latest=%s" \
    [expr {[lindex $nominal end 0] - [lindex $nominal 0 0]}] [lindex $nominal 0 0] [lindex $nominal end 0] \
    [lindex $nominal 0 1] [lindex $nominal end 1]]

  # skew of each clock, with the registers that set it
  set arrivals_by_clock [dict create]
  foreach arrival $nominal {
    foreach clock [lindex $arrival 2] {
      dict lappend arrivals_by_clock $clock $arrival
    }
  }
  foreach clock [lsort [dict keys $arrivals_by_clock]] {
    set arrivals [dict get $arrivals_by_clock $clock]
    set earliest [lindex $arrivals 0]
    set latest [lindex $arrivals end]
    puts $report [format "CLOCK_SKEW clock=%s registers=%d spread_ps=%.1f earliest_ps=%.1f latest_ps=%.1f earliest=%s latest=%s" \
      $clock [llength $arrivals] [expr {[lindex $latest 0] - [lindex $earliest 0]}] [lindex $earliest 0] [lindex $latest 0] \
      [regsub {/[^/]+$} [lindex $earliest 1] {}] [regsub {/[^/]+$} [lindex $latest 1] {}]]
  }
} else {
  puts $report "SKEW spread_ps=none"
}
puts $report "END"
close $report
exit 0
