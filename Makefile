# Bayamo-TBP

SHELL := /bin/bash

.PHONY: all check-floorplan check-targets size-breakdown own-checks eco-targets eco-scan-sim eco-own-checks signoff test ci
all: place

SIGNOFF_CORES ?=
SIGNOFF_RUN = signoff run signoff/bayamo_tbp.toml $(if $(SIGNOFF_CORES),-j $(SIGNOFF_CORES))

include tools/synth.mk
include tools/pnr.mk

# The check must first catch every fault planted in the bad case.
check-floorplan: $(FLOW_DIR)/place.odb
	python3 scripts/check_floorplan.py --self-test tests/cases/floorplan_bad
	python3 scripts/check_floorplan.py $(FLOW_DIR)

# Targets that sign-off does not measure, on the routed block
check-targets: $(FLOW_DIR)/route.odb
	python3 scripts/check_targets.py --self-test tests/cases/targets_bad
	python3 scripts/check_targets.py $(FLOW_DIR)

# Placed instances by class, on a layout that is already built. The files are
# checked by hand, so that this target never starts a rerun of the flow.
SIZE_DEF ?= $(FLOW_DIR)/final.def
SIZE_SUMMARY ?= $(dir $(SIZE_DEF))route_summary.txt
size-breakdown:
	@for file in $(SYNTH_NETLIST) $(SIZE_DEF) $(SIZE_SUMMARY); do \
	  test -s $$file || { echo "size-breakdown: $$file is missing, build the layout first"; exit 1; }; \
	done
	python3 scripts/size_breakdown.py --self-test tests/cases/size_bad
	python3 scripts/size_breakdown.py --netlist $(SYNTH_NETLIST) --def $(SIZE_DEF) --summary $(SIZE_SUMMARY) --hold-classes

test:
	$(SIGNOFF_RUN) --only lock,design,bench,coverage,mutants --out build/signoff-bench

# Steps run in this order under a plain make, the ECO on the routed base
# included. Each later flow stage comes before check-floorplan.
ci: place route gds eco eco-check eco-equivalence check-floorplan check-targets scan-sim scan-sim-bad early equivalence equivalence-bad xcheck xcheck-bad test

# The project's own checks, then the whole sign-off of each revision on its
# merged GDS
own-checks: check-floorplan check-targets scan-sim scan-sim-bad xcheck xcheck-bad
eco-own-checks: eco-check eco-targets eco-scan-sim
signoff: own-checks gds eco-own-checks eco-gds
	$(SIGNOFF_RUN) --out build/signoff
	signoff run signoff/bayamo_tbp_eco.toml $(if $(SIGNOFF_CORES),-j $(SIGNOFF_CORES)) --out build/signoff-eco
include tools/route.mk
include tools/sim.mk
include tools/scan.mk
include tools/views.mk
include tools/eco.mk

# The ECO revision's own checks: changed cells and clock network, targets,
# and the shift simulation through its netlist
eco-targets: $(ECO_DIR)/final.odb
	ln -sf final.v $(ECO_DIR)/eco.v
	python3 scripts/check_targets.py $(ECO_DIR) --stage eco

eco-scan-sim: $(ECO_DIR)/final.odb
	$(MAKE) --no-print-directory scan-sim NETLIST=$(ECO_DIR)/final.v SCAN_DIR=build/scan-sim-eco
