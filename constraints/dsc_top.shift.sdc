# dsc_top, scan shift mode (times in ps, loads in fF)

# shift clock
create_clock -name clk -period 10000 [get_ports clk]

# register-interface clock
# With scan_en high the gate of the divider passes every clk edge through
# its test enable, so axi_clk runs with clk during a shift.
create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 1 \
  [get_pins {u_control.u_axi_clock_gate.u_icg/GCLK}]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# shift enable
# scan_en stays high for the whole shift. It selects the scan inputs of the
# flops and opens every clock gate through its test enable.
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so their delays get 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# port budgets
# The tester drives and samples every port with a quarter of the shift
# period outside. Only the scan ports move during a shift. The register
# interface's ports count from axi_clk, as in the functional mode, because
# its registers sit behind the divider's gate. Their mean arrival is 10 to
# 14 ps after that of clk, and one of them read 50 ps after the early
# arrival of clk's reference register.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register_interface [at_mean_arrival axi_clk]
set core_inputs [get_ports -filter "direction == input" {ray_* tri_* cand_ready rst_n scan_*}]
set core_outputs [get_ports -filter "direction == output" {ray_* tri_* cand_* axi_phase scan_*}]
set register_inputs [get_ports -filter "direction == input" s_axi_*]
set register_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$core -max 2500 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 2500 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$register_interface -max 2500 $register_inputs
set_input_delay {*}$register_interface -min 0 $register_inputs
set_output_delay {*}$register_interface -max 2500 $register_outputs
set_output_delay {*}$register_interface -min 0 $register_outputs
