# dsc_top, functional mode (times in ps, loads in fF)
#
# Read after the speed grade's file, which sets core_period.

# core clock
create_clock -name clk -period $core_period [get_ports clk]

# register-interface clock
# axi_clk is clk through the gate that the divider opens on alternate
# cycles, so it rises on every second rising edge of clk and falls on the
# falling edge after it. Its period follows from clk's.
create_generated_clock -name axi_clk -source [get_ports clk] -edges {1 2 5} \
  [get_pins {u_control.u_axi_clock_gate.u_icg/GCLK}]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# scan enable
# scan_en is 0 through functional operation and 1 through a shift. It is held
# at 0 here and in the tile's functional constraints alike, since it never
# changes while the core clock runs at speed. Its path to the gates and flops
# of the top and the tiles is timed at the shift clock, in the flat timing of
# both levels. It reaches every flop of the die from one port, so its buffer
# tree is built by the layout flow, not by timing here.
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so their delays get 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# port budgets
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register_interface [at_mean_arrival axi_clk]

proc budget {outside delay pattern} {
  set inputs [get_ports $pattern -filter "direction == input"]
  set outputs [get_ports $pattern -filter "direction == output"]
  if {[llength $inputs] > 0} {
    set_input_delay {*}$outside -max $delay $inputs
    set_input_delay {*}$outside -min 0 $inputs
  }
  if {[llength $outputs] > 0} {
    set_output_delay {*}$outside -max $delay $outputs
    set_output_delay {*}$outside -min 0 $outputs
  }
}

# The port budgets are the specification's, in ps, and stay so at every
# speed grade; the neighbours' own grade is the chip's to plan.
# rays, triangles, candidates
budget $core 376 ray_*
budget $core 470 tri_*
budget $core 423 cand_*

# AXI4-Lite, on the register-interface clock
budget $register_interface 941 s_axi_*

# reset and AXI phase
budget $core 470 rst_n
budget $core 423 axi_phase

# scan ports
# The tiles' chains pass through the top with half a period inside each
# tile, so the top's chain ports keep a fifth of the period outside,
# rounded down to a whole ps (188 ps at the base, 177 ps at 1.125 GHz).
set scan_budget [expr {$core_period / 5}]
budget $core $scan_budget scan_in*
budget $core $scan_budget scan_out*
