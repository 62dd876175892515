# Enabled cycles of the memory macros in the bench runs, after tools/sim.mk

ENABLED_DIR ?= build/enabled-cycles
ENABLED_RTL ?= $(RTL_FILES)
ENABLED_JOBS ?= 6
ENABLED_DUMP = $(ENABLED_DIR)/enabled_cycles_dump.sv
ENABLED_VCDS = $(addprefix $(ENABLED_DIR)/,$(addsuffix .vcd,$(BENCH_RUNS)))

.PHONY: enabled-cycles

# The runs go through a make of their own, so that no more than six
# simulations run at once whatever -j the top make was given.
enabled-cycles:
	python3 scripts/enabled_cycles.py --self-test tests/cases/enabled_cycles_bad
	$(MAKE) --no-print-directory -j$(ENABLED_JOBS) $(ENABLED_VCDS)
	python3 scripts/enabled_cycles.py $(ENABLED_VCDS)

$(ENABLED_DUMP): scripts/enabled_cycles.py
	@mkdir -p $(@D)
	python3 scripts/enabled_cycles.py --dump-module $@

# A dump of the whole design took 57 MB for the workload alone, so the bound
# module dumps only the block clock and each macro's clk and ce_in.
$(ENABLED_DIR)/%.vcd: $(ENABLED_RTL) $(MODEL_FILES) $(BENCH_FILES) $(ENABLED_DUMP) tools/power.mk
	rm -f $@
	poppy sim $(ENABLED_RTL) $(MODEL_FILES) $(BENCH_FILES) $(ENABLED_DUMP) --top tbp_tb --seed $(POPPY_SEED) \
	  --threads 1 +test=$* +enabled_cycles_vcd=$@ > $(ENABLED_DIR)/$*.log 2>&1 \
	  || { rm -f $@; tail -5 $(ENABLED_DIR)/$*.log; exit 1; }
