# Clock tree, routing and GDS with laypnr, included by the top Makefile

CTS_SCRIPTS := flow/corners.tcl flow/libraries.tcl flow/cts.tcl flow/hold_classes.tcl flow/scan_reorder.tcl flow/scan_chains.tcl
ROUTE_SCRIPTS := flow/corners.tcl flow/libraries.tcl flow/rcx.tcl flow/route.tcl flow/hold_classes.tcl flow/eco_steps.tcl

# Scan enable stays free in these stages, so that hold repair sees the shift
# paths too.
ROUTE_RUN = SCAN_EN_FREE=1 $(PNR_RUN)
PYTHON_EXE ?= python3

.PHONY: cts route gds eco-budgets

cts: $(FLOW_DIR)/cts.odb

$(FLOW_DIR)/cts.inputs: FORCE | $(FLOW_DIR)/place.odb
	$(call content_stamp,$(FLOW_DIR)/place.odb $(PNR_COMMON) $(CTS_SCRIPTS),$(LEVEL_ENV))

$(FLOW_DIR)/cts.odb: $(FLOW_DIR)/cts.inputs
	rm -f $@ $(FLOW_DIR)/cts.def $(FLOW_DIR)/cts_scan_chains.json
	$(ROUTE_RUN) flow/cts.tcl > $(FLOW_DIR)/cts.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/cts.log; exit 1; }
	@cat $(FLOW_DIR)/cts_summary.txt

route: $(FLOW_DIR)/route.odb

$(FLOW_DIR)/route.inputs: FORCE | $(FLOW_DIR)/cts.odb
	$(call content_stamp,$(FLOW_DIR)/cts.odb $(PNR_COMMON) $(ROUTE_SCRIPTS),$(LEVEL_ENV))

$(FLOW_DIR)/route.odb: $(FLOW_DIR)/route.inputs
	rm -f $@ $(FLOW_DIR)/route.def $(FLOW_DIR)/route.v
	$(ROUTE_RUN) flow/route.tcl > $(FLOW_DIR)/route.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/route.log; exit 1; }
	@cat $(FLOW_DIR)/route_summary.txt

$(FLOW_DIR)/cts.def: $(FLOW_DIR)/cts.odb ;
$(FLOW_DIR)/route.def $(FLOW_DIR)/route.v: $(FLOW_DIR)/route.odb ;
LAST_NETLIST := $(FLOW_DIR)/route.v

# GDS merge and picture of a routed revision: folder, layers shown. The GDS
# is merged by KLayout, with the platform's cell layouts. The kit's memories
# have none and stay black boxes.
define gds_merge
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON_EXE) flow/gds.py $(1)/final.def $@.new \
	  > $(1)/gds.log 2>&1 || { tail -20 $(1)/gds.log; exit 1; }
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(1)/final.def PICTURE_SHOWN="$(2)" \
	  PICTURE_PNG=$(1)/final.png openroad -no_splash -exit flow/picture.tcl \
	  > $(1)/final_picture.log 2>&1 || { tail -20 $(1)/final_picture.log; exit 1; }
	mv $@.new $@
	@tail -1 $(1)/gds.log
endef

gds: $(FLOW_DIR)/final.gds

# The picture shows the cells, the macros, M7 and the M9 straps.
$(FLOW_DIR)/final.gds: $(FLOW_DIR)/route.odb flow/gds.py flow/picture.tcl flow/lefs.tcl
	rm -f $@ $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.def $(FLOW_DIR)/final.v $(FLOW_DIR)/final.png
	cp $(FLOW_DIR)/route.odb $(FLOW_DIR)/final.odb
	cp $(FLOW_DIR)/route.def $(FLOW_DIR)/final.def
	cp $(FLOW_DIR)/route.v $(FLOW_DIR)/final.v
	$(call gds_merge,$(FLOW_DIR),M7)

# Port timing of the routed base at the after-ECO budgets. It reports and
# judges nothing, because the base signs off at its own budgets.
eco-budgets: $(FLOW_DIR)/route.odb
	$(ROUTE_RUN) flow/eco_budgets.tcl > $(FLOW_DIR)/eco_budgets.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/eco_budgets.log; exit 1; }
	@cat $(FLOW_DIR)/eco_budgets.rpt

# Macro clock figures of a layout at SS, FF and TT, one corner a session:
# arrival against the registers' mean, gate and buffer delays, pin slew,
# gating check and macro input hold. An unrouted database is timed on
# placement estimates (MACRO_CLOCK_SPEF empty).
MACRO_CLOCK_DB ?= $(FLOW_DIR)/final.odb
MACRO_CLOCK_SPEF ?= $(FLOW_DIR)/extraction.spef
MACRO_CLOCK_DIR ?= $(FLOW_DIR)/macro_clock
.PHONY: macro-clock
macro-clock:
	@test -f $(MACRO_CLOCK_DB) || { echo "macro-clock: no database at $(MACRO_CLOCK_DB)"; exit 1; }
	mkdir -p $(MACRO_CLOCK_DIR)
	for corner in SS FF TT; do \
	  MACRO_CLOCK_CORNER=$$corner MACRO_CLOCK_DB=$(MACRO_CLOCK_DB) MACRO_CLOCK_SPEF=$(MACRO_CLOCK_SPEF) \
	    MACRO_CLOCK_OUT=$(MACRO_CLOCK_DIR)/$$corner.tsv $(PNR_RUN) flow/macro_clock.tcl \
	    > $(MACRO_CLOCK_DIR)/$$corner.log 2>&1 || { tail -20 $(MACRO_CLOCK_DIR)/$$corner.log; exit 1; }; \
	  test $$(wc -l < $(MACRO_CLOCK_DIR)/$$corner.tsv) -eq 25 || { echo "macro-clock: $$corner.tsv lacks macros"; exit 1; }; \
	done
