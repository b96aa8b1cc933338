# Simulator commands for the testbench: poppy for the runs and the bound checks, Verilator for the
# sign-off command's build, the unit testbenches and the stall dump.
# Use from the project root: make -f tools/sim.mk bench

BENCH_BUILD ?= build/bench
PERIOD_NS ?= 0.941
SEED ?= 1
TEST ?= basic
THREADS ?= 3
SIM_THREADS ?= 4

RTL_FILES := rtl/dsc_pkg.sv $(filter-out rtl/dsc_pkg.sv,$(sort $(wildcard rtl/*.sv))) rtl/models/fakeram7_64x256.sv
MODEL_FILES := $(sort $(wildcard tb/models/*.sv))
BENCH_FILES := tb/dsc_tb_source.sv tb/dsc_tb_candidates.sv tb/dsc_tb_axi.sv tb/dsc_tb.sv
BENCH_TESTS := workload survivors idle stall_toggle stall_phase reset_core reset_axi reset_both errors groups counters basic

VERILATOR_FLAGS := --binary --timing -Wno-fatal -j $(THREADS)

.PHONY: bench bench-run bench-verilator stall-dump prism-accounting unit unit-check

# One four-state run of a testbench, compiled from its sources each time:
# $(call simulate,TOP,FILES,PLUSARGS,PARAMETERS) with PARAMETERS as NAME=VALUE.
# poppy runs on past $error and exits 1 at the end, so a run with a failing check still writes its
# whole transcript. One simulation thread keeps the order of events the same from run to run.
simulate = poppy sim --top $(1) --timescale 1ns/1ps --seed $(SEED) --threads 1 --build-threads $(SIM_THREADS) \
  $(addprefix -G,$(4)) $(2) $(3)

# Every bench run with one simulator, $(call bench_runs,COMMAND,FOLDER). A run passes on BENCH PASS
# and exit status 0, and the first error line of a failed run is shown.
bench_runs = mkdir -p $(2); status=0; for test in $(BENCH_TESTS); do \
  log=$(2)/$$test.log; \
  start=$$(date +%s.%N); \
  $(1) +test=$$test +seed=$(SEED) +period_ns=$(PERIOD_NS) > $$log 2>&1 < /dev/null; code=$$?; \
  end=$$(date +%s.%N); \
  result=$$(grep -E '^BENCH (PASS|FAIL)$$' $$log | tail -1); \
  [ $$code -eq 0 ] && [ "$$result" = "BENCH PASS" ] || status=1; \
  printf '%-14s %6.2f s  %s  exit %d\n' $$test $$(echo "$$end - $$start" | bc) "$${result:-no result}" $$code; \
  [ $$code -eq 0 ] || grep -m1 -E '^(ERROR|%Error)' $$log || true; \
done; exit $$status

BENCH_SOURCES = $(RTL_FILES) $(MODEL_FILES) $(BENCH_FILES)

bench:
	@$(call bench_runs,$(call simulate,dsc_tb,$(BENCH_SOURCES)),$(BENCH_BUILD))

bench-run:
	$(call simulate,dsc_tb,$(BENCH_SOURCES),+test=$(TEST) +seed=$(SEED) +period_ns=$(PERIOD_NS) $(PLUSARGS))

# The same runs in Verilator, which the sign-off command builds the testbench with
$(BENCH_BUILD)/obj/dsc_tb: $(RTL_FILES) $(MODEL_FILES) $(BENCH_FILES)
	mkdir -p $(BENCH_BUILD)
	rm -rf $(BENCH_BUILD)/obj
	verilator $(VERILATOR_FLAGS) --Mdir $(BENCH_BUILD)/obj --top-module dsc_tb -o dsc_tb \
	  $(RTL_FILES) $(MODEL_FILES) $(BENCH_FILES) > $(BENCH_BUILD)/build.log 2>&1 || (tail -20 $(BENCH_BUILD)/build.log; exit 1)

bench-verilator: $(BENCH_BUILD)/obj/dsc_tb
	@$(call bench_runs,$(BENCH_BUILD)/obj/dsc_tb,$(BENCH_BUILD)/verilator)

# workload run with the culler input's cycle accounting over the steady window
ACCOUNTING_BUILD ?= build/prism_accounting

prism-accounting: $(RTL_FILES) $(MODEL_FILES) $(BENCH_FILES) tb/prism_accounting.sv
	mkdir -p $(ACCOUNTING_BUILD)
	rm -rf $(ACCOUNTING_BUILD)/obj
	verilator $(VERILATOR_FLAGS) --Mdir $(ACCOUNTING_BUILD)/obj --top-module prism_accounting_top -o accounting \
	  $(RTL_FILES) $(MODEL_FILES) $(BENCH_FILES) tb/prism_accounting.sv > $(ACCOUNTING_BUILD)/build.log 2>&1 \
	  || (tail -20 $(ACCOUNTING_BUILD)/build.log; exit 1)
	$(ACCOUNTING_BUILD)/obj/accounting +test=workload +seed=$(SEED) +period_ns=$(PERIOD_NS) > $(ACCOUNTING_BUILD)/workload.log 2>&1
	sed -n '/^prism accounting over/,$$p' $(ACCOUNTING_BUILD)/workload.log
	grep -q '^BENCH PASS$$' $(ACCOUNTING_BUILD)/workload.log
	grep -q '^PRISM ACCOUNTING PASS$$' $(ACCOUNTING_BUILD)/workload.log

# one unit testbench from tb/unit, for example UNIT=prism_path PLUSARGS=+directed
UNIT ?= prism_path
UNIT_BUILD ?= build/unit/$(UNIT)

unit: $(RTL_FILES) $(MODEL_FILES) tb/unit/$(UNIT)_tb.sv
	mkdir -p $(UNIT_BUILD)
	rm -rf $(UNIT_BUILD)/obj
	verilator $(VERILATOR_FLAGS) --Mdir $(UNIT_BUILD)/obj --top-module $(UNIT)_tb -o $(UNIT)_tb \
	  $(RTL_FILES) $(MODEL_FILES) tb/unit/$(UNIT)_tb.sv > $(UNIT_BUILD)/build.log 2>&1 \
	  || (tail -20 $(UNIT_BUILD)/build.log; exit 1)
	$(UNIT_BUILD)/obj/$(UNIT)_tb +verilator+seed+$(SEED) $(PLUSARGS) > $(UNIT_BUILD)/run.log 2>&1
	grep -E '^(prisms|PASS|FAIL|$(UNIT)_tb)' $(UNIT_BUILD)/run.log || true
	grep -qE '^(PASS|$(UNIT)_tb PASSED)$$' $(UNIT_BUILD)/run.log

# Every unit testbench, built once each, for the landing checks. The prism
# path runs its random scenario, every directed case with and without core
# stalls, and each committed case. The top datapath is built a second time
# with one tester per tile, which sizes the candidate output with no buffer
# word and one credit. A run passes on its own pass line and no simulator
# error.
UNIT_BENCHES := $(patsubst tb/unit/%_tb.sv,%,$(sort $(wildcard tb/unit/*_tb.sv)))
UNIT_BUILDS := $(foreach bench,$(UNIT_BENCHES),$(bench):$(bench):) top_datapath_t1:top_datapath:-GTESTERS_PER_TILE=1
UNIT_CHECK_BUILD ?= build/unit_check
PRISM_PATH_RUNS := random:+verilator+seed+1 directed:+directed,+verilator+seed+1 \
  directed_stall:+directed,+stall=20,+verilator+seed+2 \
  $(foreach case,$(notdir $(wildcard tests/cases/*)),case_$(case):+case=tests/cases/$(case))

unit-check: $(RTL_FILES) $(MODEL_FILES) $(wildcard tb/unit/*_tb.sv)
	@status=0; for spec in $(UNIT_BUILDS); do \
	  build=$${spec%%:*}; rest=$${spec#*:}; bench=$${rest%%:*}; flags=$${rest#*:}; \
	  mkdir -p $(UNIT_CHECK_BUILD)/$$build; rm -rf $(UNIT_CHECK_BUILD)/$$build/obj; \
	  if ! verilator $(VERILATOR_FLAGS) $$flags --Mdir $(UNIT_CHECK_BUILD)/$$build/obj --top-module $${bench}_tb -o $${bench}_tb \
	       $(RTL_FILES) $(MODEL_FILES) tb/unit/$${bench}_tb.sv > $(UNIT_CHECK_BUILD)/$$build/build.log 2>&1; then \
	    tail -20 $(UNIT_CHECK_BUILD)/$$build/build.log; printf '%-34s build failed\n' $$build; status=1; continue; \
	  fi; \
	  runs="default:+verilator+seed+1"; [ $$bench = prism_path ] && runs="$(PRISM_PATH_RUNS)"; \
	  for run in $$runs; do \
	    name=$${run%%:*}; log=$(UNIT_CHECK_BUILD)/$$build/$$name.log; \
	    start=$$(date +%s.%N); \
	    $(UNIT_CHECK_BUILD)/$$build/obj/$${bench}_tb $$(echo $${run#*:} | tr , " ") > $$log 2>&1; \
	    end=$$(date +%s.%N); \
	    if grep -qE "^(PASS|$${bench}_tb PASSED)$$" $$log && ! grep -q '%Error' $$log; then result=PASS; else result=FAIL; status=1; fi; \
	    printf '%-34s %6.2f s  %s\n' $$build/$$name $$(echo "$$end - $$start" | bc) $$result; \
	    [ $$result = PASS ] || grep -m1 -E '%Error|ERROR|FAIL' $$log || true; \
	  done; \
	done; exit $$status

# stall_toggle run with every signal of dsc_top dumped, for scripts/stall_hold_check.py
STALL_DUMP ?= build/stall_hold/stall_toggle.vcd
STALL_BUILD := $(dir $(STALL_DUMP))obj

stall-dump: $(RTL_FILES) $(MODEL_FILES) $(BENCH_FILES) scripts/stall_hold_check.sv
	mkdir -p $(dir $(STALL_DUMP))
	rm -rf $(STALL_BUILD)
	verilator $(VERILATOR_FLAGS) --trace --Mdir $(STALL_BUILD) --top-module stall_hold_dump -o dump \
	  $(RTL_FILES) $(MODEL_FILES) $(BENCH_FILES) scripts/stall_hold_check.sv > $(dir $(STALL_DUMP))build.log 2>&1 \
	  || (tail -20 $(dir $(STALL_DUMP))build.log; exit 1)
	$(STALL_BUILD)/dump +test=stall_toggle +seed=$(SEED) +period_ns=$(PERIOD_NS) +dump=$(STALL_DUMP) > $(dir $(STALL_DUMP))run.log 2>&1
	grep -q '^BENCH PASS$$' $(dir $(STALL_DUMP))run.log
