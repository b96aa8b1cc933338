# Programs of the flow and the recipes that call them

SYNTHESIS := gatesyn
LAYOUT := $(shell command -v laypnr)
EQUIVALENCE := eqcheck
SIMULATOR := poppy
THREADS ?= 8

TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# the layout's threshold repair, which the Vt step calls
export VT_REPAIR_TCL := $(TOOLS_DIR)/vt_repair.tcl

# synthesis of one level: $(call synthesize,TOP,OUT,SDC,RTL,MACRO_LIBS,BLACKBOXES)
synthesize = rm -rf $(2) && mkdir -p $(2) && \
  SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_SDC=$(3) SYNTH_RTL="$(4)" \
  SYNTH_MACRO_LIBS="$(5)" SYNTH_BLACKBOXES="$(6)" SYNTH_LIBS="$(SYNTH_CELL_LIBS)" SYNTH_LEFS="$(SYNTH_CELL_LEFS)" \
  SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_CLOCK_GATE=$(CLOCK_GATE_CELL) SYNTH_THREADS=$(THREADS) \
  $(SYNTHESIS) $(TOOLS_DIR)/synth.tcl > $(2)/synth.log 2>&1 || { tail -20 $(2)/synth.log; exit 1; }

# layout stages of OpenROAD-flow-scripts: $(call layout_flow,CONFIG,WORK,TARGETS)
# The platform sets DONT_USE_CELLS itself, so the list goes on make's command line.
layout_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(1) WORK_HOME=$(2) OPENROAD_EXE=$(LAYOUT) NUM_CORES=$(THREADS) \
  DONT_USE_CELLS="$(LAYOUT_DONT_USE)" $(3)

# one layout session on a saved database: $(call layout_session,SCRIPT,LOG)
layout_session = $(LAYOUT) -exit -no_splash -threads $(THREADS) $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }

# equivalence of a layout netlist with the RTL: $(call equivalence,TOP,DIR,RTL,NETLIST,STAGES,LIBS)
# The checker refuses links in its paths and inputs in its own folder, so it
# runs in the real folder with its inputs one folder below.
equivalence = rm -rf $(2) && mkdir -p $(2)/inputs && \
  $(SYNTHESIS) ref --top $(1) $(addprefix --lib ,$(6)) --remove-port scan_out \
    -o $(2)/inputs/reference.v $(3) > $(2)/reference.log 2>&1 && \
  cp $(4) $(2)/inputs/netlist.v && cp -r $(5) $(2)/inputs/stages && \
  sed -e 's|@TOP@|$(1)|g' -e "s|@LIBS@|$(foreach lib,$(6),'$(lib)',)|" -e 's|,]|]|' -e 's|@THREADS@|$(THREADS)|g' \
    $(TOOLS_DIR)/equivalence_job.yaml.in > $(2)/job.yaml && \
  cd $$(realpath $(2)) && $(EQUIVALENCE) --config job.yaml > check.log 2>&1; \
  status=$$?; tail -5 $(2)/check.log 2>/dev/null || tail -5 $(2)/reference.log; exit $$status
