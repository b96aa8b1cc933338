# Simulator commands for the activity files of the idle-power check, included by scripts/checks.mk

POWER_SIM_BUILD ?= $(POWER_DIR)/obj
POWER_SIM_THREADS ?= 4
POWER_SEED ?= 1
POWER_PERIOD_NS ?= 0.941
POWER_WINDOW_NS_workload ?= 1000
POWER_WINDOW_NS_idle ?= 2000
POWER_CELLS := $(POWER_DIR)/cells/asap7_other_vt.f
POWER_SIM_MODELS ?= $(wildcard rtl/models/*.sv) $(filter-out tb/models/ICG%,$(wildcard tb/models/*.sv))
POWER_BENCH_FILES ?= tb/dsc_tb_source.sv tb/dsc_tb_candidates.sv tb/dsc_tb_axi.sv tb/dsc_tb.sv scripts/power_dump.sv
POWER_RUN = $(POWER_SIM_BUILD)/power_dump +test=$(1) +seed=$(POWER_SEED) +period_ns=$(POWER_PERIOD_NS) \
  +verilator+rand+reset+2 +verilator+seed+$(POWER_SEED)

$(POWER_CELLS):
	$(PYTHON) scripts/cell_models.py --models $(PLATFORM_DIR)/verilog/stdcell --output $(@:.f=.v)

# The kit's own clock-gate model is used here, with its latch, because the netlists hold several gate sizes.
# The tile is built once as a hierarchical block: the flat netlist of all eight had not left Verilator's
# front end after 27 minutes.
$(POWER_SIM_BUILD)/power_dump: $(POWER_CELLS) $(POWER_NETLISTS) $(POWER_SIM_MODELS) $(POWER_BENCH_FILES)
	rm -rf $(POWER_SIM_BUILD)
	mkdir -p $(POWER_SIM_BUILD)
	printf '`verilator_config\nhier_block -module "dsc_tile"\n' > $(POWER_SIM_BUILD)/blocks.vlt
	verilator --binary --timing -Wno-fatal -j $(POWER_SIM_THREADS) --hierarchical --trace --trace-underscore \
	  --x-assign unique --x-initial unique --Mdir $(POWER_SIM_BUILD) --top-module power_dump -o power_dump \
	  $(POWER_SIM_BUILD)/blocks.vlt -f $(POWER_CELLS) $(POWER_SIM_MODELS) $(POWER_NETLISTS) $(POWER_BENCH_FILES) \
	  > $(POWER_DIR)/build.log 2>&1 || { tail -20 $(POWER_DIR)/build.log; exit 1; }

# The first run goes to the end of the test and gives the window, the second dumps the window and stops there.
# Verilator's SAIF writer fails on hierarchical blocks, so the activity is a VCD file. It holds every cell
# model's inner wires (about 4.5 MB per ns at idle), so the windows are cut to POWER_WINDOW_NS_*. The bench's
# real variables are dropped because OpenROAD's VCD reader stops on them.
$(POWER_DIR)/%.vcd: $(POWER_SIM_BUILD)/power_dump scripts/power_window.py
	rm -f $@ $@.raw
	$(call POWER_RUN,$*) > $(POWER_DIR)/$*.log 2>&1 || { tail -5 $(POWER_DIR)/$*.log; exit 1; }
	window="$$($(PYTHON) scripts/power_window.py window --test $* --longest-ns $(POWER_WINDOW_NS_$*) $(POWER_DIR)/$*.log)" \
	  || { echo "$$window"; exit 1; }; \
	$(call POWER_RUN,$*) $$window +power_dump=$@.raw > $(POWER_DIR)/$*.window.log 2>&1 || { tail -5 $(POWER_DIR)/$*.window.log; exit 1; }; \
	grep -v -E '^(r|[[:space:]]*\$$var real )' $@.raw > $@.wires && \
	rm -f $@.raw && \
	$(PYTHON) scripts/power_window.py activity $$window --log $(POWER_DIR)/$*.window.log --output $@ $@.wires
