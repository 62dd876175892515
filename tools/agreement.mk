# The flow's endpoint slacks on a routed database beside sign-off's, with
# laypnr, included by the top Makefile

# Sign-off's SDC of each mode is read as it stands, so the after-ECO budgets
# that the base's flow adds are left out, and scan_en is held by the SDC.
AGREEMENT_DB ?= $(FLOW_DIR)/final.odb
AGREEMENT_SDC ?= $(PNR_SDC)
AGREEMENT_DIR ?= $(FLOW_DIR)/agreement
# a sign-off run's folder with its timing facts, from --only timing or a whole run
AGREEMENT_SIGNOFF ?= build/signoff
AGREEMENT_RUN = ROUTER_SETTINGS=tools/router.tcl PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(AGREEMENT_DIR) AGREEMENT_DB=$(AGREEMENT_DB) \
  $(LEVEL_ENV) FLOW_ECO_BUDGETS= laypnr -threads $(PNR_THREADS) -no_splash -exit flow/agreement.tcl
AGREEMENT_FACTS = $(AGREEMENT_SIGNOFF)/timing/$(1)/$(2)/sta.tsv

.PHONY: agreement agreement-flow
agreement-flow:
	@test -f $(AGREEMENT_DB) || { echo "agreement: no routed database at $(AGREEMENT_DB)"; exit 1; }
	mkdir -p $(AGREEMENT_DIR)
	SDC_FILES="$(AGREEMENT_SDC)" AGREEMENT_OUT=$(AGREEMENT_DIR)/flow_func.txt $(AGREEMENT_RUN) \
	  > $(AGREEMENT_DIR)/func.log 2>&1 || { tail -20 $(AGREEMENT_DIR)/func.log; exit 1; }
	SDC_FILES=constraints/shift.sdc AGREEMENT_OUT=$(AGREEMENT_DIR)/flow_shift.txt $(AGREEMENT_RUN) \
	  > $(AGREEMENT_DIR)/shift.log 2>&1 || { tail -20 $(AGREEMENT_DIR)/shift.log; exit 1; }

agreement: agreement-flow
	python3 scripts/agreement.py --self-test tests/cases/agreement_bad
	python3 scripts/agreement.py --flow $(AGREEMENT_DIR)/flow_func.txt --mode func \
	  --signoff-max $(call AGREEMENT_FACTS,func,SS) --signoff-min $(call AGREEMENT_FACTS,func,FF) \
	  --out $(AGREEMENT_DIR)/func.txt
	python3 scripts/agreement.py --flow $(AGREEMENT_DIR)/flow_shift.txt --mode shift \
	  --signoff-min $(call AGREEMENT_FACTS,shift,FF) --out $(AGREEMENT_DIR)/shift.txt
