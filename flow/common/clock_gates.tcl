# Clock gates merged and sized by placed spread

# Synthesis gives every enable gates of about six registers, which an ICGx1
# drives. Once the registers are placed, the registers of one enable are
# split into clusters by location, each as large as the largest allowed gate
# drives within the slew aim, and each cluster gets one of the enable's own
# gates, moved to its centre and sized for its load. The other gates of the
# enable go. CLOCK_GATE_LOADS lists the gates by size with the load that each
# drives within the aim at the typical corner.

set ::clock_gate_loads $::env(CLOCK_GATE_LOADS)
set ::clock_gate_wire_cap $::env(CLOCK_GATE_WIRE_CAP)
set ::clock_gate_largest [lindex $::clock_gate_loads end]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc pin_capacitance {master pin} {
  set key $master/$pin
  if {![info exists ::clock_gate_pin_caps($key)]} {
    set lib_pins [get_lib_pins -quiet */$master/$pin]
    if {[llength $lib_pins] == 0} {
      error "clock gates: no Liberty pin $key"
    }
    set ::clock_gate_pin_caps($key) [get_property [lindex $lib_pins 0] capacitance]
  }
  return $::clock_gate_pin_caps($key)
}

# Load of a cluster: its clock pins and a wire estimate from its spread, the
# Steiner length of N pins over a box taken as 0.7 sqrt(N A) plus half its
# half-perimeter. No Steiner tree is shorter than the half-perimeter, which
# the first term misses for a cluster strung out in a line.
proc cluster_load {sinks} {
  set xs {}
  set ys {}
  set pins 0.0
  foreach sink $sinks {
    lassign $sink iterm x y cap
    lappend xs $x
    lappend ys $y
    set pins [expr {$pins + $cap}]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set count [llength $sinks]
  set length [expr {max(0.7 * sqrt($count * $width * $height) + 0.5 * ($width + $height), $width + $height)}]
  return [expr {$pins + $::clock_gate_wire_cap * $length}]
}

proc split_cluster {sinks} {
  if {[llength $sinks] == 1 || [cluster_load $sinks] <= $::clock_gate_largest} {
    return [list $sinks]
  }
  set xs {}
  set ys {}
  foreach sink $sinks {
    lappend xs [lindex $sink 1]
    lappend ys [lindex $sink 2]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_cluster [lrange $sorted 0 $half-1]] [split_cluster [lrange $sorted $half end]]]
}

proc gate_for_load {load} {
  foreach {master limit} $::clock_gate_loads {
    if {$load <= $limit} {
      return $master
    }
  }
  return [lindex $::clock_gate_loads end-1]
}

# Repair buffers the enables, so gates are grouped by the net ahead of the
# buffers.
proc source_net {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  return [expr {$net eq "NULL" ? "-" : [$net getName]}]
}

# gates by enable
set groups {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match ICG* $master] || [string match *u_icg [$inst getName]]} {
    continue
  }
  set key {}
  foreach pin {CLK ENA SE} {
    lappend key [source_net [[$inst findITerm $pin] getNet]]
  }
  dict lappend groups $key $inst
}

set gates_before 0
set gates_after 0
set kept_groups 0
set master_counts {}
set gated_nets {}
foreach key [dict keys $groups] {
  set gates [dict get $groups $key]
  incr gates_before [llength $gates]

  # registers behind the enable's gates
  set sinks {}
  set plain 1
  foreach gate $gates {
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      if {[$iterm getInst] eq $gate} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(DFF|SDF)} $master]} {
        set plain 0
        break
      }
      set box [$inst getBBox]
      set x [expr {[$box xMin] + 0.5 * [$box getDX]}]
      set y [expr {[$box yMin] + 0.5 * [$box getDY]}]
      lappend sinks [list $iterm [expr {$x / $dbu}] [expr {$y / $dbu}] \
        [pin_capacitance $master [[$iterm getMTerm] getName]]]
    }
  }
  set clusters [split_cluster $sinks]
  if {!$plain || [llength $clusters] > [llength $gates]} {
    puts "Clock gates of [lindex $key 1] kept as synthesized: [llength $gates] gates, [llength $sinks] registers"
    incr kept_groups
    incr gates_after [llength $gates]
    continue
  }

  # one gate for each cluster, the nearest of those left
  set free $gates
  foreach cluster $clusters {
    set sum_x 0.0
    set sum_y 0.0
    foreach sink $cluster {
      set sum_x [expr {$sum_x + [lindex $sink 1]}]
      set sum_y [expr {$sum_y + [lindex $sink 2]}]
    }
    set center_x [expr {$sum_x / [llength $cluster]}]
    set center_y [expr {$sum_y / [llength $cluster]}]
    set best ""
    set best_distance 0
    foreach gate $free {
      set box [$gate getBBox]
      set distance [expr {abs([$box xMin] / double($dbu) - $center_x) + abs([$box yMin] / double($dbu) - $center_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $gate
        set best_distance $distance
      }
    }
    set free [lsearch -all -inline -not -exact $free $best]
    set net [[$best findITerm GCLK] getNet]
    foreach sink $cluster {
      set iterm [lindex $sink 0]
      if {[$iterm getNet] ne $net} {
        $iterm disconnect
        $iterm connect $net
      }
    }
    lappend gated_nets [$net getName]
    set master [gate_for_load [cluster_load $cluster]]
    if {[[$best getMaster] getName] ne $master} {
      replace_cell [get_cells [$best getName]] $master
    }
    dict incr master_counts $master
    $best setLocation [expr {round($center_x * $dbu)}] [expr {round($center_y * $dbu)}]
    $best setPlacementStatus PLACED
    incr gates_after
  }

  # gates left without registers
  foreach gate $free {
    set net [[$gate findITerm GCLK] getNet]
    odb::dbInst_destroy $gate
    if {[llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}

# The tree builder puts a buffer of its own behind every gate whose net it
# builds, however few registers the gate drives, so the merged gates' nets are
# kept from it.
if {[llength $gated_nets] > 0} {
  set_dont_touch [get_nets $gated_nets]
}

puts "Clock gates: $gates_before synthesized, $gates_after after merging ([dict size $groups] enables, $kept_groups kept as synthesized)"
puts "Clock gate sizes: $master_counts"
