# ============================================================================
# lib_diff.mk : Liberty models against release 1.4's
# ============================================================================

# The 153.6 MHz grade is a drop-in for release 1.4, so every corner's model
# must keep release 1.4's pins, buses and arcs. Capacitance and timing are
# reported, not checked.
LIB_REFERENCE_VIEWS ?= build/odc_1.4/views
LIB_VIEWS           ?= $(BUILD)/views
LIB_DIFF_REPORT     := $(REPORTS)/lib_diff_1_4.rpt
LIB_DIFF_BAD        := $(BUILD)/lib_diff_bad
LIB_BAD_SOURCE      ?= $(LIB_REFERENCE_VIEWS)/odc_slow_1p08V_125C.lib

.PHONY: lib-diff lib-diff-bad

# The views are read as they stand and never rebuilt here, so a missing
# model fails the comparison
lib-diff: scripts/lib_diff.py
	@mkdir -p $(REPORTS)
	python3 scripts/lib_diff.py --report $(LIB_DIFF_REPORT) $(LIB_REFERENCE_VIEWS) $(LIB_VIEWS)

# ----------------------------------------------------------------------------
# Faulty copies
# ----------------------------------------------------------------------------
# Each copy of the slow model must be refused with its own message
lib-diff-bad: scripts/lib_diff.py
	@rm -rf $(LIB_DIFF_BAD) && mkdir -p $(LIB_DIFF_BAD)
	@cd $(LIB_DIFF_BAD); lib=$(abspath $(LIB_BAD_SOURCE)); \
	  [ -s $$lib ] || { echo "lib-diff-bad: no model $$lib"; exit 1; }; \
	  awk '/^    pin\("reg_ack"\) \{$$/ {skip = 1} skip && /^    }$$/ {skip = 0; next} !skip' \
	    $$lib > removed.lib; \
	  awk '/^    pin\("gain_load"\) \{$$/ {pin = 1} pin && /direction : output;/ {sub(/output/, "input"); pin = 0} {print}' \
	    $$lib > direction.lib; \
	  awk '/^    pin\("reg_req"\) \{$$/ {pin = 1} pin && /^      timing\(\) \{$$/ {skip = 1; pin = 0} \
	    skip && /^      }$$/ {skip = 0; next} !skip' $$lib > arc.lib; \
	  head -c $$(( $$(wc -c < $$lib) / 2 )) $$lib > truncated.lib; \
	  failed=0; \
	  for case in "removed:pin reg_ack: missing" "direction:pin gain_load: direction output -> input" \
	    "arc:pin reg_req: arc cfg_clk hold_rising missing" "truncated:unexpected end of file"; do \
	    name=$${case%%:*}; expected=$${case#*:}; \
	    ! cmp -s $$name.lib $$lib || { echo "$$name: the copy equals the model"; failed=1; continue; }; \
	    if python3 $(CURDIR)/scripts/lib_diff.py $$lib $$name.lib > $$name.rpt 2>&1; then \
	      echo "$$name: the comparison passed"; failed=1; \
	    elif tail -1 $$name.rpt | grep -q "^LIB DIFF FAIL: .*$$expected"; then echo "$$name: $$(tail -1 $$name.rpt)"; \
	    else echo "$$name: not the expected failure"; tail -2 $$name.rpt; failed=1; fi; \
	  done; \
	  [ $$failed = 0 ] || { echo "lib-diff-bad: FAIL"; exit 1; }; \
	  echo "lib-diff-bad: PASS, the comparison refused all 4 faulty copies"
