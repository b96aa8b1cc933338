# dsc_top, with the eight tiles as hardened blocks and six SRAMs

export PLATFORM = asap7
export DESIGN_NAME = dsc_top
export DESIGN_NICKNAME = dsc_top

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
TILE_VIEWS := $(PROJECT_DIR)/build/flow/dsc_tile/views
SRAMS := fakeram_256x64 fakeram_256x128 fakeram7_64x256 fakeram7_256x32

# inputs
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/flow/dsc_top/synth/dsc_top.v
# the grade's period and the level's constraints, as the build writes them
export SDC_FILE = $(PROJECT_DIR)/build/flow/dsc_top/constraints/dsc_top.func.sdc

# libraries and views
export ASAP7_USE_VT = RVT LVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAMS:%=$(PLATFORM_DIR)/lib/NLDM/%.lib) $(TILE_VIEWS)/dsc_tile_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAMS:%=$(PLATFORM_DIR)/lib/NLDM/%.lib) $(TILE_VIEWS)/dsc_tile_fast.lib
export ADDITIONAL_LEFS = $(SRAMS:%=$(PLATFORM_DIR)/lef/%.lef) $(TILE_VIEWS)/dsc_tile.lef

# floorplan
export TOP_MARGIN_UM = 2.16
# The tile array keeps release 1.1's box, four tiles of 82.404 um and three
# channels of 5.4 um by two tiles of 82.62 um and the spine, so that the die,
# its pins and the feeder regions stay when the tile shrinks.
export TILE_ARRAY_UM = 345.816 175.24
export SPINE_UM = 10
# The south margin holds the candidate bus and, at its east end, the output
# buffer, whose words and output wires need more horizontal tracks than a
# 13 um margin gives.
export SOUTH_MARGIN_UM = 18.36
export NORTH_MARGIN_UM = 8.1
export EAST_MARGIN_UM = 8.1
export SRAM_CHANNEL_UM = 15
export SRAM_GAP_UM = 2.16
export FEEDER_UM = 25
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/dsc_top/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/common/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/dsc_top/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/dsc_top/regions.tcl
# The buffer words gather at the region's west end, next to the midway bank
# that feeds them. The region is kept short so that this end stays under the
# last tile, clear of the channel between the last two tiles, and away from
# the corner by the cand_* pins, which the port buffers need.
export OUTPUT_BUFFER_UTILIZATION = 0.35
export OUTPUT_PORT_ROOM_UM = 12
export BUS_BANK_UTILIZATION = 0.35
# The feeder regions hold their units' placed cell area at this utilization,
# which leaves the rest of the strip to the clock tree and the repair.
export FEEDER_UTILIZATION = 0.60
# Free area for a later change of release 1.2's size (1,374 cells of
# 144.4 um2, 35 of them registers) is kept beside both the counters and the
# register interface.
export FEEDER_RESERVE_UM2 = 144.4
export AXI_PORT_ROOM_UM = 1.62
# A hard blockage this wide along the tile array's west edge keeps the
# feeder registers west of it once their regions are taken out, from the
# tap cells up to filler placement.
export FEEDER_EDGE_KEEPOUT_UM = 10.8
export POST_TAPCELL_TCL = $(FLOW_DIR)/dsc_top/strip_edge.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(FLOW_DIR)/dsc_top/pdn.tcl

# pins
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/dsc_top/pins.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# scan
export SCAN_CHAINS = 4
export SCAN_FIRST_PORT = 16
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/common/scan_stitch.tcl

# placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# At the flow's usual density over the lower bound (0.40) the logic spread
# into the margins and overflowed the candidate bus's tracks there, so the
# top is placed denser, next to its SRAMs and feeders.
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/dsc_top/regions_release.tcl
export TNS_END_PERCENT = 100

# repair
export PRE_RESIZE_TCL = $(FLOW_DIR)/dsc_top/repeaters.tcl
# Timing repair took out nearly all repeaters that a limit of 100 um had put
# in, and 180 um is where a repeater starts to pay on these layers.
export MAX_WIRE_LENGTH_UM = 180
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/common/place_repair.tcl

# clock tree
# The tree balances the tiles' own insertion delay, which their views give,
# and hangs the SRAM clock pins and the register interface's gate (axi_clk)
# on the register tree like any other sink. Repair waits for the tree, since
# the port budgets count from the registers' mean clock arrival.
export PRE_CTS_TCL = $(FLOW_DIR)/common/clock_wires.tcl
# The merged clock gates drive their registers, as in the tile. The top's tree
# spans the die, and with the tile's buffers and slew aim it reached the
# output stage at the east end through ten levels of mostly small buffers, whose
# wires the estimate overprices: extracted, those registers came 15 to 20 ps
# ahead of the rest. The large buffers reach them in fewer levels.
export CTS_ARGS = -repair_clock_nets -max_skew 30 -max_slew 60 \
  -buf_list {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/common/clock_repair.tcl
export CLOCKED_SDC = $(SDC_FILE)
# Sign-off read the top's paths up to 12 ps under the flow's final report
# (cand_ready into the output register at -6.4 ps, where the report had every
# path at +6.0 ps or more), so repair aims at the 20 ps that sign-off must
# read, and 12 ps more. With the output buffer at one word, the worst input
# path lost 21 ps between that repair and the flow's final report (run 62,
# +11.2 ps there and +18.1 ps at sign-off), so repair aims 13 ps higher.
export SETUP_SLACK_MARGIN = 45
# Hold slack at sign-off came out up to 12.0 ps under the repair's own
# reading of the same endpoints (AXI registers in the shift mode, runs 19
# and 21), so the repair keeps 12 ps on top of the SDC's hold uncertainty.
# The SRAMs' own hold is in their Liberty arcs. With repair aiming higher for
# setup, two ray_data inputs read 3.4 ps under that margin at sign-off
# (run 64), so repair keeps 16 ps.
export HOLD_SLACK_MARGIN = 16

# global route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/dsc_top/clock_keep.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/dsc_top/route_repair.tcl

# finish
export PRE_FILLCELL_TCL = $(FLOW_DIR)/dsc_top/strip_edge_release.tcl
# The SRAMs have no layout in the kit, so they stay empty cells in the GDS.
export ADDITIONAL_GDS = $(PROJECT_DIR)/build/flow/dsc_tile/final/dsc_tile.gds
export GDS_ALLOW_EMPTY = fakeram.*
# Static IR drop is judged at sign-off. The flow's own analysis is left out
# because it stops on M8 and M9, which the platform gives no resistance.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
export SKIP_REPORT_METRICS = 1
