# Regions of the feeder units in the west strip, by data flow

# Each feeder unit gets a region sized for its placed cell area at the
# regions' utilization. Its registers are found by name and its logic through
# the netlist, and both join the unit's group for global placement, after
# which most groups are taken out again (regions_release.tcl).
source [file dirname [info script]]/columns.tcl

# The flow sources this script inside a procedure, and the helpers below
# read these as globals.
global row site utilization macro_boxes
set block [ord::get_db_block]
set core [$block getCoreArea]
set row [ord::microns_to_dbu 0.27]
set site [ord::microns_to_dbu 0.054]
set halo [ord::microns_to_dbu [lindex $::env(MACRO_PLACE_HALO) 0]]
set utilization $::env(FEEDER_UTILIZATION)

# Placed cell area of each unit in um2, from release 1.1's placed top, which
# is release 1.2's placement before its change, with the logic counted in the
# unit of its nearest register (specification, Floorplan).
set reserve $::env(FEEDER_RESERVE_UM2)
array set placed_area [list \
  prism_walker 2422 \
  frustum_culler 1589 \
  counters [expr {181 + $reserve}] \
  tile_bus 512 \
  mask_merge 99 \
  group_loader 895 \
  register_interface [expr {44 + $reserve}]]

# Clock gates other than the status gate, which is named with the counters,
# join a group only later, with the registers that they clock (add_logic).
proc register_group {block pattern {exclude {}}} {
  set members {}
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} {
      continue
    }
    set name [$inst getName]
    if {[string match ICG* [$master getName]] && ![string match *u_status_clock_gate* $name]} {
      continue
    }
    if {![regexp $pattern $name] || ($exclude ne "" && [regexp $exclude $name])} {
      continue
    }
    lappend members $inst
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  if {[llength $members] == 0} {
    error "No register matches $pattern"
  }
  return [list $members $area]
}

proc add_region {block name members box {target 0}} {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  set free [free_area $box]
  puts [format "Region %s: %d registers in %s um, free %.0f um2%s" $name [llength $members] \
    [lmap value $box {format %.2f [ord::dbu_to_microns $value]}] [expr {$free / 1e6}] \
    [expr {$target > 0 ? [format ", utilization %.1f%%" [expr {100.0 * $target * 1e6 / $free}]] : ""}]]
}

# macros with their halo, which no cell can take
set macro_boxes {}
set array_west ""
set array_south ""
set spine_south ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  if {[$master getName] ne "dsc_tile"} {
    continue
  }
  if {$array_west eq "" || [$box xMin] < $array_west} {
    set array_west [$box xMin]
  }
  if {$array_south eq "" || [$box yMin] < $array_south} {
    set array_south [$box yMin]
    set spine_south [$box yMax]
  }
}

proc overlap {first second} {
  lassign $first x0 y0 x1 y1
  lassign $second u0 v0 u1 v1
  set width [expr {min($x1, $u1) - max($x0, $u0)}]
  set height [expr {min($y1, $v1) - max($y0, $v0)}]
  return [expr {$width > 0 && $height > 0 ? double($width) * $height : 0.0}]
}

# area of a box that cells can take, in dbu2
proc free_area {box} {
  set area [overlap $box $box]
  foreach macro $::macro_boxes {
    set area [expr {$area - [overlap $box $macro]}]
  }
  return $area
}

# The height or width, in whole rows or sites, that gives a box the free
# area that a unit needs at the regions' utilization.
proc grow_north {x0 x1 y0 target} {
  set y1 $y0
  while {[free_area [list $x0 $y0 $x1 $y1]] < $target * 1e6 / $::utilization} {
    incr y1 $::row
  }
  return $y1
}

proc grow_south {x0 x1 y1 target} {
  set y0 $y1
  while {[free_area [list $x0 $y0 $x1 $y1]] < $target * 1e6 / $::utilization} {
    incr y0 -$::row
  }
  return $y0
}

proc grow_east {x0 y0 y1 target} {
  set x1 $x0
  while {[free_area [list $x0 $y0 $x1 $y1]] < $target * 1e6 / $::utilization} {
    incr x1 $::site
  }
  return $x1
}

# west strip
set west [$core xMin]
set south [$core yMin]
set north [$core yMax]
set east [expr {$array_west - $halo}]
set bus_height [expr {2 * [ord::microns_to_dbu $::env(SPINE_UM)]}]
set spine_middle [expr {$spine_south + [ord::microns_to_dbu $::env(SPINE_UM)] / 2}]
set bus_south [expr {(($spine_middle - $bus_height / 2 - $south) / $row) * $row + $south}]
set bus_north [expr {$bus_south + $bus_height}]

# bus register bank
# The bank that drives the tile bus stands at the west end of the spine, so
# that the trunk starts at the spine and every wire to a tile runs east. Its
# multiplexers join its group with the logic below. Left to the tile-bus
# queues' group, they piled along the region's north edge, whose vertical
# tracks then overflowed.
set bus_bank_pattern {^u_tile_bus\.(data_q|kind_q|slot_q)}
lassign [register_group $block $bus_bank_pattern] members area
set bus_west [expr {$east - int(ceil($area / $::env(BUS_BANK_UTILIZATION) / $bus_height / $site)) * $site}]
add_region $block bus_bank $members [list $bus_west $bus_south $east $bus_north]

# pyramid walker and triangle loader
# Beside both pyramid store halves and the triangle pins, from the south edge
# up to the top of the upper store half, as wide as their area needs.
set store_north $south
foreach inst [$block getInsts] {
  if {[string match u_prism_path.u_store_* [$inst getName]] && [[$inst getMaster] isBlock]} {
    set store_north [expr {max($store_north, [[$inst getBBox] yMax] + $halo)}]
  }
}
set store_north [expr {(($store_north - $south + $row - 1) / $row) * $row + $south}]
set walker_east [grow_east $west $south $store_north $placed_area(prism_walker)]
lassign [register_group $block {^u_prism_path\.} {^u_prism_path\.u_culler\.}] members
add_region $block prism_walker $members [list $west $south $walker_east $store_north] $placed_area(prism_walker)

# frustum culler, then the counters and the status clock gate north of it
# The culler fills the strip east of the walker up to the bus register bank
# at the spine's west end, and the counters take its events over the shared
# edge.
set culler_north [expr {min([grow_north $walker_east $east $south $placed_area(frustum_culler)], $bus_south)}]
lassign [register_group $block {^u_prism_path\.u_culler\.}] members
add_region $block frustum_culler $members [list $walker_east $south $east $culler_north] $placed_area(frustum_culler)

set counter_pattern {^u_regs\.(counter\\?\[|counter_seen|ctrl_seen|error_seen|status_reset|cull_bypass|error_flags|u_status_clock_gate)}
set counters_north [grow_north $walker_east $bus_west $culler_north $placed_area(counters)]
lassign [register_group $block $counter_pattern] members
add_region $block counters $members [list $walker_east $culler_north $bus_west $counters_north] $placed_area(counters)

# tile-bus queues, west of the bank and north of the counters
set tile_bus_north [grow_north $walker_east $east [expr {max($counters_north, $bus_north)}] $placed_area(tile_bus)]
lassign [register_group $block {^u_tile_bus\.} $bus_bank_pattern] members
add_region $block tile_bus $members \
  [list $walker_east [expr {max($counters_north, $bus_north)}] $east $tile_bus_north] $placed_area(tile_bus)

# mask merge and compaction, east of the candidate mask and ID SRAMs
set merge_west $west
foreach inst [$block getInsts] {
  if {[string match u_mask_merge.* [$inst getName]] && [[$inst getMaster] isBlock]} {
    set merge_west [expr {max($merge_west, [[$inst getBBox] xMax] + $halo)}]
  }
}
set merge_west [expr {(($merge_west - $west + $site - 1) / $site) * $site + $west}]
set merge_north [grow_north $merge_west $walker_east $store_north $placed_area(mask_merge)]
lassign [register_group $block {^u_mask_merge\.}] members
add_region $block mask_merge $members [list $merge_west $store_north $walker_east $merge_north] $placed_area(mask_merge)

# register interface under the AXI pins on the north edge
# The rows next to the edge are left to the buffers of the AXI and scan
# ports, which the global placer would keep out of the region and crowd at
# its east end. The reset and run control stays out of it, since its
# registers drive every unit and the output port. Only the reset entry
# register joins, since it samples rst_n, whose pin stands beside the
# region's east end.
set interface_north [expr {$north - int([ord::microns_to_dbu $::env(AXI_PORT_ROOM_UM)] / $row) * $row}]
set interface_south [grow_south $west $east $interface_north $placed_area(register_interface)]
lassign [register_group $block {^u_regs\.} $counter_pattern] members
lassign [register_group $block {^u_control\.reset_entry}] reset_register
lappend members {*}$reset_register
add_region $block register_interface $members [list $west $interface_south $east $interface_north] $placed_area(register_interface)

# group loader, under the register interface across the strip
# Both of its SRAMs have their pins on the east side, the ray staging SRAM
# toward the channel and the group bounds toward the tiles, so the region
# takes the channel and the rows east of the bounds, down to the tile-bus
# queues.
set loader_south [expr {max([grow_south $west $east $interface_south $placed_area(group_loader)], $tile_bus_north)}]
lassign [register_group $block {^u_group_loader\.}] members
add_region $block group_loader $members [list $west $loader_south $east $interface_south] $placed_area(group_loader)

# output buffer
# The output register, the buffer words and their pointers stand at the east
# end of the south margin, next to the cand_* pins, so that cand_ready
# reaches their enables over a short wire. The west and midway banks of the
# same unit belong along the margin and join no group.
#
# The corner beside the pins is left to the port buffers and the output
# multiplexers. With the region up to the core's edge they were pushed into
# the narrow east margin, whose vertical tracks then overflowed.
lassign [register_group $block {^u_cand_output\.(out_q|gen_buffer\.word|buf_used|out_valid|popped)}] members area
# The first register of the stall tree (r0) samples cand_ready here too. Left
# to the placer it went wherever its loads drew it, up to 380 um from the pin.
lassign [register_group $block {^u_control\.run_east}] stall_register
lappend members {*}$stall_register
set buffer_north [expr {(($array_south - $halo - $south) / $row) * $row + $south}]
set buffer_east [expr {[$core xMax] - int([ord::microns_to_dbu $::env(OUTPUT_PORT_ROOM_UM)] / $site) * $site}]
set buffer_west [expr {$buffer_east - int(ceil($area / $::env(OUTPUT_BUFFER_UTILIZATION) / ($buffer_north - $south) / $site)) * $site}]
add_region $block output_buffer $members [list $buffer_west $south $buffer_east $buffer_north]

# logic of the feeder units
# After flat synthesis only the registers carry their unit's name, and the
# global placer keeps every cell outside a group out of the group's box. Each
# cell of logic therefore joins the group of the register nearest to it in the
# netlist, found a net at a time from all registers at once. The output
# buffer's registers claim their logic for its group, the other registers of
# the output side claim theirs for no group, and nets of more than 40 pins
# (clocks, resets, the run and scan enables) are not followed.
# A clock gate in no group joins the feeder group of the registers that it
# clocks, since the inferred ones carry no unit's name.
proc gate_group {gate feeders} {
  foreach iterm [$gate getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach pin [[$iterm getNet] getITerms] {
      set group [[$pin getInst] getGroup]
      if {$group ne "NULL" && [dict exists $feeders [$group getName]]} {
        $group addInst $gate
        return $group
      }
    }
  }
  return NULL
}

proc add_logic {block feeders} {
  set frontier {}
  foreach inst [lsort -command compare_names [$block getInsts]] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} {
      continue
    }
    set group [$inst getGroup]
    set owner($inst) ""
    if {$group eq "NULL" && [string match ICG* [$master getName]]} {
      set group [gate_group $inst [dict remove $feeders output_buffer]]
    }
    if {$group ne "NULL"} {
      set name [$group getName]
      if {[dict exists $feeders $name]} {
        set owner($inst) [dict get $feeders $name]
      }
    }
    lappend frontier $inst
  }
  set joined 0
  while {[llength $frontier] > 0} {
    set next {}
    foreach inst $frontier {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
          continue
        }
        set pins [$net getITerms]
        if {[llength $pins] > 40} {
          continue
        }
        foreach pin $pins {
          set other [$pin getInst]
          if {[info exists owner($other)]} {
            continue
          }
          set master [$other getMaster]
          set owner($other) $owner($inst)
          if {[$master isBlock] || [$master getType] ne "CORE" || [string match TAPCELL* [$master getName]]} {
            continue
          }
          if {$owner($inst) ne ""} {
            $owner($inst) addInst $other
            incr joined
          }
          lappend next $other
        }
      }
    }
    set frontier $next
  }
  return $joined
}

set feeders {}
foreach name {bus_bank prism_walker frustum_culler counters tile_bus mask_merge register_interface group_loader output_buffer} {
  dict set feeders $name [$block findGroup $name]
}
puts "Logic cells joined to the feeder groups: [add_logic $block $feeders]"
foreach name [dict keys $feeders] {
  set group [dict get $feeders $name]
  set area 0.0
  foreach inst [$group getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  puts [format "Group %s: %d cells, %.0f um2" $name [llength [$group getInsts]] [expr {$area / 1e6}]]
}

# The strip must hold every region without overlap.
set boxes {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach {name other} $boxes {
      if {[overlap $corners $other] > 0} {
        error "Regions [$region getName] and $name overlap"
      }
    }
    lappend boxes [$region getName] $corners
  }
}
