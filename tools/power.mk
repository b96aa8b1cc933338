# Simulator commands for the activity files of the idle-power check, included by scripts/checks.mk

POWER_SIM_THREADS ?= 4
POWER_SEED ?= 1
POWER_PERIOD_NS ?= 0.941
POWER_WINDOW_NS_workload ?= 1000
POWER_OFFSET_NS_workload ?= 14000
POWER_WINDOW_NS_idle ?= 2000
POWER_OFFSET_NS_idle ?= 0
POWER_CELLS := $(POWER_DIR)/cells/asap7_other_vt.f
POWER_SOURCES := $(POWER_DIR)/sources.f
POWER_SIM_MODELS ?= $(wildcard rtl/models/*.sv) $(filter-out tb/models/ICG%,$(wildcard tb/models/*.sv))
POWER_BENCH_FILES ?= tb/dsc_tb_source.sv tb/dsc_tb_candidates.sv tb/dsc_tb_axi.sv tb/dsc_tb.sv scripts/power_dump.sv

# The netlists start from X, and poppy's -initreg draws the start of every flop and latch table from the seed.
# From X alone the clock-gate latches stay unknown and the bench fails its idle register reads.
POWER_RUN = poppy sim -f $(POWER_SOURCES) --top power_dump --timescale 1ns/1ps -nospecify \
  -initreg random:$(POWER_SEED) --seed $(POWER_SEED) --threads $(POWER_SIM_THREADS) \
  +test=$(1) +seed=$(POWER_SEED) +period_ns=$(POWER_PERIOD_NS)

$(POWER_CELLS):
	$(PYTHON) scripts/cell_models.py --models $(PLATFORM_DIR)/verilog/stdcell --output $(@:.f=.v)

# The kit's own clock-gate model is used here, with its latch, because the netlists hold several gate sizes.
$(POWER_SOURCES): $(POWER_CELLS) $(POWER_NETLISTS) $(POWER_SIM_MODELS) $(POWER_BENCH_FILES)
	mkdir -p $(@D)
	{ cat $(POWER_CELLS); printf '%s\n' $(POWER_SIM_MODELS) $(POWER_NETLISTS) $(POWER_BENCH_FILES); } > $@

# The first run goes to the end of the test and gives the window, the second dumps the window and stops there.
# The dump keeps the cells' inner wires, because the power report takes pin activity from the cells' own
# ports. That costs about 1 GB and 8 minutes of writing per microsecond of the workload, so the workload dump
# takes 1,000 ns from the middle of the bench's steady window.
$(POWER_DIR)/%.vcd: $(POWER_SOURCES) scripts/power_window.py
	rm -f $@ $@.raw
	$(call POWER_RUN,$*) > $(POWER_DIR)/$*.log 2>&1 || { tail -5 $(POWER_DIR)/$*.log; exit 1; }
	window="$$($(PYTHON) scripts/power_window.py window --test $* --offset-ns $(POWER_OFFSET_NS_$*) \
	  --longest-ns $(POWER_WINDOW_NS_$*) $(POWER_DIR)/$*.log)" || { echo "$$window"; exit 1; }; \
	$(call POWER_RUN,$*) $$window +power_dump=$@.raw > $(POWER_DIR)/$*.window.log 2>&1 \
	  || { tail -5 $(POWER_DIR)/$*.window.log; exit 1; }; \
	$(PYTHON) scripts/power_window.py activity $$window --log $(POWER_DIR)/$*.window.log --output $@ $@.raw
