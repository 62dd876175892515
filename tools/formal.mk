# Formal proofs in SymbiYosys, included by the top Makefile

FORMAL_DIR := build/formal
FORMAL_TIMEOUT_S ?= 120
COUNTER_JOB := tb/formal/counters_saturate.sby
COUNTER_WRAP_CASE := tests/cases/counters_wrap/saturation_removed.sed

.PHONY: counter-proof

# The job reads the bad copy from $(FORMAL_DIR)/wrap, so that folder is fixed.
# The bad case must fail on the saturation rule in the base case, and the real
# counter must then pass by k-induction. sby exits 0 only on the status that
# its task expects.
counter-proof: rtl/tbp_pkg.sv rtl/tbp_counters.sv tb/formal/counters_saturate.sv $(COUNTER_JOB) \
  $(COUNTER_WRAP_CASE)
	rm -rf $(FORMAL_DIR)
	mkdir -p $(FORMAL_DIR)/wrap
	sed -f $(COUNTER_WRAP_CASE) rtl/tbp_counters.sv > $(FORMAL_DIR)/wrap/tbp_counters.sv
	! cmp -s rtl/tbp_counters.sv $(FORMAL_DIR)/wrap/tbp_counters.sv
	timeout $(FORMAL_TIMEOUT_S) sby -d $(FORMAL_DIR)/counters_wrap $(COUNTER_JOB) wrap \
	  > $(FORMAL_DIR)/counters_wrap.log 2>&1 || { tail -20 $(FORMAL_DIR)/counters_wrap.log; exit 1; }
	test -f $(FORMAL_DIR)/counters_wrap/FAIL
	grep -q "failed assertion counters_saturate\..*\.saturated at .* step" $(FORMAL_DIR)/counters_wrap.log
	@grep "failed assertion" $(FORMAL_DIR)/counters_wrap.log | head -1
	timeout $(FORMAL_TIMEOUT_S) sby -d $(FORMAL_DIR)/counters_saturate $(COUNTER_JOB) proof \
	  > $(FORMAL_DIR)/counters_saturate.log 2>&1 || { tail -20 $(FORMAL_DIR)/counters_saturate.log; exit 1; }
	test -f $(FORMAL_DIR)/counters_saturate/PASS
	grep -q "successful proof by k-induction" $(FORMAL_DIR)/counters_saturate.log
	@echo "counter-proof: saturation proved, and the counter without it fails"
