# Grade tile pins, fixed at release 1.5's places

# The grade's tile is a drop-in for the base's, so every signal pin is placed
# from release 1.5's table as a fixed pin, and the pin placer that runs after
# this script finds nothing left to move.
set table [file join [file dirname [info script]] pins.release_1_5.txt]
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

  # place_pin rounds the pin's centre, which put 97 pins' edges 1 nm off
  # the table, so the shapes are drawn as the table gives them.
  set box {}
  foreach value [list $x_min $y_min $x_max $y_max] {
    lappend box [expr {round($value * $dbu)}]
  }
  set term [$block findBTerm $name]
  foreach pin [$term getBPins] {
    odb::dbBPin_destroy $pin
  }
  set pin [odb::dbBPin_create $term]
  odb::dbBox_create $pin [[ord::get_db_tech] findLayer $layer] {*}$box
  $pin setPlacementStatus FIRM
  dict set expected $name [list $layer {*}$box]
}

# placed shapes against the table
# Any difference stops the flow here rather than in the abstract check.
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
