# Codroipo-DSC tile, 1.125 GHz grade: the specification's limits for the hardened tile
kind = "block"
kit = "asap7"
cells = 21000                     # the tile estimate of the requirements

[limits]
ir_drop_pct = 1.0                 # the tile's share of the 3% static drop per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.888                 # 1.125 GHz
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0                  # scan shift at 100 MHz
uncertainty_ns = [0.010, 0.028]

# the base tile's outline: the grade is a drop-in
# (79.43 x 79.92 um die)
[[goal]]
figure = "die_area_um2"
max = 6350.0
