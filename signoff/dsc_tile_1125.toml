include = "signoff/dsc_tile_1125.limits.toml"
design = "designs/dsc_tile_1125.json"

[files]
# the base's synthesized netlist, laid out at the grade's period
synth = "build/flow/dsc_tile/synth/dsc_tile.v"
def = "build/flow/dsc_tile_1125/final/dsc_tile.def"
gds = "build/flow/dsc_tile_1125/final/dsc_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/grade_1125.sdc", "constraints/dsc_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dsc_tile.shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after the floorplan"

# The tile's ports meet the top's register banks at the west end of the
# spine, up to about 330 um away, so half of each period is left outside.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4
