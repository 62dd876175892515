# Hand-off views of both revisions and of the compact and 1.2 GHz levels
# with laypnr, checked in sta, included by the top Makefile

VIEWS_DIR := build/views
VIEWS_THREADS := 2
VIEWS_BAD_CASES := tests/cases/views_bad
VIEWS_SCRIPTS := flow/views.tcl flow/lefs.tcl flow/libraries.tcl flow/abstract.tcl flow/abstract_check.tcl flow/timing_model.tcl \
  flow/model_check.tcl
# Largest difference between a model's port slack and the block's own (ps)
VIEWS_TOLERANCE := 2

# Folder of the routed database, GDS and netlist of each revision, its
# functional SDC, and every SDC that goes with the views. The ECO's
# functional SDC reads the base one from its own folder.
VIEWS_FROM_base := $(FLOW_DIR)
VIEWS_FUNC_SDC_base := constraints/func.sdc
VIEWS_SDC_base := constraints/func.sdc constraints/shift.sdc
VIEWS_FROM_eco := build/eco
VIEWS_FUNC_SDC_eco := constraints/func_eco.sdc
VIEWS_SDC_eco := constraints/func_eco.sdc constraints/func.sdc constraints/shift.sdc
VIEWS_FROM_compact := build/compact
VIEWS_FUNC_SDC_compact := constraints/func_compact.sdc
VIEWS_SDC_compact := constraints/func_compact.sdc constraints/func_eco.sdc constraints/func.sdc constraints/shift.sdc
VIEWS_FROM_fast := build/fast
VIEWS_FUNC_SDC_fast := constraints/func_fast.sdc
VIEWS_SDC_fast := constraints/func_fast.sdc constraints/shift.sdc

VIEWS_FILES := views.inputs bayamo_tbp.gds bayamo_tbp.v constraints bayamo_tbp.lef \
  bayamo_tbp_ss.lib bayamo_tbp_ff.lib bayamo_tbp_ss.spef bayamo_tbp_ff.spef check/model_check.log

# The thread count is fixed, so that the views repeat on any machine.
VIEWS_RUN = PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(VIEWS_DIR)/$* VIEW_DB=$(VIEWS_FROM_$*)/final.odb \
  VIEW_REVISION=$* laypnr -threads $(VIEWS_THREADS) -no_splash -exit

.PHONY: views views-base views-eco views-compact views-fast

views: views-base views-eco views-compact views-fast
views-base: $(addprefix $(VIEWS_DIR)/base/,$(VIEWS_FILES))
views-eco: $(addprefix $(VIEWS_DIR)/eco/,$(VIEWS_FILES))
views-compact: $(addprefix $(VIEWS_DIR)/compact/,$(VIEWS_FILES))
views-fast: $(addprefix $(VIEWS_DIR)/fast/,$(VIEWS_FILES))

# The layout files are checked by hand, never made prerequisites, so that a
# view can never start a rerun of the flow or of the ECO.
$(VIEWS_DIR)/%/views.inputs: FORCE
	@for file in $(addprefix $(VIEWS_FROM_$*)/,final.odb final.gds final.v) $(VIEWS_SDC_$*); do \
	  test -s $$file || { echo "views-$*: $$file is missing"; exit 1; }; \
	done
	$(call content_stamp,$(addprefix $(VIEWS_FROM_$*)/,final.odb final.gds final.v) $(VIEWS_SDC_$*) $(VIEWS_SCRIPTS))

$(VIEWS_DIR)/%/bayamo_tbp.gds: $(VIEWS_DIR)/%/views.inputs
	cp $(VIEWS_FROM_$*)/final.gds $@

$(VIEWS_DIR)/%/bayamo_tbp.v: $(VIEWS_DIR)/%/views.inputs
	cp $(VIEWS_FROM_$*)/final.v $@

$(VIEWS_DIR)/%/constraints: $(VIEWS_DIR)/%/views.inputs
	rm -rf $@
	mkdir -p $@
	cp $(VIEWS_SDC_$*) $@

# bad case: check log, file of expected lines (extended regular expressions)
define views_expect
	@while read -r pattern; do \
	  grep -Eq -- "$$pattern" $(1) || { echo "views: no line of $(1) matches $$pattern"; exit 1; }; \
	done < $(2)
endef

# The check must first fail on a copy with one pin moved, one left out and
# no blockage on M8.
$(VIEWS_DIR)/%/bayamo_tbp.lef: $(VIEWS_DIR)/%/views.inputs
	rm -f $@ $(@D)/check/pin_moved.*
	mkdir -p $(@D)/check
	ABSTRACT_LEF=$@.new $(VIEWS_RUN) flow/abstract.tcl > $(@D)/check/abstract.log 2>&1 \
	  || { tail -20 $(@D)/check/abstract.log; exit 1; }
	sed -f $(VIEWS_BAD_CASES)/pin_moved.sed $@.new > $(@D)/check/pin_moved.lef
	! ABSTRACT_LEF=$(@D)/check/pin_moved.lef $(VIEWS_RUN) flow/abstract_check.tcl > $(@D)/check/pin_moved.log 2>&1
	$(call views_expect,$(@D)/check/pin_moved.log,$(VIEWS_BAD_CASES)/pin_moved.txt)
	ABSTRACT_LEF=$@.new $(VIEWS_RUN) flow/abstract_check.tcl > $(@D)/check/abstract_check.log 2>&1 \
	  || { tail -30 $(@D)/check/abstract_check.log; exit 1; }
	mv $@.new $@
	@grep -h "^views:\|^abstract check" $(@D)/check/abstract.log $(@D)/check/abstract_check.log

# One session a corner, each with the SPEF of its own extraction
define timing_model
	rm -f $(@D)/bayamo_tbp_$(2).lib $(@D)/bayamo_tbp_$(2).spef
	mkdir -p $(@D)/check
	VIEW_CORNER=$(1) SDC_FILES=$(VIEWS_FUNC_SDC_$*) $(VIEWS_RUN) flow/timing_model.tcl \
	  > $(@D)/check/timing_model_$(2).log 2>&1 \
	  || { rm -f $(@D)/bayamo_tbp_$(2).lib; tail -20 $(@D)/check/timing_model_$(2).log; exit 1; }
	@grep -h "^views:" $(@D)/check/timing_model_$(2).log
endef

$(VIEWS_DIR)/%/bayamo_tbp_ss.lib: $(VIEWS_DIR)/%/views.inputs
	$(call timing_model,SS,ss)

$(VIEWS_DIR)/%/bayamo_tbp_ff.lib: $(VIEWS_DIR)/%/views.inputs
	$(call timing_model,FF,ff)

# The SPEF is written with the model, in the same session.
$(VIEWS_DIR)/%/bayamo_tbp_ss.spef: $(VIEWS_DIR)/%/bayamo_tbp_ss.lib
	@test -s $@ || { echo "views-$*: $@ is missing, remove $< to write it again"; exit 1; }

$(VIEWS_DIR)/%/bayamo_tbp_ff.spef: $(VIEWS_DIR)/%/bayamo_tbp_ff.lib
	@test -s $@ || { echo "views-$*: $@ is missing, remove $< to write it again"; exit 1; }

# model check: model corner, corner of the block's port slack
VIEWS_CHECK = MODEL_LIB=$(VIEWS_DIR)/$*/bayamo_tbp_$(1).lib BLOCK_SLACK=$(VIEWS_DIR)/$*/check/port_slack_$(2).txt \
  MODEL_TOLERANCE=$(VIEWS_TOLERANCE) sta -no_init -no_splash -exit flow/model_check.tcl

# The extraction has one rule set for every corner, so the two SPEF files
# should agree. Their nets and total capacitances (pF) are compared.
define views_spef_compare
	@spef=$(VIEWS_DIR)/$*/bayamo_tbp; \
	lines=$$(diff $${spef}_ss.spef $${spef}_ff.spef | grep -c '^<'); \
	paste -d ' ' <(grep '^\*D_NET' $${spef}_ss.spef) <(grep '^\*D_NET' $${spef}_ff.spef) | awk -v lines=$$lines ' \
	  $$2 != $$5 || NF != 6 { print "views: the SPEF files of SS and FF list other nets"; other = 1; exit 1 } \
	  { gap = $$3 - $$6; gap = gap < 0 ? -gap : gap; if (gap > largest) largest = gap } \
	  END { if (other) exit 1; if (NR == 0) { print "views: no nets in the SPEF files"; exit 1 } \
	    printf "views: the SPEF files of SS and FF differ in %d lines, the total capacitance of %d nets by at most %.2g fF\n", \
	      lines, NR, largest * 1000 }'
endef

# Each model is timed at its ports against the block at its own corner. The
# fast model held against the slow block must fail first, which shows that a
# model with another corner's delays, as one written with both corners
# loaded would have, is caught.
$(VIEWS_DIR)/%/check/model_check.log: $(VIEWS_DIR)/%/bayamo_tbp_ss.lib $(VIEWS_DIR)/%/bayamo_tbp_ff.lib
	rm -f $@
	! $(call VIEWS_CHECK,ff,ss) > $(@D)/corner_swapped.log 2>&1
	$(call views_expect,$(@D)/corner_swapped.log,$(VIEWS_BAD_CASES)/corner_swapped.txt)
	{ $(call VIEWS_CHECK,ss,ss) && $(call VIEWS_CHECK,ff,ff); } > $@.new 2>&1 || { tail -30 $@.new; exit 1; }
	$(views_spef_compare) >> $@.new || { tail -1 $@.new; exit 1; }
	mv $@.new $@
	@grep -h "^model check\|^views:" $@
