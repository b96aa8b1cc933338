include = "signoff/dsc_tile.limits.toml"
design = "designs/dsc_tile.json"

[files]
synth = "build/flow/dsc_tile/synth/dsc_tile.v"
def = "build/flow/dsc_tile/final/dsc_tile.def"
gds = "build/flow/dsc_tile/final/dsc_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/dsc_tile.func.sdc"]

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
