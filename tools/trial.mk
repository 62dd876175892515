# Top-level trial of one revision's hand-off views with laypnr, included by
# the top Makefile

TRIAL_REVISION ?= base
# Largest difference between model and flat slack (ps), and on pins whose
# model capacitance (fF) says that a long net inside the block is lumped
TRIAL_TOLERANCE ?= $(VIEWS_TOLERANCE)
TRIAL_LONG_NET_FF ?= 5
TRIAL_LONG_NET_TOLERANCE ?= 6
# Pins a group of interface, edge and direction
TRIAL_SAMPLE ?= 10
# Least space around the block (um)
TRIAL_MARGIN ?= 20
TRIAL_THREADS := 4
TRIAL_VIEWS := $(VIEWS_DIR)/$(TRIAL_REVISION)
# The top runs clk at the period (ps) that the views' model check used, so
# that each level is tried at its own.
TRIAL_PERIOD_FILE := $(TRIAL_VIEWS)/check/port_slack_ss.txt
TRIAL_PERIOD ?= $(shell awk '$$1 == "period" { print $$2 + 0 }' $(TRIAL_PERIOD_FILE) 2> /dev/null)
TRIAL_DIR := build/top-trial/$(TRIAL_REVISION)
TRIAL_CHECK := $(TRIAL_DIR)/check
TRIAL_BAD_CASES := tests/cases/trial_bad
TRIAL_LONG_NETS_BAD := tests/cases/long_nets_bad
# routed DEF of the layout that the views were written from
TRIAL_DEF := $(VIEWS_FROM_$(TRIAL_REVISION))/final.def
TRIAL_LAYOUT_SCRIPTS := flow/views.tcl flow/lefs.tcl flow/libraries.tcl flow/trial_common.tcl flow/trial_top.tcl flow/trial_route.tcl
TRIAL_LAYOUT_VIEWS := $(addprefix $(TRIAL_VIEWS)/,bayamo_tbp.lef bayamo_tbp_ss.lib bayamo_tbp_ff.lib)
TRIAL_FLAT_VIEWS := $(addprefix $(TRIAL_VIEWS)/,bayamo_tbp.v bayamo_tbp_ss.spef bayamo_tbp_ff.spef)

# The thread count is fixed, so that the trial repeats on any machine.
TRIAL_PNR = PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(TRIAL_DIR) TRIAL_VIEWS=$(TRIAL_VIEWS) \
  TRIAL_SAMPLE=$(TRIAL_SAMPLE) TRIAL_MARGIN=$(TRIAL_MARGIN) TRIAL_PERIOD=$(TRIAL_PERIOD) \
  laypnr -threads $(TRIAL_THREADS) -no_splash -exit

.PHONY: top-trial

# The views are checked by hand and never made prerequisites, so that the
# trial cannot start a rebuild of the views or of the flow.
$(TRIAL_DIR)/layout.inputs: FORCE
	@for file in $(TRIAL_LAYOUT_VIEWS) $(TRIAL_FLAT_VIEWS) $(TRIAL_PERIOD_FILE); do \
	  test -s $$file || { echo "top-trial: $$file is missing, build the views first (make views-$(TRIAL_REVISION))"; exit 1; }; \
	done
	@test -n "$(TRIAL_PERIOD)" || { echo "top-trial: no period line in $(TRIAL_PERIOD_FILE)"; exit 1; }
	@mkdir -p $(@D)
	@{ laypnr -version; echo "sample $(TRIAL_SAMPLE) margin $(TRIAL_MARGIN) period $(TRIAL_PERIOD)"; \
	  sha256sum $(TRIAL_LAYOUT_VIEWS) $(TRIAL_LAYOUT_SCRIPTS); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Placement and clock tree at SS, hold repair and routing at FF
$(TRIAL_DIR)/trial_top.odb: $(TRIAL_DIR)/layout.inputs
	rm -f $@ $(TRIAL_DIR)/trial_top.spef $(TRIAL_DIR)/trial_top.v $(TRIAL_DIR)/sample.txt
	$(TRIAL_PNR) flow/trial_top.tcl > $(TRIAL_DIR)/top.log 2>&1 || { tail -20 $(TRIAL_DIR)/top.log; exit 1; }
	$(TRIAL_PNR) flow/trial_route.tcl > $(TRIAL_DIR)/route.log 2>&1 || { tail -20 $(TRIAL_DIR)/route.log; exit 1; }
	@grep -h "^trial:" $(TRIAL_DIR)/top.log $(TRIAL_DIR)/route.log

# timing session: corner, mode, model or nothing, slack file, more settings
TRIAL_TIMING = $(5) PLATFORM_DIR=$(PLATFORM_DIR) TRIAL_TOP=$(TRIAL_DIR) TRIAL_CORNER=$(1) TRIAL_MODE=$(2) \
  TRIAL_MODEL=$(3) TRIAL_PERIOD=$(TRIAL_PERIOD) TRIAL_BLOCK_NETLIST=$(TRIAL_VIEWS)/bayamo_tbp.v \
  TRIAL_BLOCK_SPEF=$(TRIAL_VIEWS)/bayamo_tbp_$(if $(filter SS,$(1)),ss,ff).spef TRIAL_SLACK=$(4) \
  laypnr -threads $(TRIAL_THREADS) -no_splash -exit flow/trial_timing.tcl > $(4:.txt=.log) 2>&1 \
  || { tail -20 $(4:.txt=.log); false; }

# comparison: slack file with the model, flat slack file, log, corner of the
# model whose pin capacitances count
TRIAL_COMPARE = python3 scripts/trial_top.py --model $(1) --flat $(2) --sample $(TRIAL_DIR)/sample.txt \
  --lib $(TRIAL_VIEWS)/bayamo_tbp_$(4).lib --tolerance $(TRIAL_TOLERANCE) \
  --long-net-ff $(TRIAL_LONG_NET_FF) --long-net-tolerance $(TRIAL_LONG_NET_TOLERANCE) > $(3) 2>&1

# access check, with the faults planted or not, and its log
TRIAL_ACCESS = $(if $(1),TRIAL_ACCESS_FAULTS=1) TRIAL_DB=$(TRIAL_DIR)/trial_top.odb \
  TRIAL_SAMPLE_FILE=$(TRIAL_DIR)/sample.txt TRIAL_DRC=$(TRIAL_DIR)/route_drc.rpt \
  laypnr -threads $(TRIAL_THREADS) -no_splash -exit flow/trial_access.tcl > $(2) 2>&1

# long-net table: model, routed DEF, output
TRIAL_LONG_NETS = python3 scripts/long_nets.py --lib $(1) --def $(2) --long-net-ff $(TRIAL_LONG_NET_FF) > $(3) 2>&1

# bad case: log, file of expected lines (extended regular expressions)
define trial_expect
	while read -r pattern; do \
	  grep -Eq -- "$$pattern" $(1) || { echo "top-trial: no line of $(1) matches $$pattern"; exit 1; }; \
	done < $(2)
endef

# Each check must first fail on its bad case. The access check gets a routed
# top with planted faults, the FF comparison the session that read the SS
# model, and the long-net table a small model and DEF with two PHY inputs over
# the limit. The real checks all run before the target fails, so that every
# finding is printed.
# The routed DEF is read only if the database beside it is the one in the
# views' stamp, because a layout rebuilt after the views would give net
# lengths that do not belong to the model's capacitances.
top-trial: $(TRIAL_DIR)/trial_top.odb
	@for file in $(TRIAL_FLAT_VIEWS); do \
	  test -s $$file || { echo "top-trial: $$file is missing, build the views first (make views-$(TRIAL_REVISION))"; exit 1; }; \
	done
	@test -s $(TRIAL_DEF) || { echo "top-trial: $(TRIAL_DEF) is missing, the level's layout is not built"; exit 1; }
	@database=$(dir $(TRIAL_DEF))final.odb; \
	stamp=$$(sha256sum $$database) && grep -Fqx "$$stamp" $(TRIAL_VIEWS)/views.inputs \
	  || { echo "top-trial: $$database is not the database of the views in $(TRIAL_VIEWS), build them again (make views-$(TRIAL_REVISION))"; exit 1; }
	rm -rf $(TRIAL_CHECK)
	mkdir -p $(TRIAL_CHECK)
	! $(call TRIAL_LONG_NETS,$(TRIAL_LONG_NETS_BAD)/bayamo_tbp_ss.lib,$(TRIAL_LONG_NETS_BAD)/final.def,$(TRIAL_CHECK)/long_nets_bad.txt)
	@$(call trial_expect,$(TRIAL_CHECK)/long_nets_bad.txt,$(TRIAL_LONG_NETS_BAD)/expected.txt)
	! $(call TRIAL_ACCESS,faults,$(TRIAL_CHECK)/access_faults.log)
	@$(call trial_expect,$(TRIAL_CHECK)/access_faults.log,$(TRIAL_BAD_CASES)/access_faults.txt)
	$(call TRIAL_TIMING,SS,model,$(TRIAL_VIEWS)/bayamo_tbp_ss.lib,$(TRIAL_CHECK)/model_ss.txt)
	$(call TRIAL_TIMING,SS,flat,,$(TRIAL_CHECK)/flat_ss.txt)
	$(call TRIAL_TIMING,FF,model,$(TRIAL_VIEWS)/bayamo_tbp_ff.lib,$(TRIAL_CHECK)/model_ff.txt)
	$(call TRIAL_TIMING,FF,flat,,$(TRIAL_CHECK)/flat_ff.txt)
	$(call TRIAL_TIMING,FF,model,$(TRIAL_VIEWS)/bayamo_tbp_ss.lib,$(TRIAL_CHECK)/model_swapped_ff.txt)
	! $(call TRIAL_COMPARE,$(TRIAL_CHECK)/model_swapped_ff.txt,$(TRIAL_CHECK)/flat_ff.txt,$(TRIAL_CHECK)/corner_swapped.log,ff)
	@$(call trial_expect,$(TRIAL_CHECK)/corner_swapped.log,$(TRIAL_BAD_CASES)/corner_swapped.txt)
	@status=0; \
	$(call TRIAL_ACCESS,,$(TRIAL_CHECK)/access.log) || status=1; \
	$(call TRIAL_COMPARE,$(TRIAL_CHECK)/model_ss.txt,$(TRIAL_CHECK)/flat_ss.txt,$(TRIAL_CHECK)/compare_ss.log,ss) || status=1; \
	$(call TRIAL_COMPARE,$(TRIAL_CHECK)/model_ff.txt,$(TRIAL_CHECK)/flat_ff.txt,$(TRIAL_CHECK)/compare_ff.log,ff) || status=1; \
	$(call TRIAL_LONG_NETS,$(TRIAL_VIEWS)/bayamo_tbp_ss.lib,$(TRIAL_DEF),$(TRIAL_CHECK)/long_nets.txt) || status=1; \
	for log in access.log compare_ss.log compare_ff.log long_nets.txt; do \
	  grep -h "^access:\|^trial compare\|^long nets:\|^Error\|^Traceback" $(TRIAL_CHECK)/$$log; \
	  grep -h "^FAIL" $(TRIAL_CHECK)/$$log | head -10; \
	  findings=$$(grep -c "^FAIL" $(TRIAL_CHECK)/$$log); \
	  test $$findings -le 10 || echo "... $$findings FAIL lines in all, see $(TRIAL_CHECK)/$$log"; \
	done; \
	if [ $$status -ne 0 ]; then echo "top-trial $(TRIAL_REVISION): FAIL, findings above"; exit 1; fi; \
	echo "top-trial $(TRIAL_REVISION): PASS"
