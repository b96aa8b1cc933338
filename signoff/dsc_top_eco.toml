# Release 1.2: the refused-cycle counter, added by ECO to release 1.1's routed top
include = "signoff/dsc_top.limits.toml"
design = "build/eco/design.json"
patience = 3

[files]
synth = "build/eco/synth/dsc_top.v"
def = "build/eco/final/dsc_top.def"
gds = "build/eco/final/dsc_top.gds"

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
model = ["build/eco/src/rtl/models/fakeram7_64x256.sv"]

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

# Release 1.1's routed top is the start. The ECO adds the new registers and
# cones on free sites and takes out the logic that no longer drives anything.
[frozen]
start = "build/flow/dsc_top/final/dsc_top.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# written by scripts/eco_frozen_except.py from the ECO's step lists
except = [
  # new registers, new sinks of their gates' trees
  "u_regs.counter[192]$_DFFE_PP_",
  "u_regs.counter[193]$_DFFE_PP_",
  "u_regs.counter[194]$_DFFE_PP_",
  "u_regs.counter[195]$_DFFE_PP_",
  "u_regs.counter[196]$_DFFE_PP_",
  "u_regs.counter[197]$_DFFE_PP_",
  "u_regs.counter[198]$_DFFE_PP_",
  "u_regs.counter[199]$_DFFE_PP_",
  "u_regs.counter[200]$_DFFE_PP_",
  "u_regs.counter[201]$_DFFE_PP_",
  "u_regs.counter[202]$_DFFE_PP_",
  "u_regs.counter[203]$_DFFE_PP_",
  "u_regs.counter[204]$_DFFE_PP_",
  "u_regs.counter[205]$_DFFE_PP_",
  "u_regs.counter[206]$_DFFE_PP_",
  "u_regs.counter[207]$_DFFE_PP_",
  "u_regs.counter[208]$_DFFE_PP_",
  "u_regs.counter[209]$_DFFE_PP_",
  "u_regs.counter[210]$_DFFE_PP_",
  "u_regs.counter[211]$_DFFE_PP_",
  "u_regs.counter[212]$_DFFE_PP_",
  "u_regs.counter[213]$_DFFE_PP_",
  "u_regs.counter[214]$_DFFE_PP_",
  "u_regs.counter[215]$_DFFE_PP_",
  "u_regs.counter[216]$_DFFE_PP_",
  "u_regs.counter[217]$_DFFE_PP_",
  "u_regs.counter[218]$_DFFE_PP_",
  "u_regs.counter[219]$_DFFE_PP_",
  "u_regs.counter[220]$_DFFE_PP_",
  "u_regs.counter[221]$_DFFE_PP_",
  "u_regs.counter[222]$_DFFE_PP_",
  "u_regs.counter[223]$_DFFE_PP_",
  "u_regs.counter_seen[6]$_DFF_P_",
  "u_regs.counter_toggle[6]$_SDFF_PP0_",
  "u_regs.write_data[6]$_DFFE_PP_",
  # new leaf buffers of the status clock
  "eco_clkbuf_0", "eco_clkbuf_1", "eco_clkbuf_2",
  # the released cones of s_axi_rdata and of the status gate's enable, with their buffers
  "_32666_", "_32667_", "_32672_", "_32677_", "_32678_", "_33805_", "_33806_", "_33807_",
  "_33808_", "_33809_", "_33811_", "_33812_", "_33814_", "_33816_", "_33819_", "_33820_",
  "_33821_", "_33822_", "_33823_", "_33824_", "_33825_", "_33826_", "_33832_", "_33833_",
  "_33838_", "_33839_", "_33840_", "_33842_", "_33843_", "_33846_", "_33848_", "_33849_",
  "_33851_", "_33852_", "_33857_", "_33858_", "_33859_", "_33860_", "_33861_", "_33864_",
  "_33865_", "_33867_", "_33868_", "_33869_", "_33870_", "_33871_", "_33872_", "_33873_",
  "_33874_", "_33875_", "_33876_", "_33877_", "_33878_", "_33879_", "_33880_", "_33881_",
  "_33882_", "_33883_", "_33884_", "_33885_", "_33886_", "_33887_", "_33888_", "_33889_",
  "_33890_", "_33891_", "_33892_", "_33893_", "_33894_", "_33895_", "_33896_", "_33897_",
  "_33898_", "_33899_", "_33900_", "_33901_", "_33902_", "_33903_", "_33905_", "_33906_",
  "_33907_", "_33908_", "_33909_", "_33910_", "_33911_", "_33912_", "_33913_", "_33914_",
  "_33915_", "_33916_", "_33917_", "_33918_", "_33919_", "_33920_", "_33921_", "_33922_",
  "_33923_", "_33924_", "_33925_", "_33926_", "_33927_", "_33928_", "_33929_", "_33930_",
  "_33931_", "_33932_", "_33933_", "_33934_", "_33935_", "_33936_", "_33937_", "_33938_",
  "_33939_", "_33940_", "_33941_", "_33942_", "_33943_", "_33944_", "_33945_", "_33946_",
  "_33947_", "_33948_", "_33949_", "_33950_", "_33951_", "_33952_", "_33953_", "_33954_",
  "_33955_", "_33956_", "_33957_", "_33958_", "_33959_", "_33960_", "_33961_", "_33962_",
  "_33963_", "_33964_", "_33965_", "_33966_", "_33967_", "_33968_", "_33969_", "_33970_",
  "_33971_", "_33972_", "_33973_", "_33974_", "_33975_", "_33976_", "_33977_", "_33978_",
  "_33979_", "_33980_", "_33981_", "_33982_", "_33983_", "_33984_", "_33985_", "_33986_",
  "_33987_", "_33988_", "_33989_", "_33990_", "_33991_", "_33992_", "_33993_", "_33994_",
  "_33995_", "_33996_", "_33997_", "_33998_", "_33999_", "_34000_", "_34001_", "_34002_",
  "_34003_", "_34004_", "_34005_", "_34006_", "_34007_", "_34008_", "_34009_", "_34010_",
  "_34011_", "_34012_", "_34013_", "_34014_", "_34015_", "_34016_", "_34017_", "_34018_",
  "_34019_", "_34020_", "_34021_", "_34022_", "_34023_", "_34024_", "hold14331", "hold26672",
  "hold26684", "load_slew10383", "load_slew15002", "load_slew15003", "load_slew15004", "load_slew15005", "load_slew15006", "load_slew15007",
  "load_slew15008", "load_slew15009", "load_slew15046", "load_slew15072", "load_slew15076", "load_slew15122", "load_slew15123", "load_slew15124",
  "load_slew15125", "load_slew15143", "load_slew15149", "load_slew15238", "load_slew15360", "load_slew15361", "load_slew15370", "load_slew15420",
  "load_slew15422", "load_slew15426", "load_slew15427", "load_slew15429", "load_slew15431", "load_slew15432", "load_slew15433", "load_slew15438",
  "load_slew15439", "load_slew15441", "load_slew15455", "load_slew15457", "load_slew15459", "load_slew15465", "load_slew15466", "load_slew15473",
  "load_slew15475", "load_slew15483", "load_slew15491", "load_slew15498", "load_slew15499", "load_slew15517", "load_slew15520", "load_slew15527",
  "load_slew15530", "load_slew15532", "load_slew15533", "load_slew15537", "load_slew15542", "load_slew15545", "load_slew15561", "load_slew15562",
  "load_slew15563", "load_slew15564", "load_slew15565", "load_slew15566", "load_slew15567", "load_slew15570", "load_slew15573", "load_slew15574",
  "load_slew16047", "load_slew17515", "load_slew17529", "load_slew17579", "load_slew17592", "load_slew17703", "load_slew17704", "load_slew17705",
  "load_slew17706", "load_slew17781", "load_slew18008", "load_slew18020", "load_slew18021", "load_slew18022", "load_slew18023", "load_slew18024",
  "load_slew18313", "load_slew18578", "load_slew18627", "load_slew18777", "load_slew19056", "load_slew19057", "load_slew19058", "load_slew19303",
  "load_slew19718", "load_slew19726", "load_slew19727", "load_slew19920", "load_slew19922", "load_slew19942", "load_slew20174", "load_slew20331",
  "load_slew20332", "load_slew20404", "load_slew20591", "load_slew20615", "load_slew20890", "load_slew20944", "load_slew21044", "load_slew21163",
  "load_slew21558", "load_slew21933", "load_slew21934", "load_slew21988", "load_slew22032", "load_slew22033", "load_slew22413", "load_slew22436",
  "load_slew22437", "load_slew22438", "load_slew22439", "load_slew22440", "load_slew22441", "load_slew22442", "load_slew22443", "load_slew22660",
  "load_slew22676", "load_slew22809", "load_slew22810", "load_slew22811", "load_slew22812", "load_slew22829", "load_slew22832", "load_slew23039",
  "load_slew23040", "load_slew23041", "load_slew23042", "load_slew23043", "load_slew24052", "load_slew24124", "max_length10202", "max_length10351",
  "max_length10352", "max_length10444", "max_length11149", "max_length11151", "max_length11152", "max_length11261", "max_length11483", "max_length23055",
  "rebuffer11863", "rebuffer11864", "rebuffer11865", "rebuffer11872", "rebuffer12409", "rebuffer12425", "rebuffer1343", "rebuffer1570",
  "rebuffer1653", "rebuffer3477", "rebuffer4289", "rebuffer5368", "rebuffer5527", "rebuffer6567", "rebuffer6571", "rebuffer7569",
  "rebuffer8431", "rebuffer8617", "rebuffer8727", "rebuffer8823", "rebuffer8853", "rebuffer8856", "rebuffer8858", "rebuffer8859",
  "rebuffer8861", "rebuffer8863", "rebuffer9622", "remap11683", "remap11690", "remap11691", "remap11692", "remap11693",
  "remap11694", "remap11695", "remap11696", "remap11697", "remap11699", "remap11710", "remap11712", "remap11713",
  "remap11714", "remap11715", "remap11747", "remap11765", "remap11766", "remap12434", "remap12435", "remap12436",
  "remap12437", "remap12438", "remap12442", "remap12443", "remap12444", "remap12445", "remap12446", "remap12500",
  "remap12501", "remap12514", "remap12515", "remap12714", "remap12722", "remap12723", "remap12724", "remap12799",
  "remap12800",
]
reason = "release 1.2 is a functional ECO on release 1.1's routed top: the 35 new registers hang on their gates' trees, 32 of them behind three new leaf buffers of the status clock, and the logic that only fed the replaced cones is taken out"

# size of the change, from the derivation in the ECO's run record: 35 new
# registers, 538 cone cells, 3 clock leaf buffers and the repair's buffers
# added; the replaced cones removed; no released cell moved
[[goal]]
figure = "cells_added"
max = 1500

[[goal]]
figure = "cells_removed"
max = 450

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 2600

# A wrong event must be caught: counter 6 counting the prisms that the culler takes.
[[fault]]
patch = "eco/faults/refused_counts_taken.patch"
fails = "bench"
