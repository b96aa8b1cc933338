# A grade's LEF abstract against the base's, read into a fresh database; exits 1 on any difference but implant obstructions

set macro $::env(COMPARE_MACRO)
set reference_lef $::env(COMPARE_REFERENCE_LEF)
set lef $::env(COMPARE_LEF)
set name [file rootname [file tail $lef]]
set reference_name [file rootname [file tail $reference_lef]]

# Each LEF becomes a library named after its file, and a second library of
# the same name is not read, so the two files must differ in name.
if {$name eq $reference_name} {
  puts "FAIL compare_abstracts $macro: $lef and $reference_lef share the name $name"
  exit 1
}
read_lef -tech $::env(COMPARE_TECH_LEF)
read_lef -library $reference_lef
read_lef -library $lef

set db [ord::get_db]
proc find_macro {library path} {
  global db macro
  set lib [$db findLib $library]
  if {$lib eq "NULL"} {
    puts "FAIL compare_abstracts $macro: no library read from $path"
    exit 1
  }
  set names {}
  foreach master [$lib getMasters] {
    lappend names [$master getName]
  }
  if {$names ne [list $macro]} {
    puts "FAIL compare_abstracts $macro: $path holds the macros {$names}, not $macro alone"
    exit 1
  }
  return [$lib findMaster $macro]
}
set reference [find_macro $reference_name $reference_lef]
set candidate [find_macro $name $lef]

# one shape: its layer or via and its rectangle in database units
proc shape {box} {
  set rectangle [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$box isVia]} {
    return [list via [[$box getTechVia] getName] {*}$rectangle]
  }
  return [list [[$box getTechLayer] getName] {*}$rectangle]
}

# The description of a macro, as a dictionary of comparable items. Pins are
# keyed by name and carry their direction, use, port count and sorted shapes;
# obstructions are grouped by layer.
proc describe {master} {
  set items {}
  dict set items outline [list class [$master getType] origin [$master getOrigin] \
    size [$master getWidth] [$master getHeight] \
    symmetry [$master getSymmetryX] [$master getSymmetryY] [$master getSymmetryR90]]
  foreach term [$master getMTerms] {
    set shapes {}
    foreach pin [$term getMPins] {
      foreach box [$pin getGeometry] {
        lappend shapes [shape $box]
      }
    }
    set kind [expr {[$term getSigType] in {POWER GROUND} ? "supply" : "pin"}]
    dict set items "$kind [$term getName]" [list direction [$term getIoType] use [$term getSigType] \
      shape [$term getShape] ports [llength [$term getMPins]] shapes [lsort $shapes]]
  }
  foreach box [$master getObstructions] {
    set layer [lindex [shape $box] 0]
    dict lappend items "obstruction $layer" [shape $box]
  }
  foreach key [dict keys $items "obstruction *"] {
    dict set items $key [lsort [dict get $items $key]]
  }
  return $items
}
set base [describe $reference]
set grade [describe $candidate]

# Implant layers follow the cells' threshold voltages, so their
# obstructions may differ and are listed with their counts.
set tech [$db getTech]
proc implant {key} {
  global tech
  if {![string match "obstruction *" $key]} {
    return 0
  }
  set layer [$tech findLayer [lindex $key 1]]
  return [expr {$layer ne "NULL" && [$layer getType] eq "IMPLANT"}]
}

set differences {}
set listed {}
foreach key [lsort -dictionary -unique [concat [dict keys $base] [dict keys $grade]]] {
  set in_base [dict exists $base $key]
  set in_grade [dict exists $grade $key]
  set base_value {}
  set grade_value {}
  if {$in_base} {
    set base_value [dict get $base $key]
  }
  if {$in_grade} {
    set grade_value [dict get $grade $key]
  }
  if {[implant $key]} {
    set change [expr {[llength $grade_value] - [llength $base_value]}]
    if {$base_value ne $grade_value} {
      lappend listed [format "%s %d in %s, %d in %s (%+d)" [lindex $key 1] \
        [llength $base_value] $reference_name [llength $grade_value] $name $change]
    }
    continue
  }
  if {!$in_grade} {
    lappend differences "$key missing from $name"
  } elseif {!$in_base} {
    lappend differences "$key added in $name: $grade_value"
  } elseif {$base_value ne $grade_value} {
    lappend differences "$key: $grade_value in $name, $base_value in $reference_name"
  }
}

# summary by kind
set counts {}
foreach key [dict keys $grade] {
  dict incr counts [lindex $key 0]
}
set dbu [$tech getDbUnitsPerMicron]
set width [expr {[$candidate getWidth] / double($dbu)}]
set height [expr {[$candidate getHeight] / double($dbu)}]
foreach difference [lrange $differences 0 19] {
  puts "DIFF  $difference"
}
if {[llength $differences] > 20} {
  puts "DIFF  and [expr {[llength $differences] - 20}] more"
}
if {[llength $listed] == 0} {
  puts "LIST  implant obstructions equal"
}
foreach item $listed {
  puts "LIST  implant obstruction rectangles: $item"
}
set compared [format "%g x %g um, %d signal pins, %d supply pins, obstructions on %d layers" $width $height \
  [expr {[dict exists $counts pin] ? [dict get $counts pin] : 0}] \
  [expr {[dict exists $counts supply] ? [dict get $counts supply] : 0}] \
  [expr {[dict exists $counts obstruction] ? [dict get $counts obstruction] : 0}]]
if {[llength $differences] > 0} {
  puts "FAIL compare_abstracts $macro: $name differs from $reference_name in [llength $differences] items ($compared)"
  exit 1
}
puts "PASS compare_abstracts $macro: $name equals $reference_name but for implant obstructions ($compared)"
exit 0
