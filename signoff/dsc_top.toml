include = "signoff/dsc_top.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/dsc_top/synth/dsc_top.v"
def = "build/flow/dsc_top/final/dsc_top.def"
gds = "build/flow/dsc_top/final/dsc_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/dsc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dsc_top.shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "dsc_tile"
lef = "build/flow/dsc_tile/views/dsc_tile.lef"
gds = "build/flow/dsc_tile/final/dsc_tile.gds"
lib = { slow = "build/flow/dsc_tile/views/dsc_tile_slow.lib", fast = "build/flow/dsc_tile/views/dsc_tile_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after the floorplan"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[31:6]", "s_axi_wstrb[3:1]"]
reason = "the register map defines no write bits above bit 5 and writes only whole low bytes"
