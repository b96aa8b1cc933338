# dsc_tile at the 1.125 GHz grade: the base's netlist, outline, pins and
# settings, timed at the grade's period, with the Vt step

include $(dir $(lastword $(MAKEFILE_LIST)))../dsc_tile/config.mk

export SDC_FILE = $(PROJECT_DIR)/build/flow/dsc_tile_1125/constraints/dsc_tile.func.sdc

# pins at release 1.5's places
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/dsc_tile_1125/pins.tcl

# SLVT cells
# They are loaded beside RVT and LVT, so that fill and taps stay as in the
# base, and kept from every step but the Vt step by the don't-use list.
SLVT_LIBS = $(foreach group,AO_SLVT_%_nldm_211120.lib.gz INVBUF_SLVT_%_nldm_220122.lib.gz \
  OA_SLVT_%_nldm_211120.lib.gz SIMPLE_SLVT_%_nldm_211120.lib.gz SEQ_SLVT_%_nldm_220123.lib,\
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(subst %,$(1),$(group)))
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(call SLVT_LIBS,SS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(call SLVT_LIBS,FF)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
# Fill next to an SLVT cell must carry its implant.
export FILL_CELLS = $(foreach vt,R L SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) DECAPx1_ASAP7_75t_$(vt) \
  DECAPx2_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) DECAPx6_ASAP7_75t_$(vt) DECAPx10_ASAP7_75t_$(vt))

# hold repair
# The base's repair keeps 12 ps because sign-off read hold up to 4.8 ps under
# the repair's own reading. The grade aims at 10 ps of hold at the tile's
# sign-off, where a base margin gave bus_data[3] into its entry register
# +9.5 ps at FF, so the grade's repair keeps 15 ps.
export HOLD_SLACK_MARGIN = 15

# Vt step
# It follows setup repair on the placement and behind the tree, and aims
# at the repair's own margin. The cap is the specification's aim for the
# grade's SLVT share.
export VT_STEP_TCL = $(FLOW_DIR)/common/vt_step.tcl
export VT_STEP_CELLS = *_ASAP7_75t_SL
export VT_STEP_MARGIN = $(SETUP_SLACK_MARGIN)
export VT_STEP_CAP = 5
