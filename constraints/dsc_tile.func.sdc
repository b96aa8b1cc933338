# dsc_tile, functional mode (times in ps, loads in fF)
#
# Read after the speed grade's file, which sets core_period.

# core clock
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# scan enable
# scan_en is 0 through functional operation and 1 through a shift. It is held
# at 0 here as in the top's functional constraints, since it never changes
# while the core clock runs at speed. Its path from the top's port to the
# gates and flops of the tile is timed at the shift clock, in the flat timing
# of both levels.
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# port budgets
# Every input comes from the register bank at the west end of the spine and
# every output goes back to it, across up to 330 um of the top's wiring. The
# top's side of each path gets half the period, rounded down to a whole ps
# (470 ps at the base, 444 ps at 1.125 GHz).
set partition_budget [expr {$core_period / 2}]
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max $partition_budget [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max $partition_budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
