# Codroipo-DSC top: the specification's limits for the top level
kind = "block"
kit = "asap7"
cells = 17000                     # the top estimate of the requirements, tiles excluded

[limits]
ir_drop_pct = 2.0                 # the top's share of the 3% static drop per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]                  # 4 mW assumed for each SRAM
fakeram_256x64 = 4.0
fakeram_256x128 = 4.0
fakeram7_64x256 = 4.0
fakeram7_256x32 = 4.0

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.882                 # clk divided by 2
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.941                 # 1.0625 GHz
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name = "axi_clk"
modes = ["shift"]
optional = true                   # its gate passes clk in shift mode
period_ns = 10.0
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0                  # scan shift at 100 MHz
uncertainty_ns = [0.010, 0.028]

[[timing.port]]
name = ["ray_*"]
modes = ["func"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.376]

[[timing.port]]
name = ["tri_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["cand_*"]
modes = ["func"]
input_ns = [0.0, 0.423]
output_ns = [0.0, 0.423]

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.941]
output_ns = [0.0, 0.941]

[[goal]]
figure = "bench_prism_interval_cycles"    # one prism per cycle into the culler
max = 1.0

[[goal]]
figure = "bench_survivor_interval_cycles" # one surviving prism against the group every 8/T cycles, T = 2
max = 4.0

# outline from the 58% tile: two rows of four tiles with the SRAM columns
# and feeders on the west (446.09 x 201.96 um die)
[[goal]]
figure = "die_area_um2"
max = 90100.0
