# Hand-off views of both levels, included by the Makefile after flow.mk

HANDOFF := $(PROJECT_DIR)/build/handoff
HANDOFF_LOGS := $(FLOW_BUILD)/handoff
HANDOFF_SCRIPTS := $(FLOW_DIR)/handoff
HANDOFF_LEVELS := dsc_top dsc_tile
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift

# every view that the hand-off must hold
HANDOFF_VIEWS := $(foreach level,$(HANDOFF_LEVELS),$(level).gds $(level).lef $(level).v \
  $(foreach corner,$(HANDOFF_CORNERS),$(level)_$(corner).lib $(level)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(level).$(mode).sdc))

# notes that the manifest gives beside a file
HANDOFF_NOTES := \
  dsc_top.gds='the six SRAM cells are empty, since the kit has no SRAM layout' \
  $(foreach corner,slow fast,dsc_top_$(corner).lib='estimate where an arc passes through an SRAM, whose views are typical only; the header lists such ports')

# libraries of one level at one corner: $(call level_libs,LEVEL,CORNER)
level_libs = $($(call corner_libs,$(2))) \
  $(if $(filter dsc_top,$(1)),$(SRAM_LIBS) $(TILE_BUILD)/views/dsc_tile_$(2).lib)

# build folder of a level's delivered layout: $(call level_dir,LEVEL)
level_dir = $(FLOW_BUILD)/$(1)

# top views
# The top's Liberty, parasitics and LEF come from the same per-corner session
# as the tile's, with the SRAMs' and the tile's views of that corner.
TOP_VIEWS_HASH := $(call content_hash,$(FLOW_DIR)/common/abstract.tcl $(HANDOFF_SCRIPTS)/views.tcl,$(TOP_FINAL_HASH))
TOP_VIEWS_STAMP := $(TOP_BUILD)/stamps/views.$(TOP_VIEWS_HASH)

.PHONY: views-top handoff handoff-check handoff-manifest

views-top: $(TOP_VIEWS_STAMP)

$(TOP_VIEWS_STAMP): | $(TOP_FINAL_STAMP) $(TILE_ABSTRACT_STAMP)
	rm -rf $(TOP_BUILD)/views && mkdir -p $(TOP_BUILD)/views
	$(foreach corner,$(HANDOFF_CORNERS),\
	  ABSTRACT_NAME=dsc_top ABSTRACT_CORNER=$(corner) ABSTRACT_ODB=$(TOP_BUILD)/final/dsc_top.odb \
	  ABSTRACT_SDC=$(TOP_FUNC_SDC) ABSTRACT_PARASITICS=extraction \
	  ABSTRACT_LIBS="$(call level_libs,dsc_top,$(corner))" ABSTRACT_LIB=$(TOP_BUILD)/views/dsc_top_$(corner).lib \
	  $(if $(filter slow,$(corner)),ABSTRACT_LEF=$(TOP_BUILD)/views/dsc_top.lef) \
	  $(call layout_session,$(HANDOFF_SCRIPTS)/views.tcl,$(TOP_BUILD)/views/$(corner).log) &&) true
	mkdir -p $(@D) && rm -f $(@D)/views.* && touch $@

# Constraints of one level and mode as the layout read them: the grade's
# period and the level's functional constraints in one file, or the shift
# mode's, which has no period. $(call level_sdc,LEVEL,MODE)
level_sdc = $(strip $(if $(filter func,$(2)),$(if $(filter dsc_top,$(1)),$(TOP_FUNC_SDC),$(TILE_FUNC_SDC)),\
  $(PROJECT_DIR)/constraints/$(1).$(2).sdc))

# constraints
# Each mode's SDC is read on the routed database and written again, with the
# port budgets as numbers: $(call write_constraints,LEVEL,MODE)
write_constraints = HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(2) \
  HANDOFF_ODB=$(call level_dir,$(1))/final/$(1).odb HANDOFF_PARASITICS=$(call level_dir,$(1))/views/$(1) \
  HANDOFF_SDC=$(call level_sdc,$(1),$(2)) HANDOFF_OUT=$(HANDOFF)/$(1).$(2).sdc \
  $(foreach corner,$(HANDOFF_CORNERS),HANDOFF_$(corner)_LIBS="$(call level_libs,$(1),$(corner))") \
  $(call layout_session,$(HANDOFF_SCRIPTS)/constraints.tcl,$(HANDOFF_LOGS)/$(1).$(2).sdc.log)

# checks of the written views
check_constraints = $(PYTHON) $(PROJECT_DIR)/scripts/check_handoff_sdc.py --top $(1) \
  --netlist $(HANDOFF)/$(1).v --sdc $(HANDOFF)/$(1).$(2).sdc

check_abstract = CHECK_LEVEL=$(1) CHECK_LEF=$(HANDOFF)/$(1).lef CHECK_TECH_LEF=$(ASAP7_LEF)/asap7_tech_1x_201209.lef \
  $(call layout_session,$(PROJECT_DIR)/scripts/check_abstract.tcl,$(HANDOFF_LOGS)/$(1).abstract.log) && \
  grep -E '^(MISS|PASS|FAIL)' $(HANDOFF_LOGS)/$(1).abstract.log

define handoff_checks
mkdir -p $(HANDOFF_LOGS)
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(call check_constraints,$(level),$(mode)) && )) true
$(foreach level,$(HANDOFF_LEVELS),$(call check_abstract,$(level)) && ) true
endef

define handoff_manifest
$(PYTHON) $(PROJECT_DIR)/scripts/handoff_manifest.py --folder $(HANDOFF) --repository $(PROJECT_DIR) \
  --required $(HANDOFF_VIEWS) --note $(HANDOFF_NOTES)
endef

handoff: | $(TILE_FINAL_STAMP) $(TILE_ABSTRACT_STAMP) $(TOP_FINAL_STAMP) $(TOP_VIEWS_STAMP)
	rm -rf $(HANDOFF) $(HANDOFF_LOGS) && mkdir -p $(HANDOFF) $(HANDOFF_LOGS)
	$(foreach level,$(HANDOFF_LEVELS),\
	  cp $(call level_dir,$(level))/final/$(level).gds $(call level_dir,$(level))/final/$(level).v \
	    $(call level_dir,$(level))/views/$(level).lef \
	    $(foreach corner,$(HANDOFF_CORNERS),$(call level_dir,$(level))/views/$(level)_$(corner).lib \
	      $(call level_dir,$(level))/views/$(level)_$(corner).spef) $(HANDOFF)/ &&) true
	$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(call write_constraints,$(level),$(mode)) && )) true
	$(handoff_checks)
	$(handoff_manifest)

# the checks and the manifest alone, on a hand-off folder given as HANDOFF
handoff-check:
	$(handoff_checks)

handoff-manifest:
	$(handoff_manifest)
