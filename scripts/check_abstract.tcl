# Pin edges, layers and, at the top, release 1.2's pin rectangles of a level's LEF abstract, read into a fresh database; exits 1 on any miss

set level $::env(CHECK_LEVEL)
set macro $::env(CHECK_MACRO)
set project [file normalize [file dirname [info script]]/..]
read_lef -tech $::env(CHECK_TECH_LEF)
read_lef -library $::env(CHECK_LEF)

set master [[ord::get_db] findMaster $macro]
if {$master eq "NULL"} {
  puts "FAIL check_abstract $level: no macro $macro in $::env(CHECK_LEF)"
  exit 1
}
set width [$master getWidth]
set height [$master getHeight]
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

# layers from the specification's limits
proc limit {name} {
  global project level
  set channel [open $project/signoff/$level.limits.toml]
  set text [read $channel]
  close $channel
  if {![regexp -line "^\\s*$name\\s*=\\s*\"(\[^\"\]+)\"" $text -> value]} {
    error "no $name in signoff/$level.limits.toml"
  }
  return $value
}
set top_layer [limit top_layer]
set supply_layer [limit top_supply_layer]
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]

# edges by pin pattern, as the floorplan places them
if {$macro eq "dsc_top"} {
  set edges {
    ray_* west
    tri_* west
    cand_* east
    s_axi_* north
    scan_* north
    rst_n north
    axi_phase north
    clk north
  }
} else {
  set edges {* north}
}

# Each pin gets the edges that its shapes touch; a pin inside the outline
# touches none.
proc pin_edges {term} {
  global width height
  set found {}
  foreach pin [$term getMPins] {
    foreach box [$pin getGeometry] {
      if {[$box xMin] == 0} { lappend found west }
      if {[$box xMax] == $width} { lappend found east }
      if {[$box yMin] == 0} { lappend found south }
      if {[$box yMax] == $height} { lappend found north }
    }
  }
  return [lsort -unique $found]
}

proc pin_layers {term} {
  set found {}
  foreach pin [$term getMPins] {
    foreach box [$pin getGeometry] {
      lappend found [[$box getTechLayer] getName]
    }
  }
  return [lsort -unique $found]
}

# signal pins
set counts {}
set misses {}
set high {}
foreach term [$master getMTerms] {
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  set side ""
  foreach {pattern edge} $edges {
    if {[string match $pattern $name]} {
      set side $edge
      dict incr counts $pattern
      break
    }
  }
  set found [pin_edges $term]
  if {$side eq ""} {
    lappend misses "$name (no edge given)"
  } elseif {$found ne [list $side]} {
    lappend misses "$name on [expr {[llength $found] ? [join $found /] : {no edge}}], not $side"
  }
  foreach layer [pin_layers $term] {
    if {[[$tech findLayer $layer] getRoutingLevel] > $top_level} {
      lappend high "$name on $layer"
    }
  }
}
foreach {pattern edge} $edges {
  set count [expr {[dict exists $counts $pattern] ? [dict get $counts $pattern] : 0}]
  check {$count > 0} "$count pins $pattern, given the $edge edge"
}
check {[llength $misses] == 0} "every signal pin on its edge ([llength $misses] misses) [lrange $misses 0 9]"
check {[llength $high] == 0} "signal pins at or below $top_layer [lrange $high 0 9]"

# supply pins
set supplies {}
foreach term [$master getMTerms] {
  if {[$term getSigType] ni {POWER GROUND}} {
    continue
  }
  set layers [pin_layers $term]
  dict set supplies [$term getSigType] [$term getName]
  check {$layers eq [list $supply_layer]} "supply pin [$term getName] on $supply_layer only ([join $layers { }])"
}
check {[dict exists $supplies POWER] && [dict exists $supplies GROUND]} \
  "a power and a ground pin ([join [dict values $supplies] { }])"

# obstructions
set blocked {}
foreach box [$master getObstructions] {
  lappend blocked [[$box getTechLayer] getName]
}
set blocked [lsort -unique $blocked]
check {$supply_layer in $blocked && $top_layer in $blocked} "obstructions by layer ([join $blocked { }])"

# pins against release 1.2
# The top keeps release 1.2's pins, so every pin's layer and rectangles must
# equal that release's table to the database unit. Changed pins are listed
# one a line, and the summary names the first ten.
if {$macro eq "dsc_top"} {
  set table $project/flow/dsc_top/pins.release_1_2.txt
  set dbu [$tech getDbUnitsPerMicron]
  set reference {}
  set declared ""
  set problem ""
  if {[catch {open $table} channel]} {
    set problem "cannot open $table"
  } else {
    foreach row [split [read $channel] "\n"] {
      if {[regexp {^# (\d+) pins} $row -> count]} {
        set declared $count
      }
      if {[string trim $row] eq "" || [string index $row 0] eq "#"} {
        continue
      }
      if {[catch {lassign $row name direction use layer x_min y_min x_max y_max} ] || [llength $row] != 8
          || ![string is double -strict $x_min] || ![string is double -strict $y_min]
          || ![string is double -strict $x_max] || ![string is double -strict $y_max]} {
        set problem "unreadable line in $table: $row"
        break
      }
      set box [list $layer]
      foreach value [list $x_min $y_min $x_max $y_max] {
        lappend box [expr {round($value * $dbu)}]
      }
      dict lappend reference $name $box
    }
    close $channel
    if {$problem eq "" && $declared eq ""} {
      set problem "no pin count in the header of $table"
    } elseif {$problem eq "" && $declared != [dict size $reference]} {
      set problem "$table declares $declared pins and holds [dict size $reference]"
    }
  }

  if {$problem ne ""} {
    check {0} "pins against release 1.2's table: $problem"
  } else {
    set changed {}
    set seen {}
    foreach term [$master getMTerms] {
      set name [$term getName]
      lappend seen $name
      set shapes {}
      foreach pin [$term getMPins] {
        foreach box [$pin getGeometry] {
          lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      if {![dict exists $reference $name]} {
        puts "DIFF  extra $name: [join $shapes {, }]"
        lappend changed $name
      } elseif {[lsort $shapes] ne [lsort [dict get $reference $name]]} {
        puts "DIFF  changed $name: [join [lsort $shapes] {, }], release 1.2 [join [lsort [dict get $reference $name]] {, }]"
        lappend changed $name
      }
    }
    foreach name [dict keys $reference] {
      if {$name ni $seen} {
        puts "DIFF  missing $name: release 1.2 [join [dict get $reference $name] {, }]"
        lappend changed $name
      }
    }
    check {[llength $changed] == 0} \
      "pins as in release 1.2's table, [dict size $reference] pins ([llength $changed] differ) [lrange $changed 0 9]"
  }
}

if {$failures > 0} {
  puts "FAIL check_abstract $level: $failures misses"
  exit 1
}
puts "PASS check_abstract $level"
exit 0
