# Tile clock tree preparation

source [file dirname [info script]]/../common/clock_wires.tcl

# root clock gate
# The root gate is clocked about 230 ps ahead of the registers behind it,
# while the gate's enable arrives by the port budget after the registers'
# mean arrival. The LVT gate has about 20 ps less setup on ENA, which the RVT
# gate of the wrapper misses by.
set gate [get_cells u_root_gate.u_icg]
if {[llength $gate] != 1} {
  error "The tile's root clock gate u_root_gate.u_icg is not found"
}
replace_cell $gate ICGx1_ASAP7_75t_L
