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

# report
set report [open $::env(POWER_REPORT) w]
puts $report "INPUT netlists=$::env(POWER_TOP_NETLIST),$::env(POWER_TILE_NETLIST) spef=$::env(POWER_TOP_SPEF),$::env(POWER_TILE_SPEF) activity=$::env(POWER_ACTIVITY)"
puts $report [format "CLOCK clk_period=%.1f axi_clk_period=%.1f" $core_period $axi_period]
puts $report [format "PARASITICS unannotated=%d partial=%d ties_or_unloaded=%d loaded_unannotated=%d%s" \
  [dict get $counts unannotated] [dict get $counts "partially unannotated"] $harmless [llength $loaded] \
  [expr {[llength $loaded] ? " first=[lindex $loaded 0]" : ""}]]
close $report
report_power >> $::env(POWER_REPORT)
report_activity_annotation >> $::env(POWER_REPORT)
set stream [open $::env(POWER_REPORT)]
puts -nonewline [read $stream]
close $stream

# power by level and cell kind
set clock_tree {}
foreach pin [get_pins -of_objects [get_nets -hierarchical *clknet_*] -filter "direction == output"] {
  dict set clock_tree [get_full_name [get_cells -of_objects $pin]] 1
}

set scene [sta::cmd_scene]
array set power {}
array set cells {}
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
      set cells($key) 0
    }
    set power($key) [lmap sum $power($key) part $cell_power {expr {$sum + $part}}]
    incr cells($key)
  }
}

set stream [open $::env(POWER_GROUPS) w]
puts $stream [format "%-22s %-11s %7s %11s %11s %11s %11s" group kind cells internal switching leakage total]
foreach key [lsort [array names power]] {
  lassign $key group kind
  puts $stream [format "%-22s %-11s %7d %11.3e %11.3e %11.3e %11.3e" $group $kind $cells($key) {*}$power($key)]
}
close $stream
exit 0
