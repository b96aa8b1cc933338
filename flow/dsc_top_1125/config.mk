# dsc_top at the 1.125 GHz grade: the base's netlist, floorplan, pins and
# settings, with the grade's tile and period

include $(dir $(lastword $(MAKEFILE_LIST)))../dsc_top/config.mk

export SDC_FILE = $(PROJECT_DIR)/build/flow/dsc_top_1125/constraints/dsc_top.func.sdc
TILE_VIEWS := $(PROJECT_DIR)/build/flow/dsc_tile_1125/views
export ADDITIONAL_GDS = $(PROJECT_DIR)/build/flow/dsc_tile_1125/final/dsc_tile.gds
