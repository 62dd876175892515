# Bayamo-TBP

SHELL := /bin/bash

.PHONY: all check-floorplan check-targets check-routed routed-self-test size-breakdown own-checks eco-targets \
  eco-check-routed eco-scan-sim eco-own-checks compact-own-checks fast-own-checks signoff test ci
all: place

SIGNOFF_CORES ?=
# more options of the whole sign-off runs, such as --release
SIGNOFF_FLAGS ?=
SIGNOFF_CONFIG ?= signoff/bayamo_tbp.toml
SIGNOFF_RUN = signoff run $(SIGNOFF_CONFIG) $(if $(SIGNOFF_CORES),-j $(SIGNOFF_CORES))

include tools/synth.mk
include tools/pnr.mk

# The check must first catch every fault planted in the bad case, which the
# compact level's rules read too.
FLOORPLAN_LEVEL ?= base
check-floorplan: $(FLOW_DIR)/final.gds
	python3 scripts/check_floorplan.py --self-test --level $(FLOORPLAN_LEVEL) \
	  tests/cases/floorplan_bad$(if $(filter-out base,$(FLOORPLAN_LEVEL)),_$(FLOORPLAN_LEVEL))
	python3 scripts/check_floorplan.py --level $(FLOORPLAN_LEVEL) $(FLOW_DIR)

# Targets that sign-off does not measure, on the routed block
CLK_PERIOD_PS ?= 909
check-targets: $(FLOW_DIR)/route.odb
	python3 scripts/check_targets.py --self-test tests/cases/targets_bad
	python3 scripts/check_targets.py $(FLOW_DIR) --clk-period-ps $(CLK_PERIOD_PS)

# Setup and hold WNS at both corners and the router's violations of a routed
# level, from its summary. The summary is read where it lies, so that these
# targets never start a rerun of the flow or the ECO. A miss may stand in
# signoff/pending under the key routed_ITEM_NAME, where ITEM is setup_slow,
# setup_fast, hold_slow, hold_fast, violations or antenna and NAME is the
# level's configuration (routed_hold_fast_bayamo_tbp_eco, for example).
ROUTED_NAME = $(basename $(notdir $(SIGNOFF_CONFIG)))
routed-self-test:
	python3 scripts/check_routed.py --self-test tests/cases/routed_bad

check-routed: routed-self-test
	python3 scripts/check_routed.py $(FLOW_DIR)/route_summary.txt --name $(ROUTED_NAME)

# Macro clocks of a routed level against the rules of their gates: every
# macro ahead of the registers' mean at SS and FF, at most 60 ps of slew at TT
.PHONY: macro-clock-check eco-macro-clock-check
macro-clock-check: macro-clock
	python3 scripts/macro_clock_table.py --self-test tests/cases/macro_clock_bad
	python3 scripts/macro_clock_table.py $(notdir $(FLOW_DIR))=$(MACRO_CLOCK_DIR) --gated $(notdir $(FLOW_DIR))

# Power of a sign-off run (POWER_RUN) by kind, group and unit, and each
# macro's power against the clock edges at its pin. The scripts first fail on
# their bad cases, which CI runs alone (power-self-test).
POWER_RUN ?= build/signoff
.PHONY: power-report power-self-test
power-self-test:
	python3 scripts/power_breakdown.py --self-test tests/cases/power_bad
	python3 scripts/macro_power.py --self-test tests/cases/macro_power_bad

power-report: power-self-test
	python3 scripts/power_breakdown.py $(POWER_RUN) --config $(SIGNOFF_CONFIG)
	python3 scripts/macro_power.py $(POWER_RUN)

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
# included. The slack and router checks of the four layouts follow the
# layouts and the ECO. Each later flow stage comes before check-floorplan.
ci: layouts eco routed-self-test check-routed eco-check-routed compact-check-routed fast-check-routed \
  eco-check eco-equivalence check-floorplan check-targets compact-check-floorplan compact-check-targets \
  fast-check-floorplan fast-check-targets scan-sim scan-sim-bad compact-scan-sim fast-scan-sim \
  early compact-early fast-early equivalence equivalence-bad compact-equivalence fast-equivalence \
  xcheck xcheck-bad compact-top-trial fast-top-trial counter-proof macro-clock-check eco-macro-clock-check \
  compact-macro-clock-check fast-macro-clock-check enabled-cycles power-self-test xcheck-netlist eco-xcheck-netlist \
  compact-xcheck-netlist fast-xcheck-netlist test

# The base and the 1.2 GHz level are synthesized side by side, and each
# layout starts once its netlist is there. The three layouts keep 8 threads
# each, although together they ask for more cores than the machine has,
# because a layout repeats exactly only at a fixed thread count.
.PHONY: layouts
layouts:
	$(MAKE) --no-print-directory -j3 --output-sync=recurse gds compact-gds fast-gds

# The compact level lays out the base's netlist. It is made here first, so
# that a parallel make never runs that synthesis twice at once.
compact-gds: $(SYNTH_NETLIST)

# The project's own checks, then the whole sign-off of each revision and of
# the compact and 1.2 GHz levels on their merged GDS
own-checks: check-floorplan check-targets check-routed scan-sim scan-sim-bad xcheck xcheck-bad
eco-own-checks: eco-check eco-targets eco-check-routed eco-scan-sim
compact-own-checks: compact-check-floorplan compact-check-targets compact-check-routed compact-scan-sim
fast-own-checks: fast-check-floorplan fast-check-targets fast-check-routed fast-scan-sim
signoff: own-checks gds eco-own-checks eco-gds compact-gds compact-own-checks fast-gds fast-own-checks
	$(SIGNOFF_RUN) $(SIGNOFF_FLAGS) --out build/signoff
	signoff run signoff/bayamo_tbp_eco.toml $(if $(SIGNOFF_CORES),-j $(SIGNOFF_CORES)) $(SIGNOFF_FLAGS) --out build/signoff-eco
	signoff run signoff/bayamo_tbp_compact.toml $(if $(SIGNOFF_CORES),-j $(SIGNOFF_CORES)) $(SIGNOFF_FLAGS) \
	  --out build/signoff-compact
	signoff run signoff/bayamo_tbp_fast.toml $(if $(SIGNOFF_CORES),-j $(SIGNOFF_CORES)) $(SIGNOFF_FLAGS) \
	  --out build/signoff-fast
include tools/route.mk
include tools/sim.mk
include tools/scan.mk
include tools/views.mk
include tools/eco.mk
include tools/agreement.mk
include tools/formal.mk
include tools/power.mk

# The compact level: the same netlist and flow in a smaller outline of its
# own, with the TX DMA on the east edge and the after-ECO budgets. Each
# compact-X target runs target X of the flow in the level's folder.
COMPACT_DIR := build/compact
COMPACT_TARGETS := floorplan place cts route gds early check-floorplan check-targets check-routed agreement \
  agreement-flow macro-clock-check
COMPACT_MAKE = $(MAKE) --no-print-directory FLOW_DIR=$(COMPACT_DIR) LEVEL_FLOW=flow/bayamo_tbp_compact \
  PNR_SDC=constraints/func_compact.sdc PLACE_DENSITY=0.68 SIGNOFF_CONFIG=signoff/bayamo_tbp_compact.toml \
  EARLY_OUT=build/signoff-early-compact FLOORPLAN_LEVEL=compact AGREEMENT_SIGNOFF=build/signoff-compact
.PHONY: $(addprefix compact-,$(COMPACT_TARGETS)) compact-scan-sim compact-equivalence
$(addprefix compact-,$(COMPACT_TARGETS)):
	$(COMPACT_MAKE) $(@:compact-%=%)

compact-scan-sim:
	$(MAKE) --no-print-directory scan-sim NETLIST=$(COMPACT_DIR)/route.v SCAN_CHAINS=$(COMPACT_DIR)/cts_scan_chains.json \
	  SCAN_DIR=build/scan-sim-compact

compact-equivalence: $(COMPACT_DIR)/route.v
	$(MAKE) --no-print-directory equivalence-netlist NETLIST=$(COMPACT_DIR)/route.v \
	  EQUIVALENCE_DIR=build/equivalence/compact

# The ECO revision's own checks: changed cells and clock network, targets,
# and the shift simulation through its netlist
eco-targets: $(ECO_DIR)/final.odb
	ln -sf final.v $(ECO_DIR)/eco.v
	python3 scripts/check_targets.py $(ECO_DIR) --stage eco

eco-check-routed: routed-self-test
	python3 scripts/check_routed.py $(ECO_DIR)/eco_summary.txt --name bayamo_tbp_eco

# The flow's timing of the ECO revision beside sign-off's
.PHONY: eco-agreement eco-agreement-flow
eco-agreement eco-agreement-flow:
	$(MAKE) --no-print-directory $(@:eco-%=%) AGREEMENT_DB=$(ECO_DIR)/final.odb AGREEMENT_SDC=$(ECO_SDC) \
	  AGREEMENT_DIR=$(ECO_DIR)/agreement AGREEMENT_SIGNOFF=build/signoff-eco

eco-macro-clock-check: $(ECO_DIR)/final.odb
	$(MAKE) --no-print-directory macro-clock-check FLOW_DIR=$(ECO_DIR)

eco-scan-sim: $(ECO_DIR)/final.odb
	$(MAKE) --no-print-directory scan-sim NETLIST=$(ECO_DIR)/final.v SCAN_DIR=build/scan-sim-eco
include tools/trial.mk

# The compact level's views, read back by a small top
.PHONY: compact-top-trial
compact-top-trial: views-compact
	$(MAKE) --no-print-directory top-trial TRIAL_REVISION=compact

# The 1.2 GHz speed grade: the frozen RTL synthesized at the level's own
# period and laid out in the base's outline with the base's pins, at its own
# budgets and with the libraries that sign-off reads. Its macros are asked
# for 40 ps ahead of the registers, where 25 ps left 65 macro inputs short of
# hold at the global route and 225 hold buffers on macro inputs against 156
# in release 1.4. Each fast-X target runs target X of the flow in the level's
# folder.
FAST_DIR := build/fast
FAST_TARGETS := synth synth-timing floorplan place cts route gds early check-floorplan check-targets check-routed \
  agreement agreement-flow macro-clock-check
FAST_MAKE = $(MAKE) --no-print-directory FLOW_DIR=$(FAST_DIR) LEVEL_FLOW=flow/bayamo_tbp_fast \
  SYNTH_DIR=$(FAST_DIR)/synth SYNTH_SDC=constraints/func_fast.sdc \
  PNR_SDC=constraints/func_fast.sdc PLACE_DENSITY=0.68 SIGNOFF_CONFIG=signoff/bayamo_tbp_fast.toml \
  EARLY_OUT=build/signoff-early-fast FLOORPLAN_LEVEL=fast CLK_PERIOD_PS=833 AGREEMENT_SIGNOFF=build/signoff-fast \
  LEVEL_ENV="FLOW_ECO_BUDGETS= MACRO_CLOCK_AHEAD_PS=40"
.PHONY: $(addprefix fast-,$(FAST_TARGETS)) fast-scan-sim fast-equivalence fast-top-trial

$(addprefix fast-,$(FAST_TARGETS)):
	$(FAST_MAKE) $(@:fast-%=%)

fast-scan-sim:
	$(MAKE) --no-print-directory scan-sim NETLIST=$(FAST_DIR)/route.v SCAN_CHAINS=$(FAST_DIR)/cts_scan_chains.json \
	  SCAN_DIR=build/scan-sim-fast

# The routed netlist against the RTL, with the level's own synthesis stages.
# The flow's equivalence target would write into the base's folder.
fast-equivalence:
	$(FAST_MAKE) equivalence-netlist NETLIST=$(FAST_DIR)/route.v EQUIVALENCE_DIR=build/equivalence/fast

# The level's views, read back by a small top
fast-top-trial: views-fast
	$(MAKE) --no-print-directory top-trial TRIAL_REVISION=fast

# Every bench run in four states on the routed netlist of each revision and
# level
.PHONY: eco-xcheck-netlist compact-xcheck-netlist fast-xcheck-netlist
eco-xcheck-netlist:
	$(MAKE) --no-print-directory xcheck-netlist XCHECK_NETLIST=$(ECO_DIR)/final.v XCHECK_NETLIST_DIR=build/xcheck-netlist/eco
compact-xcheck-netlist:
	$(MAKE) --no-print-directory xcheck-netlist XCHECK_NETLIST=$(COMPACT_DIR)/final.v \
	  XCHECK_NETLIST_DIR=build/xcheck-netlist/compact
fast-xcheck-netlist:
	$(MAKE) --no-print-directory xcheck-netlist XCHECK_NETLIST=$(FAST_DIR)/final.v XCHECK_NETLIST_DIR=build/xcheck-netlist/fast
