# dsc_top at the 1.125 GHz grade: the base's netlist, floorplan, pins and
# settings, with the grade's tile and period

include $(dir $(lastword $(MAKEFILE_LIST)))../dsc_top/config.mk

export SDC_FILE = $(PROJECT_DIR)/build/flow/dsc_top_1125/constraints/dsc_top.func.sdc
TILE_VIEWS := $(PROJECT_DIR)/build/flow/dsc_tile_1125/views
export ADDITIONAL_GDS = $(PROJECT_DIR)/build/flow/dsc_tile_1125/final/dsc_tile.gds

# repair
# The base's repair aims 25 ps above the 20 ps that its sign-off must read.
# The grade's top is held to 10 ps at sign-off, so its repair aims at 35 ps.
# At 45 ps the repair after global routing took out 1,154 buffers on the
# candidate and ray ports' paths and hold repair put back 1,445, against 761
# at the base, which left 3,407 hold buffers against the bound of 2,740.
export SETUP_SLACK_MARGIN = 35

