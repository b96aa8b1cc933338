# Project checks beyond sign-off, included by the Makefile after flow/flow.mk
# The gate-level checks read the final netlists of the levels that GRADE selects, and a grade's
# results go to folders of its own (build/power_1125, for example), so that both grades' results
# stand side by side. Other netlists can be named per level, for example
# TILE_NETLIST=build/flow/dsc_tile/dsc_tile.place.v.

PYTHON ?= python3
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
CHECKS_DIR ?= build/checks
SIMULATE ?= tools/sim_four_state.sh

project_path = $(patsubst $(PROJECT_DIR)/%,%,$(1))
TILE_FOLDER := $(call project_path,$(TILE_BUILD))
TOP_FOLDER := $(call project_path,$(TOP_BUILD))
TILE_NETLIST ?= $(TILE_FOLDER)/final/dsc_tile.v
TOP_NETLIST ?= $(TOP_FOLDER)/final/dsc_top.v

# grade
# The gate-level simulations run at the grade's period, so that the activity has its time base.
ifeq ($(CORE_PERIOD_PS),)
$(error no core_period in $(GRADE_SDC))
endif
CORE_PERIOD_NS := $(shell awk 'BEGIN { printf "%.3f", $(CORE_PERIOD_PS) / 1000 }')

# The specification's limit of the whole die's standard-cell power at full load, and the aim of
# the SLVT share at each level, for each grade. The base has no SLVT aim, since it loads no SLVT.
POWER_LOAD_LIMIT_MW_base := 42.4
POWER_LOAD_LIMIT_MW_1125 := 41.6
SLVT_AIM_1125 := 0.05
POWER_LOAD_LIMIT_MW ?= $(POWER_LOAD_LIMIT_MW_$(or $(GRADE),base))
SLVT_AIM ?= $(SLVT_AIM_$(or $(GRADE),base))

require = @test -n "$($(1))" || { echo "FAIL: $(1) is not set"; exit 1; }

.PHONY: check-hold-buffers check-four-state check-slvt check-clock-gates check-idle-power check-scan check-flat-timing \
  check-stall-hold check-stall-hold-ungated check-dont-use check-dont-use-placed grade-derivation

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
	$(PYTHON) scripts/slvt_share.py --level $(TILE_LEVEL) $(if $(SLVT_AIM),--aim $(SLVT_AIM)) $(TILE_NETLIST)
	$(PYTHON) scripts/slvt_share.py --level $(TOP_LEVEL) $(if $(SLVT_AIM),--aim $(SLVT_AIM)) --top dsc_top \
	  --partition dsc_tile $(TOP_NETLIST)

check-clock-gates:
	$(call require,TILE_NETLIST)
	$(call require,TOP_NETLIST)
	$(PYTHON) scripts/clock_gate_share.py --level $(TILE_LEVEL) $(TILE_NETLIST)
	$(PYTHON) scripts/clock_gate_share.py --level $(TOP_LEVEL) --top dsc_top --partition dsc_tile $(TOP_NETLIST)

# cells of the layout's don't-use list in the final netlists, and in the placed ones
# The Vt step reports the SLVT cells of its level in the layout's logs, and a
# level may hold no more of them than its last Vt step left.
DONT_USE_COUNT = $(PYTHON) scripts/dont_use_count.py --patterns "$(LAYOUT_DONT_USE)"
vt_step_logs = $(if $(SLVT_CELLS),--vt-step-logs $(1)=$(2)/orfs/logs)

check-dont-use: | $(TILE_FINAL_STAMP) $(TOP_FINAL_STAMP)
	$(DONT_USE_COUNT) --netlist $(TILE_LEVEL)=$(TILE_FOLDER)/final/dsc_tile.v \
	  --netlist $(TOP_LEVEL)=$(TOP_FOLDER)/final/dsc_top.v \
	  $(call vt_step_logs,$(TILE_LEVEL),$(TILE_FOLDER)) $(call vt_step_logs,$(TOP_LEVEL),$(TOP_FOLDER))

# The landing checks place the tile alone, so the top's placed netlist is
# counted only where its placement is current.
check-dont-use-placed: | $(TILE_PLACE_STAMP)
	$(if $(wildcard $(TOP_PLACE_STAMP)),,@echo "$(TOP_LEVEL): no current placement, its placed netlist is not counted")
	$(DONT_USE_COUNT) --netlist $(TILE_LEVEL)=$(TILE_FOLDER)/dsc_tile.place.v $(call vt_step_logs,$(TILE_LEVEL),$(TILE_FOLDER)) \
	  $(if $(wildcard $(TOP_PLACE_STAMP)),--netlist $(TOP_LEVEL)=$(TOP_FOLDER)/dsc_top.place.v \
	  $(call vt_step_logs,$(TOP_LEVEL),$(TOP_FOLDER)))

# floorplan rules of a speed grade
# The flow's floorplan checks name the module. The grade's level, with its
# own settings and limits, is given to the check here.
$(TILE_CHECK_STAMP) $(TILE_ROUTED_CHECK_STAMP): export CHECK_LEVEL_NAME := $(TILE_LEVEL)
$(TILE_CHECK_STAMP) $(TILE_ROUTED_CHECK_STAMP): export CHECK_LEVEL_CONFIG := $(TILE_CONFIG)
$(TOP_CHECK_STAMP) $(TOP_ROUTED_CHECK_STAMP): export CHECK_LEVEL_NAME := $(TOP_LEVEL)
$(TOP_CHECK_STAMP) $(TOP_ROUTED_CHECK_STAMP): export CHECK_LEVEL_CONFIG := $(TOP_CONFIG)

# idle power of the top and its tiles, both activities simulated on the same final netlists
# The netlists and parasitics default to the last layout run of each level of the grade, and the
# constraints to the functional SDC that its top was laid out with.
# POWER_ACTIVITY_DIR takes the activity files of another build, which is only read.
POWER_DIR ?= build/power$(GRADE_SUFFIX)
POWER_ACTIVITY_DIR ?= $(POWER_DIR)
POWER_TOP_NETLIST ?= $(TOP_NETLIST)
POWER_TILE_NETLIST ?= $(TILE_NETLIST)
POWER_TOP_SPEF ?= $(TOP_FOLDER)/final/dsc_top.spef
POWER_TILE_SPEF ?= $(TILE_FOLDER)/final/dsc_tile.spef
POWER_NETLISTS ?= $(POWER_TOP_NETLIST) $(POWER_TILE_NETLIST)
POWER_TOP ?= dsc_top
POWER_SDC ?= $(call project_path,$(TOP_FUNC_SDC))
POWER_SCOPE ?= power_dump/bench/dut
POWER_SEEDS ?= 1 2
POWER_SESSION ?= tools/timing_session.sh
POWER_SESSION_THREADS ?= 4
POWER_LIBS ?= $(filter-out %FAKE.lib,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_SS_*.lib*)) \
  $(foreach ram,fakeram_256x64 fakeram_256x128 fakeram7_64x256 fakeram7_256x32,$(PLATFORM_DIR)/lib/NLDM/$(ram).lib)

include tools/power.mk

POWER_REPORTS = $(foreach seed,$(POWER_SEEDS),$(foreach test,workload idle,$(POWER_DIR)/seed$(seed)/$(test).rpt))

# power of one test and seed, such as build/power/seed2/workload.rpt
.PRECIOUS: $(POWER_DIR)/%.saif

$(POWER_DIR)/%.rpt: $(POWER_ACTIVITY_DIR)/%.saif $(POWER_TOP_SPEF) $(POWER_TILE_SPEF) $(POWER_SDC) scripts/power_report.tcl
	rm -f $@ $(@:.rpt=.groups)
	POWER_LIBS="$(POWER_LIBS)" POWER_TOP_NETLIST=$(POWER_TOP_NETLIST) POWER_TILE_NETLIST=$(POWER_TILE_NETLIST) \
	  POWER_TOP_SPEF=$(POWER_TOP_SPEF) POWER_TILE_SPEF=$(POWER_TILE_SPEF) POWER_TOP=$(POWER_TOP) POWER_SDC=$(POWER_SDC) \
	  POWER_SCOPE=$(POWER_SCOPE) POWER_ACTIVITY=$< POWER_REPORT=$@ POWER_GROUPS=$(@:.rpt=.groups) \
	  THREADS=$(POWER_SESSION_THREADS) $(POWER_SESSION) scripts/power_report.tcl $(@:.rpt=.report.log)

check-idle-power:
	$(call require,POWER_LOAD_LIMIT_MW)
	@mkdir -p $(POWER_DIR)
	rm -f $(POWER_REPORTS) $(POWER_DIR)/gated.*.log
	$(MAKE) --no-print-directory $(POWER_REPORTS)
	$(PYTHON) scripts/clock_gate_share.py $(POWER_TILE_NETLIST) > $(POWER_DIR)/gated.tile.log \
	  || { cat $(POWER_DIR)/gated.tile.log; exit 1; }
	$(PYTHON) scripts/clock_gate_share.py --top dsc_top --partition dsc_tile $(POWER_TOP_NETLIST) > $(POWER_DIR)/gated.top.log \
	  || { cat $(POWER_DIR)/gated.top.log; exit 1; }
	$(PYTHON) scripts/clock_gate_share.py --top dsc_top $(POWER_NETLISTS) > $(POWER_DIR)/gated.whole.log \
	  || { cat $(POWER_DIR)/gated.whole.log; exit 1; }
	$(PYTHON) scripts/idle_power.py $(foreach seed,$(POWER_SEEDS),--seed $(seed)=$(POWER_DIR)/seed$(seed)) \
	  $(foreach level,tile top whole,--gated $(level)=$(POWER_DIR)/gated.$(level).log) \
	  --load-limit-mw $(POWER_LOAD_LIMIT_MW) --period-ps $(CORE_PERIOD_PS) --scope $(POWER_SCOPE)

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
	  $(addprefix --model ,$(SCAN_MODELS)) --folder $(CHECKS_DIR)/scan/$(TOP_LEVEL) $(SCAN_NETLISTS)

# stall hold of the final netlists, in the stall runs and in the idle run with cand_ready falling
HOLD_DIR ?= build/stall_hold$(GRADE_SUFFIX)/final
HOLD_TOP_NETLIST ?= $(TOP_NETLIST)
HOLD_TILE_NETLIST ?= $(TILE_NETLIST)
HOLD_NETLISTS = $(HOLD_TOP_NETLIST) $(HOLD_TILE_NETLIST)
HOLD_RUNS ?= stall_toggle stall_phase idle_stall
HOLD_MODULE ?= stall_hold_gates
HOLD_WRAPPER = $(HOLD_DIR)/$(HOLD_MODULE).sv
HOLD_MAP = $(HOLD_DIR)/nets.map
HOLD_DUMPS = $(foreach run,$(HOLD_RUNS),$(HOLD_DIR)/$(run).vcd)

include tools/stall.mk

$(HOLD_WRAPPER) $(HOLD_MAP) &: $(HOLD_NETLISTS) scripts/stall_hold_check.py scripts/gate_netlist.py
	mkdir -p $(HOLD_DIR)
	$(PYTHON) scripts/stall_hold_check.py nets $(HOLD_NETLISTS) --module $(HOLD_MODULE) --sv $(HOLD_WRAPPER) --map $(HOLD_MAP)

check-stall-hold: $(HOLD_MAP) $(HOLD_DUMPS)
	$(PYTHON) scripts/stall_hold_check.py check --map $(HOLD_MAP) --scope $(HOLD_MODULE).bench.dut $(HOLD_DUMPS)

# The check on a copy of the top in which one register takes the ungated clock. This target passes
# only when the check fails and names that register.
HOLD_UNGATED ?= u_cand_output.west
HOLD_UNGATED_DIR ?= build/stall_hold$(GRADE_SUFFIX)/ungated

check-stall-hold-ungated:
	mkdir -p $(HOLD_UNGATED_DIR)
	$(PYTHON) scripts/stall_hold_check.py ungate $(HOLD_TOP_NETLIST) --register $(HOLD_UNGATED) \
	  --output $(HOLD_UNGATED_DIR)/dsc_top.v
	$(MAKE) -s check-stall-hold HOLD_DIR=$(HOLD_UNGATED_DIR) HOLD_TOP_NETLIST=$(HOLD_UNGATED_DIR)/dsc_top.v \
	  HOLD_TILE_NETLIST=$(HOLD_TILE_NETLIST) HOLD_RUNS=stall_toggle HOLD_KEEP_FAILED_BENCH=1 \
	  > $(HOLD_UNGATED_DIR)/check.log 2>&1; status=$$?; \
	cat $(HOLD_UNGATED_DIR)/check.log; \
	if [ $$status -ne 0 ] && grep -q '^STALL HOLD FAIL$$' $(HOLD_UNGATED_DIR)/check.log \
	  && grep '^stall_toggle: registers that moved while held:' $(HOLD_UNGATED_DIR)/check.log \
	    | cut -d: -f3 | tr ' ' '\n' | grep -qxF '$(HOLD_UNGATED)'; then \
	  echo "PASS: the stall-hold check fails on $(HOLD_UNGATED) clocked from the ungated clock"; \
	else \
	  echo "FAIL: the stall-hold check did not name $(HOLD_UNGATED) on the ungated copy"; exit 1; \
	fi

# flat timing of the top with its eight tiles, one session for each mode and corner
# The sessions run one after another because each holds the whole die. Each
# grade's layouts are timed at its own period, into a folder of its own.
FLAT_DIR ?= build/flat$(GRADE_SUFFIX)
FLAT_TIMER ?= tools/timing_session.sh
FLAT_SESSIONS ?= func.slow func.fast shift.slow shift.fast
FLAT_CORNERS ?= slow fast
FLAT_REPORTS = $(foreach session,$(FLAT_SESSIONS),$(FLAT_DIR)/$(session).rpt)
FLAT_TOP_FINAL ?= $(TOP_BUILD)/final
FLAT_TILE_FINAL ?= $(TILE_BUILD)/final
FLAT_SDC_func = $(GRADE_SDC) constraints/dsc_top.func.sdc
FLAT_SDC_shift = constraints/dsc_top.shift.sdc

# Endpoint classes whose setup slack is reported apart, as name and pin
# pattern, the first match counting. The slab testers' four partial products
# (worst into partial_far_low) and their comparison results are the paths
# that miss 888 ps in release 1.5's layouts.
FLAT_CLASSES ?= tester_product *u_tester.partial_*/D tester_compare *u_tester.compare_ok*/D tester_other *u_tester.*

# Bounds of each grade beyond no negative slack. The base keeps release 1.5's
# skew aim. The 1.125 GHz grade needs setup of at least 5 ps at SS and hold
# of at least 10 ps at FF, and aims at 41.2 ps of skew at SS. Aims are
# printed, not judged.
FLAT_BOUNDS_base := --skew-aim slow=38.5
FLAT_BOUNDS_1125 := --setup-min slow=5 --hold-min fast=10 --skew-aim slow=41.2
FLAT_BOUNDS ?= $(FLAT_BOUNDS_$(or $(GRADE),base))

check-flat-timing:
	@test -n "$(FLAT_BOUNDS)" || { echo "FAIL: no flat timing bounds for the grade $(GRADE)"; exit 1; }
	@mkdir -p $(FLAT_DIR)
	rm -f $(FLAT_REPORTS)
	@status=0; for session in $(FLAT_SESSIONS); do \
	  echo "flat timing $$session"; \
	  mode=$${session%.*}; \
	  case $$mode in func) sdc="$(FLAT_SDC_func)" ;; shift) sdc="$(FLAT_SDC_shift)" ;; *) sdc= ;; esac; \
	  FLAT_MODE=$$mode FLAT_CORNER=$${session#*.} FLAT_REPORT=$(FLAT_DIR)/$$session.rpt FLAT_SDC="$$sdc" \
	    FLAT_TOP_FINAL=$(FLAT_TOP_FINAL) FLAT_TILE_FINAL=$(FLAT_TILE_FINAL) FLAT_CLASSES="$(FLAT_CLASSES)" \
	    $(FLAT_TIMER) scripts/flat_timing.tcl $(FLAT_DIR)/$$session.log || status=1; \
	done; \
	$(PYTHON) scripts/flat_timing_check.py $(addprefix --require ,$(FLAT_SESSIONS)) $(addprefix --corner ,$(FLAT_CORNERS)) \
	  --period-ps $(CORE_PERIOD_PS) --class $(firstword $(FLAT_CLASSES)) $(FLAT_BOUNDS) $(FLAT_REPORTS) && exit $$status

# speed grade derivation from the base's final layouts
# Each grade's period times the base's top with its tiles and the tile on its
# own, and the tile at the grade also gets trials of the Vt step. The layouts
# and the power reports are only read, so another build's can be given.
DERIVATION_DIR ?= build/derivation
DERIVATION_LAYOUTS ?= build/flow
DERIVATION_POWER ?= $(POWER_DIR)
DERIVATION_GRADE ?= 1125
DERIVATION_MARGINS ?= 20 5
DERIVATION_OUTPUT ?= runs/grade_derivation.txt

grade-derivation:
	@mkdir -p $(DERIVATION_DIR)
	rm -f $(DERIVATION_DIR)/*.rpt
	@for grade in base $(DERIVATION_GRADE); do for stage in flat tile; do \
	  echo "derivation $$stage $$grade"; \
	  margins="$(DERIVATION_MARGINS)"; [ $$grade = base ] && margins=; \
	  DERIVATION_STAGE=$$stage DERIVATION_GRADE=$$grade DERIVATION_REPORT=$(DERIVATION_DIR)/$$stage.$$grade.rpt \
	    DERIVATION_TOP_FINAL=$(DERIVATION_LAYOUTS)/dsc_top/final DERIVATION_TILE_FINAL=$(DERIVATION_LAYOUTS)/dsc_tile/final \
	    DERIVATION_VT_MARGINS="$$margins" DERIVATION_DONT_USE="$(LAYOUT_DONT_USE)" \
	    $(FLAT_TIMER) scripts/grade_derivation.tcl $(DERIVATION_DIR)/$$stage.$$grade.log || exit 1; \
	done; done
	$(PYTHON) scripts/grade_derivation.py --folder $(DERIVATION_DIR) --grade $(DERIVATION_GRADE) \
	  --libraries $(call cell_libs_vt,SS,R L SL) --power $(foreach seed,$(POWER_SEEDS),$(DERIVATION_POWER)/seed$(seed)) \
	  --output $(DERIVATION_OUTPUT)

# hold buffers of the routed top by launching and capturing clock, in each mode
# Each grade has a target on the count, which is printed as met or missed.
# The base keeps release 1.4's count (2,882), which release 1.5 was held to.
# The 1.125 GHz grade aims at release 1.5's 2,491 plus 10%.
HOLD_BUFFER_DIR ?= build/hold_buffers$(GRADE_SUFFIX)
HOLD_BUFFER_TARGET_base := 2882
HOLD_BUFFER_TARGET_1125 := 2740
HOLD_BUFFER_TARGET ?= $(HOLD_BUFFER_TARGET_$(or $(GRADE),base))
HOLD_BUFFER_SDC_func = $(GRADE_SDC) $(PROJECT_DIR)/constraints/dsc_top.func.sdc
HOLD_BUFFER_SDC_shift = $(PROJECT_DIR)/constraints/dsc_top.shift.sdc

check-hold-buffers: | $(TOP_FINAL_STAMP)
	$(call require,HOLD_BUFFER_TARGET)
	@mkdir -p $(HOLD_BUFFER_DIR)
	$(foreach mode,func shift,HOLD_ODB=$(TOP_RESULTS)/6_final.odb \
	  HOLD_SDC="$(HOLD_BUFFER_SDC_$(mode))" HOLD_PARASITICS=$(TOP_RESULTS)/6_final.spef HOLD_TARGET=$(HOLD_BUFFER_TARGET) \
	  HOLD_SLOW_LIBS="$(SLOW_CELL_LIBS) $(SRAM_LIBS) $(TILE_BUILD)/views/dsc_tile_slow.lib" \
	  HOLD_FAST_LIBS="$(FAST_CELL_LIBS) $(SRAM_LIBS) $(TILE_BUILD)/views/dsc_tile_fast.lib" \
	  $(call layout_session,$(PROJECT_DIR)/scripts/hold_buffers.tcl,$(HOLD_BUFFER_DIR)/$(mode).log) && \
	  sed -n '/^Hold buffers of/,$$p' $(HOLD_BUFFER_DIR)/$(mode).log &&) true

# clock arrival and slew at the registers of each routed level
# The tile's root gate takes its enable at its own clock pin, and the port
# budgets count from the registers' mean arrival, so the delay between the two
# is held at the specification's 218 ps at SS. The slew at the registers is
# held at sign-off's 60 ps at TT. CLOCK_PARASITICS=signoff reads sign-off's
# own extraction of each corner in place of the flow's, once sign-off has run.
CLOCK_PARASITICS ?= flow
CLOCK_DIR ?= build/clock_network/$(CLOCK_PARASITICS)
CLOCK_TIMER ?= tools/timing_session.sh
CLOCK_CORNERS ?= slow typical
CLOCK_ROOT_GATE ?= u_root_gate.u_icg
CLOCK_LIMITS ?= --root-delay-max slow=218 --slew-max typical=60
CLOCK_CORNER_CODE_slow := SS
CLOCK_CORNER_CODE_typical := TT
CLOCK_CORNER_CODE_fast := FF
clock_spef = $(if $(filter signoff,$(CLOCK_PARASITICS)),build/signoff/$(1)/parasitics/$(CLOCK_CORNER_CODE_$(2)).spef,$(3))
CLOCK_REPORTS = $(foreach level,$(TILE_LEVEL) $(TOP_LEVEL),$(foreach corner,$(CLOCK_CORNERS),$(CLOCK_DIR)/$(level).$(corner).rpt))

# one session: $(call clock_session,LEVEL,CORNER,ODB,SDC,LIBS,FLOW_SPEF,ROOT_GATE)
clock_session = CLOCK_LEVEL=$(1) CLOCK_CORNER=$(2) CLOCK_ODB=$(3) CLOCK_SDC="$(4)" CLOCK_LIBS="$(5)" \
  CLOCK_SPEF=$(call clock_spef,$(1),$(2),$(6)) CLOCK_ROOT_GATE=$(7) CLOCK_REPORT=$(CLOCK_DIR)/$(1).$(2).rpt \
  $(CLOCK_TIMER) scripts/clock_network.tcl $(CLOCK_DIR)/$(1).$(2).log || status=1;

.PHONY: check-clock-network

check-clock-network: | $(TILE_FINAL_STAMP) $(TOP_FINAL_STAMP)
	@mkdir -p $(CLOCK_DIR)
	rm -f $(CLOCK_REPORTS)
	@status=0; \
	$(foreach corner,$(CLOCK_CORNERS),\
	$(call clock_session,$(TILE_LEVEL),$(corner),$(TILE_BUILD)/final/dsc_tile.odb,$(TILE_SDC_SOURCES),\
	  $($(call corner_libs,$(corner))),$(TILE_BUILD)/final/dsc_tile.spef,$(CLOCK_ROOT_GATE)) \
	$(call clock_session,$(TOP_LEVEL),$(corner),$(TOP_BUILD)/final/dsc_top.odb,$(TOP_SDC_SOURCES),\
	  $($(call corner_libs,$(corner))) $(SRAM_LIBS) $(TILE_BUILD)/views/dsc_tile_$(corner).lib,$(TOP_BUILD)/final/dsc_top.spef,none)) \
	$(PYTHON) scripts/clock_network_check.py $(foreach report,$(CLOCK_REPORTS),--require $(basename $(notdir $(report)))) \
	  --root $(TILE_LEVEL) $(CLOCK_LIMITS) $(CLOCK_REPORTS) && exit $$status

# setup slack of the slab testers' products beside the worst of the rest, as
# sign-off, the flow's final reports and flat timing read them, once all three
# have run on the grade
TESTER_TILE_SIGNOFF ?= build/signoff/$(TILE_LEVEL)
TESTER_TOP_SIGNOFF ?= build/signoff/$(TOP_LEVEL)

.PHONY: tester-paths

tester-paths:
	$(PYTHON) scripts/tester_paths.py --levels "$(TILE_LEVEL) and $(TOP_LEVEL)" \
	  --tile-signoff $(TESTER_TILE_SIGNOFF) --top-signoff $(TESTER_TOP_SIGNOFF) \
	  --tile-report $(TILE_BUILD)/final.report --top-report $(TOP_BUILD)/final.report --flat $(FLAT_DIR)/func.slow.rpt \
	  --classes "$(FLAT_CLASSES)"

# The same checks on the delivered top of release 1.2, the ECO's routed top,
# with the unchanged tile. The simulations read the patched RTL and
# testbench from the ECO's copy.
ECO_TOP_NETLIST := build/eco/final/dsc_top.v
ECO_TILE_NETLIST := build/flow/dsc_tile/final/dsc_tile.v
ECO_COPY_DIR := build/eco/src
ECO_BENCH_FILES = $(addprefix $(ECO_COPY_DIR)/,tb/dsc_tb_source.sv tb/dsc_tb_candidates.sv tb/dsc_tb_axi.sv tb/dsc_tb.sv)
ECO_SIM_MODELS = $(wildcard $(ECO_COPY_DIR)/rtl/models/*.sv) $(filter-out %/ICGx1_ASAP7_75t_R.sv,$(wildcard $(ECO_COPY_DIR)/tb/models/*.sv))
ECO_CHECK = $(MAKE) --no-print-directory

.PHONY: eco-check-four-state eco-check-stall-hold eco-check-slvt eco-check-clock-gates eco-check-scan \
  eco-check-flat-timing eco-check-idle-power eco-check-floorplan eco-check-dont-use

eco-check-four-state: | $(ECO_SRC_STAMP)
	$(ECO_CHECK) check-four-state CHECKS_DIR=build/checks/eco \
	  FOUR_STATE_SOURCES="$(ECO_COPY_DIR)/rtl/dsc_pkg.sv $(filter-out %/dsc_pkg.sv,$(wildcard $(ECO_COPY_DIR)/rtl/*.sv)) \
	  $(wildcard $(ECO_COPY_DIR)/rtl/models/*.sv) $(wildcard $(ECO_COPY_DIR)/tb/models/*.sv) $(ECO_COPY_DIR)/tb/four_state_tb.sv"

eco-check-stall-hold: | $(ECO_LAYOUT_STAMP)
	$(ECO_CHECK) check-stall-hold HOLD_DIR=build/stall_hold/eco HOLD_TOP_NETLIST=$(ECO_TOP_NETLIST) \
	  HOLD_TILE_NETLIST=$(ECO_TILE_NETLIST) HOLD_BENCH_FILES="$(ECO_BENCH_FILES)" HOLD_SIM_MODELS="$(ECO_SIM_MODELS)"

eco-check-slvt: | $(ECO_LAYOUT_STAMP)
	$(ECO_CHECK) check-slvt TOP_NETLIST=$(ECO_TOP_NETLIST) TILE_NETLIST=$(ECO_TILE_NETLIST)

eco-check-clock-gates: | $(ECO_LAYOUT_STAMP)
	$(ECO_CHECK) check-clock-gates TOP_NETLIST=$(ECO_TOP_NETLIST) TILE_NETLIST=$(ECO_TILE_NETLIST)

eco-check-scan: | $(ECO_LAYOUT_STAMP)
	$(ECO_CHECK) check-scan CHECKS_DIR=build/checks/eco SCAN_NETLISTS="$(ECO_TOP_NETLIST) $(ECO_TILE_NETLIST)" \
	  SCAN_MODELS="$(ECO_SIM_MODELS)"

eco-check-flat-timing: | $(ECO_LAYOUT_STAMP)
	$(ECO_CHECK) check-flat-timing FLAT_DIR=build/flat/eco FLAT_TOP_FINAL=build/eco/final

eco-check-idle-power: | $(ECO_LAYOUT_STAMP)
	$(ECO_CHECK) check-idle-power POWER_DIR=build/power/eco POWER_TOP_NETLIST=$(ECO_TOP_NETLIST) \
	  POWER_TILE_NETLIST=$(ECO_TILE_NETLIST) POWER_TOP_SPEF=build/eco/final/dsc_top.spef \
	  POWER_BENCH_FILES="$(ECO_BENCH_FILES) scripts/power_dump.sv" POWER_SIM_MODELS="$(ECO_SIM_MODELS)"

# The top's floorplan and scan rules are the same before and after routing.
# The new registers lengthen the chain of scan_in[19], as the integration
# notes state.
ECO_CHAIN_LENGTHS ?= 2216 2216 2216 2251

eco-check-floorplan: | $(ECO_LAYOUT_STAMP)
	CHECK_CHAIN_LENGTHS="$(ECO_CHAIN_LENGTHS)" \
	  $(call layout_check,dsc_top,$(ECO_BUILD)/final/dsc_top.odb,placed,$(ECO_BUILD)/check_floorplan.log)

eco-check-dont-use: | $(TILE_FINAL_STAMP) $(ECO_LAYOUT_STAMP)
	$(DONT_USE_COUNT) --netlist dsc_tile=$(ECO_TILE_NETLIST) --netlist dsc_top=$(ECO_TOP_NETLIST)

# Output bound of the candidate output in every top-level run, with the checker (and the idle gate
# probe below) bound in by these runs, and each run's candidate port transfers. BOUND_RTL may name
# a copy of rtl/. The simulator's command (simulate) comes from tools/sim.mk.
BOUND_RTL ?= rtl
BOUND_DIR ?= build/output_bound/current
BOUND_PERIOD_NS ?= 0.941
BOUND_SEED ?= 1
BOUND_PLUSARGS ?=
BOUND_RTL_FILES = $(BOUND_RTL)/dsc_pkg.sv $(filter-out %/dsc_pkg.sv,$(sort $(wildcard $(BOUND_RTL)/*.sv))) \
  $(BOUND_RTL)/models/fakeram7_64x256.sv
BOUND_MODEL_FILES := $(sort $(wildcard tb/models/*.sv))
BOUND_BENCH_FILES := tb/dsc_tb_source.sv tb/dsc_tb_candidates.sv tb/dsc_tb_axi.sv tb/dsc_tb.sv
BOUND_SOURCES = $(BOUND_RTL_FILES) $(BOUND_MODEL_FILES) $(BOUND_BENCH_FILES) scripts/output_bound_check.sv \
  scripts/idle_gate_check.sv
BENCH_PLUSARGS = $(PYTHON) -c 'import json; [print(entry) for entry in json.load(open("design.json"))["bench"]["plusargs"]]'

.PHONY: check-output-bound check-candidate-transfers release-1-3-transfers candidate-transfers-reference

# One line a run: name, seconds, result. A run passes on BENCH PASS, the checker's own pass line
# and exit status 0, which each log ends with.
$(BOUND_DIR)/runs.txt: $(BOUND_SOURCES) design.json tools/sim.mk
	rm -rf $(BOUND_DIR)/logs $(BOUND_DIR)/transfers && mkdir -p $(BOUND_DIR)/logs $(BOUND_DIR)/transfers
	@$(BENCH_PLUSARGS) > $(BOUND_DIR)/plusargs.txt && [ -s $(BOUND_DIR)/plusargs.txt ] \
	  || { echo "FAIL: no bench plusargs in design.json"; exit 1; }
	@while read -r plusargs; do \
	  name=$$(echo "$$plusargs" | sed 's/^+test=//; s/[^A-Za-z0-9_]/_/g'); log=$(BOUND_DIR)/logs/$$name.log; \
	  start=$$(date +%s.%N); \
	  $(call simulate,dsc_tb,$(BOUND_SOURCES),$$plusargs +period_ns=$(BOUND_PERIOD_NS) +seed=$(BOUND_SEED) \
	    +transfers=$(BOUND_DIR)/transfers/$$name.txt $(BOUND_PLUSARGS)) > $$log 2>&1 < /dev/null; \
	  echo "exit status $$?" >> $$log; \
	  end=$$(date +%s.%N); \
	  bench=$$(grep -E '^BENCH (PASS|FAIL)$$' $$log | tail -1); \
	  if [ "$$bench" = "BENCH PASS" ] && grep -qx 'OUTPUT BOUND PASS' $$log \
	     && grep -qx 'exit status 0' $$log && ! grep -q 'OUTPUT BOUND FAIL' $$log; then result=PASS; else result=FAIL; fi; \
	  printf '%-14s %6.2f s  %s  %s\n' $$name $$(echo "$$end - $$start" | bc) $$result "$${bench:-no bench result}"; \
	done < $(BOUND_DIR)/plusargs.txt > $@.part
	mv $@.part $@

check-output-bound: $(BOUND_DIR)/runs.txt
	@cat $<
	@for log in $(BOUND_DIR)/logs/*.log; do grep -m3 -E 'OUTPUT BOUND FAIL:|^exit status [1-9]' $$log | sed "s|^|$$(basename $$log .log): |"; done; true
	@[ $$(wc -l < $<) -eq $$(wc -l < $(BOUND_DIR)/plusargs.txt) ] && ! grep -qv '  PASS  ' $< \
	  || { echo "FAIL: the output bound check failed in a top-level run"; exit 1; }
	@echo "PASS: every top-level run passes with the output bound checker"

# The port's transfers of every run against release 1.3, the commit before the buffer shrank. The
# release's own transcripts are used for the first differing transfer where they are in build/.
TRANSFERS_REFERENCE ?= tests/transfers/release_1_3.txt
TRANSFERS_REFERENCE_COMMIT := 574b471
TRANSFERS_REFERENCE_DIR := build/output_bound/release_1_3

check-candidate-transfers: $(BOUND_DIR)/runs.txt
	$(PYTHON) scripts/candidate_transfers.py compare --reference $(TRANSFERS_REFERENCE) \
	  $(if $(wildcard $(TRANSFERS_REFERENCE_DIR)/transfers),--reference-transcripts $(TRANSFERS_REFERENCE_DIR)/transfers) $(BOUND_DIR)/transfers

release-1-3-transfers:
	rm -rf $(TRANSFERS_REFERENCE_DIR) && mkdir -p $(TRANSFERS_REFERENCE_DIR)/source
	git archive $(TRANSFERS_REFERENCE_COMMIT) rtl | tar -x -C $(TRANSFERS_REFERENCE_DIR)/source
	$(MAKE) --no-print-directory check-output-bound BOUND_RTL=$(TRANSFERS_REFERENCE_DIR)/source/rtl BOUND_DIR=$(TRANSFERS_REFERENCE_DIR)

candidate-transfers-reference: release-1-3-transfers
	$(PYTHON) scripts/candidate_transfers.py write --command "make candidate-transfers-reference" \
	  --source "commit $(TRANSFERS_REFERENCE_COMMIT)" --output $(TRANSFERS_REFERENCE) $(TRANSFERS_REFERENCE_DIR)/transfers

# The zero-spare stall pattern through the candidate output alone, at T = 2 and at T = 1
ZERO_SPARE_TESTERS ?= 2 1
ZERO_SPARE_DIR = $(BOUND_DIR)/zero_spare
ZERO_SPARE_FILES = $(BOUND_RTL)/dsc_pkg.sv $(BOUND_RTL)/dsc_clock_gate.sv $(BOUND_RTL)/dsc_cand_output.sv \
  tb/models/ICGx1_ASAP7_75t_R.sv scripts/cand_output_zero_spare_tb.sv

.PHONY: check-cand-output-zero-spare

check-cand-output-zero-spare: $(ZERO_SPARE_FILES)
	@status=0; for testers in $(ZERO_SPARE_TESTERS); do \
	  folder=$(ZERO_SPARE_DIR)/t$$testers; rm -rf $$folder; mkdir -p $$folder; \
	  $(call simulate,cand_output_zero_spare_tb,$(ZERO_SPARE_FILES),,TESTERS_PER_TILE=$$testers) \
	    > $$folder/run.log 2>&1 < /dev/null; code=$$?; \
	  cat $$folder/run.log; \
	  [ $$code -eq 0 ] && grep -qx 'ZERO SPARE PASS' $$folder/run.log || { echo "T = $$testers: exit status $$code"; status=1; }; \
	done; exit $$status

# Copies of rtl/ whose candidate output is sized wrongly, on which each check above must fail:
# one_credit has one credit at T = 2, zero_word two credits and no buffer word. The simulator runs
# on past the checker's errors, so that the transcripts are whole and the comparison finds the first
# transfer that moved.
BOUND_FAULTS ?= one_credit zero_word
BOUND_FAULT_SED_one_credit := s/localparam int CREDITS = TESTERS_PER_TILE;/localparam int CREDITS = 1;/
BOUND_FAULT_SED_zero_word := s/localparam int BUFFER_WORDS = CREDITS - 1;/localparam int BUFFER_WORDS = CREDITS - 2;/
BOUND_FAULT_EXPECT_one_credit := OUTPUT BOUND FAIL: .* waited for a credit|CANDIDATE TRANSFERS FAIL|ZERO SPARE FAIL
BOUND_FAULT_EXPECT_zero_word := OUTPUT BOUND FAIL: .* arrived while|ZERO SPARE FAIL

.PHONY: check-output-bound-faults

check-output-bound-faults:
	@status=0; for fault in $(BOUND_FAULTS); do \
	  folder=build/output_bound/$$fault; rm -rf $$folder; mkdir -p $$folder; cp -r rtl $$folder/rtl; \
	  case $$fault in \
	    one_credit) sed -i '$(BOUND_FAULT_SED_one_credit)' $$folder/rtl/dsc_cand_output.sv; \
	      expect='$(BOUND_FAULT_EXPECT_one_credit)' ;; \
	    zero_word) sed -i '$(BOUND_FAULT_SED_zero_word)' $$folder/rtl/dsc_cand_output.sv; \
	      expect='$(BOUND_FAULT_EXPECT_zero_word)' ;; \
	    *) echo "FAIL: no fault named $$fault"; status=1; continue ;; \
	  esac; \
	  echo "=== $$fault"; \
	  if cmp -s rtl/dsc_cand_output.sv $$folder/rtl/dsc_cand_output.sv; then \
	    echo "FAIL: the $$fault edit left dsc_cand_output.sv unchanged"; status=1; continue; \
	  fi; \
	  diff rtl/dsc_cand_output.sv $$folder/rtl/dsc_cand_output.sv; \
	  $(MAKE) --no-print-directory -k check-output-bound check-candidate-transfers check-cand-output-zero-spare \
	    BOUND_RTL=$$folder/rtl BOUND_DIR=$$folder ZERO_SPARE_TESTERS=2 \
	    > $$folder/checks.log 2>&1; checks=$$?; \
	  grep -E 'FAIL|^[a-z_]+ +[0-9.]+ s |differ|first difference|^edge|^expected|^ +[0-9]+  ' $$folder/checks.log; \
	  missing=$$(echo "$$expect" | tr '|' '\n' | while read -r line; do grep -qE "$$line" $$folder/checks.log || echo "$$line"; done); \
	  if [ $$checks -ne 0 ] && [ -z "$$missing" ]; then \
	    echo "PASS: every check fails on the $$fault copy"; \
	  else \
	    echo "FAIL: on the $$fault copy the checks exited $$checks, without: $$missing"; status=1; \
	  fi; \
	done; exit $$status

# Idle clock gates in every top-level run, with a probe bound into each clock gate by the output
# bound's build: while the bench watches the idle core, no gate but the AXI clock's divider passes an
# edge. The idle and reset_core runs have such windows, and every checked gate must be watched there.
IDLE_GATES_EXPECTED ?= 22

.PHONY: check-idle-gates check-idle-gates-fault

# One line a run: name, result, the bench's result, the gates checked and those enabled while
# watched. A run passes on BENCH PASS, one line for each expected gate and exit status 0.
check-idle-gates: $(BOUND_DIR)/runs.txt
	@status=0; while read -r plusargs; do \
	  name=$$(echo "$$plusargs" | sed 's/^+test=//; s/[^A-Za-z0-9_]/_/g'); log=$(BOUND_DIR)/logs/$$name.log; \
	  bench=$$(grep -E '^BENCH (PASS|FAIL)$$' $$log | tail -1); \
	  gates=$$(grep -c '^IDLE GATE checked ' $$log); \
	  enabled=$$(grep -c '^IDLE GATES FAIL: ' $$log); \
	  if [ "$$bench" = "BENCH PASS" ] && [ $$gates -eq $(IDLE_GATES_EXPECTED) ] && [ $$enabled -eq 0 ] \
	     && grep -qx 'exit status 0' $$log; then result=PASS; else result=FAIL; status=1; fi; \
	  printf '%-14s %s  %s  gates %d, enabled while idle %d\n' $$name $$result "$${bench:-no bench result}" $$gates $$enabled; \
	  grep -m3 -E '^IDLE GATES FAIL: ' $$log; \
	done < $(BOUND_DIR)/plusargs.txt; \
	unwatched=$$(cat $(BOUND_DIR)/logs/*.log | awk '/^IDLE GATE checked / { seen[$$4] += $$6 } \
	  END { for (gate in seen) if (seen[gate] == 0) print gate }'); \
	if [ -n "$$unwatched" ]; then echo "FAIL: gates never watched while idle: $$unwatched"; status=1; fi; \
	[ $$status -eq 0 ] && echo "PASS: every clock gate but the AXI divider stays closed while the core is idle" \
	  || { echo "FAIL: a clock gate passed an edge while the core was idle, or a run failed"; exit 1; }

# A copy of rtl/ whose walker keeps its gate open whenever the pipeline runs (its enable's loaded-slot
# term held at 1), on which the check above must fail at the walker's gate.
IDLE_GATES_FAULT_SED := s/assign work = ~idle | loaded_padded\[read_slot\] | ret_valid;/assign work = ~idle | 1'b1 | ret_valid;/

check-idle-gates-fault:
	@folder=build/idle_gates/walker_open; rm -rf $$folder; mkdir -p $$folder; cp -r rtl $$folder/rtl; \
	sed -i "$(IDLE_GATES_FAULT_SED)" $$folder/rtl/dsc_pyramid_walker.sv; \
	if cmp -s rtl/dsc_pyramid_walker.sv $$folder/rtl/dsc_pyramid_walker.sv; then \
	  echo "FAIL: the walker_open edit left dsc_pyramid_walker.sv unchanged"; exit 1; \
	fi; \
	diff rtl/dsc_pyramid_walker.sv $$folder/rtl/dsc_pyramid_walker.sv; \
	$(MAKE) --no-print-directory check-idle-gates BOUND_RTL=$$folder/rtl BOUND_DIR=$$folder > $$folder/checks.log 2>&1; checks=$$?; \
	grep -E 'FAIL|PASS' $$folder/checks.log; \
	if [ $$checks -ne 0 ] && grep -q '^IDLE GATES FAIL: .*u_walker\.u_gate' $$folder/checks.log; then \
	  echo "PASS: the idle gate check fails at the walker's gate on the walker_open copy"; \
	else \
	  echo "FAIL: on the walker_open copy the idle gate check exited $$checks without failing at the walker's gate"; exit 1; \
	fi
