# Functional ECO on the routed top: the changed cones of the patched synthesis
# are copied into the database, placed on free sites near their logic,
# repaired and routed incrementally. A database is saved after each step.

set out $::env(ECO_OUT)
file mkdir $out

# libraries, one set a corner
define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(ECO_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PLATFORM_DIR)/setRC.tcl

# The start: every instance of the released top, with its placement status,
# and every net.
set start_status [dict create]
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}
set start_nets [lmap net [$block getNets] {$net getName}]

remove_fillers
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

source $::env(ECO_PATCH)

# nets whose pins change; their wires are taken out before detailed routing
set touched [dict create]

# Names from the netlist keep their brackets escaped, as the database holds
# the released ones, so that a bit of a register is not read as a bus.
proc escaped {name} {
  return [string map {\[ \\\[ \] \\\]} $name]
}

proc eco_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet [escaped eco_$name]]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [escaped eco_$name]]
  }
  return $net
}

proc connect_iterm {inst pin net} {
  global touched
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "ECO: [$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set touched [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set touched [$net getName] 1
}

# Net of the released design that a cone input comes from. An input port
# that feeds only its port buffer is taken behind the buffer.
proc boundary_net {source} {
  set block [ord::get_db_block]
  lassign $source kind instance pin
  switch $kind {
    port {
      set bterm [$block findBTerm $instance]
      set net [$bterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [escaped $instance]]
        $bterm connect $net
      }
      set loads [$net getITerms]
      if {[llength $loads] == 1} {
        set buffer [[lindex $loads 0] getInst]
        if {[string match BUF* [[$buffer getMaster] getName]]} {
          return [[$buffer findITerm Y] getNet]
        }
      }
      if {[llength $loads] == 0} {
        return [port_buffer $bterm]
      }
      return $net
    }
    new_register {
      error "ECO: new register outputs are made with their flops"
    }
    default {
      set inst [$block findInst $instance]
      if {$inst eq "NULL"} {
        error "ECO: cone input $instance/$pin is not in the layout"
      }
      set iterm [$inst findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block eco_[string map {/ _ . _ [ _ ] _ $ _} $instance]_$pin]
        $iterm connect $net
      }
      return $net
    }
  }
}

# An input that the released top left unread gets a port buffer like its
# neighbours, placed at its pin.
proc port_buffer {bterm} {
  global new_insts port_buffers
  set block [ord::get_db_block]
  set name [$bterm getName]
  regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit
  set master NULL
  foreach other [list [expr {$bit - 1}] [expr {$bit + 1}]] {
    set neighbour [$block findBTerm "$bus\[$other\]"]
    if {$neighbour ne "NULL" && [$neighbour getNet] ne "NULL"} {
      foreach iterm [[$neighbour getNet] getITerms] {
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
          set master [[$iterm getInst] getMaster]
        }
      }
    }
  }
  if {$master eq "NULL"} {
    error "ECO: no port buffer beside $name to copy"
  }
  set buffer [odb::dbInst_create $block $master [escaped eco_input_$name]]
  set output [odb::dbNet_create $block [escaped eco_input_net_$name]]
  connect_iterm $buffer A [$bterm getNet]
  connect_iterm $buffer Y $output
  lappend new_insts $buffer
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  lappend port_buffers [list $buffer [$box xMin] [$box yMin]]
  return $output
}

# netlist
set new_insts {}
set port_buffers {}
set boundary_nets [dict create]
foreach {name source} $eco_boundary {
  if {[lindex $source 0] ne "new_register"} {
    dict set boundary_nets $name [boundary_net $source]
  }
}
proc patch_net {name} {
  global boundary_nets
  if {[dict exists $boundary_nets $name]} {
    return [dict get $boundary_nets $name]
  }
  return [eco_net $name]
}

# New registers take the scan flop of their size and flavour.
set new_registers {}
foreach entry $eco_new_registers {
  lassign $entry name master d_net qn_net siblings
  if {![regexp {^DFFHQN(x[0-9])_(ASAP7_75t_[A-Z]+)$} $master -> size flavour]} {
    error "ECO: no scan flop for $master"
  }
  set inst [odb::dbInst_create $block [$db findMaster SDFH${size}_${flavour}] [escaped $name]]
  connect_iterm $inst D [patch_net $d_net]
  connect_iterm $inst QN [patch_net $qn_net]
  lappend new_insts $inst
  lappend new_registers [list $inst $siblings]
}

foreach entry $eco_cells {
  lassign $entry name master pins
  set lib_master [$db findMaster $master]
  if {$lib_master eq "NULL"} {
    error "ECO: no cell $master"
  }
  set inst [odb::dbInst_create $block $lib_master [escaped eco_$name]]
  foreach {pin net} $pins {
    connect_iterm $inst $pin [patch_net $net]
  }
  lappend new_insts $inst
}

# changed registers and gates take the new cone's output
foreach entry $eco_changed_pins {
  lassign $entry instance pin net
  set inst [$block findInst $instance]
  connect_iterm $inst $pin [patch_net $net]
}

# Logic that drives nothing any more is taken out, back to the registers.
proc has_load {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [$iterm getIoType] eq "INOUT"} {
      return 1
    }
  }
  return 0
}

proc is_logic {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master isFiller]} {
    return 0
  }
  return [expr {![regexp {^(SDF|DFF|ICG|TAPCELL|DECAP|FILLER)} $name]}]
}

set removed {}
set candidates [dict keys $touched]
while {[llength $candidates] > 0} {
  set next {}
  foreach net_name $candidates {
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [has_load $net]} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] || ![is_logic $inst]} {
        continue
      }
      set dead 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [has_load [$output getNet]]} {
          set dead 0
        }
      }
      if {!$dead} {
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input getNet] ne "NULL" && ![$input isOutputSignal]} {
          lappend next [[$input getNet] getName]
          dict set touched [[$input getNet] getName] 1
        }
      }
      lappend removed [$inst getName]
      odb::dbInst_destroy $inst
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      dict unset touched $net_name
      odb::dbNet_destroy $net
    }
  }
  set candidates [lsort -unique $next]
}

set removed_file [open $out/removed_cells.txt w]
puts $removed_file [join [lsort $removed] \n]
close $removed_file
puts "ECO netlist: [llength $new_registers] new registers, [expr {[llength $new_insts] - [llength $new_registers]}] cone cells, [llength $eco_changed_pins] pins moved to new cones, [llength $removed] cells removed"
write_db $out/eco_1_netlist.odb

# placement
# Each new cell starts at the mean of the released cells that the patch
# connects to, then moves to the mean of the cells that it connects to, new
# ones included, for some rounds. The released cells are fixed while the
# placer legalizes the new ones onto free sites.
set sum_x 0.0
set sum_y 0.0
set count 0
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      if {[[$other getInst] isPlaced]} {
        lassign [[$other getInst] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
  }
}
foreach inst $new_insts {
  $inst setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $new_insts {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 40} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        lassign [$neighbour getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count > 0} {
      $inst setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
    }
  }
}
foreach entry $port_buffers {
  lassign $entry inst x y
  $inst setLocation $x $y
}
foreach inst $new_insts {
  $inst setPlacementStatus PLACED
}

proc fix_start_cells {status} {
  global start_status
  set block [ord::get_db_block]
  dict for {name placement} $start_status {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    if {$status eq "start"} {
      $inst setPlacementStatus $placement
    } elseif {$placement eq "PLACED"} {
      $inst setPlacementStatus FIRM
    }
  }
}

fix_start_cells fixed
detailed_placement
check_placement
global_connect

# clock
# New registers on a gate's clock take the nearest leaf net of the
# registers that the same gate clocks. Where more new registers share a gate
# than one new sink a leaf can take, they get leaf buffers of their own: each
# is a copy of the nearest leaf's buffer, fed from that buffer's input net,
# and drives at most as many of them as the largest leaf of the gate.
set groups [dict create]
foreach entry $new_registers {
  lassign $entry inst siblings
  dict lappend groups $siblings $inst
}
set new_sinks [dict create]
set clock_buffers {}
dict for {siblings members} $groups {
  set leaves [dict create]
  foreach sibling_name $siblings {
    set net [[[$block findInst $sibling_name] findITerm CLK] getNet]
    dict set leaves [$net getName] $net
  }
  set most 0
  dict for {name net} $leaves {
    set most [expr {max($most, [llength [$net getITerms]] - 1)}]
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $members {
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set centre_x [expr {round($sum_x / [llength $members])}]
  set centre_y [expr {round($sum_y / [llength $members])}]
  set nearest ""
  set nearest_distance -1
  dict for {name net} $leaves {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
        if {$nearest_distance < 0 || $distance < $nearest_distance} {
          set nearest [$iterm getInst]
          set nearest_distance $distance
        }
      }
    }
  }
  set leaf_net [[$nearest findITerm Y] getNet]
  if {[llength $members] <= 4} {
    foreach inst $members {
      dict incr new_sinks [$leaf_net getName]
      connect_iterm $inst CLK $leaf_net
    }
    continue
  }
  set ordered [lsort -command {apply {{a b} {
    expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
  }}} $members]
  set count [expr {int(ceil([llength $members] / double($most)))}]
  for {set part 0} {$part < $count} {incr part} {
    set first [expr {$part * [llength $ordered] / $count}]
    set last [expr {($part + 1) * [llength $ordered] / $count - 1}]
    set index [llength $clock_buffers]
    set buffer [odb::dbInst_create $block [$nearest getMaster] eco_clkbuf_$index]
    set net [odb::dbNet_create $block eco_clknet_$index]
    $net setSigType CLOCK
    connect_iterm $buffer A [[$nearest findITerm A] getNet]
    connect_iterm $buffer Y $net
    set sum_x 0.0
    set sum_y 0.0
    foreach inst [lrange $ordered $first $last] {
      connect_iterm $inst CLK $net
      lassign [$inst getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set size [expr {$last - $first + 1}]
    $buffer setLocation [expr {round($sum_x / $size)}] [expr {round($sum_y / $size)}]
    $buffer setPlacementStatus PLACED
    dict set new_sinks [$net getName] $size
    lappend clock_buffers $buffer
  }
}
if {[llength $clock_buffers] > 0} {
  detailed_placement
  check_placement
}
puts "ECO clock: [llength $clock_buffers] new leaf buffers; new sinks by net: $new_sinks"

# scan enable
# A new register takes its test enable from the scan_en net of the nearest
# released scan flop, with at most four new loads on one net.
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [dict exists $start_status [$inst getName]]} {
    lassign [$inst getLocation] x y
    lappend scan_flops [list $x $y [[$inst findITerm SE] getNet]]
  }
}
set new_enables [dict create]
foreach entry $new_registers {
  set inst [lindex $entry 0]
  lassign [$inst getLocation] x y
  set choices [lmap flop $scan_flops {
    lassign $flop fx fy net
    list [expr {abs($fx - $x) + abs($fy - $y)}] $net
  }]
  foreach choice [lsort -real -index 0 $choices] {
    set net [lindex $choice 1]
    if {![dict exists $new_enables [$net getName]] || [dict get $new_enables [$net getName]] < 4} {
      break
    }
  }
  dict incr new_enables [$net getName]
  connect_iterm $inst SE $net
}

# scan
# The new registers form one run that enters the top's chain at the link
# nearest to them: the scan input of that link's flop feeds the run, and the
# run's last flop feeds that scan input. The run takes the nearest flop on
# the same clock net while there is one, so that most links see no skew.
set sum_x 0.0
set sum_y 0.0
foreach entry $new_registers {
  lassign [[lindex $entry 0] getLocation] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set centre_x [expr {$sum_x / [llength $new_registers]}]
set centre_y [expr {$sum_y / [llength $new_registers]}]
set new_names [lmap entry $new_registers {[lindex $entry 0] getName}]
set best ""
set best_distance 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [$inst getName] in $new_names} {
    continue
  }
  set scan_in_net [[$inst findITerm SI] getNet]
  if {$scan_in_net eq "NULL" || [llength [$scan_in_net getBTerms]] > 0 || [llength [$scan_in_net getITerms]] != 2} {
    continue
  }
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
  if {$best eq "" || $distance < $best_distance} {
    set best $inst
    set best_distance $distance
  }
}
set link_net [[$best findITerm SI] getNet]
set link_driver ""
foreach iterm [$link_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set link_driver [$iterm getInst]
  }
}
lassign [$link_driver getLocation] x y
set remaining [lmap entry $new_registers {lindex $entry 0}]
set run {}
set clock_net ""
while {[llength $remaining] > 0} {
  set same_clock [lmap inst $remaining {
    expr {[[$inst findITerm CLK] getNet] eq $clock_net ? $inst : [continue]}
  }]
  if {[llength $same_clock] == 0} {
    set same_clock $remaining
  }
  set nearest [lindex $same_clock 0]
  set nearest_distance -1
  foreach inst $same_clock {
    lassign [$inst getLocation] ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$nearest_distance < 0 || $distance < $nearest_distance} {
      set nearest $inst
      set nearest_distance $distance
    }
  }
  lappend run $nearest
  set remaining [lsearch -all -inline -not -exact $remaining $nearest]
  lassign [$nearest getLocation] x y
  set clock_net [[$nearest findITerm CLK] getNet]
}
set previous $link_net
foreach inst $run {
  connect_iterm $inst SI $previous
  set previous [[$inst findITerm QN] getNet]
}
connect_iterm $best SI $previous
puts "ECO scan: [llength $run] flops enter the chain ahead of [$best getName], behind [$link_driver getName]"
write_db $out/eco_2_place.odb

# repair
global_route -end_incremental -congestion_report_file $out/congestion_place.rpt
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
puts "ECO timing before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# The released cells keep their sizes and the released nets their drivers
# and loads, so repair sizes and buffers only the new logic.
proc touch_start {value} {
  global start_status start_nets
  set block [ord::get_db_block]
  foreach name [dict keys $start_status] {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setDoNotTouch $value
    }
  }
  foreach name $start_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      $net setDoNotTouch $value
    }
  }
}
touch_start 1

# Released nets that gained loads may take buffers, the clock nets aside.
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getSigType] ne "CLOCK" && ![string match clknet* $name]} {
    $net setDoNotTouch 0
  }
}

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100
set hold_buffers [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_dont_use $hold_buffers
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns 100
set_dont_use $hold_buffers
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $out/congestion_repair.rpt
estimate_parasitics -global_routing
puts "ECO timing after repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
touch_start 0
write_db $out/eco_3_repair.odb

# routing
# Every net that gained or lost a pin, or whose cells are new, loses its
# wires and is routed again; the rest keep theirs.
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
}
set rerouted {}
foreach net_name [dict keys $touched] {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    continue
  }
  lappend rerouted $net_name
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set rerouted_file [open $out/rerouted_nets.txt w]
puts $rerouted_file [join [lsort $rerouted] \n]
close $rerouted_file
puts "ECO routing: [llength $rerouted] nets routed again"

detailed_route -output_drc $out/route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
write_db $out/eco_4_route.odb

# fill and supplies
fix_start_cells start
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(ECO_RESULT)
