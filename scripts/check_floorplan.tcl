# Floorplan and scan rules of a placed or routed level; exits 1 on any miss

# The flow names the module (CHECK_LEVEL) and its settings. A speed grade's
# level has a name, settings and limits of its own (CHECK_LEVEL_NAME and
# CHECK_LEVEL_CONFIG), and the module's rules.
set module $::env(CHECK_LEVEL)
set level $module
set config $::env(CHECK_CONFIG)
if {[info exists ::env(CHECK_LEVEL_NAME)] && $::env(CHECK_LEVEL_NAME) ne ""} {
  set level $::env(CHECK_LEVEL_NAME)
  set config $::env(CHECK_LEVEL_CONFIG)
}

proc env_number {name default} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    return $default
  }
  if {![string is double -strict $::env($name)] || $::env($name) <= 0} {
    error "$name is a positive number, not $::env($name)"
  }
  return $::env($name)
}

# ceilings on the margins' cell density, from the specification
set south_density_max [env_number FLOORPLAN_SOUTH_DENSITY_MAX 0.108]
set north_density_max [env_number FLOORPLAN_NORTH_DENSITY_MAX 0.103]

set stage placed
if {[info exists ::env(CHECK_STAGE)]} {
  set stage $::env(CHECK_STAGE)
}
if {$stage ni {placed routed}} {
  error "CHECK_STAGE is placed or routed, not $stage"
}
set project [file normalize [file dirname [info script]]/..]
read_db $::env(CHECK_ODB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc check {condition text} {
  global failures
  if {[uplevel 1 [list expr $condition]]} {
    puts "ok    $text"
  } else {
    puts "MISS  $text"
    incr failures
  }
}

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# Settings of the flow and of the specification's limits, read as text so
# that a missing key fails here. A grade's settings include the base's
# file, and its own lines come later and win, as in make.
proc settings_text {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set lines {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*include\s+\$\(dir \$\(lastword \$\(MAKEFILE_LIST\)\)\)(\S+)\s*$} $line -> relative]} {
      lappend lines [settings_text [file normalize [file join [file dirname $file] $relative]]]
    } elseif {[regexp {^\s*-?include\s} $line]} {
      error "$file: an include that this check does not follow: $line"
    } else {
      lappend lines $line
    }
  }
  return [join $lines "\n"]
}

proc setting {file name} {
  set text [settings_text $file]
  if {[regexp -line "^\[ \t\]*(?:export\[ \t\]+)?$name\[ \t\]*(?::|\\+|\\?)=.*$" $text line]} {
    error "$name is set with an operator that this check does not follow in $file: $line"
  }
  set found [regexp -all -inline -line "^\[ \t\]*(?:export\[ \t\]+)?$name\[ \t\]*=\[ \t\]*\"?(\[^\"#\]*?)\"?\[ \t\]*(?:#.*)?$" $text]
  if {[llength $found] == 0} {
    error "no $name in $file"
  }
  return [string trim [lindex $found end]]
}

set limits $project/signoff/$level.limits.toml
puts "level $level, module $module, settings $config, limits $limits"

# placement
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
check {$unplaced == 0} "every instance is placed ($unplaced unplaced)"

# routing layers
set top_layer [setting $limits top_layer]
set supply_layer [setting $limits top_supply_layer]
check {[setting $config MAX_ROUTING_LAYER] eq $top_layer} \
  "the flow routes signals up to $top_layer (MAX_ROUTING_LAYER [setting $config MAX_ROUTING_LAYER])"
set tech [[ord::get_db] getTech]
set highest_level [[$tech findLayer $top_layer] getRoutingLevel]
set supply_level [[$tech findLayer $supply_layer] getRoutingLevel]
foreach port [$block getBTerms] {
  set layers {}
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  set layers [lsort -unique $layers]
  if {[[$port getNet] getSigType] in {POWER GROUND}} {
    if {$module eq "dsc_tile"} {
      check {$layers eq [list $supply_layer]} "supply pin [$port getName] on $supply_layer ($layers)"
    }
    continue
  }
  set high 0
  foreach layer $layers {
    if {[[$tech findLayer $layer] getRoutingLevel] > $highest_level} {
      set high 1
    }
  }
  if {$high} {
    check 0 "signal pin [$port getName] at or below $top_layer ($layers)"
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial] && [$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          continue
        }
        if {[[$box getTechLayer] getRoutingLevel] > $supply_level} {
          check 0 "supply net [$net getName] at or below $supply_layer"
          break
        }
      }
    }
  }
}

# pin sides
# Each pin is given the edge that it lies on, by the edge nearest to its centre.
set die [$block getDieArea]
proc pin_side {port} {
  global die
  if {[llength [$port getBPins]] == 0} {
    return none
  }
  set box [[lindex [$port getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list \
    west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
    south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
  set side ""
  set nearest ""
  foreach {name distance} $distances {
    if {$nearest eq "" || $distance < $nearest} {
      set side $name
      set nearest $distance
    }
  }
  return $side
}

proc pin_layers {port} {
  set layers {}
  if {[llength [$port getBPins]] == 0} {
    return none
  }
  foreach box [[lindex [$port getBPins] 0] getBoxes] {
    lappend layers [[$box getTechLayer] getName]
  }
  return [lsort -unique $layers]
}

# pattern, side and layers of every signal port
if {$module eq "dsc_tile"} {
  set pin_rules {{* north {M3 M5}}}
} else {
  set pin_rules {
    {ray_* west {M4}}
    {tri_* west {M4}}
    {cand_* east {M4}}
    {s_axi_* north {M5}}
    {clk north {M5}}
  }
}
foreach rule $pin_rules {
  lassign $rule pattern side layers
  set misses {}
  set count 0
  foreach port [$block getBTerms] {
    if {[[$port getNet] getSigType] in {POWER GROUND} || ![string match $pattern [$port getName]]} {
      continue
    }
    incr count
    set found_side [pin_side $port]
    set found_layers [pin_layers $port]
    if {$found_side ne $side || [llength [lsearch -all -inline -not -exact $layers $found_layers]] == [llength $layers]} {
      lappend misses "[$port getName] $found_side $found_layers"
    }
  }
  check {$count > 0 && [llength $misses] == 0} \
    "$count pins $pattern on the $side edge on [join $layers { or }] [lrange $misses 0 4]"
}

# utilization
# Cell area is counted as sign-off's utilization counts it, with the tap cells
# and without fill, decap and macros.
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {$module eq "dsc_tile"} {
  set band [setting $config TILE_UTILIZATION_BAND]
  if {[llength $band] != 2 || ![string is double -strict [lindex $band 0]]
      || ![string is double -strict [lindex $band 1]] || [lindex $band 0] >= [lindex $band 1]} {
    error "TILE_UTILIZATION_BAND is two fractions, low and high, not $band"
  }
  lassign $band low high
  set utilization [expr {$cell_area / $core_area}]
  if {$stage eq "routed"} {
    check {$utilization >= $low && $utilization <= $high} \
      [format "routed utilization %.1f%% within %.1f to %.1f%% (%.1f of %.1f um2)" \
        [expr {100 * $utilization}] [expr {100 * $low}] [expr {100 * $high}] $cell_area $core_area]
  } else {
    # With the merged clock gates driving their registers, the clock tree and
    # hold repair add 1.8% to the tile's placed cell area (release 1.5,
    # against 5 to 9% with a buffer behind every gate), so the placed tile
    # lies between the band's low end over 1.06 and its high end.
    check {$utilization >= $low / 1.06 && $utilization <= $high} \
      [format "placed utilization %.1f%% within %.1f to %.1f%% (%.1f of %.1f um2)" \
        [expr {100 * $utilization}] [expr {100 * $low / 1.06}] [expr {100 * $high}] $cell_area $core_area]
  }
  set aspect [expr {double([$core dx]) / [$core dy]}]
  check {$aspect > 0.9 && $aspect < 1.1} [format "near-square core (%.2f x %.2f um)" \
    [microns [$core dx]] [microns [$core dy]]]
} else {
  set free_area [expr {$core_area - $macro_area}]
  set utilization [expr {$cell_area / $free_area}]
  check {$utilization <= 0.70} [format "placed utilization of the free core %.1f%% at most 70%%" \
    [expr {100 * $utilization}]]
  set aspect [expr {double([$die dx]) / [$die dy]}]
  check {$aspect > 1.8 && $aspect < 2.4} [format "die about 2:1 (%.1f x %.1f um)" \
    [microns [$die dx]] [microns [$die dy]]]
}

# macros
if {$module eq "dsc_top"} {
  set tiles {}
  set srams {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "dsc_tile"} {
      lappend tiles $inst
    } elseif {[string match fakeram* $master]} {
      lappend srams $inst
    }
  }
  check {[llength $tiles] == 8} "eight tiles ([llength $tiles])"
  check {[llength $srams] == 6} "six SRAMs ([llength $srams])"

  # Tiles stand in two rows of four on the east, with the north row
  # mirrored so that every tile's pins face the spine between the rows.
  set rows {}
  foreach tile $tiles {
    set box [$tile getBBox]
    dict lappend rows [$box yMin] $tile
  }
  check {[dict size $rows] == 2} "tiles in two rows ([dict size $rows])"
  set row_bottoms [lsort -integer [dict keys $rows]]
  set west_tiles [$die xMax]
  foreach bottom $row_bottoms orient {R0 MX} {
    set row [dict get $rows $bottom]
    check {[llength $row] == 4} "four tiles in the row at [microns $bottom] um"
    foreach tile $row {
      check {[$tile getOrient] eq $orient} "[$tile getName] is $orient ([$tile getOrient])"
      set west_tiles [expr {min($west_tiles, [[$tile getBBox] xMin])}]
    }
    set edges {}
    foreach tile $row {
      lappend edges [list [[$tile getBBox] xMin] [[$tile getBBox] xMax]]
    }
    set edges [lsort -integer -index 0 $edges]
    for {set i 1} {$i < [llength $edges]} {incr i} {
      set gap [microns [expr {[lindex $edges $i 0] - [lindex $edges [expr {$i - 1}] 1]}]]
      check {$gap >= 0 && $gap <= 10.0} [format "channel %.2f um between tiles at most 10 um" $gap]
    }
  }
  if {[llength $row_bottoms] == 2} {
    set south_top 0
    foreach tile [dict get $rows [lindex $row_bottoms 0]] {
      set south_top [expr {max($south_top, [[$tile getBBox] yMax])}]
    }
    set spine [microns [expr {[lindex $row_bottoms 1] - $south_top}]]
    check {$spine > 0 && $spine <= 10.0} [format "spine %.2f um at most 10 um" $spine]
  }

  # SRAMs stand west of the tiles, mirrored so that their pins face east.
  foreach sram $srams {
    set box [$sram getBBox]
    check {[$sram getOrient] eq "MY"} "[$sram getName] is MY ([$sram getOrient])"
    check {[$box xMax] <= $west_tiles} "[$sram getName] west of the tiles"
  }

  # keep-outs
  # No standard cell lies within the halo of a macro.
  set halo [ord::microns_to_dbu [lindex [setting $config MACRO_PLACE_HALO] 0]]
  foreach macro [concat $tiles $srams] {
    set box [$macro getBBox]
    set intruders 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
      }
      set cell [$inst getBBox]
      if {[$cell xMax] > [$box xMin] - $halo && [$cell xMin] < [$box xMax] + $halo
          && [$cell yMax] > [$box yMin] - $halo && [$cell yMin] < [$box yMax] + $halo} {
        incr intruders
      }
    }
    check {$intruders == 0} "keep-out of [microns $halo] um round [$macro getName] ($intruders cells)"
  }

  # parts of the core
  # Density is the standard-cell area in a part (taps counted, fill and decap
  # not, each cell clipped to the part) over the part's area less the macros
  # in it, without their halos. Soft blockages are not taken off. The margins
  # span the tile array's width, the west strip and east margin the core's
  # height.
  set array_east [$die xMin]
  set array_north [$die yMin]
  foreach tile $tiles {
    set array_east [expr {max($array_east, [[$tile getBBox] xMax])}]
    set array_north [expr {max($array_north, [[$tile getBBox] yMax])}]
  }
  set cells {}
  set macro_boxes {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    set outline [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$master isBlock]} {
      lappend macro_boxes $outline
    } elseif {[$inst isPlaced] && ![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
      lappend cells $inst $outline
    }
  }

  proc overlap {first second} {
    global dbu
    lassign $first x0 y0 x1 y1
    lassign $second u0 v0 u1 v1
    set width [expr {min($x1, $u1) - max($x0, $u0)}]
    set height [expr {min($y1, $v1) - max($y0, $v0)}]
    if {$width <= 0 || $height <= 0} {
      return 0.0
    }
    return [expr {double($width) * $height / $dbu / $dbu}]
  }

  proc cell_area_in {boxes} {
    global cells
    set area 0.0
    foreach {inst outline} $cells {
      foreach box $boxes {
        set area [expr {$area + [overlap $outline $box]}]
      }
    }
    return $area
  }

  if {[llength $row_bottoms] == 2} {
    set array_south [lindex $row_bottoms 0]
    set north_row [lindex $row_bottoms 1]
    set west_strip [list [$core xMin] [$core yMin] $west_tiles [$core yMax]]
    set parts [list \
      "west strip" [list $west_strip] \
      spine [list [list $west_tiles $south_top $array_east $north_row]] \
      "south margin" [list [list $west_tiles [$core yMin] $array_east $array_south]] \
      "north margin" [list [list $west_tiles $array_north $array_east [$core yMax]]] \
      "tile rows" [list [list $west_tiles $array_south $array_east $south_top] \
        [list $west_tiles $north_row $array_east $array_north]]]
    if {$array_east < [$core xMax]} {
      lappend parts "east margin" [list [list $array_east [$core yMin] [$core xMax] [$core yMax]]]
    }

    puts [format "%-14s %10s %10s %10s %8s" part "area um2" "free um2" "cells um2" density]
    set density {}
    foreach {part boxes} $parts {
      set area 0.0
      set taken 0.0
      foreach box $boxes {
        set area [expr {$area + [overlap $box $box]}]
        foreach macro $macro_boxes {
          set taken [expr {$taken + [overlap $box $macro]}]
        }
      }
      set free [expr {$area - $taken}]
      set used [cell_area_in $boxes]
      dict set density $part [expr {$free > 0 ? $used / $free : 0.0}]
      puts [format "%-14s %10.1f %10.1f %10.1f %7.1f%%" $part $area $free $used [expr {100 * [dict get $density $part]}]]
    }
    foreach {part limit} [list "south margin" $south_density_max "north margin" $north_density_max] {
      set value [dict get $density $part]
      check {$value <= $limit} [format "cell density of the %s %.1f%% at most %.1f%%" $part [expr {100 * $value}] [expr {100 * $limit}]]
    }

    # feeder registers
    # Each register counts under the first prefix that its name starts with.
    # Clock gates are left out, since synthesis names the inferred ones after
    # no unit. The output buffer and the candidate bus are no feeders.
    set feeders {
      "group loader" u_group_loader.
      "triangle loader" u_prism_path.u_loader.
      "pyramid walker" u_prism_path.u_walker.
      "frustum culler" u_prism_path.u_culler.
      "prism path" u_prism_path.
      "tile bus" u_tile_bus.
      "mask merge" u_mask_merge.
      "performance counter" u_regs.counter
      "register interface" u_regs.
    }
    set registers {}
    set outside {}
    foreach {inst outline} $cells {
      set master [$inst getMaster]
      if {![$master isSequential] || [string match ICG* [$master getName]]} {
        continue
      }
      foreach {unit prefix} $feeders {
        if {[string first $prefix [$inst getName]] == 0} {
          dict incr registers $unit
          lassign $outline x0 y0 x1 y1
          if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > $west_tiles || $y1 > [$core yMax]} {
            dict lappend outside $unit [$inst getName]
          }
          break
        }
      }
    }
    foreach {unit prefix} $feeders {
      set count [expr {[dict exists $registers $unit] ? [dict get $registers $unit] : 0}]
      set names [expr {[dict exists $outside $unit] ? [dict get $outside $unit] : {}}]
      check {$count > 0 && [llength $names] == 0} [format "%s registers (%s*) in the west strip: %d of %d%s" \
        $unit $prefix [expr {$count - [llength $names]}] $count \
        [expr {[llength $names] ? ", [llength $names] outside: [join [lrange $names 0 2] {, }]" : ""}]]
    }
  } else {
    check 0 "parts of the core, which need two tile rows"
  }

  # room beside the register interface
  # A region's free area is its area less what its cells take at the regions'
  # utilization. The reserve is given in the same terms, as a change's cell
  # area over that utilization.
  set region_utilization [setting $config FEEDER_UTILIZATION]
  set reserve [expr {[setting $config FEEDER_RESERVE_UM2] / $region_utilization}]
  set missing {}
  set room 0.0
  foreach name {register_interface counters} {
    set region [$block findRegion $name]
    if {$region eq "NULL"} {
      lappend missing $name
      continue
    }
    set boxes {}
    set area 0.0
    foreach box [$region getBoundaries] {
      set outline [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      lappend boxes $outline
      set area [expr {$area + [overlap $outline $outline]}]
    }
    set used [cell_area_in $boxes]
    set free [expr {$area - $used / $region_utilization}]
    set room [expr {$room + $free}]
    puts [format "region %s: area %.1f um2, cells %.1f um2, free %.1f um2 at %.0f%%" \
      $name $area $used $free [expr {100 * $region_utilization}]]
  }
  if {[llength $missing] > 0 && $reserve ne ""} {
    check 0 "free area of $reserve um2 beside the register interface (no region [join $missing { or }])"
  } elseif {[llength $missing] > 0} {
    puts "no region [join $missing { or }], so the free area beside the register interface is not judged"
  } elseif {$reserve ne ""} {
    check {$room >= $reserve} [format "free area %.1f um2 beside the register interface at least %.1f um2" $room $reserve]
  } else {
    puts [format "free area %.1f um2 beside the register interface, not judged: no reserve is set" $room]
  }
}

# scan chains
# Each chain runs from scan_in[i] to scan_out[i] through scan flops, with
# buffers and inverters of the repair between them, and every scan flop lies
# on exactly one chain.
proc drivers_through {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          set found [concat $found [drivers_through [$input getNet]]]
        }
      }
    } else {
      lappend found $iterm
    }
  }
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "INPUT"} {
      lappend found $port
    }
  }
  return $found
}

set chains [setting $config SCAN_CHAINS]
set first_port [setting $config SCAN_FIRST_PORT]
set scan_flops {}
set plain_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    lappend scan_flops $inst
  } elseif {[string match DFF* $master]} {
    lappend plain_flops [$inst getName]
  }
}
check {[llength $plain_flops] <= 1} "flops left out of the scan swap: [llength $plain_flops] ($plain_flops)"

set on_chain {}
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set index [expr {$first_port + $chain}]
  set port [$block findBTerm "scan_out\[$index\]"]
  set length 0
  set complete 0
  set net [$port getNet]
  while {$net ne "NULL"} {
    set drivers [drivers_through $net]
    if {[llength $drivers] != 1} {
      break
    }
    set driver [lindex $drivers 0]
    if {[string match *dbBTerm* $driver]} {
      set complete [expr {[$driver getName] eq "scan_in\[$index\]"}]
      break
    }
    set inst [$driver getInst]
    if {![string match SDF* [[$inst getMaster] getName]] || [$driver getMTerm] eq "NULL"
        || [[$driver getMTerm] getName] ne "QN" || [dict exists $on_chain [$inst getName]]} {
      break
    }
    dict set on_chain [$inst getName] $chain
    incr length
    set net [[$inst findITerm SI] getNet]
  }
  lappend lengths $length
  check {$complete && $length > 0} "chain $index from scan_in\[$index\] to scan_out\[$index\] ($length flops)"
}
check {[dict size $on_chain] == [llength $scan_flops]} \
  "every scan flop on a chain ([dict size $on_chain] of [llength $scan_flops])"
# A layout changed by an ECO keeps the chain lengths that its integration
# notes give, in place of the balance of a fresh stitch.
if {[info exists ::env(CHECK_CHAIN_LENGTHS)]} {
  check {$lengths eq $::env(CHECK_CHAIN_LENGTHS)} "chain lengths $lengths as stated ($::env(CHECK_CHAIN_LENGTHS))"
} elseif {[llength $lengths] > 0} {
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  check {$spread <= 1} "chains balanced within one flop ($lengths)"
}

if {$failures > 0} {
  puts "FAIL check_floorplan $level: $failures misses"
  exit 1
}
puts "PASS check_floorplan $level"
exit 0
