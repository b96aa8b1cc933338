include = "signoff/dsc_top.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/dsc_top/synth/dsc_top.v"
def = "build/flow/dsc_top/final/dsc_top.def"
gds = "build/flow/dsc_top/final/dsc_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/grade_base.sdc", "constraints/dsc_top.func.sdc"]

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
lib = { slow = "build/flow/dsc_tile/views/dsc_tile_slow.lib", typical = "build/flow/dsc_tile/views/dsc_tile_typical.lib", fast = "build/flow/dsc_tile/views/dsc_tile_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after the floorplan"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[7]", "s_axi_wdata[8]", "s_axi_wdata[9]", "s_axi_wdata[10]", "s_axi_wdata[11]", "s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[1]", "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "the register map defines no writable bit above bit 6, so only the low byte and its strobe are read"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_bresp[1]", "s_axi_rresp[0]", "s_axi_rresp[1]"]
reason = "every access gets an OKAY response; unmapped reads return 0 and unmapped writes are ignored"

# project budgets: the reset and the AXI phase follow the triangle and
# candidate ports; the scan ports pass the tiles' chains through the top
[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.47]

[[timing.port]]
name = ["axi_phase"]
modes = ["func"]
output_ns = [0.0, 0.423]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.188]
output_ns = [0.0, 0.188]

# In shift mode only the scan ports move, with a quarter of the 10 ns period outside.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# A wrong event must be caught: the refused-cycle counter counting the prisms that the culler takes.
[[fault]]
patch = "signoff/faults/refused_counts_taken.patch"
fails = "bench"
