# Synthesis and equivalence, included by the top Makefile

SYNTH_DIR := build/synth
SYNTH_SDC := constraints/func.sdc
SYNTH_RTL := rtl/tbp_pkg.sv $(filter-out rtl/tbp_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SYNTH_NETLIST := $(SYNTH_DIR)/bayamo_tbp.v
NETLIST ?= $(SYNTH_NETLIST)
EQCHECK_DIR ?= build/eqcheck/synth

.PHONY: synth synth-timing eqcheck-synth equivalence equivalence-netlist equivalence-bad FORCE
FORCE:

synth: $(SYNTH_NETLIST)
synth-timing: $(SYNTH_DIR)/timing_summary.txt

# Targets follow the content of their inputs, not their dates, because every
# checkout lays the sources anew.
$(SYNTH_DIR)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@{ gatesyn --version; sha256sum $(SYNTH_RTL) $(SYNTH_SDC) tools/synth.tcl; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	rm -rf $@ $(SYNTH_DIR)/stages
	gatesyn tools/synth.tcl $(SYNTH_DIR) $(SYNTH_SDC) $(SYNTH_RTL) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040\|PROOF-001" $(SYNTH_DIR)/synth.log

$(SYNTH_DIR)/timing_summary.txt: $(SYNTH_NETLIST) tools/synth_timing.tcl
	SYNTH_DIR=$(SYNTH_DIR) SYNTH_SDC=$(SYNTH_SDC) sta -no_init -exit tools/synth_timing.tcl > $(SYNTH_DIR)/timing.log 2>&1
	@cat $@

# eqcheck refuses paths through the build link and inputs in its own folder,
# so it runs in the real folder with its inputs in in/.
# A layout's netlist goes in as a copy. Its scan chains rewire scan_out, which
# is compared in neither design, and each lockup latch becomes a buffer. With
# scan_en held at 0 a lockup latch feeds only the scan input of the next flop,
# and the copy is refused if it feeds anything else.
EQCHECK_THREADS ?= 8
EQCHECK_WALL_S ?= 2400
EQCHECK_GOLDEN_X ?= free
LOCKUP_BUFFER := BUFx2_ASAP7_75t_R

eqcheck-synth: $(NETLIST) $(SYNTH_NETLIST)
	$(eval EQCHECK_REAL := $(abspath $(shell mkdir -p $(EQCHECK_DIR) && readlink -f $(EQCHECK_DIR))))
	rm -rf $(EQCHECK_REAL)/in $(EQCHECK_REAL)/report.json $(EQCHECK_REAL)/eqcheck.log $(EQCHECK_REAL)/run.log
	mkdir -p $(EQCHECK_REAL)/in
	cp -r $(SYNTH_DIR)/stages $(EQCHECK_REAL)/in/stages
	gatesyn ref --top bayamo_tbp $(addprefix --lib ,$(shell cat $(SYNTH_DIR)/libraries.txt)) \
	  $(if $(filter $(SYNTH_NETLIST),$(NETLIST)),,--remove-port scan_out) \
	  -o $(EQCHECK_REAL)/in/ref.v --findings $(EQCHECK_REAL)/in/ref.findings $(SYNTH_RTL) \
	  > $(EQCHECK_REAL)/ref.log 2>&1 || { cat $(EQCHECK_REAL)/ref.log; exit 1; }
	@! grep -E '^(x|undriven|full_case|parallel_case) ' $(EQCHECK_REAL)/in/ref.findings \
	  || [ "$(EQCHECK_GOLDEN_X)" = dont_care ] || echo "note: golden_x is free, so the netlist must match these x values whatever they hold"
	$(if $(filter $(SYNTH_NETLIST),$(NETLIST)),cp $(NETLIST) $(EQCHECK_REAL)/in/net.v,python3 tools/eqcheck/prepare_netlist.py $(NETLIST) $(EQCHECK_REAL)/in/net.v --drop-port scan_out --lockup-buffer $(LOCKUP_BUFFER))
	sed -e "s|@LIBERTY_FILES@|$$(sed "s/.*/'&'/" $(SYNTH_DIR)/libraries.txt | paste -sd, -)|" \
	    -e "s|@GOLDEN_X@|$(EQCHECK_GOLDEN_X)|" -e "s|@THREADS@|$(EQCHECK_THREADS)|" \
	    -e "s|@WALL_S@|$(EQCHECK_WALL_S)|" tools/eqcheck/job.yaml > $(EQCHECK_REAL)/job.yaml
	cd $(EQCHECK_REAL) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	  grep -h "Verdict" $(EQCHECK_REAL)/run.log; exit $$status

# The flow's last netlist, which a later include may name, so its
# prerequisite is expanded after every makefile is read.
.SECONDEXPANSION:
equivalence: $$(LAST_NETLIST)
	$(MAKE) --no-print-directory eqcheck-synth NETLIST=$(LAST_NETLIST) EQCHECK_DIR=build/eqcheck/last

# Equivalence of another level's netlist (NETLIST) with the RTL, for the top
# Makefile, which names neither the tool nor its folder: reports in
# EQUIVALENCE_DIR
equivalence-netlist:
	test -n "$(EQUIVALENCE_DIR)" || { echo "equivalence-netlist: EQUIVALENCE_DIR is not set"; exit 1; }
	$(MAKE) --no-print-directory eqcheck-synth NETLIST=$(NETLIST) EQCHECK_DIR=$(EQUIVALENCE_DIR)

# The same job must find the gate that the bad case swaps (exit 1). No
# answer (exit 2) does not count as a catch.
EQCHECK_BAD_CASE := tests/cases/equivalence_bad/swap_gate.sed

equivalence-bad: $$(LAST_NETLIST)
	mkdir -p build/eqcheck
	sed -f $(EQCHECK_BAD_CASE) $(LAST_NETLIST) > build/eqcheck/swapped_gate.v
	! cmp -s $(LAST_NETLIST) build/eqcheck/swapped_gate.v
	! $(MAKE) --no-print-directory eqcheck-synth NETLIST=build/eqcheck/swapped_gate.v EQCHECK_DIR=build/eqcheck/bad
	python3 -c 'import json, sys; sys.exit(json.load(open(sys.argv[1]))["exit_code"] != 1)' build/eqcheck/bad/report.json
	@echo "the swapped gate was found"
