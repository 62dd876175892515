# Scan shift through every chain of a layout netlist in Poppy, included by
# the top Makefile

# NETLIST given to make picks the netlist. synth.mk already gives NETLIST a
# default of its own, so only a value from the command line or the
# environment counts here.
SCAN_NETLIST := $(if $(filter command line environment,$(origin NETLIST)),$(NETLIST),$(FLOW_DIR)/route.v)
SCAN_CHAINS ?= $(FLOW_DIR)/cts_scan_chains.json
SCAN_DIR := build/scan-sim
SCAN_BAD_DIR := build/scan-sim-bad
SCAN_BAD_CASES := tests/cases/scan_bad
SCAN_THREADS := 4
SCAN_SEED ?= 1
KIT_VERILOG := $(PLATFORM_DIR)/verilog/stdcell
KIT_MODELS := $(sort $(wildcard $(KIT_VERILOG)/asap7sc7p5t_*_RVT_*.v))
SCAN_BENCH := tb/scan/tbp_scan_tb.sv tb/models/fakeram_256x64.sv tb/models/fakeram_32x46.sv

.PHONY: scan-sim scan-sim-bad

# The layout files are checked by hand, never made prerequisites, so that
# these targets cannot start a rerun of the flow.
define scan_inputs
	@for file in $(1); do \
	  test -s $$file || { echo "scan: $$file is missing, run the flow first"; exit 1; }; \
	done
	@test -n "$(KIT_MODELS)" || { echo "scan: no cell models in $(KIT_VERILOG)"; exit 1; }
endef

# shift run: netlist, chain description, output folder
define scan_shift
	python3 tb/scan/cell_models.py --kit $(KIT_VERILOG) $(1) $(3)/cells.v
	python3 scripts/check_scan.py cycles $(2) > $(3)/cycles.txt
	poppy sim -nospecify --timescale 1ns/1ps --threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS) \
	  --seed $(SCAN_SEED) --top tbp_scan_tb $(SCAN_BENCH) $(1) $(3)/cells.v $(KIT_MODELS) \
	  +cycles=$$(cat $(3)/cycles.txt) +record=$(3)/record.txt > $(3)/sim.log 2>&1 \
	  || { tail -20 $(3)/sim.log; exit 1; }
endef

# bad case: check log, file of expected lines (extended regular expressions)
define scan_expect
	@while read -r pattern; do \
	  grep -Eq -- "$$pattern" $(1) || { echo "scan-sim-bad: no line of $(1) matches $$pattern"; exit 1; }; \
	done < $(2)
endef

scan-sim:
	$(call scan_inputs,$(SCAN_NETLIST) $(SCAN_CHAINS))
	rm -rf $(SCAN_DIR)
	mkdir -p $(SCAN_DIR)
	$(call scan_shift,$(SCAN_NETLIST),$(SCAN_CHAINS),$(SCAN_DIR))
	python3 scripts/check_scan.py check --chains $(SCAN_CHAINS) --netlist $(SCAN_NETLIST) \
	  --record $(SCAN_DIR)/record.txt > $(SCAN_DIR)/check.log; \
	  status=$$?; cat $(SCAN_DIR)/check.log; exit $$status

# One scan input moved in the netlist must fail that chain's stream and its
# link. A flop left out of the description must fail the structure, checked
# against the same run.
scan-sim-bad:
	$(call scan_inputs,$(SCAN_NETLIST) $(SCAN_CHAINS))
	rm -rf $(SCAN_BAD_DIR)
	mkdir -p $(SCAN_BAD_DIR)
	sed -f $(SCAN_BAD_CASES)/si_moved.sed $(SCAN_NETLIST) > $(SCAN_BAD_DIR)/netlist.v
	! cmp -s $(SCAN_NETLIST) $(SCAN_BAD_DIR)/netlist.v
	sed -f $(SCAN_BAD_CASES)/flop_dropped.sed $(SCAN_CHAINS) > $(SCAN_BAD_DIR)/scan_chains.json
	! cmp -s $(SCAN_CHAINS) $(SCAN_BAD_DIR)/scan_chains.json
	$(call scan_shift,$(SCAN_BAD_DIR)/netlist.v,$(SCAN_CHAINS),$(SCAN_BAD_DIR))
	! python3 scripts/check_scan.py check --chains $(SCAN_CHAINS) --netlist $(SCAN_BAD_DIR)/netlist.v \
	  --record $(SCAN_BAD_DIR)/record.txt > $(SCAN_BAD_DIR)/si_moved.log
	$(call scan_expect,$(SCAN_BAD_DIR)/si_moved.log,$(SCAN_BAD_CASES)/si_moved.txt)
	! python3 scripts/check_scan.py check --chains $(SCAN_BAD_DIR)/scan_chains.json --netlist $(SCAN_BAD_DIR)/netlist.v \
	  --record $(SCAN_BAD_DIR)/record.txt > $(SCAN_BAD_DIR)/flop_dropped.log
	$(call scan_expect,$(SCAN_BAD_DIR)/flop_dropped.log,$(SCAN_BAD_CASES)/flop_dropped.txt)
	@grep -h "^FAIL" $(SCAN_BAD_DIR)/si_moved.log $(SCAN_BAD_DIR)/flop_dropped.log
	@echo "scan-sim-bad: both bad cases fail as expected"
