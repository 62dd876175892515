# ECO revision with laypnr on the routed base, included by the top Makefile

# The ECO starts from the routed base database and never rebuilds it, so that
# the base stays as it was signed off.
ECO_START ?= $(FLOW_DIR)/final.odb
ECO_DIR ?= build/eco
ECO_SDC := constraints/func_eco.sdc
ECO_SCRIPTS := flow/corners.tcl flow/libraries.tcl flow/rcx.tcl flow/eco.tcl flow/eco_steps.tcl flow/eco_dump.tcl

# Scan enable stays free, as in routing, so that hold repair sees the shift
# paths too. The thread count is fixed as for the base.
ECO_RUN = SCAN_EN_FREE=1 ROUTER_SETTINGS=tools/router.tcl PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(ECO_DIR) ECO_START=$(ECO_START) \
  SDC_FILES="$(ECO_SDC)" laypnr -threads $(PNR_THREADS) -no_splash -exit

.PHONY: eco eco-check eco-gds eco-equivalence

eco: $(ECO_DIR)/final.odb

$(ECO_DIR)/eco.inputs: FORCE
	@test -f $(ECO_START) || { echo "eco: no routed base at $(ECO_START); it is built by make gds"; exit 1; }
	$(call content_stamp,$(ECO_START) $(PNR_COMMON) $(ECO_SDC) $(ECO_SCRIPTS))

# The report of changed cells is written from both databases' lists.
$(ECO_DIR)/final.odb: $(ECO_DIR)/eco.inputs
	rm -f $@ $(ECO_DIR)/final.def $(ECO_DIR)/final.v $(ECO_DIR)/eco_report.txt
	$(ECO_RUN) flow/eco.tcl > $(ECO_DIR)/eco.log 2>&1 || { tail -20 $(ECO_DIR)/eco.log; exit 1; }
	@cat $(ECO_DIR)/eco_summary.txt
	python3 scripts/check_eco.py $(ECO_DIR) --limits signoff/bayamo_tbp_eco.limits.toml

$(ECO_DIR)/final.def $(ECO_DIR)/final.v: $(ECO_DIR)/final.odb ;

# The check must first catch every fault planted in the bad case.
eco-check: $(ECO_DIR)/final.odb
	python3 scripts/check_eco.py --self-test tests/cases/eco_bad
	python3 scripts/check_eco.py $(ECO_DIR) --limits signoff/bayamo_tbp_eco.limits.toml

# The same merge and picture as the base, with M4 and M6 shown for the new
# pins on the east edge
eco-gds: $(ECO_DIR)/final.gds

$(ECO_DIR)/final.gds: $(ECO_DIR)/final.odb flow/gds.py flow/picture.tcl flow/lefs.tcl
	rm -f $@ $(ECO_DIR)/final.png
	$(call gds_merge,$(ECO_DIR),M4 M6)

# The ECO netlist against the frozen RTL, with the same job as the base
eco-equivalence: $(ECO_DIR)/final.v
	$(MAKE) --no-print-directory eqcheck-synth NETLIST=$(ECO_DIR)/final.v EQCHECK_DIR=$(ECO_DIR)/eqcheck
