# Release 1.2 as a functional ECO on release 1.1's routed top
#
# The sources stay as released, so the stages of flow.mk still rebuild
# release 1.1. The patches in eco/ are applied to a copy of the RTL, the
# testbench and the model, whose synthesis is the ECO's reference netlist,
# and the ECO script edits the routed top database towards it.

ECO_DIR := $(PROJECT_DIR)/eco
ECO_BUILD := $(PROJECT_DIR)/build/eco
ECO_COPY := build/eco/src
ECO_SRC := $(PROJECT_DIR)/$(ECO_COPY)
ECO_PATCHES := $(sort $(wildcard $(ECO_DIR)/*.patch))
ECO_SOURCES := $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv $(PROJECT_DIR)/rtl/models/* $(PROJECT_DIR)/tb/*.sv \
  $(PROJECT_DIR)/tb/unit/* $(PROJECT_DIR)/tb/models/* $(PROJECT_DIR)/model/*.py)) $(PROJECT_DIR)/design.json
ECO_TOP_RTL := $(subst $(PROJECT_DIR)/rtl/,$(ECO_SRC)/rtl/,$(TOP_RTL))

ECO_SRC_HASH := $(call content_hash,$(ECO_PATCHES) $(ECO_SOURCES) $(PROJECT_DIR)/scripts/eco_design.py $(FLOW_DIR)/eco.mk,eco sources)
ECO_SYNTH_HASH := $(call content_hash,$(PROJECT_DIR)/constraints/dsc_top.func.sdc $(PROJECT_DIR)/tools/synth.tcl,$(ECO_SRC_HASH) $(TILE_PLACE_VIEWS_HASH) $(SYNTH_DONT_USE))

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
	$(call synthesize,dsc_top,$(ECO_BUILD)/synth,$(PROJECT_DIR)/constraints/dsc_top.func.sdc,$(ECO_TOP_RTL),$(SRAM_LIBS) $(TILE_BUILD)/place_views/dsc_tile_slow.lib,dsc_tile)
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
