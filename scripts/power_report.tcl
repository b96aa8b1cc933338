# Power of the top and its tiles under one activity file, set by the POWER_* environment variables

foreach name {POWER_LIBS POWER_TOP_NETLIST POWER_TILE_NETLIST POWER_TOP_SPEF POWER_TILE_SPEF POWER_TOP
              POWER_SDC POWER_ACTIVITY POWER_SCOPE POWER_REPORT POWER_GROUPS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "ERROR: $name is not set"
    exit 1
  }
}
foreach name {POWER_TOP_NETLIST POWER_TILE_NETLIST POWER_TOP_SPEF POWER_TILE_SPEF POWER_SDC POWER_ACTIVITY} {
  if {![file isfile $::env($name)]} {
    puts "ERROR: $name $::env($name) does not exist"
    exit 1
  }
}
file mkdir [file dirname $::env(POWER_REPORT)]
file delete -force $::env(POWER_REPORT) $::env(POWER_GROUPS)

# design
# Liberty alone, without LEF, so that the tiles stay hierarchical instances.
# With LEF the link is flat, and the tile pins that the top's SPEF names are lost.
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_verilog $::env(POWER_TILE_NETLIST)
read_verilog $::env(POWER_TOP_NETLIST)
link_design $::env(POWER_TOP)
set tiles [get_cells -filter "ref_name == dsc_tile" *]
if {[llength $tiles] != 8} {
  puts "ERROR: $::env(POWER_TOP) holds [llength $tiles] dsc_tile instances, not 8"
  exit 1
}

# constraints
read_sdc $::env(POWER_SDC)

# axi_clk is generated from clk, and the report takes its period from the SDC,
# so a missing period is a failure here rather than a warning later.
set core_period [get_property [get_clocks clk] period]
set axi_period [get_property [get_clocks axi_clk] period]
if {$core_period <= 0 || abs($axi_period - 2 * $core_period) > 0.001 * $core_period} {
  puts "ERROR: axi_clk period $axi_period is not twice the clk period $core_period"
  exit 1
}

# clock network
# Every leaf cell is given a role from its Liberty cell, and the clock network
# is traced forward from the clock ports through buffers, inverters and the
# gates' CLK to GCLK arcs. Net names play no part.
proc cell_role {cell} {
  set master [get_property $cell ref_name]
  if {![dict exists $::roles $master]} {
    set library_cell [get_lib_cells -of_objects $cell]
    set clock_pins {}
    foreach library_pin [get_lib_pins -of_objects $library_cell] {
      if {[get_property $library_pin is_clock]} {
        lappend clock_pins [get_property $library_pin name]
      }
    }
    if {[get_property $library_cell is_clock_gate]} {
      set role gate
    } elseif {[get_property $library_cell is_buffer] || [get_property $library_cell is_inverter]} {
      set role buffer
    } elseif {[get_property $library_cell is_memory]} {
      set role macro
    } elseif {[get_property $library_cell is_sequential]} {
      set role register
    } else {
      set role logic
    }
    dict set ::roles $master [list $role $clock_pins]
  }
  return [dict get $::roles $master]
}

proc output_net {cell} {
  return [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
}

# Where an untraced clock pin gets its signal, back through buffers and inverters
proc clock_source {pin} {
  for {set step 0} {$step < 64} {incr step} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      return "[get_full_name $pin] is not connected"
    }
    set drivers [sta::net_driver_pins $net]
    if {[llength $drivers] == 0} {
      return "net [get_full_name $net] has no driver"
    } elseif {[llength $drivers] > 1} {
      return "net [get_full_name $net] has [llength $drivers] drivers"
    }
    set driver [lindex $drivers 0]
    if {[get_property $driver is_port]} {
      return "port [get_full_name $driver] has no clock"
    }
    set cell [get_cells -of_objects $driver]
    if {[lindex [cell_role $cell] 0] ne "buffer"} {
      return "[get_full_name $pin] is driven by [get_full_name $cell] ([get_property $cell ref_name])"
    }
    set pin [get_pins -of_objects $cell -filter "direction == input"]
  }
  return "[get_full_name $pin] is behind more than 64 buffers"
}

set roles [dict create]
set roots {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[get_property $source is_port] && [lsearch -exact $roots [get_full_name $source]] < 0} {
      lappend roots [get_full_name $source]
    }
  }
}
if {[llength $roots] == 0} {
  puts "ERROR: no clock is defined on a port"
  exit 1
}

# Each cell on the network is reached once, from the driver of its clock
# input. The context is the strongest gate between the cell and its root:
# free, unit (a unit or root gate of the RTL's wrapper) or synthesized.
set clock_class [dict create]
set clock_pins [dict create]
set stray {}
set queue {}
foreach root $roots {
  lappend queue [list [get_nets -of_objects [get_ports $root]] free]
}
for {set index 0} {$index < [llength $queue]} {incr index} {
  lassign [lindex $queue $index] net context
  foreach pin [sta::net_load_pins $net] {
    if {[get_property $pin is_port]} {
      lappend stray "output port [get_full_name $pin]"
      continue
    }
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    lassign [cell_role $cell] role clock_pin_names
    set on_clock_pin [expr {[get_property $pin lib_pin_name] in $clock_pin_names}]
    if {$on_clock_pin} {
      dict set clock_pins [get_full_name $pin] 1
    }
    if {$role eq "gate" && $on_clock_pin} {
      # The RTL's wrapper holds its gate as u_icg. Every other gate was inferred by synthesis.
      if {[regexp {(^|[./])u_icg$} $name]} {
        dict set clock_class $name unit_gate
        set behind [expr {$context eq "synthesized" ? "synthesized" : "unit"}]
      } else {
        dict set clock_class $name synthesized_gate
        set behind synthesized
      }
    } elseif {$role eq "buffer"} {
      dict set clock_class $name tree_$context
      set behind $context
    } else {
      if {$role ni {register macro} || !$on_clock_pin} {
        lappend stray "[get_full_name $pin] of [get_property $cell ref_name]"
      }
      continue
    }
    set net [output_net $cell]
    if {$net ne ""} {
      lappend queue [list $net $behind]
    }
  }
}

# Every gate, register and SRAM must hang on the traced network, and every
# generated clock must start on it.
set untraced {}
set untraced_gates {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} {
    continue
  }
  lassign [cell_role $cell] role clock_pin_names
  if {$role ni {gate register macro}} {
    continue
  }
  foreach pin_name $clock_pin_names {
    set pin [get_pins -of_objects $cell -filter "lib_pin_name == $pin_name"]
    if {![dict exists $clock_pins [get_full_name $pin]]} {
      set line "$role [get_full_name $cell] ([get_property $cell ref_name]): [clock_source $pin]"
      if {$role eq "gate"} {
        lappend untraced_gates $line
      } else {
        lappend untraced $line
      }
    }
  }
}
set untraced [concat $untraced_gates $untraced]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {![get_property $source is_port] && ![dict exists $clock_class [get_full_name [get_cells -of_objects $source]]]} {
      lappend untraced "clock [get_full_name $clock] starts at [get_full_name $source], off the traced network"
    }
  }
}
if {[llength $stray]} {
  puts "ERROR: clock network: the clock reaches [llength $stray] pins off any clock path, such as"
  foreach line [lrange $stray 0 9] {
    puts "ERROR:   $line"
  }
}
if {[llength $untraced]} {
  puts "ERROR: clock network: [llength $untraced] clock pins are not reached from [join $roots {, }], such as"
  foreach line [lrange $untraced 0 9] {
    puts "ERROR:   $line"
  }
}
if {[llength $stray] || [llength $untraced]} {
  exit 1
}

# parasitics of the top and of each tile instance
read_spef $::env(POWER_TOP_SPEF)
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $::env(POWER_TILE_SPEF)
}

# Tie cells and pins that drive nothing have no net in the SPEF, so only
# unannotated drivers with loads count.
with_output_to_variable parasitics {
  report_parasitic_annotation -report_unannotated
}
set counts {}
set harmless 0
set loaded {}
foreach line [split $parasitics "\n"] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count kind]} {
    dict set counts $kind $count
  } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      lappend loaded $name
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
      lappend loaded $name
    }
  }
}
if {[dict size $counts] != 2} {
  puts "ERROR: the parasitic annotation report was not parsed"
  exit 1
}

# activity
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_ACTIVITY)

# power by level and part
set tile_names [lmap tile $tiles {get_full_name $tile}]
set parts {synthesized_gate unit_gate tree_synthesized tree_unit tree_free register hold_buffer logic macro}
set scene [sta::cmd_scene]
array set power {}
array set cells {}
foreach level {tile top} {
  foreach part $parts {
    set power($level,$part) {0 0 0 0}
    set cells($level,$part) 0
  }
}
set hold_masters [dict create]
set delay_cells [dict create]
set slvt_cells {}
foreach level {tile top} {
  set slvt_count($level) 0
  set slvt_leakage($level) 0
}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} {
    continue
  }
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  set path [split $name /]
  if {[llength $path] == 1} {
    set level top
  } elseif {[llength $path] == 2 && [lindex $path 0] in $tile_names} {
    set level tile
  } else {
    puts "ERROR: $name is neither a cell of $::env(POWER_TOP) nor of one of its tiles"
    exit 1
  }
  set role [lindex [cell_role $cell] 0]
  set leaf [lindex $path end]
  if {[dict exists $clock_class $name]} {
    set part [dict get $clock_class $name]
  } elseif {$role in {register macro}} {
    set part $role
  } elseif {[regexp {^hold[0-9]+$} $leaf]} {
    # The resizer names every buffer that it inserts for hold hold<N>, and
    # keeps the name when a later repair resizes it, to BUFx2 for example.
    if {$role ne "buffer"} {
      puts "ERROR: $name is named as a hold buffer but is a $master"
      exit 1
    }
    set part hold_buffer
    dict incr hold_masters $master
  } else {
    set part logic
    if {[string match HB* $master]} {
      dict incr delay_cells [regsub {[0-9]+$} $leaf {}]
    }
  }
  set unit $level
  if {$level eq "top" && [regexp {^(u_[a-z_]+)\.} $name -> prefix]} {
    set unit $prefix
  }
  set cell_power [sta::instance_power $cell $scene]
  if {[string match *_ASAP7_75t_SL $master]} {
    lappend slvt_cells [list $cell $level $master]
    incr slvt_count($level)
    set slvt_leakage($level) [expr {$slvt_leakage($level) + [lindex $cell_power 2]}]
  }
  foreach key [lsort -unique [list $level,$part $unit,$part]] {
    if {![info exists power($key)]} {
      set power($key) {0 0 0 0}
      set cells($key) 0
    }
    set power($key) [lmap sum $power($key) value $cell_power {expr {$sum + $value}}]
    incr cells($key)
  }
}

# report
# The parts of each level are written in mW, those of the whole die as their sum.
set report [open $::env(POWER_REPORT) w]
puts $report "INPUT netlists=$::env(POWER_TOP_NETLIST),$::env(POWER_TILE_NETLIST) spef=$::env(POWER_TOP_SPEF),$::env(POWER_TILE_SPEF) activity=$::env(POWER_ACTIVITY)"
puts $report [format "CLOCK clk_period=%.1f axi_clk_period=%.1f" $core_period $axi_period]
puts $report [format "PARASITICS unannotated=%d partial=%d ties_or_unloaded=%d loaded_unannotated=%d%s" \
  [dict get $counts unannotated] [dict get $counts "partially unannotated"] $harmless [llength $loaded] \
  [expr {[llength $loaded] ? " first=[lindex $loaded 0]" : ""}]]
puts $report "CLOCK_NETWORK roots=[join $roots ,] clock_pins=[dict size $clock_pins] traced_cells=[dict size $clock_class]"
puts $report "HOLD_BUFFERS [join [lmap {master count} [lsort -stride 2 $hold_masters] {list $master=$count}]] other_HB_cells=[join [lmap {stem count} [lsort -stride 2 $delay_cells] {list ${stem}<N>=$count}] ,]"
puts $report ""
puts $report [format "%-6s %-16s %7s %10s %10s %10s %10s" Level Part Cells Internal Switching Leakage Total]
foreach level {tile top whole} label {tiles top whole} {
  foreach part [lrange $parts 0 end-1] {
    if {$level eq "whole"} {
      set count [expr {$cells(tile,$part) + $cells(top,$part)}]
      set values [lmap tile_value $power(tile,$part) top_value $power(top,$part) {expr {$tile_value + $top_value}}]
    } else {
      set count $cells($level,$part)
      set values $power($level,$part)
    }
    puts $report [format "%-6s %-16s %7d %10.3f %10.3f %10.3f %10.3f" $label $part $count {*}[lmap value $values {expr {1e3 * $value}}]]
  }
}
puts $report ""
close $report
report_power >> $::env(POWER_REPORT)
report_activity_annotation >> $::env(POWER_REPORT)

# SLVT cells against their LVT and RVT twins
# Each SLVT cell is swapped to its LVT and then its RVT twin, which has the
# same footprint and pins, for its leakage under the same activity. The cells
# then go back to SLVT, and their leakage must come out as before the swaps.
foreach flavour {L R} {
  foreach level {tile top} {
    set twin($level,$flavour) 0
  }
  foreach entry $slvt_cells {
    lassign $entry cell level master
    set twin_cell [get_lib_cells -quiet */[regsub {_SL$} $master "_$flavour"]]
    if {[llength $twin_cell] != 1 || ![replace_cell $cell $twin_cell]} {
      puts "ERROR: [get_full_name $cell] ($master) has no single twin at threshold $flavour"
      exit 1
    }
  }
  foreach entry $slvt_cells {
    lassign $entry cell level
    set twin($level,$flavour) [expr {$twin($level,$flavour) + [lindex [sta::instance_power $cell $scene] 2]}]
  }
  foreach entry $slvt_cells {
    lassign $entry cell level master
    if {![replace_cell $cell [get_lib_cells */$master]]} {
      puts "ERROR: [get_full_name $cell] could not be returned to $master"
      exit 1
    }
  }
}
foreach level {tile top} {
  set restored($level) 0
}
foreach entry $slvt_cells {
  lassign $entry cell level
  set restored($level) [expr {$restored($level) + [lindex [sta::instance_power $cell $scene] 2]}]
}
foreach level {tile top} {
  if {abs($restored($level) - $slvt_leakage($level)) > 1e-6 * $slvt_leakage($level)} {
    puts "ERROR: the $level's SLVT cells leak $restored($level) W after the swaps, $slvt_leakage($level) W before"
    exit 1
  }
}
set report [open $::env(POWER_REPORT) a]
foreach level {tile top} {
  puts $report [format "SLVT level=%s cells=%d leakage=%.6e as_lvt=%.6e as_rvt=%.6e" \
    $level $slvt_count($level) $slvt_leakage($level) $twin($level,L) $twin($level,R)]
}
close $report

set stream [open $::env(POWER_REPORT)]
puts -nonewline [read $stream]
close $stream

set stream [open $::env(POWER_GROUPS) w]
puts $stream [format "%-22s %-16s %7s %13s %13s %13s %13s" group kind cells internal switching leakage total]
foreach key [lsort [array names power]] {
  lassign [split $key ,] group part
  puts $stream [format "%-22s %-16s %7d %13.6e %13.6e %13.6e %13.6e" $group $part $cells($key) {*}$power($key)]
}
close $stream
