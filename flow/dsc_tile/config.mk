# dsc_tile, hardened block placed eight times at the top

export PLATFORM = asap7
export DESIGN_NAME = dsc_tile
export DESIGN_NICKNAME = dsc_tile

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# inputs
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/flow/dsc_tile/synth/dsc_tile.v
# the grade's period and the level's constraints, as the build writes them
export SDC_FILE = $(PROJECT_DIR)/build/flow/dsc_tile/constraints/dsc_tile.func.sdc

# libraries
# RVT is the primary flavour (flops, ties, taps, fill); LVT serves repair.
# SLVT is not loaded, so its share is zero.
export ASAP7_USE_VT = RVT LVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# floorplan
# The core is sized so that the routed tile is 58% full, 1,431 sites by 288
# rows, from the routed cell area with merged clock gates. The band of the routed utilization covers one row pair of the core and
# the change of routed cell area between runs.
export TILE_UTILIZATION_BAND = 0.57 0.59
export TILE_CORE_UM = 77.274 77.76
export TILE_LATE_GROWTH = 1.16
export CORE_MARGIN = 1.08
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/dsc_tile/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/common/scan_swap.tcl
export PDN_TCL = $(FLOW_DIR)/dsc_tile/pdn.tcl

# pins
export IO_PLACER_H = M4
export IO_PLACER_V = M3 M5
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/dsc_tile/pins.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# scan
export SCAN_CHAINS = 2
export SCAN_FIRST_PORT = 0
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/common/scan_stitch.tcl

# placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY_LB_ADDON = 0.10
export TNS_END_PERCENT = 100
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/common/clock_gates.tcl

# repair
export PRE_RESIZE_TCL = $(FLOW_DIR)/dsc_tile/scan_enable.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/common/place_repair.tcl

# clock tree
# The root clock gates stay where synthesis put them, and the tree is built
# below them. Repair waits for the tree, since the port budgets count from the
# registers' mean clock arrival.
export PRE_CTS_TCL = $(FLOW_DIR)/dsc_tile/clock_tree.tcl
# The merged clock gates drive their registers, and the tree ends at the
# gates and at the registers behind the root gate alone. It aims at 75 ps
# of slew at the slow corner, which is 48 ps at the typical one, and is built
# from LVT buffers up to BUFx12f.
export CTS_ARGS = -repair_clock_nets -max_skew 25 -max_slew 75 \
  -buf_list {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/common/clock_repair.tcl
export CLOCKED_SDC = $(SDC_FILE)
# Repair stops as soon as a path meets the SDC, which left the slab testers'
# comparator chains in RVT with 6 to 17 ps of setup slack from one placement
# to the next. It aims at 20 ps instead.
export SETUP_SLACK_MARGIN = 20
# Hold slack at sign-off came out up to 4.8 ps under the repair's own
# reading of the same endpoints, and the flat timing of both levels reads
# hold inside a tile a few ps worse than the tile alone, so the repair keeps
# 12 ps on top of the SDC's hold uncertainty.
export HOLD_SLACK_MARGIN = 12

# routing and finish
export SKIP_REPORT_METRICS = 1
