# Functional ECO on the routed top
#
# A change that comes as patches in eco/, with its own sign-off configuration,
# is applied to a copy of the RTL, the testbench and the model. The copy's
# synthesis is the ECO's reference netlist, and the ECO script edits the top's
# routed database towards it, while the stages of flow.mk rebuild the top from
# the sources as they stand. With no patch in eco/ the stage is not called.

ECO_DIR := $(PROJECT_DIR)/eco
ECO_BUILD := $(PROJECT_DIR)/build/eco
ECO_COPY := build/eco/src
ECO_SRC := $(PROJECT_DIR)/$(ECO_COPY)
ECO_PATCHES := $(sort $(wildcard $(ECO_DIR)/*.patch))
ECO_SOURCES := $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv $(PROJECT_DIR)/rtl/models/* $(PROJECT_DIR)/tb/*.sv \
  $(PROJECT_DIR)/tb/unit/* $(PROJECT_DIR)/tb/models/* $(PROJECT_DIR)/model/*.py)) $(PROJECT_DIR)/design.json
ECO_TOP_RTL := $(subst $(PROJECT_DIR)/rtl/,$(ECO_SRC)/rtl/,$(TOP_RTL))

ECO_SRC_HASH := $(call content_hash,$(ECO_PATCHES) $(ECO_SOURCES) $(PROJECT_DIR)/scripts/eco_design.py $(FLOW_DIR)/eco.mk,eco sources)
ECO_SYNTH_HASH := $(call content_hash,$(TOP_SDC_SOURCES) $(PROJECT_DIR)/tools/synth.tcl,$(ECO_SRC_HASH) $(TILE_PLACE_VIEWS_HASH) $(SYNTH_DONT_USE))

ECO_SRC_STAMP := $(ECO_BUILD)/stamps/src.$(ECO_SRC_HASH)
ECO_SYNTH_STAMP := $(ECO_BUILD)/stamps/synth.$(ECO_SYNTH_HASH)

.PHONY: eco-src eco-synth

eco-src: $(ECO_SRC_STAMP)
eco-synth: $(ECO_SYNTH_STAMP)

# patched copy and its design description
$(ECO_SRC_STAMP):
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r $(PROJECT_DIR)/rtl $(PROJECT_DIR)/tb $(PROJECT_DIR)/model $(ECO_SRC)/
	ln -s $(PROJECT_DIR)/tests $(ECO_SRC)/tests
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	python3 $(PROJECT_DIR)/scripts/eco_design.py --design $(PROJECT_DIR)/design.json --copy $(ECO_COPY) \
	  --out $(ECO_BUILD)/design.json
	mkdir -p $(@D) && rm -f $(@D)/src.* && touch $@

# the patched top, synthesized as release 1.1's top was
$(ECO_SYNTH_STAMP): | $(ECO_SRC_STAMP) $(TILE_PLACE_VIEWS_STAMP)
	$(call flow_sdc,dsc_top,$(TOP_FUNC_SDC))
	$(call synthesize,dsc_top,$(ECO_BUILD)/synth,$(TOP_FUNC_SDC),$(ECO_TOP_RTL),$(SRAM_LIBS) $(TILE_BUILD)/place_views/dsc_tile_slow.lib,dsc_tile)
	mkdir -p $(@D) && rm -f $(@D)/synth.* && touch $@

# Checks of the patched copy that run outside the sign-off testbench: the
# culler input's cycle accounting and the register unit testbench. Both run
# in the copy, which reads the committed cases.
ECO_SIM = $(MAKE) --no-print-directory -C $(ECO_SRC) -f $(PROJECT_DIR)/tools/sim.mk

.PHONY: eco-accounting eco-unit-regs eco-unit-check

eco-accounting: $(ECO_SRC_STAMP)
	$(ECO_SIM) prism-accounting ACCOUNTING_BUILD=$(ECO_BUILD)/prism_accounting

eco-unit-regs: $(ECO_SRC_STAMP)
	$(ECO_SIM) unit UNIT=control_regs UNIT_BUILD=$(ECO_BUILD)/unit/control_regs

eco-unit-check: $(ECO_SRC_STAMP)
	$(ECO_SIM) unit-check UNIT_CHECK_BUILD=$(ECO_BUILD)/unit_check

# the changed cones, from the released and the patched synthesis
ECO_CONES_HASH := $(call content_hash,$(PROJECT_DIR)/scripts/eco_cones.py,$(ECO_SYNTH_HASH) $(TOP_SYNTH_HASH))
ECO_CONES_STAMP := $(ECO_BUILD)/stamps/cones.$(ECO_CONES_HASH)

# The ECO on release 1.1's routed top, then the flow's final report and GDS
# on its result, as a flow variant of its own.
ECO_ORFS := $(ECO_BUILD)/orfs
ECO_RESULTS := $(ECO_ORFS)/results/asap7/dsc_top/base
# the flow's fill and decap cells, primary flavour first
ECO_FILL_CELLS := $(foreach vt,R L,$(addsuffix $(vt),FILLERxp5_ASAP7_75t_ FILLER_ASAP7_75t_ \
  DECAPx1_ASAP7_75t_ DECAPx2_ASAP7_75t_ DECAPx4_ASAP7_75t_ DECAPx6_ASAP7_75t_ DECAPx10_ASAP7_75t_))
ECO_LAYOUT_HASH := $(call content_hash,$(FLOW_DIR)/eco/eco.tcl $(FLOW_DIR)/common/report.tcl,$(ECO_CONES_HASH) $(TOP_FINAL_HASH) $(LAYOUT_DONT_USE))
ECO_LAYOUT_STAMP := $(ECO_BUILD)/stamps/layout.$(ECO_LAYOUT_HASH)

.PHONY: eco-cones eco-layout

eco-cones: $(ECO_CONES_STAMP)
eco-layout: $(ECO_LAYOUT_STAMP)

$(ECO_CONES_STAMP): | $(ECO_SYNTH_STAMP) $(TOP_SYNTH_STAMP)
	rm -rf $(ECO_BUILD)/patch && mkdir -p $(ECO_BUILD)/patch
	python3 $(PROJECT_DIR)/scripts/eco_cones.py --old $(TOP_BUILD)/synth/dsc_top.v --new $(ECO_BUILD)/synth/dsc_top.v \
	  $(addprefix --lib ,$(SLOW_CELL_LIBS)) --out $(ECO_BUILD)/patch/patch.json --tcl $(ECO_BUILD)/patch/patch.tcl \
	  | tee $(ECO_BUILD)/patch/cones.log
	mkdir -p $(@D) && rm -f $(@D)/cones.* && touch $@

$(ECO_LAYOUT_STAMP): | $(ECO_CONES_STAMP) $(TOP_FINAL_STAMP)
	rm -rf $(ECO_ORFS) && mkdir -p $(ECO_RESULTS)
	cp $(TOP_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	cp $(TOP_RESULTS)/5_route.sdc $(ECO_RESULTS)/6_1_fill.sdc
	ECO_ODB=$(TOP_BUILD)/final/dsc_top.odb ECO_PATCH=$(ECO_BUILD)/patch/patch.tcl ECO_OUT=$(ECO_BUILD)/steps \
	  ECO_RESULT=$(ECO_RESULTS)/6_1_fill.odb ECO_SDC=$(TOP_FUNC_SDC) \
	  ECO_SLOW_LIBS="$(SLOW_CELL_LIBS) $(SRAM_LIBS) $(TILE_BUILD)/views/dsc_tile_slow.lib" \
	  ECO_FAST_LIBS="$(FAST_CELL_LIBS) $(SRAM_LIBS) $(TILE_BUILD)/views/dsc_tile_fast.lib" \
	  DONT_USE_CELLS="$(LAYOUT_DONT_USE)" FILL_CELLS="$(ECO_FILL_CELLS)" \
	  MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MIN_CLK_ROUTING_LAYER=M2 \
	  SETUP_SLACK_MARGIN=20 HOLD_SLACK_MARGIN=12 \
	  $(call layout_session,$(FLOW_DIR)/eco/eco.tcl,$(ECO_BUILD)/eco.log)
	$(call layout_flow,$(FLOW_DIR)/dsc_top/config.mk,$(ECO_ORFS),do-6_final.sdc do-6_report do-gds) \
	  > $(ECO_BUILD)/final.log 2>&1 || { tail -20 $(ECO_BUILD)/final.log; exit 1; }
	$(call final_outputs,dsc_top,$(ECO_BUILD),$(ECO_RESULTS),$(TOP_FUNC_SDC),$(SRAM_LIBS) $(TILE_BUILD)/views/dsc_tile_slow.lib)
	mkdir -p $(@D) && rm -f $(@D)/layout.* && touch $@

# pictures of the delivered layouts: the ECO's top and the tile
.PHONY: eco-pictures

eco-pictures: | $(ECO_LAYOUT_STAMP) $(TILE_FINAL_STAMP)
	python3 $(FLOW_DIR)/picture_layout.py --gds $(TILE_BUILD)/final/dsc_tile.gds --png $(TILE_BUILD)/dsc_tile.final.png --width 900
	python3 $(FLOW_DIR)/picture_layout.py --gds $(ECO_BUILD)/final/dsc_top.gds --png $(ECO_BUILD)/dsc_top.final.png --width 1800
	python3 $(FLOW_DIR)/picture_floorplan.py --def $(ECO_BUILD)/final/dsc_top.def $(TOP_LEFS) \
	  --png $(ECO_BUILD)/dsc_top.floorplan.png --width 900 > $(ECO_BUILD)/dsc_top.floorplan.log 2>&1 \
	  || { tail -5 $(ECO_BUILD)/dsc_top.floorplan.log; exit 1; }
