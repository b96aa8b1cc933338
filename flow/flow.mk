# Synthesis and layout targets of both levels
#
# Every stage has a stamp named by the hash of the content that it reads,
# chained through the stages before it, so a stage runs again exactly when the
# content of an input changes, whatever the file dates say.

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(PROJECT_DIR)/tools/tools.mk

FLOW_DIR := $(PROJECT_DIR)/flow
FLOW_BUILD := $(PROJECT_DIR)/build/flow

# speed grade
# GRADE is empty for the 1.0625 GHz base and 1125 for the 1.125 GHz grade.
# Each grade's levels are named after the modules with the grade appended,
# and each has its own build folder. A grade's period is set in its
# constraints/grade_*.sdc alone.
GRADE ?=
GRADE_SUFFIX := $(if $(GRADE),_$(GRADE))
GRADE_SDC := $(PROJECT_DIR)/constraints/grade_$(or $(GRADE),base).sdc
CORE_PERIOD_PS := $(shell sed -n 's/^set core_period \([0-9]*\)$$/\1/p' $(GRADE_SDC))
TILE_LEVEL := dsc_tile$(GRADE_SUFFIX)
TOP_LEVEL := dsc_top$(GRADE_SUFFIX)
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
ASAP7_LIB := $(PLATFORM_DIR)/lib/NLDM
ASAP7_LEF := $(PLATFORM_DIR)/lef
export PLATFORM_DIR

# cells
# Synthesis maps to RVT and LVT at the slow corner. SLVT is never loaded.
cell_libs = $(call cell_libs_vt,$(1),R L)
cell_libs_vt = $(foreach vt,$(2),\
  $(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)
SLOW_CELL_LIBS := $(call cell_libs,SS)
FAST_CELL_LIBS := $(call cell_libs,FF)
TYPICAL_CELL_LIBS := $(call cell_libs,TT)
SYNTH_CELL_LIBS := $(SLOW_CELL_LIBS)
SYNTH_CELL_LEFS := $(ASAP7_LEF)/asap7_tech_1x_201209.lef \
  $(ASAP7_LEF)/asap7sc7p5t_28_R_1x_220121a.lef $(ASAP7_LEF)/asap7sc7p5t_28_L_1x_220121a.lef
CELL_LEFS_OF_GRADE := $(SYNTH_CELL_LEFS)

# A speed grade lays out the base's netlists, and its layout may put SLVT
# cells on the paths that miss by the Vt step alone (flow/common/vt_step.tcl),
# so its timing, checks and views read SLVT too.
ifneq ($(GRADE),)
SLVT_CELLS := *_ASAP7_75t_SL
SLOW_CELL_LIBS += $(call cell_libs_vt,SS,SL)
FAST_CELL_LIBS += $(call cell_libs_vt,FF,SL)
TYPICAL_CELL_LIBS += $(call cell_libs_vt,TT,SL)
CELL_LEFS_OF_GRADE += $(ASAP7_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef
endif
CLOCK_GATE_CELL := ICGx1_ASAP7_75t_R

# Clock gates after placement: the largest load that each gate drives at 48 ps
# of slew at the typical corner, from its clock pin's slew of 48 ps, as
# scripts/clock_gate_loads.py gives it, and the clock wire's capacitance (M5).
export CLOCK_GATE_LOADS := ICGx1_ASAP7_75t_R 5.1 ICGx2_ASAP7_75t_R 10.1 ICGx3_ASAP7_75t_R 14.9 \
  ICGx4_ASAP7_75t_R 19.6 ICGx5_ASAP7_75t_R 23.7
export CLOCK_GATE_WIRE_CAP := 0.17

# Flops without a scan twin stay out: DFFHQx4 (the only one with Q), the
# falling-edge and asynchronous-reset flops and the latches. Scan flops come
# in by the swap after the floorplan.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFLQN* DFFASRHQNx1* DHLx* DLLx*
# The layout takes the RVT clock gates up to ICGx5, which share ICGx1's
# clock pin load, to drive merged groups of registers. The DC gates load the
# tree with 2.7 times that pin, and the LVT gate is the tile's root gate only.
LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG*DC_ASAP7* ICG*_ASAP7_75t_L DFFHQx4* DFFLQx4* DFFLQN* DFFASRHQNx1* DHLx* DLLx* $(SLVT_CELLS)

# The tile's subtractions came out as ripple chains of full adder cells,
# about 53 ps a bit at the slow corner, and missed the period by 92 ps once
# placed. Without the cell, synthesis builds them from gates on a carry network.
TILE_SYNTH_DONT_USE := $(SYNTH_DONT_USE) FAx1*

# SRAMs of the top
SRAM_MACROS := fakeram_256x64 fakeram_256x128 fakeram7_64x256 fakeram7_256x32
SRAM_LIBS := $(SRAM_MACROS:%=$(ASAP7_LIB)/%.lib)

# sources
TILE_MODULES := dsc_tile dsc_tile_ray_bank dsc_slab_tester
SHARED_RTL := $(PROJECT_DIR)/rtl/dsc_pkg.sv $(PROJECT_DIR)/rtl/dsc_clock_gate.sv
TILE_RTL := $(SHARED_RTL) $(TILE_MODULES:%=$(PROJECT_DIR)/rtl/%.sv)
# The top reads the tile's RTL for its ports and parameter only: the tile
# stays a black box, timed by the view of the placed tile.
TOP_RTL := $(SHARED_RTL) $(sort $(filter-out $(SHARED_RTL),$(wildcard $(PROJECT_DIR)/rtl/*.sv)))

# content stamps
# $(call content_hash,FILES,TEXT) is the hash of the files and a text, which
# carries the hashes of the stages before and the settings of this one.
content_hash = $(firstword $(shell { printf '%s\n' '$(2)'; cat $(sort $(1)); } | sha256sum))
FLOW_SCRIPTS := $(PROJECT_DIR)/tools/tools.mk $(FLOW_DIR)/flow.mk

TILE_BUILD := $(FLOW_BUILD)/$(TILE_LEVEL)
TOP_BUILD := $(FLOW_BUILD)/$(TOP_LEVEL)
TILE_RESULTS := $(TILE_BUILD)/orfs/results/asap7/dsc_tile/base
TOP_RESULTS := $(TOP_BUILD)/orfs/results/asap7/dsc_top/base
TILE_CONFIG := $(FLOW_DIR)/$(TILE_LEVEL)/config.mk
TOP_CONFIG := $(FLOW_DIR)/$(TOP_LEVEL)/config.mk

# The flow reads one SDC for the functional mode: the grade's period, then
# the level's constraints. $(call flow_sdc,MODULE,SDC) writes it.
TILE_FUNC_SDC := $(TILE_BUILD)/constraints/dsc_tile.func.sdc
TOP_FUNC_SDC := $(TOP_BUILD)/constraints/dsc_top.func.sdc
TILE_SDC_SOURCES := $(GRADE_SDC) $(PROJECT_DIR)/constraints/dsc_tile.func.sdc
TOP_SDC_SOURCES := $(GRADE_SDC) $(PROJECT_DIR)/constraints/dsc_top.func.sdc
flow_sdc = mkdir -p $(dir $(2)) && cat $(GRADE_SDC) $(PROJECT_DIR)/constraints/$(1).func.sdc > $(2)

# Synthesis is the base's at every grade, in the base's folders.
TILE_SYNTH_DIR := $(FLOW_BUILD)/dsc_tile/synth
TOP_SYNTH_DIR := $(FLOW_BUILD)/dsc_top/synth
ifeq ($(GRADE),)
TILE_SYNTH_HASH := $(call content_hash,$(TILE_RTL) $(TILE_SDC_SOURCES) $(PROJECT_DIR)/tools/synth.tcl $(FLOW_SCRIPTS),synth $(TILE_SYNTH_DONT_USE))
else
BASE_SYNTH_STAMPS := $(shell MAKEFLAGS= $(MAKE) -s --no-print-directory -C $(PROJECT_DIR) GRADE= print-synth-stamps)
TILE_SYNTH_HASH := $(patsubst synth.%,%,$(notdir $(word 1,$(BASE_SYNTH_STAMPS))))
TOP_SYNTH_HASH := $(patsubst synth.%,%,$(notdir $(word 2,$(BASE_SYNTH_STAMPS))))
endif
TILE_PLACE_HASH := $(call content_hash,$(wildcard $(FLOW_DIR)/dsc_tile/* $(FLOW_DIR)/$(TILE_LEVEL)/* $(FLOW_DIR)/common/*) $(TILE_SDC_SOURCES) $(VT_REPAIR_TCL),$(TILE_SYNTH_HASH) $(LAYOUT_DONT_USE))
TILE_PLACE_VIEWS_HASH := $(call content_hash,$(FLOW_DIR)/common/abstract.tcl,$(TILE_PLACE_HASH))
TILE_ROUTE_HASH := $(call content_hash,,$(TILE_PLACE_HASH) route)
TILE_FINAL_HASH := $(call content_hash,$(FLOW_DIR)/common/report.tcl,$(TILE_ROUTE_HASH) final)
TILE_ABSTRACT_HASH := $(call content_hash,$(FLOW_DIR)/common/abstract.tcl,$(TILE_FINAL_HASH))
ifeq ($(GRADE),)
TOP_SYNTH_HASH := $(call content_hash,$(TOP_RTL) $(TOP_SDC_SOURCES) $(PROJECT_DIR)/tools/synth.tcl,$(TILE_PLACE_VIEWS_HASH) $(SYNTH_DONT_USE))
endif
TOP_PLACE_HASH := $(call content_hash,$(wildcard $(FLOW_DIR)/dsc_top/* $(FLOW_DIR)/$(TOP_LEVEL)/* $(FLOW_DIR)/common/*) $(TOP_SDC_SOURCES) $(VT_REPAIR_TCL),$(TOP_SYNTH_HASH) $(TILE_ABSTRACT_HASH))
TOP_FINAL_HASH := $(call content_hash,$(FLOW_DIR)/common/report.tcl,$(TOP_PLACE_HASH) final)

TILE_EQUIVALENCE_HASH := $(call content_hash,$(PROJECT_DIR)/tools/equivalence_job.yaml.in,$(TILE_PLACE_HASH))
TILE_EARLY_HASH := $(call content_hash,$(wildcard $(PROJECT_DIR)/signoff/dsc_tile*.toml $(PROJECT_DIR)/designs/*.json) $(PROJECT_DIR)/constraints/dsc_tile.shift.sdc,$(TILE_PLACE_HASH))
TOP_EARLY_HASH := $(call content_hash,$(wildcard $(PROJECT_DIR)/signoff/dsc_top*.toml $(PROJECT_DIR)/design.json $(PROJECT_DIR)/designs/*.json) $(PROJECT_DIR)/constraints/dsc_top.shift.sdc,$(TOP_PLACE_HASH))
TOP_ROUTE_HASH := $(call content_hash,$(FLOW_DIR)/common/congestion.tcl,$(TOP_PLACE_HASH))
TILE_CHECK_HASH := $(call content_hash,$(PROJECT_DIR)/scripts/check_floorplan.tcl $(PROJECT_DIR)/signoff/dsc_tile.limits.toml,$(TILE_PLACE_HASH))
TOP_CHECK_HASH := $(call content_hash,$(PROJECT_DIR)/scripts/check_floorplan.tcl $(PROJECT_DIR)/signoff/dsc_top.limits.toml,$(TOP_PLACE_HASH))
TILE_ROUTED_CHECK_HASH := $(call content_hash,$(PROJECT_DIR)/scripts/check_floorplan.tcl $(PROJECT_DIR)/signoff/dsc_tile.limits.toml,$(TILE_FINAL_HASH) routed)
TOP_ROUTED_CHECK_HASH := $(call content_hash,$(PROJECT_DIR)/scripts/check_floorplan.tcl $(PROJECT_DIR)/signoff/dsc_top.limits.toml,$(TOP_FINAL_HASH) routed)

TILE_SYNTH_STAMP := $(FLOW_BUILD)/dsc_tile/stamps/synth.$(TILE_SYNTH_HASH)
TILE_PLACE_STAMP := $(TILE_BUILD)/stamps/place.$(TILE_PLACE_HASH)
TILE_PLACE_VIEWS_STAMP := $(TILE_BUILD)/stamps/place_views.$(TILE_PLACE_VIEWS_HASH)
TILE_ROUTE_STAMP := $(TILE_BUILD)/stamps/route.$(TILE_ROUTE_HASH)
TILE_FINAL_STAMP := $(TILE_BUILD)/stamps/final.$(TILE_FINAL_HASH)
TILE_ABSTRACT_STAMP := $(TILE_BUILD)/stamps/abstract.$(TILE_ABSTRACT_HASH)
TOP_FINAL_STAMP := $(TOP_BUILD)/stamps/final.$(TOP_FINAL_HASH)
TOP_SYNTH_STAMP := $(FLOW_BUILD)/dsc_top/stamps/synth.$(TOP_SYNTH_HASH)
TOP_PLACE_STAMP := $(TOP_BUILD)/stamps/place.$(TOP_PLACE_HASH)
TOP_ROUTE_STAMP := $(TOP_BUILD)/stamps/route.$(TOP_ROUTE_HASH)
TILE_EQUIVALENCE_STAMP := $(TILE_BUILD)/stamps/equivalence.$(TILE_EQUIVALENCE_HASH)
TILE_EARLY_STAMP := $(TILE_BUILD)/stamps/early.$(TILE_EARLY_HASH)
TOP_EARLY_STAMP := $(TOP_BUILD)/stamps/early.$(TOP_EARLY_HASH)
TILE_CHECK_STAMP := $(TILE_BUILD)/stamps/check.$(TILE_CHECK_HASH)
TOP_CHECK_STAMP := $(TOP_BUILD)/stamps/check.$(TOP_CHECK_HASH)
TILE_ROUTED_CHECK_STAMP := $(TILE_BUILD)/stamps/check_routed.$(TILE_ROUTED_CHECK_HASH)
TOP_ROUTED_CHECK_STAMP := $(TOP_BUILD)/stamps/check_routed.$(TOP_ROUTED_CHECK_HASH)

.PHONY: synth-tile place-tile place-views-tile route-tile final-tile abstract-tile synth-top place-top route-top final-top \
  pictures final-pictures equivalence-tile early-tile early-top early-top-synth check-floorplan check-floorplan-tile check-floorplan-top \
  check-floorplan-routed print-synth-stamps

print-synth-stamps:
	@echo $(TILE_SYNTH_STAMP) $(TOP_SYNTH_STAMP)

synth-tile: $(TILE_SYNTH_STAMP)
place-tile: $(TILE_PLACE_STAMP)
place-views-tile: $(TILE_PLACE_VIEWS_STAMP)
route-tile: $(TILE_ROUTE_STAMP)
final-tile: $(TILE_FINAL_STAMP)
abstract-tile: $(TILE_ABSTRACT_STAMP)
synth-top: $(TOP_SYNTH_STAMP)
place-top: $(TOP_PLACE_STAMP)
route-top: $(TOP_ROUTE_STAMP)
final-top: $(TOP_FINAL_STAMP)
equivalence-tile: $(TILE_EQUIVALENCE_STAMP)
early-tile: $(TILE_EARLY_STAMP)
early-top: $(TOP_EARLY_STAMP)
check-floorplan-tile: $(TILE_CHECK_STAMP)
check-floorplan-top: $(TOP_CHECK_STAMP)
check-floorplan: check-floorplan-tile check-floorplan-top
check-floorplan-routed: $(TILE_ROUTED_CHECK_STAMP) $(TOP_ROUTED_CHECK_STAMP)

# tile
ifeq ($(GRADE),)
$(TILE_SYNTH_STAMP): SYNTH_DONT_USE := $(TILE_SYNTH_DONT_USE)
$(TILE_SYNTH_STAMP):
	$(call flow_sdc,dsc_tile,$(TILE_FUNC_SDC))
	$(call synthesize,dsc_tile,$(TILE_SYNTH_DIR),$(TILE_FUNC_SDC),$(TILE_RTL))
	mkdir -p $(@D) && rm -f $(@D)/synth.* && touch $@
else
$(TILE_SYNTH_STAMP):
	$(MAKE) --no-print-directory -C $(PROJECT_DIR) GRADE= synth-tile
endif

$(TILE_PLACE_STAMP): | $(TILE_SYNTH_STAMP)
	rm -rf $(TILE_BUILD)/orfs
	$(call flow_sdc,dsc_tile,$(TILE_FUNC_SDC))
	$(call layout_flow,$(TILE_CONFIG),$(TILE_BUILD)/orfs,place) > $(TILE_BUILD)/place.log 2>&1 \
	  || { tail -20 $(TILE_BUILD)/place.log; exit 1; }
	$(call place_outputs,dsc_tile,$(TILE_BUILD),$(TILE_RESULTS),$(TILE_FUNC_SDC))
	mkdir -p $(@D) && rm -f $(@D)/place.* && touch $@

# Timing views of one level at each corner, one session a corner:
# $(call write_views,NAME,ODB,SDC,OUT,PARASITICS)
write_views = rm -rf $(4) && mkdir -p $(4) && \
	$(foreach corner,slow fast typical,\
	ABSTRACT_NAME=$(1) ABSTRACT_CORNER=$(corner) ABSTRACT_ODB=$(2) ABSTRACT_SDC=$(3) \
	  ABSTRACT_LIBS="$($(call corner_libs,$(corner)))" ABSTRACT_PARASITICS=$(5) \
	  ABSTRACT_LIB=$(4)/$(1)_$(corner).lib $(if $(filter slow,$(corner)),ABSTRACT_LEF=$(4)/$(1).lef) \
	  $(call layout_session,$(FLOW_DIR)/common/abstract.tcl,$(4)/$(corner).log) &&) true
corner_libs = $(if $(filter slow,$(1)),SLOW_CELL_LIBS,$(if $(filter fast,$(1)),FAST_CELL_LIBS,TYPICAL_CELL_LIBS))

# The top's synthesis reads the placed tile's view, so the landing checks
# need no routed tile. The top's layout reads the routed tile's views.
$(TILE_PLACE_VIEWS_STAMP): | $(TILE_PLACE_STAMP)
	$(call write_views,dsc_tile,$(TILE_RESULTS)/3_place.odb,$(TILE_FUNC_SDC),$(TILE_BUILD)/place_views,placement)
	rm -f $(@D)/place_views.* && touch $@

# Clock tree, repair, global and detailed route. The stock flow is told that
# the synthesized netlist is old, so it goes on from the placement.
keep_synthesis = -o $(1)/1_2_yosys.v -o $(1)/1_2_yosys.sdc

$(TILE_ROUTE_STAMP): | $(TILE_PLACE_STAMP)
	$(call layout_flow,$(TILE_CONFIG),$(TILE_BUILD)/orfs,route $(call keep_synthesis,$(TILE_RESULTS))) \
	  > $(TILE_BUILD)/route.log 2>&1 || { tail -20 $(TILE_BUILD)/route.log; exit 1; }
	rm -f $(@D)/route.* && touch $@

# Fill, final report and GDS, then the files that sign-off reads.
$(TILE_FINAL_STAMP): | $(TILE_ROUTE_STAMP)
	$(call layout_flow,$(TILE_CONFIG),$(TILE_BUILD)/orfs,finish $(call keep_synthesis,$(TILE_RESULTS))) \
	  > $(TILE_BUILD)/final.log 2>&1 || { tail -20 $(TILE_BUILD)/final.log; exit 1; }
	$(call final_outputs,dsc_tile,$(TILE_BUILD),$(TILE_RESULTS),$(TILE_FUNC_SDC))
	rm -f $(@D)/final.* && touch $@

$(TILE_ABSTRACT_STAMP): | $(TILE_FINAL_STAMP)
	$(call write_views,dsc_tile,$(TILE_BUILD)/final/dsc_tile.odb,$(TILE_FUNC_SDC),$(TILE_BUILD)/views,extraction)
	rm -f $(@D)/abstract.* && touch $@

# $(call final_outputs,NAME,BUILD,RESULTS,SDC,MACRO_LIBS)
final_outputs = rm -rf $(2)/final && mkdir -p $(2)/final && \
	cp $(3)/6_final.odb $(2)/final/$(1).odb && cp $(3)/6_final.def $(2)/final/$(1).def && \
	cp $(3)/6_final.gds $(2)/final/$(1).gds && cp $(3)/6_final.v $(2)/final/$(1).v && \
	REPORT_LIBS="$(SLOW_CELL_LIBS) $(5)" REPORT_ODB=$(3)/6_final.odb REPORT_SDC=$(4) \
	  REPORT_PARASITICS=extraction REPORT_SPEF=$(2)/final/$(1).spef \
	  $(call layout_session,$(FLOW_DIR)/common/report.tcl,$(2)/final.report)

# After a placement: DEF and netlists for sign-off and the equivalence check,
# and the figures at the slow corner.
# $(call place_outputs,NAME,BUILD,RESULTS,SDC,MACRO_LIBS)
place_outputs = EXPORT_ODB=$(3)/3_place.odb EXPORT_DEF=$(2)/$(1).place.def \
	  EXPORT_NETLIST=$(2)/$(1).place.v EXPORT_EQUIVALENCE_NETLIST=$(2)/$(1).place.equivalence.v \
	  EXPORT_REMOVE_CELLS="TAPCELL* FILLER*" \
	  $(call layout_session,$(FLOW_DIR)/common/export.tcl,$(2)/export.log) && \
	REPORT_LIBS="$(SLOW_CELL_LIBS) $(5)" REPORT_ODB=$(3)/3_place.odb REPORT_SDC=$(4) \
	  $(call layout_session,$(FLOW_DIR)/common/report.tcl,$(2)/place.report)

# A check's stamp is laid only when it passes, so a failed check runs again.
$(TILE_EQUIVALENCE_STAMP): | $(TILE_PLACE_STAMP)
	$(call equivalence,dsc_tile,$(realpath $(TILE_BUILD))/equivalence,$(TILE_RTL),$(TILE_BUILD)/dsc_tile.place.equivalence.v,$(TILE_SYNTH_DIR)/stages,$(SLOW_CELL_LIBS))
	rm -f $(@D)/equivalence.* && touch $@

$(TILE_EARLY_STAMP): | $(TILE_PLACE_STAMP)
	cd $(PROJECT_DIR) && signoff run signoff/$(TILE_LEVEL).toml --early $(TILE_BUILD)/dsc_tile.place.def
	rm -f $(@D)/early.* && touch $@

$(TILE_CHECK_STAMP): | $(TILE_PLACE_STAMP)
	$(call layout_check,dsc_tile,$(TILE_RESULTS)/3_place.odb,placed,$(TILE_BUILD)/check_floorplan.log)
	rm -f $(@D)/check.* && touch $@

# the same rules on the routed tile, with its utilization against the band
$(TILE_ROUTED_CHECK_STAMP): | $(TILE_FINAL_STAMP)
	$(call layout_check,dsc_tile,$(TILE_BUILD)/final/dsc_tile.odb,routed,$(TILE_BUILD)/check_floorplan_routed.log)
	rm -f $(@D)/check_routed.* && touch $@

# top
ifeq ($(GRADE),)
$(TOP_SYNTH_STAMP): | $(TILE_PLACE_VIEWS_STAMP)
	$(call flow_sdc,dsc_top,$(TOP_FUNC_SDC))
	$(call synthesize,dsc_top,$(TOP_SYNTH_DIR),$(TOP_FUNC_SDC),$(TOP_RTL),$(SRAM_LIBS) $(TILE_BUILD)/place_views/dsc_tile_slow.lib,dsc_tile)
	mkdir -p $(@D) && rm -f $(@D)/synth.* && touch $@
else
$(TOP_SYNTH_STAMP):
	$(MAKE) --no-print-directory -C $(PROJECT_DIR) GRADE= synth-top
endif

$(TOP_PLACE_STAMP): | $(TOP_SYNTH_STAMP) $(TILE_ABSTRACT_STAMP)
	rm -rf $(TOP_BUILD)/orfs
	$(call flow_sdc,dsc_top,$(TOP_FUNC_SDC))
	$(call layout_flow,$(TOP_CONFIG),$(TOP_BUILD)/orfs,place) > $(TOP_BUILD)/place.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/place.log; exit 1; }
	$(call place_outputs,dsc_top,$(TOP_BUILD),$(TOP_RESULTS),$(TOP_FUNC_SDC),$(SRAM_LIBS) $(TILE_BUILD)/views/dsc_tile_slow.lib)
	mkdir -p $(@D) && rm -f $(@D)/place.* && touch $@

# global route of the placed top, for its congestion
$(TOP_ROUTE_STAMP): | $(TOP_PLACE_STAMP)
	rm -rf $(TOP_BUILD)/route && mkdir -p $(TOP_BUILD)/route
	ROUTE_ODB=$(TOP_RESULTS)/3_place.odb ROUTE_REPORT=$(TOP_BUILD)/route/congestion.rpt \
	  ROUTE_RESULT=$(TOP_BUILD)/route/dsc_top.grt.odb PLATFORM_DIR=$(PLATFORM_DIR) \
	  MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MIN_CLK_ROUTING_LAYER=M2 \
	  $(call layout_session,$(FLOW_DIR)/common/congestion.tcl,$(TOP_BUILD)/route/grt.log)
	grep -E 'GRT-9010|GRT-9011|^Total' $(TOP_BUILD)/route/grt.log
	@# The router writes no report where no gcell edge overflows, so an empty
	@# one stands for that, once the router's total says so.
	test -f $(TOP_BUILD)/route/congestion.rpt || { grep -qE '^Total .* 0 / +0 / +0$$' $(TOP_BUILD)/route/grt.log \
	  && : > $(TOP_BUILD)/route/congestion.rpt; }
	rm -f $(@D)/route.* && touch $@

# Clock tree to GDS on the placement, with the routed tile's views.
$(TOP_FINAL_STAMP): | $(TOP_PLACE_STAMP)
	$(call layout_flow,$(TOP_CONFIG),$(TOP_BUILD)/orfs,finish $(call keep_synthesis,$(TOP_RESULTS))) \
	  > $(TOP_BUILD)/final.log 2>&1 || { tail -20 $(TOP_BUILD)/final.log; exit 1; }
	$(call final_outputs,dsc_top,$(TOP_BUILD),$(TOP_RESULTS),$(TOP_FUNC_SDC),$(SRAM_LIBS) $(TILE_BUILD)/views/dsc_tile_slow.lib)
	rm -f $(@D)/final.* && touch $@

$(TOP_EARLY_STAMP): | $(TOP_PLACE_STAMP)
	cd $(PROJECT_DIR) && signoff run signoff/$(TOP_LEVEL).toml --early $(TOP_BUILD)/dsc_top.place.def
	rm -f $(@D)/early.* && touch $@

# the top's constraints on its synthesized netlist, before any placement
early-top-synth: | $(TOP_SYNTH_STAMP) $(TILE_ABSTRACT_STAMP)
	cd $(PROJECT_DIR) && signoff run signoff/$(TOP_LEVEL).toml --early $(TOP_SYNTH_DIR)/dsc_top.v \
	  --out build/signoff/$(TOP_LEVEL).early_synth

$(TOP_CHECK_STAMP): | $(TOP_PLACE_STAMP)
	$(call layout_check,dsc_top,$(TOP_RESULTS)/3_place.odb,placed,$(TOP_BUILD)/check_floorplan.log)
	rm -f $(@D)/check.* && touch $@

# the same rules on the routed top: feeders in the west strip, margins, chains
$(TOP_ROUTED_CHECK_STAMP): | $(TOP_FINAL_STAMP)
	$(call layout_check,dsc_top,$(TOP_BUILD)/final/dsc_top.odb,routed,$(TOP_BUILD)/check_floorplan_routed.log)
	rm -f $(@D)/check_routed.* && touch $@

# floorplan and scan rules: $(call layout_check,NAME,ODB,STAGE,LOG)
layout_check = CHECK_ODB=$(2) CHECK_LEVEL=$(1) CHECK_STAGE=$(3) CHECK_CONFIG=$(FLOW_DIR)/$(1)/config.mk \
	$(LAYOUT) -exit -no_splash $(PROJECT_DIR)/scripts/check_floorplan.tcl > $(4) 2>&1; \
	status=$$?; grep -E '^(MISS|PASS|FAIL)' $(4); \
	[ $$status -eq 0 ] || echo "FAIL check_floorplan $(1) $(3): exit $$status ($(4))"; exit $$status

# pictures of the placed levels and of the top's congestion
CELL_LEFS := $(CELL_LEFS_OF_GRADE:%=--lef %)
TOP_LEFS := $(CELL_LEFS) $(SRAM_MACROS:%=--lef $(ASAP7_LEF)/%.lef) --lef $(TILE_BUILD)/views/dsc_tile.lef
picture = python3 $(FLOW_DIR)/picture.py --def $(1) --png $(2) $(3) > $(2:.png=.log) 2>&1 \
	|| { tail -5 $(2:.png=.log); exit 1; }

pictures: | $(TILE_PLACE_STAMP) $(TOP_ROUTE_STAMP)
	$(call picture,$(TILE_BUILD)/dsc_tile.place.def,$(TILE_BUILD)/dsc_tile.place.png,$(CELL_LEFS) --width 900)
	$(call picture,$(TOP_BUILD)/dsc_top.place.def,$(TOP_BUILD)/dsc_top.place.png,$(TOP_LEFS) \
	  --highlight 'u_cand_output\.(out_q|gen_buffer|buf_)' --highlight 'u_tile_bus\.data_q')
	$(call picture,$(TOP_BUILD)/route/dsc_top.grt.def,$(TOP_BUILD)/route/dsc_top.congestion.png,$(TOP_LEFS) \
	  --congestion $(TOP_BUILD)/route/congestion.rpt)

# pictures of the routed levels and the top's floorplan
final-pictures: | $(TILE_FINAL_STAMP) $(TOP_FINAL_STAMP)
	python3 $(FLOW_DIR)/picture_layout.py --gds $(TILE_BUILD)/final/dsc_tile.gds --png $(TILE_BUILD)/dsc_tile.final.png --width 900
	python3 $(FLOW_DIR)/picture_layout.py --gds $(TOP_BUILD)/final/dsc_top.gds --png $(TOP_BUILD)/dsc_top.final.png --width 1800
	python3 $(FLOW_DIR)/picture_floorplan.py --def $(TOP_BUILD)/final/dsc_top.def $(TOP_LEFS) \
	  --png $(TOP_BUILD)/dsc_top.floorplan.png --width 900 > $(TOP_BUILD)/dsc_top.floorplan.log 2>&1 \
	  || { tail -5 $(TOP_BUILD)/dsc_top.floorplan.log; exit 1; }
