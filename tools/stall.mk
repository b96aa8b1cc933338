# Simulator commands for the stall-hold check on the final netlists, included by scripts/checks.mk

HOLD_SIM_THREADS ?= 3
HOLD_SEED ?= 1
HOLD_PERIOD_NS ?= $(CORE_PERIOD_NS)
HOLD_ARGS_stall_toggle ?= +test=stall_toggle
HOLD_ARGS_stall_phase ?= +test=stall_phase
HOLD_ARGS_idle_stall ?= +test=idle +idle_stall
HOLD_SOURCES = $(HOLD_DIR)/sources.f
HOLD_SIM_MODELS ?= $(wildcard rtl/models/*.sv) $(filter-out tb/models/ICG%,$(wildcard tb/models/*.sv))
HOLD_BENCH_FILES ?= tb/dsc_tb_source.sv tb/dsc_tb_candidates.sv tb/dsc_tb_axi.sv tb/dsc_tb.sv

# Every flop and latch starts from the seed's random value, as in the idle-power runs, because the
# clock-gate latches stay unknown from X alone.
HOLD_RUN = poppy sim -f $(HOLD_SOURCES) --top $(HOLD_MODULE) --timescale 1ns/1ps -nospecify \
  -initreg random:$(HOLD_SEED) --seed $(HOLD_SEED) --threads $(HOLD_SIM_THREADS) --build-threads $(HOLD_SIM_THREADS) \
  +seed=$(HOLD_SEED) +period_ns=$(HOLD_PERIOD_NS)

# The kit's own clock-gate model is used, with its latch, because the netlists hold several gate sizes.
$(HOLD_SOURCES): $(CELL_MODELS) $(HOLD_WRAPPER) $(HOLD_NETLISTS) $(HOLD_SIM_MODELS) $(HOLD_BENCH_FILES)
	mkdir -p $(@D)
	{ cat $(CELL_MODELS); printf '%s\n' $(HOLD_SIM_MODELS) $(HOLD_NETLISTS) $(HOLD_BENCH_FILES) $(HOLD_WRAPPER); } > $@

# The dump holds the flop outputs and the four ports alone, over the whole run, since the stalls
# of these runs spread from the first group to the last. A run whose bench fails is kept only where
# HOLD_KEEP_FAILED_BENCH is set, for a netlist broken on purpose.
$(HOLD_DIR)/%.vcd: $(HOLD_SOURCES)
	rm -f $@ $@.part
	$(HOLD_RUN) $(HOLD_ARGS_$*) +stall_dump=$@.part > $(HOLD_DIR)/$*.log 2>&1; status=$$?; \
	result=$$(grep -E '^BENCH (PASS|FAIL)$$' $(HOLD_DIR)/$*.log | tail -1); \
	case "$$status $${result:-none}" in \
	  "0 BENCH PASS") ;; \
	  *"BENCH FAIL") grep -m5 -E '^\[' $(HOLD_DIR)/$*.log; \
	    [ -n "$(HOLD_KEEP_FAILED_BENCH)" ] || { echo "FAIL: the $* run of the netlists ended in BENCH FAIL"; exit 1; } ;; \
	  *) tail -5 $(HOLD_DIR)/$*.log; echo "FAIL: the $* run of the netlists did not reach its end"; exit 1 ;; \
	esac; \
	mv $@.part $@
