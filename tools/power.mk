# Simulator commands for the activity files of the idle-power check, included by scripts/checks.mk

POWER_SIM_THREADS ?= 4
POWER_PERIOD_NS ?= $(CORE_PERIOD_NS)
POWER_BENCH_SEED ?= 1
POWER_CELLS := $(POWER_DIR)/cells/asap7_other_vt.f
POWER_SOURCES := $(POWER_DIR)/sources.f
POWER_SIM_MODELS ?= $(wildcard rtl/models/*.sv) $(filter-out tb/models/ICG%,$(wildcard tb/models/*.sv))
POWER_BENCH_FILES ?= tb/dsc_tb_source.sv tb/dsc_tb_candidates.sv tb/dsc_tb_axi.sv tb/dsc_tb.sv scripts/power_dump.sv

# The netlists start from X, and -initreg draws the start of every flop and latch table from the seed.
# From X alone the clock-gate latches stay unknown and the bench fails its idle register reads.
# The bench keeps its own seed, so that a second start-state seed runs the same traffic.
POWER_RUN = poppy sim -f $(POWER_SOURCES) --top power_dump --timescale 1ns/1ps -nospecify \
  -initreg random:$(2) --seed $(2) --threads $(POWER_SIM_THREADS) \
  +test=$(1) +seed=$(POWER_BENCH_SEED) +period_ns=$(POWER_PERIOD_NS)

# toggle counts
# --activity-from takes ticks of the finest precision in the run, 1 ps here.
POWER_TICKS_PER_NS ?= 1000
POWER_ACTIVITY_SCOPE ?= $(subst /,.,$(POWER_SCOPE))

$(POWER_CELLS):
	$(PYTHON) scripts/cell_models.py --models $(PLATFORM_DIR)/verilog/stdcell --output $(@:.f=.v)

# The bench goes first. The kit's cell models set a 10 ps precision that carries into every file after
# them, and at 10 ps the bench's 0.941 ns clock would run at 0.94 ns.
# The kit's own clock-gate model is used here, with its latch, because the netlists hold several gate sizes.
$(POWER_SOURCES): $(POWER_CELLS) $(POWER_NETLISTS) $(POWER_SIM_MODELS) $(POWER_BENCH_FILES)
	mkdir -p $(@D)
	{ printf '%s\n' $(POWER_BENCH_FILES); cat $(POWER_CELLS); printf '%s\n' $(POWER_SIM_MODELS) $(POWER_NETLISTS); } > $@

# One activity file a test and seed, such as build/power/seed2/workload.saif.
# The first run goes to the end of the test and gives the window. The second counts toggles from the
# window's start and stops at its end. The simulator writes each net once, at the scope that declares
# it, so the counts are then put onto the pins of the netlists' cells.
$(POWER_DIR)/%.saif: $(POWER_SOURCES) scripts/power_window.py scripts/pin_activity.py
	mkdir -p $(@D)
	rm -f $@ $@.nets
	$(call POWER_RUN,$(*F),$(patsubst seed%,%,$(*D))) > $(POWER_DIR)/$*.log 2>&1 || { tail -5 $(POWER_DIR)/$*.log; exit 1; }
	window="$$($(PYTHON) scripts/power_window.py window --test $(*F) $(POWER_DIR)/$*.log)" || { echo "$$window"; exit 1; }; \
	from_ns=$${window#+power_from_ns=}; \
	from_ticks=$$(awk "BEGIN { printf \"%.0f\", $${from_ns%% *} * $(POWER_TICKS_PER_NS) }"); \
	$(call POWER_RUN,$(*F),$(patsubst seed%,%,$(*D))) $$window \
	  --activity $@.nets --activity-scope $(POWER_ACTIVITY_SCOPE) --activity-from $$from_ticks \
	  > $(POWER_DIR)/$*.window.log 2>&1 || { tail -5 $(POWER_DIR)/$*.window.log; exit 1; }; \
	$(PYTHON) scripts/power_window.py check $$window --log $(POWER_DIR)/$*.window.log $@.nets
	$(PYTHON) scripts/pin_activity.py $(addprefix --netlist ,$(POWER_NETLISTS)) --top $(POWER_TOP) \
	  --scope $(POWER_SCOPE) --output $@ $@.nets
