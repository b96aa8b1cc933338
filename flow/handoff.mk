# Hand-off views of both speed grades, included by the Makefile after flow.mk
#
# Both grades' views share one folder and one manifest, and every file is
# named after its level (dsc_tile and dsc_top at the base, dsc_tile_1125 and
# dsc_top_1125 at the 1.125 GHz grade), which is also the name of the
# sign-off configuration that covers it. A chip team that copies both grades
# into one library can't overwrite one grade's file with the other's, and a
# file taken out of the folder still tells its grade. The macros, library
# cells and modules inside keep the module's name at both grades, so that
# either grade drops into the chip unchanged.

HANDOFF := $(PROJECT_DIR)/build/handoff
HANDOFF_LOGS := $(FLOW_BUILD)/handoff
HANDOFF_SCRIPTS := $(FLOW_DIR)/handoff
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift

# grades
# The base is built with GRADE empty, and its levels keep the modules' names.
HANDOFF_GRADES := base 1125
HANDOFF_TITLE_base := 1.0625 GHz base
HANDOFF_TITLE_1125 := 1.125 GHz grade
grade_levels = $(foreach module,dsc_top dsc_tile,$(module)$(if $(filter-out base,$(1)),_$(1)))
ALL_LEVELS := $(foreach grade,$(HANDOFF_GRADES),$(call grade_levels,$(grade)))
GRADE_LEVELS := $(filter-out dsc_top dsc_tile,$(ALL_LEVELS))
grade_period = $(or $(shell sed -n 's/^set core_period \([0-9]*\)$$/\1/p' $(PROJECT_DIR)/constraints/grade_$(1).sdc),\
  $(error no core_period in constraints/grade_$(1).sdc))
level_module = $(if $(filter dsc_top%,$(1)),dsc_top,dsc_tile)

# every view of some levels: $(call handoff_views,LEVELS)
handoff_views = $(foreach level,$(1),$(level).gds $(level).lef $(level).v \
  $(foreach corner,$(HANDOFF_CORNERS),$(level)_$(corner).lib $(level)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(level).$(mode).sdc))

# notes that the manifest gives beside a file
HANDOFF_NOTES := $(foreach level,$(filter dsc_top%,$(ALL_LEVELS)),\
  $(level).gds='the six SRAM cells are empty, since the kit has no SRAM layout' \
  $(foreach corner,slow fast,$(level)_$(corner).lib='estimate where an arc passes through an SRAM, whose views are typical only; the header lists such ports'))

# levels of the grade that this make run builds
HANDOFF_LEVELS := $(TOP_LEVEL) $(TILE_LEVEL)

# libraries of one level at one corner: $(call level_libs,LEVEL,CORNER)
level_libs = $($(call corner_libs,$(2))) \
  $(if $(filter dsc_top,$(call level_module,$(1))),$(SRAM_LIBS) $(TILE_BUILD)/views/dsc_tile_$(2).lib)

# build folder of a level's delivered layout: $(call level_dir,LEVEL)
level_dir = $(FLOW_BUILD)/$(1)

# Constraints of one level and mode as the layout read them: the grade's
# period and the level's functional constraints in one file, or the shift
# mode's, which has no period. $(call level_sdc,LEVEL,MODE)
level_sdc = $(strip $(if $(filter func,$(2)),$(if $(filter dsc_top,$(call level_module,$(1))),$(TOP_FUNC_SDC),$(TILE_FUNC_SDC)),\
  $(PROJECT_DIR)/constraints/$(call level_module,$(1)).$(2).sdc))

# top views
# The top's Liberty, parasitics and LEF come from the same per-corner session
# as the tile's, with the SRAMs' and the grade's tile views of that corner.
TOP_VIEWS_HASH := $(call content_hash,$(FLOW_DIR)/common/abstract.tcl $(HANDOFF_SCRIPTS)/views.tcl,$(TOP_FINAL_HASH))
TOP_VIEWS_STAMP := $(TOP_BUILD)/stamps/views.$(TOP_VIEWS_HASH)

.PHONY: views-top handoff handoff-grade handoff-check handoff-check-grade handoff-compare handoff-compare-faults \
  handoff-manifest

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

# copies of a level's layout and views: $(call copy_views,LEVEL)
copy_views = cp $(call level_dir,$(1))/final/$(call level_module,$(1)).gds $(HANDOFF)/$(1).gds && \
  cp $(call level_dir,$(1))/final/$(call level_module,$(1)).v $(HANDOFF)/$(1).v && \
  cp $(call level_dir,$(1))/views/$(call level_module,$(1)).lef $(HANDOFF)/$(1).lef && \
  $(foreach corner,$(HANDOFF_CORNERS),\
    cp $(call level_dir,$(1))/views/$(call level_module,$(1))_$(corner).lib $(HANDOFF)/$(1)_$(corner).lib && \
    cp $(call level_dir,$(1))/views/$(call level_module,$(1))_$(corner).spef $(HANDOFF)/$(1)_$(corner).spef &&) true

# constraints
# Each mode's SDC is read on the routed database and written again, with the
# port budgets as numbers: $(call write_constraints,LEVEL,MODE)
write_constraints = HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(2) \
  HANDOFF_ODB=$(call level_dir,$(1))/final/$(call level_module,$(1)).odb \
  HANDOFF_PARASITICS=$(call level_dir,$(1))/views/$(call level_module,$(1)) \
  HANDOFF_SDC=$(call level_sdc,$(1),$(2)) HANDOFF_OUT=$(HANDOFF)/$(1).$(2).sdc \
  $(foreach corner,$(HANDOFF_CORNERS),HANDOFF_$(corner)_LIBS="$(call level_libs,$(1),$(corner))") \
  $(call layout_session,$(HANDOFF_SCRIPTS)/constraints.tcl,$(HANDOFF_LOGS)/$(1).$(2).sdc.log)

# checks of the written views
# The functional mode must give the grade's period, which tells a grade's
# constraints from the other's.
check_constraints = $(PYTHON) $(PROJECT_DIR)/scripts/check_handoff_sdc.py --top $(call level_module,$(1)) \
  --netlist $(HANDOFF)/$(1).v --sdc $(HANDOFF)/$(1).$(2).sdc \
  $(if $(filter func,$(2)),--clock-period clk=$(CORE_PERIOD_PS))

TECH_LEF := $(ASAP7_LEF)/asap7_tech_1x_201209.lef

check_abstract = CHECK_LEVEL=$(1) CHECK_MACRO=$(call level_module,$(1)) CHECK_LEF=$(HANDOFF)/$(1).lef \
  CHECK_TECH_LEF=$(TECH_LEF) \
  $(call layout_session,$(PROJECT_DIR)/scripts/check_abstract.tcl,$(HANDOFF_LOGS)/$(1).abstract.log) && \
  grep -E '^(MISS|PASS|FAIL)' $(HANDOFF_LOGS)/$(1).abstract.log

define handoff_checks
mkdir -p $(HANDOFF_LOGS)
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(call check_constraints,$(level),$(mode)) && )) true
$(foreach level,$(HANDOFF_LEVELS),$(call check_abstract,$(level)) && ) true
endef

# one grade's views and their checks, into the folder that handoff cleared
handoff-grade: | $(TILE_FINAL_STAMP) $(TILE_ABSTRACT_STAMP) $(TOP_FINAL_STAMP) $(TOP_VIEWS_STAMP)
	mkdir -p $(HANDOFF) $(HANDOFF_LOGS)
	$(foreach level,$(HANDOFF_LEVELS),$(call copy_views,$(level)) && ) true
	$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(call write_constraints,$(level),$(mode)) && )) true
	$(handoff_checks)

handoff-check-grade:
	$(handoff_checks)

# each grade's LEFs against the base's
# The grade's abstracts must equal the base's in outline, pins, supply pins
# and every obstruction but those on implant layers, which follow the cells'
# threshold voltages. $(call compare_abstracts,LEVEL,REFERENCE_LEVEL,FOLDER,LOG)
compare_abstracts = COMPARE_MACRO=$(call level_module,$(1)) COMPARE_TECH_LEF=$(TECH_LEF) \
  COMPARE_LEF=$(3)/$(1).lef COMPARE_REFERENCE_LEF=$(HANDOFF)/$(2).lef \
  $(call layout_session,$(PROJECT_DIR)/scripts/compare_abstracts.tcl,$(4)) && \
  grep -E '^(DIFF|LIST|PASS|FAIL)' $(4)

# Every level is compared before the step fails, so that one run lists the
# differences of both.
define handoff_comparison
mkdir -p $(HANDOFF_LOGS)
status=0; $(foreach level,$(GRADE_LEVELS),\
  ( $(call compare_abstracts,$(level),$(call level_module,$(level)),$(HANDOFF),$(HANDOFF_LOGS)/$(level).compare.log) ) \
  || status=1; ) exit $$status
endef

handoff-compare:
	$(handoff_comparison)

# The comparison must fail on a grade's LEF with its first signal pin moved
# by 48 nm or with its M2 obstruction left out, and pass on the base's LEF
# with an SLVTN obstruction added. Each comparison runs in a subshell, since
# a failed session ends the shell that runs it.
FAULTS := $(HANDOFF_LOGS)/faults
move_first_pin = awk '!done && pin && $$1 == "RECT" { $$2 += 0.048; $$4 += 0.048; done = 1 } \
  /^  PIN / && !/ (VDD|VSS)$$/ { pin = 1 } { print }'
drop_m2_obstruction = awk '/^  OBS/ { obs = 1 } obs && /LAYER M2 ;/ { skip = 2 } skip { skip--; next } { print }'
add_slvt_obstruction = awk '{ print } /^  OBS/ { print "    LAYER SLVTN ;"; print "     RECT  0 0 1 1 ;" }'

# $(call expect_difference,FAULTY_LEVEL,REFERENCE_LEVEL,TEXT)
expect_difference = { if ( $(call compare_abstracts,$(1),$(2),$(FAULTS),$(FAULTS)/$(1).log) ) > /dev/null 2>&1; \
  then false; else grep -q '^FAIL compare_abstracts' $(FAULTS)/$(1).log && \
  echo "ok    $(3) found: $$(grep -m 1 '^DIFF' $(FAULTS)/$(1).log | cut -c 7-130)"; fi \
  || { echo "FAIL handoff-compare-faults: $(3) was not found ($(FAULTS)/$(1).log)"; exit 1; }; }

# $(call make_fault,LEVEL,FILTER,SUFFIX): a changed copy of the level's LEF
make_fault = $(2) $(HANDOFF)/$(1).lef > $(FAULTS)/$(1)_$(3).lef && ! cmp -s $(HANDOFF)/$(1).lef $(FAULTS)/$(1)_$(3).lef

define handoff_faults
rm -rf $(FAULTS) && mkdir -p $(FAULTS)
$(foreach level,$(GRADE_LEVELS),\
  $(call make_fault,$(level),$(move_first_pin),moved_pin) && \
  $(call expect_difference,$(level)_moved_pin,$(call level_module,$(level)),a moved pin of $(level)) && \
  $(call make_fault,$(level),$(drop_m2_obstruction),no_m2) && \
  $(call expect_difference,$(level)_no_m2,$(call level_module,$(level)),a missing M2 obstruction of $(level)) && ) true
$(foreach module,dsc_top dsc_tile,\
  $(call make_fault,$(module),$(add_slvt_obstruction),slvt) && \
  $(call compare_abstracts,$(module)_slvt,$(module),$(FAULTS),$(FAULTS)/$(module)_slvt.log) && ) true
@echo "PASS handoff-compare-faults: the moved pins and missing obstructions failed, the added implant passed"
endef

handoff-compare-faults:
	$(handoff_faults)

# manifest of both grades
define handoff_manifest
$(PYTHON) $(PROJECT_DIR)/scripts/handoff_manifest.py --folder $(HANDOFF) --repository $(PROJECT_DIR) \
  $(foreach grade,$(HANDOFF_GRADES),--grade '$(HANDOFF_TITLE_$(grade)) (clk $(call grade_period,$(grade)) ps)' \
    $(call handoff_views,$(call grade_levels,$(grade)))) \
  --note $(HANDOFF_NOTES)
endef

# Every grade is written by a make run of its own, since the flow's names
# and libraries follow GRADE. The comparison and the manifest need both.
grade_make = $(MAKE) --no-print-directory -C $(PROJECT_DIR) GRADE=$(filter-out base,$(1))

handoff:
	rm -rf $(HANDOFF) $(HANDOFF_LOGS) && mkdir -p $(HANDOFF) $(HANDOFF_LOGS)
	$(foreach grade,$(HANDOFF_GRADES),$(call grade_make,$(grade)) handoff-grade && ) true
	$(handoff_comparison)
	$(handoff_faults)
	$(handoff_manifest)

# the checks and the comparison, or the manifest, alone on a hand-off folder
# given as HANDOFF
handoff-check:
	$(foreach grade,$(HANDOFF_GRADES),$(call grade_make,$(grade)) handoff-check-grade && ) true
	$(handoff_comparison)
	$(handoff_faults)

handoff-manifest:
	$(handoff_manifest)
