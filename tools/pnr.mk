# Floorplan and placement with laypnr, included by the top Makefile

FLOW_DIR := build/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PNR_THREADS ?= 8
PNR_SDC := constraints/func.sdc
PNR_COMMON := flow/views.tcl flow/lefs.tcl flow/setup.tcl tools/router.tcl $(PNR_SDC)
# The level's own outline and DMA pin files, and its placement density
LEVEL_FLOW ?= flow/bayamo_tbp
PLACE_DENSITY ?= 0.68
# A level may source the base's outline and register files, so those count too.
FLOORPLAN_SCRIPTS := flow/floorplan.tcl flow/scan_swap.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl \
  $(sort flow/bayamo_tbp/outline.tcl flow/bayamo_tbp/registers.tcl $(LEVEL_FLOW)/outline.tcl $(LEVEL_FLOW)/registers.tcl) \
  $(wildcard $(LEVEL_FLOW)/pins.tcl $(LEVEL_FLOW)/pin_boxes.txt)
PLACE_SCRIPTS := flow/place.tcl flow/scan_stitch.tcl flow/scan_chains.tcl flow/picture.tcl flow/lefs.tcl

# Settings of a level for the layout scripts, as environment assignments
LEVEL_ENV ?=

# The thread count is fixed, so that runs repeat on any machine.
PNR_RUN = ROUTER_SETTINGS=tools/router.tcl PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(FLOW_DIR) NETLIST=$(SYNTH_NETLIST) \
  SDC_FILES="$(PNR_SDC)" LEVEL_FLOW=$(LEVEL_FLOW) PLACE_DENSITY=$(PLACE_DENSITY) $(LEVEL_ENV) \
  laypnr -threads $(PNR_THREADS) -no_splash -exit

.PHONY: floorplan place early

floorplan: $(FLOW_DIR)/floorplan.odb
place: $(FLOW_DIR)/place.odb

# Each stage reruns when the content of its inputs changes, never for a date
# alone. The stamp is rewritten only when the sums or settings differ.
define content_stamp
	@mkdir -p $(@D)
	@{ laypnr -version; echo "$(2)"; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(FLOW_DIR)/floorplan.inputs: FORCE | $(SYNTH_NETLIST)
	$(call content_stamp,$(SYNTH_NETLIST) $(PNR_COMMON) $(FLOORPLAN_SCRIPTS),$(LEVEL_ENV))

$(FLOW_DIR)/floorplan.odb: $(FLOW_DIR)/floorplan.inputs
	rm -f $@ $(FLOW_DIR)/floorplan.def
	$(PNR_RUN) flow/floorplan.tcl > $(FLOW_DIR)/floorplan.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/floorplan.log; exit 1; }
	@grep -h "^outline\|^scan swap" $(FLOW_DIR)/floorplan.log

$(FLOW_DIR)/place.inputs: FORCE | $(FLOW_DIR)/floorplan.odb
	$(call content_stamp,$(FLOW_DIR)/floorplan.odb $(PNR_COMMON) $(PLACE_SCRIPTS),PLACE_DENSITY=$(PLACE_DENSITY)$(if $(LEVEL_ENV), $(LEVEL_ENV)))

# The picture is drawn by OpenROAD's viewer without a screen.
$(FLOW_DIR)/place.odb: $(FLOW_DIR)/place.inputs
	rm -f $@ $(FLOW_DIR)/place.def $(FLOW_DIR)/place.v $(FLOW_DIR)/scan_chains.json $(FLOW_DIR)/place.png
	$(PNR_RUN) flow/place.tcl > $(FLOW_DIR)/place.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/place.log; exit 1; }
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(FLOW_DIR)/place.def \
	  PICTURE_PNG=$(FLOW_DIR)/place.png openroad -no_splash -exit flow/picture.tcl \
	  > $(FLOW_DIR)/picture.log 2>&1 || { tail -20 $(FLOW_DIR)/picture.log; exit 1; }
	@cat $(FLOW_DIR)/place_summary.txt

# The DEF and netlist are written with the database.
$(FLOW_DIR)/place.def $(FLOW_DIR)/place.v: $(FLOW_DIR)/place.odb ;

# A later stage of the flow sets LAST_NETLIST to its own netlist.
LAST_NETLIST := $(FLOW_DIR)/place.v

EARLY_OUT ?= build/signoff-early
early: $(FLOW_DIR)/place.def
	$(SIGNOFF_RUN) --early $(FLOW_DIR)/place.def --out $(EARLY_OUT)
