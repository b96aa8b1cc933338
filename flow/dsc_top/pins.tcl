# Top pins, fixed at release 1.2's places

# The top keeps the pins that chip integration has from release 1.2, so every
# signal pin is placed from that release's table as a fixed pin, and the pin
# placer that runs after this script finds nothing left to move.
set table [file join [file dirname [info script]] pins.release_1_2.txt]
set channel [open $table]
set rows [split [read $channel] "\n"]
close $channel

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set expected {}
foreach row $rows {
  if {[string trim $row] eq "" || [string index $row 0] eq "#"} {
    continue
  }
  if {[llength $row] != 8} {
    error "pins.tcl: unreadable line in $table: $row"
  }
  lassign $row name direction use layer x_min y_min x_max y_max
  if {$use ne "signal"} {
    continue
  }
  if {[dict exists $expected $name]} {
    error "pins.tcl: $name has more than one rectangle in $table"
  }
  if {[$block findBTerm $name] eq "NULL"} {
    error "pins.tcl: $name of $table is no port of [$block getName]"
  }

  place_pin -pin_name $name -layer $layer \
    -location [list [expr {($x_min + $x_max) / 2.0}] [expr {($y_min + $y_max) / 2.0}]] \
    -pin_size [list [expr {$x_max - $x_min}] [expr {$y_max - $y_min}]]

  set box {}
  foreach value [list $x_min $y_min $x_max $y_max] {
    lappend box [expr {round($value * $dbu)}]
  }
  dict set expected $name [list $layer {*}$box]
}

# placed shapes against the table
# place_pin moves a pin onto the nearest track and can lengthen it, so any
# difference stops the flow here rather than in the abstract check.
set misses {}
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $expected $name]} {
    lappend misses "$name has no place in the table"
    continue
  }
  set shapes {}
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      lappend shapes [list [$pin getPlacementStatus] [[$box getTechLayer] getName] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {$shapes ne [list [list FIRM {*}[dict get $expected $name]]]} {
    lappend misses "$name at {$shapes}, table {[dict get $expected $name]}"
  }
}
if {[llength $misses] > 0} {
  error "pins.tcl: [llength $misses] pins differ from $table: [join [lrange $misses 0 9] {; }]"
}
puts "pins.tcl: [dict size $expected] pins fixed from [file tail $table]"
