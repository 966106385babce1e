# ============================================================================
# capture.mk : the speed grade's capture registers against their memory pins
# ============================================================================
# capture-check reads a layout database and the placement's list of capture
# registers (flow/capture.tcl) and fails unless every memory output pin
# drives only its listed registers, with no buffer, and each register sits
# against its pin (scripts/capture_check.tcl). CAPTURE_DB names the database,
# the routed one by default, or the metal-only change's.
CAPTURE_DB   ?= $(FINAL)/odc.odb
CAPTURE_LIST := $(REPORTS)/capture_registers.rpt
CAPTURE_RPT  ?= $(REPORTS)/capture_check.rpt
CAPTURE_BAD  := $(BUILD)/capture_bad

.PHONY: capture-check capture-check-bad

capture-check: $(CAPTURE_DB) scripts/capture_check.tcl
	@test -s $(CAPTURE_LIST) || { echo "no capture list $(CAPTURE_LIST): the layout has no capture registers"; exit 1; }
	@$(call logged,capture_check,DB=$(CAPTURE_DB) CAPTURE_LIST=$(CAPTURE_LIST) REPORT_FILE=$(CAPTURE_RPT) \
	  $(call lay_out,scripts/capture_check.tcl))
	@tail -2 $(CAPTURE_RPT)

# The check on two copies with one fault each: a capture register moved
# 100 um from its pin, and a buffer between a pin and its register
capture-check-bad: $(CAPTURE_DB) scripts/capture_check.tcl scripts/capture_bad.tcl
	@test -s $(CAPTURE_LIST) || { echo "no capture list $(CAPTURE_LIST)"; exit 1; }
	@rm -rf $(CAPTURE_BAD) && mkdir -p $(CAPTURE_BAD)
	@for name in moved buffered; do \
	  DB=$(CAPTURE_DB) OUT_DIR=$(CAPTURE_BAD) CASE=$$name $(call lay_out,scripts/capture_bad.tcl) > $(CAPTURE_BAD)/$$name.copy.log 2>&1 \
	    || { tail -5 $(CAPTURE_BAD)/$$name.copy.log; echo "capture-check-bad: the copy $$name was not written"; exit 1; }; \
	done
	@failed=0; \
	  for case in "moved:from the pin along the edge" "buffered:load capture_bad_buffer (sg13g2_buf_1) on the capture net"; do \
	    name=$${case%%:*}; expected=$${case#*:}; \
	    if DB=$(CAPTURE_BAD)/$$name.odb CAPTURE_LIST=$(CAPTURE_LIST) REPORT_FILE=$(CAPTURE_BAD)/$$name.rpt \
	      $(call lay_out,scripts/capture_check.tcl) > $(CAPTURE_BAD)/$$name.log 2>&1; then \
	      echo "$$name: the check passed"; failed=1; \
	    elif grep -qF "$$expected" $(CAPTURE_BAD)/$$name.rpt; then \
	      echo "$$name: $$(grep -m1 -F "$$expected" $(CAPTURE_BAD)/$$name.rpt)"; \
	    else echo "$$name: not the expected failure"; tail -3 $(CAPTURE_BAD)/$$name.log; failed=1; fi; \
	  done; \
	  [ $$failed = 0 ] || { echo "capture-check-bad: FAIL"; exit 1; }; \
	  echo "capture-check-bad: PASS, the check refused both faulty copies"
