# Four-state runs of the testbench in Poppy, included by the top Makefile

POPPY_SEED ?= 1
XCHECK_DIR := build/xcheck
XCHECK_BAD_DIR := build/xcheck-bad
XCHECK_BAD_CASE := tests/cases/xcheck_bad/skid_valid_no_reset.sed
XCHECK_BAD_FILE := rtl/tbp_skid.sv

DESIGN_JSON_LIST = $(shell python3 -c 'import json, sys; d = json.load(open("design.json")); print(" ".join($(1)))')
RTL_FILES := $(call DESIGN_JSON_LIST,d["files"])
BENCH_FILES := $(call DESIGN_JSON_LIST,d["bench"]["files"])
BENCH_RUNS := $(call DESIGN_JSON_LIST,p.split("=")[1] for p in d["bench"]["plusargs"])
MODEL_FILES := $(sort $(wildcard tb/models/*.sv))

.PHONY: xcheck xcheck-bad

# Every run of the bench, from unknown registers, with one thread each. The
# bench fails a run on any unknown control output after a reset has ended.
xcheck: $(addprefix $(XCHECK_DIR)/,$(addsuffix .pass,$(BENCH_RUNS)))
	@echo "xcheck: $(words $^) of $(words $(BENCH_RUNS)) runs pass in four states"

$(XCHECK_DIR)/%.pass: $(RTL_FILES) $(MODEL_FILES) $(BENCH_FILES) tools/sim.mk
	@mkdir -p $(@D)
	rm -f $@
	poppy sim $(RTL_FILES) $(MODEL_FILES) $(BENCH_FILES) --top tbp_tb --seed $(POPPY_SEED) \
	  --threads 1 +test=$* > $(XCHECK_DIR)/$*.log 2>&1 \
	  || { tail -5 $(XCHECK_DIR)/$*.log; exit 1; }
	grep -q "^BENCH PASS" $(XCHECK_DIR)/$*.log
	touch $@

# The register slice's valid without its reset must make the workload fail
# for an unknown control output, not for a crash or a time-out.
xcheck-bad: $(RTL_FILES) $(MODEL_FILES) $(BENCH_FILES) $(XCHECK_BAD_CASE)
	rm -rf $(XCHECK_BAD_DIR)
	mkdir -p $(XCHECK_BAD_DIR)/rtl
	sed -f $(XCHECK_BAD_CASE) $(XCHECK_BAD_FILE) > $(XCHECK_BAD_DIR)/$(XCHECK_BAD_FILE)
	! cmp -s $(XCHECK_BAD_FILE) $(XCHECK_BAD_DIR)/$(XCHECK_BAD_FILE)
	poppy sim $(patsubst $(XCHECK_BAD_FILE),$(XCHECK_BAD_DIR)/$(XCHECK_BAD_FILE),$(RTL_FILES)) \
	  $(MODEL_FILES) $(BENCH_FILES) --top tbp_tb --seed $(POPPY_SEED) --threads 1 +test=workload \
	  > $(XCHECK_BAD_DIR)/workload.log 2>&1 || true
	! grep -q "^BENCH PASS" $(XCHECK_BAD_DIR)/workload.log
	grep -q "control output unknown" $(XCHECK_BAD_DIR)/workload.log
	@echo "the unknown control output was found"

# Every run of the bench on a routed netlist (XCHECK_NETLIST), from unknown
# registers, with the kit's cell models and four runs at a time. A copy of
# the netlist whose phy0_trig_ready buffer takes an unknown input must first
# fail the workload for an unknown control output.
XCHECK_NETLIST ?= $(FLOW_DIR)/final.v
XCHECK_NETLIST_DIR ?= build/xcheck-netlist/base
XCHECK_NETLIST_SIM = poppy sim -nospecify --timescale 1ns/1ps --threads 1 --seed $(POPPY_SEED) --top tbp_tb \
  $(BENCH_FILES) $(MODEL_FILES) $(1) $(XCHECK_NETLIST_DIR)/cells.v $(KIT_MODELS)

.PHONY: xcheck-netlist
xcheck-netlist:
	@test -s $(XCHECK_NETLIST) || { echo "xcheck-netlist: $(XCHECK_NETLIST) is missing, run the flow first"; exit 1; }
	@test -n "$(KIT_MODELS)" || { echo "xcheck-netlist: no cell models in $(KIT_VERILOG)"; exit 1; }
	rm -rf $(XCHECK_NETLIST_DIR)
	mkdir -p $(XCHECK_NETLIST_DIR)
	python3 tb/scan/cell_models.py --kit $(KIT_VERILOG) $(XCHECK_NETLIST) $(XCHECK_NETLIST_DIR)/cells.v
	python3 tests/cases/xcheck_netlist_bad/make_bad.py $(XCHECK_NETLIST) $(XCHECK_NETLIST_DIR)/bad.v
	$(call XCHECK_NETLIST_SIM,$(XCHECK_NETLIST_DIR)/bad.v) +test=workload > $(XCHECK_NETLIST_DIR)/bad.log 2>&1 || true
	! grep -q "^BENCH PASS" $(XCHECK_NETLIST_DIR)/bad.log
	grep -q "control output unknown" $(XCHECK_NETLIST_DIR)/bad.log
	printf '%s\n' $(BENCH_RUNS) | xargs -P 4 -I{} sh -c \
	  '$(call XCHECK_NETLIST_SIM,$(XCHECK_NETLIST)) +test={} > $(XCHECK_NETLIST_DIR)/{}.log 2>&1; \
	   grep -q "^BENCH PASS" $(XCHECK_NETLIST_DIR)/{}.log || { echo "xcheck-netlist: {} fails"; tail -3 $(XCHECK_NETLIST_DIR)/{}.log; exit 255; }'
	@echo "xcheck-netlist: $(words $(BENCH_RUNS)) of $(words $(BENCH_RUNS)) runs pass in four states on $(XCHECK_NETLIST)"
