# Scan chain stitching by clock branch and location

# This runs after the first global placement, where the branches of the clock
# network are its gates, and again after the clock tree, where they are the
# tree's buffers down to the leaves. The flops are taken branch by branch, so
# that most links join two flops on one leaf net, and the others join
# neighbouring leaves under a common buffer. A link between far branches
# sees the skew between them and needs hold buffers.
namespace eval scan_stitch {
  variable block [ord::get_db_block]
  variable members [dict create]
  variable children [dict create]
  variable centres [dict create]
}

# Net that feeds the clock input of a net's driver, or NULL at the root.
proc scan_stitch::clock_parent {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [[$inst findITerm CLK] getNet]
    }
    if {[regexp {^(BUF|INV|HB)} $master]} {
      return [[$inst findITerm A] getNet]
    }
    return NULL
  }
  return NULL
}

proc scan_stitch::centre {name} {
  variable members
  variable children
  variable centres
  if {[dict exists $centres $name]} {
    return [dict get $centres $name]
  }
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  if {[dict exists $members $name]} {
    foreach inst [dict get $members $name] {
      lassign [$inst getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {[dict exists $children $name]} {
    foreach child [dict get $children $name] {
      lassign [centre $child] x y weight
      set sum_x [expr {$sum_x + $x * $weight}]
      set sum_y [expr {$sum_y + $y * $weight}]
      incr count $weight
    }
  }
  set result [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}] $count]
  dict set centres $name $result
  return $result
}

# Flops of a branch in chain order, from a given point: each step takes the
# nearest of the branch's own flops and sub-branches, and a sub-branch is
# taken whole before the next step.
proc scan_stitch::order {name x y} {
  variable members
  variable children
  set items {}
  if {[dict exists $members $name]} {
    foreach inst [dict get $members $name] {
      lappend items [list {*}[$inst getLocation] flop $inst]
    }
  }
  if {[dict exists $children $name]} {
    foreach child [dict get $children $name] {
      lappend items [list {*}[lrange [centre $child] 0 1] branch $child]
    }
  }
  set ordered {}
  while {[llength $items] > 0} {
    set best 0
    set best_distance ""
    set index 0
    foreach item $items {
      set distance [expr {abs([lindex $item 0] - $x) + abs([lindex $item 1] - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $items $best] item_x item_y kind what
    set items [lreplace $items $best $best]
    if {$kind eq "flop"} {
      lappend ordered $what
      lassign [list $item_x $item_y] x y
    } else {
      set branch [order $what $x $y]
      lappend ordered {*}$branch
      lassign [[lindex $branch end] getLocation] x y
    }
  }
  return $ordered
}

proc scan_stitch::port_net {name} {
  variable block
  set port [$block findBTerm $name]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

proc scan_stitch::output_net {inst} {
  variable block
  set output [$inst findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $output connect $net
  }
  return $net
}

proc scan_stitch::is_buffer {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

# Buffers left without a load when a chain is stitched again are taken out,
# back along the old scan path.
proc scan_stitch::prune {net} {
  set removed 0
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return $removed
      }
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      odb::dbNet_destroy $net
      return $removed
    }
    set inst [$driver getInst]
    if {![is_buffer $inst]} {
      return $removed
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set net $input
  }
  return $removed
}

# clock branches of the scan flops
set scan_stitch::flops {}
foreach inst [$scan_stitch::block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend scan_stitch::flops $inst
  }
}
set scan_stitch::roots {}
set scan_stitch::seen [dict create]
foreach inst $scan_stitch::flops {
  set net [[$inst findITerm CLK] getNet]
  dict lappend scan_stitch::members [$net getName] $inst
  while {![dict exists $scan_stitch::seen [$net getName]]} {
    dict set scan_stitch::seen [$net getName] 1
    set parent [scan_stitch::clock_parent $net]
    if {$parent eq "NULL"} {
      lappend scan_stitch::roots [$net getName]
      break
    }
    dict lappend scan_stitch::children [$parent getName] [$net getName]
    set net $parent
  }
}

# chain order
# The order starts at the first scan input once the pins are placed, and at
# the core's lower left corner before.
set scan_stitch::ordered {}
set scan_stitch::first [$scan_stitch::block findBTerm "scan_in\[$::env(SCAN_FIRST_PORT)\]"]
set scan_stitch::pins [$scan_stitch::first getBPins]
if {[llength $scan_stitch::pins] > 0} {
  set box [lindex [[lindex $scan_stitch::pins 0] getBoxes] 0]
  lassign [list [$box xMin] [$box yMin]] x y
} else {
  lassign [list [[$scan_stitch::block getCoreArea] xMin] [[$scan_stitch::block getCoreArea] yMin]] x y
}
foreach root $scan_stitch::roots {
  lappend scan_stitch::ordered {*}[scan_stitch::order $root $x $y]
  lassign [[lindex $scan_stitch::ordered end] getLocation] x y
}

# stitching
# A chain starts behind the buffer of its scan_in port and ends at the
# buffer of its scan_out port, where placement has put them.
set scan_stitch::old_nets {}
set scan_stitch::count [llength $scan_stitch::ordered]
set scan_stitch::chains $::env(SCAN_CHAINS)
for {set chain 0} {$chain < $scan_stitch::chains} {incr chain} {
  set start [expr {$scan_stitch::count * $chain / $scan_stitch::chains}]
  set end [expr {$scan_stitch::count * ($chain + 1) / $scan_stitch::chains}]
  set index [expr {$::env(SCAN_FIRST_PORT) + $chain}]

  set previous [scan_stitch::port_net "scan_in\[$index\]"]
  set loads {}
  foreach iterm [$previous getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] == 1 && [scan_stitch::is_buffer [lindex $loads 0]]} {
    set previous [[[lindex $loads 0] findITerm Y] getNet]
  }

  set same_net 0
  set last_clock ""
  foreach inst [lrange $scan_stitch::ordered $start [expr {$end - 1}]] {
    set scan_input [$inst findITerm SI]
    set old [$scan_input getNet]
    if {$old ne "NULL" && $old ne $previous} {
      $scan_input disconnect
      lappend scan_stitch::old_nets [$old getName]
    }
    $scan_input connect $previous
    set previous [scan_stitch::output_net $inst]
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq $last_clock} {
      incr same_net
    }
    set last_clock $clock
  }

  # The scan output is tied low in the RTL until the chain reaches it.
  set port [$scan_stitch::block findBTerm "scan_out\[$index\]"]
  set tail [$port getNet]
  set driver NULL
  if {$tail ne "NULL"} {
    foreach iterm [$tail getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
  }
  if {$driver ne "NULL" && [scan_stitch::is_buffer $driver]} {
    set buffer_input [$driver findITerm A]
    set old [$buffer_input getNet]
    if {$old ne $previous} {
      $buffer_input disconnect
      $buffer_input connect $previous
      lappend scan_stitch::old_nets [$old getName]
    }
  } elseif {$tail ne $previous} {
    $port disconnect
    $port connect $previous
    if {$driver ne "NULL" && [string match TIE* [[$driver getMaster] getName]]
        && [llength [$tail getITerms]] == 1 && [llength [$tail getBTerms]] == 0} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $tail
    }
  }
  puts "Scan chain $index: [expr {$end - $start}] flops, $same_net links on one clock net"
}

set scan_stitch::removed 0
foreach name [lsort -unique $scan_stitch::old_nets] {
  incr scan_stitch::removed [scan_stitch::prune [$scan_stitch::block findNet $name]]
}
puts "Scan stitch: [llength $scan_stitch::roots] clock roots, $scan_stitch::removed buffers of the old chains removed"
namespace delete scan_stitch
