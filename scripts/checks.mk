# Project checks beyond sign-off, included by the Makefile
# Netlists are named per level, for example TILE_NETLIST=build/flow/dsc_tile/results/asap7/dsc_tile/base/6_final.v

PYTHON ?= python3
OPENROAD ?= openroad
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
CHECKS_DIR ?= build/checks
SIMULATE ?= tools/sim_four_state.sh

TILE_NETLIST ?=
TOP_NETLIST ?=

require = @test -n "$($(1))" || { echo "FAIL: $(1) is not set"; exit 1; }

.PHONY: check-four-state check-slvt check-clock-gates check-idle-power check-scan

# four-state reset
RESET_CYCLES ?= 8
FOUR_STATE_SOURCES ?= rtl/dsc_pkg.sv $(filter-out rtl/dsc_pkg.sv,$(wildcard rtl/*.sv)) \
  $(wildcard rtl/models/*.sv) $(wildcard tb/models/*.sv) tb/four_state_tb.sv

check-four-state:
	$(PYTHON) scripts/four_state_reset.py --simulate $(SIMULATE) --reset-cycles $(RESET_CYCLES) \
	  --log $(CHECKS_DIR)/four_state/sim.log $(FOUR_STATE_SOURCES)

# SLVT share and clock-gated flops, each level on its own
check-slvt:
	$(call require,TILE_NETLIST)
	$(call require,TOP_NETLIST)
	$(PYTHON) scripts/slvt_share.py $(TILE_NETLIST)
	$(PYTHON) scripts/slvt_share.py --top dsc_top --partition dsc_tile $(TOP_NETLIST)

check-clock-gates:
	$(call require,TILE_NETLIST)
	$(call require,TOP_NETLIST)
	$(PYTHON) scripts/clock_gate_share.py $(TILE_NETLIST)
	$(PYTHON) scripts/clock_gate_share.py --top dsc_top --partition dsc_tile $(TOP_NETLIST)

# idle power of the whole block, both activities on the same netlists
POWER_NETLISTS ?= $(TOP_NETLIST) $(TILE_NETLIST)
POWER_TOP ?= dsc_top
POWER_SDC ?= constraints/dsc_top.func.sdc
POWER_SCOPE ?= dsc_tb/dut
POWER_LOAD_ACTIVITY ?=
POWER_IDLE_ACTIVITY ?=
POWER_LEFS ?= $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavour,R L SL SRAM,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(foreach ram,fakeram_256x64 fakeram_256x128 fakeram7_64x256 fakeram7_256x32,$(PLATFORM_DIR)/lef/$(ram).lef)
POWER_LIBS ?= $(filter-out %FAKE.lib,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_SS_*.lib*)) \
  $(foreach ram,fakeram_256x64 fakeram_256x128 fakeram7_64x256 fakeram7_256x32,$(PLATFORM_DIR)/lib/NLDM/$(ram).lib)

power_report = POWER_LEFS="$(POWER_LEFS)" POWER_LIBS="$(POWER_LIBS)" POWER_NETLISTS="$(POWER_NETLISTS)" \
  POWER_TOP=$(POWER_TOP) POWER_SDC=$(POWER_SDC) POWER_SCOPE=$(POWER_SCOPE) POWER_ACTIVITY=$(1) \
  POWER_REPORT=$(CHECKS_DIR)/power/$(2).rpt $(OPENROAD) -exit -no_init -threads 2 scripts/power_report.tcl \
  > $(CHECKS_DIR)/power/$(2).log 2>&1 || { tail -5 $(CHECKS_DIR)/power/$(2).log; exit 1; }

check-idle-power:
	$(call require,POWER_LOAD_ACTIVITY)
	$(call require,POWER_IDLE_ACTIVITY)
	@mkdir -p $(CHECKS_DIR)/power
	rm -f $(CHECKS_DIR)/power/load.rpt $(CHECKS_DIR)/power/idle.rpt
	$(call power_report,$(POWER_LOAD_ACTIVITY),load)
	$(call power_report,$(POWER_IDLE_ACTIVITY),idle)
	$(PYTHON) scripts/idle_power.py --load $(CHECKS_DIR)/power/load.rpt --idle $(CHECKS_DIR)/power/idle.rpt

# scan shift through every chain of the stitched netlists
SCAN_NETLISTS ?= $(TOP_NETLIST) $(TILE_NETLIST)
SCAN_TOP ?= dsc_top
SCAN_MODELS ?= $(wildcard rtl/models/*.sv) $(filter-out tb/models/ICG%,$(wildcard tb/models/*.sv))
CELL_MODELS := $(CHECKS_DIR)/cells/asap7_other_vt.f

$(CELL_MODELS):
	$(PYTHON) scripts/cell_models.py --models $(PLATFORM_DIR)/verilog/stdcell --output $(@:.f=.v)

check-scan: $(CELL_MODELS)
	$(call require,SCAN_NETLISTS)
	$(PYTHON) scripts/scan_shift_check.py --top $(SCAN_TOP) --simulate $(SIMULATE) --cells $(CELL_MODELS) \
	  $(addprefix --model ,$(SCAN_MODELS)) --folder $(CHECKS_DIR)/scan/$(SCAN_TOP) $(SCAN_NETLISTS)
