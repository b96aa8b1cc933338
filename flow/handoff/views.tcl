# Top's timing view, parasitics and LEF at one corner

source [file dirname [info script]]/../common/abstract.tcl

# ports with an arc through an SRAM
# The SRAMs have typical views only, so an arc that passes through one is an
# estimate at the slow and fast corners. The walk stops at register clock
# pins, so it finds the ports that reach an SRAM through logic alone.
set srams [get_cells -filter "ref_name =~ fakeram*" *]
if {[llength $srams] == 0} {
  error "no SRAM in $::env(ABSTRACT_ODB)"
}
set through {}
foreach pin [get_fanin -to [get_pins -of_objects $srams -filter "direction == input"] -startpoints_only] {
  if {[get_property $pin is_port]} {
    lappend through [get_full_name $pin]
  }
}
foreach pin [get_fanout -from [get_pins -of_objects $srams -filter "direction == output"] -endpoints_only] {
  if {[get_property $pin is_port]} {
    lappend through [get_full_name $pin]
  }
}
set through [lsort -unique -dictionary $through]

# header of the view
set lines [list \
  "$::env(ABSTRACT_NAME) at the $::env(ABSTRACT_CORNER) corner, from the routed database." \
  "The [llength $srams] SRAMs have typical views only (TT, 0.7 V, 25 C)."]
if {[llength $through] == 0} {
  lappend lines "No port arc passes through an SRAM, since registers stand between every" \
    "port and every SRAM. The clock tree path arcs include the SRAM clock pins'" \
    "typical capacitance as load."
} else {
  lappend lines "Arcs of these ports pass through an SRAM, so at the slow and fast corners" \
    "they are estimates: [join $through {, }]"
}
puts "SRAM arcs at $::env(ABSTRACT_CORNER): [llength $through] ports"

set channel [open $::env(ABSTRACT_LIB)]
set view [read $channel]
close $channel
set channel [open $::env(ABSTRACT_LIB) w]
puts $channel "/* [join $lines "\n   "] */"
puts -nonewline $channel $view
close $channel
