# ============================================================================
# mbist.mk : memory self-test runs with injected memory faults
# ============================================================================

MBIST_DIR     ?= $(BUILD)/mbist
MBIST_BAD_DIR := $(BUILD)/mbist_bad
MBIST_SOURCES := verif/odc_sram_fault.sv $(RTL_FILES) verif/odc_mbist_tb.sv
MBIST_SLOTS   ?= 0 1
MBIST_LIMIT_S ?= 300

# File list with the fault models in place of the kit's memory models
# $(call fault_simulation_list,FILE,SOURCES)
fault_simulation_list = $(call simulation_list,$(1),verif/odc_sram_fault.sv $(2)); \
  sed -i '\|$(SRAM_VERILOG)/|d' $(1); \
  ! grep -q 'sg13g2_sram' $(1) || { echo "$(1): a kit memory model is still listed"; exit 1; }

# ============================================================================
# Runs
# ============================================================================
# A fault is KIND MEM ADDR BIT OTHER VALUE PORT, and its expectation MEM
# PORT ADDR BIT PHASE, with "-" for a field that does not apply. OTHER is the
# aggressor of a coupling fault and the second address of an alias. A
# coupling fault is reported at its victim, because only the victim's cell
# holds a wrong value. Aliased words take each other's writes, so the first
# up element that writes ~D reaches the higher address ahead of its read,
# which fails in every bit. A write that ignores its mask shows only in the
# bit-mask pass of its port (phase 2 or 5), and a read fault of port B first
# in March C- on port B (phase 3).
# $(call fault_case,LIST,NAME,FAULT,EXPECTATION)
define fault_case
$(1) += $(2)
MBIST_ARGS_$(2) := $(strip $(call fault_args,$(3)) $(call expect_args,$(4)))
endef

field = $(filter-out -,$(word $(1),$(2)))

fault_args = +fault=$(word 1,$(1)) +fault_mem=$(word 2,$(1)) +fault_addr=$(word 3,$(1)) \
  $(addprefix +fault_bit=,$(call field,4,$(1))) $(addprefix +fault_other=,$(call field,5,$(1))) \
  $(addprefix +fault_value=,$(call field,6,$(1))) $(addprefix +fault_port=,$(call field,7,$(1)))

expect_args = $(if $(filter pass,$(1)),+expect=pass,+expect=fail +expect_mem=$(word 1,$(1)) \
  +expect_port=$(word 2,$(1)) +expect_addr=$(word 3,$(1)) \
  $(if $(filter all,$(word 4,$(1))),+expect_bits=all,+expect_bit=$(word 4,$(1))) \
  $(addprefix +expect_phase=,$(call field,5,$(1))))

# ----------------------------------------------------------------------------
# Faults, each flagged with its memory, port, address and bits
# ----------------------------------------------------------------------------
#                                   name            kind         mem addr bit oth val port   mem port addr bit phase
$(eval $(call fault_case,MBIST_FAULTS,stuck0-m0,    stuck0       0   37   5   -   -   -,     0   A   37   5   0))
$(eval $(call fault_case,MBIST_FAULTS,stuck1-m0,    stuck1       0   200  31  -   -   -,     0   A   200  31  0))
$(eval $(call fault_case,MBIST_FAULTS,no-rise-m0,   no_rise      0   0    0   -   -   -,     0   A   0    0   0))
$(eval $(call fault_case,MBIST_FAULTS,no-fall-m0,   no_fall      0   255  16  -   -   -,     0   A   255  16  0))
$(eval $(call fault_case,MBIST_FAULTS,flip-m0,      couple_flip  0   90   12  91  -   -,     0   A   90   12  0))
$(eval $(call fault_case,MBIST_FAULTS,force-m0,     couple_force 0   140  3   20  1   -,     0   A   140  3   0))
$(eval $(call fault_case,MBIST_FAULTS,alias-m0,     alias        0   8    -   200 -   -,     0   A   200  all 0))
$(eval $(call fault_case,MBIST_FAULTS,mask-m0,      mask         0   64   7   -   -   -,     0   A   64   7   2))

$(eval $(call fault_case,MBIST_FAULTS,stuck0-m1,    stuck0       1   255  31  -   -   -,     1   A   255  31  0))
$(eval $(call fault_case,MBIST_FAULTS,stuck1-m1,    stuck1       1   1    0   -   -   -,     1   A   1    0   0))
$(eval $(call fault_case,MBIST_FAULTS,no-rise-m1,   no_rise      1   128  20  -   -   -,     1   A   128  20  0))
$(eval $(call fault_case,MBIST_FAULTS,no-fall-m1,   no_fall      1   17   9   -   -   -,     1   A   17   9   0))
$(eval $(call fault_case,MBIST_FAULTS,flip-m1,      couple_flip  1   33   30  32  -   -,     1   A   33   30  0))
$(eval $(call fault_case,MBIST_FAULTS,force-m1,     couple_force 1   2    17  250 0   -,     1   A   2    17  0))
$(eval $(call fault_case,MBIST_FAULTS,alias-m1,     alias        1   255  -   0   -   -,     1   A   255  all 0))
$(eval $(call fault_case,MBIST_FAULTS,mask-m1,      mask         1   99   6   -   -   -,     1   A   99   6   2))

ifeq ($(DERIVATIVE),)
$(eval $(call fault_case,MBIST_FAULTS,stuck0-m2,    stuck0       2   12   1   -   -   -,     2   A   12   1   0))
$(eval $(call fault_case,MBIST_FAULTS,stuck1-m2,    stuck1       2   254  28  -   -   -,     2   A   254  28  0))
$(eval $(call fault_case,MBIST_FAULTS,no-rise-m2,   no_rise      2   77   31  -   -   -,     2   A   77   31  0))
$(eval $(call fault_case,MBIST_FAULTS,no-fall-m2,   no_fall      2   0    14  -   -   -,     2   A   0    14  0))
$(eval $(call fault_case,MBIST_FAULTS,flip-m2,      couple_flip  2   5    8   250 -   -,     2   A   5    8   0))
$(eval $(call fault_case,MBIST_FAULTS,force-m2,     couple_force 2   250  21  5   1   -,     2   A   250  21  0))
$(eval $(call fault_case,MBIST_FAULTS,alias-m2,     alias        2   64   -   65  -   -,     2   A   65   all 0))
$(eval $(call fault_case,MBIST_FAULTS,mask-m2-a,    mask         2   100  11  -   -   A,     2   A   100  11  2))
$(eval $(call fault_case,MBIST_FAULTS,mask-m2-b,    mask         2   101  10  -   -   B,     2   B   101  10  5))
$(eval $(call fault_case,MBIST_FAULTS,read-m2-a,    port_read    2   30   4   -   1   A,     2   A   30   4   0))
$(eval $(call fault_case,MBIST_FAULTS,read-m2-b,    port_read    2   31   5   -   0   B,     2   B   31   5   3))

$(eval $(call fault_case,MBIST_FAULTS,stuck0-m3,    stuck0       3   255  0   -   -   -,     3   A   255  0   0))
$(eval $(call fault_case,MBIST_FAULTS,stuck1-m3,    stuck1       3   128  15  -   -   -,     3   A   128  15  0))
$(eval $(call fault_case,MBIST_FAULTS,no-rise-m3,   no_rise      3   3    2   -   -   -,     3   A   3    2   0))
$(eval $(call fault_case,MBIST_FAULTS,no-fall-m3,   no_fall      3   200  31  -   -   -,     3   A   200  31  0))
$(eval $(call fault_case,MBIST_FAULTS,flip-m3,      couple_flip  3   200  0   199 -   -,     3   A   200  0   0))
$(eval $(call fault_case,MBIST_FAULTS,force-m3,     couple_force 3   7    31  8   0   -,     3   A   7    31  0))
$(eval $(call fault_case,MBIST_FAULTS,alias-m3,     alias        3   1    -   129 -   -,     3   A   129  all 0))
$(eval $(call fault_case,MBIST_FAULTS,mask-m3-a,    mask         3   255  30  -   -   A,     3   A   255  30  2))
$(eval $(call fault_case,MBIST_FAULTS,mask-m3-b,    mask         3   0    31  -   -   B,     3   B   0    31  5))
$(eval $(call fault_case,MBIST_FAULTS,read-m3-a,    port_read    3   255  31  -   0   A,     3   A   255  31  0))
$(eval $(call fault_case,MBIST_FAULTS,read-m3-b,    port_read    3   0    0   -   1   B,     3   B   0    0   3))
else
# The derivative's strips have no bit mask, and each fault acts on one port
# alone. A fault on port A shows first in March C- on port A (phase 0), and
# one on port B in March C- on port B (phase 3).
#                                   name            kind         mem addr bit oth val port   mem port addr bit phase
$(eval $(call fault_case,MBIST_FAULTS,stuck0-m2-a,  stuck0       2   12   1   -   -   A,     2   A   12   1   0))
$(eval $(call fault_case,MBIST_FAULTS,stuck1-m2-a,  stuck1       2   62   28  -   -   A,     2   A   62   28  0))
$(eval $(call fault_case,MBIST_FAULTS,no-rise-m2-a, no_rise      2   45   31  -   -   A,     2   A   45   31  0))
$(eval $(call fault_case,MBIST_FAULTS,no-fall-m2-a, no_fall      2   0    14  -   -   A,     2   A   0    14  0))
$(eval $(call fault_case,MBIST_FAULTS,flip-m2-a,    couple_flip  2   5    8   60  -   A,     2   A   5    8   0))
$(eval $(call fault_case,MBIST_FAULTS,force-m2-a,   couple_force 2   58   21  5   1   A,     2   A   58   21  0))
$(eval $(call fault_case,MBIST_FAULTS,alias-m2-a,   alias        2   16   -   17  -   A,     2   A   17   all 0))
$(eval $(call fault_case,MBIST_FAULTS,read-m2-a,    port_read    2   30   4   -   1   A,     2   A   30   4   0))
$(eval $(call fault_case,MBIST_FAULTS,stuck0-m2-b,  stuck0       2   13   2   -   -   B,     2   B   13   2   3))
$(eval $(call fault_case,MBIST_FAULTS,stuck1-m2-b,  stuck1       2   63   27  -   -   B,     2   B   63   27  3))
$(eval $(call fault_case,MBIST_FAULTS,no-rise-m2-b, no_rise      2   44   30  -   -   B,     2   B   44   30  3))
$(eval $(call fault_case,MBIST_FAULTS,no-fall-m2-b, no_fall      2   1    15  -   -   B,     2   B   1    15  3))
$(eval $(call fault_case,MBIST_FAULTS,flip-m2-b,    couple_flip  2   6    9   61  -   B,     2   B   6    9   3))
$(eval $(call fault_case,MBIST_FAULTS,force-m2-b,   couple_force 2   57   20  4   0   B,     2   B   57   20  3))
$(eval $(call fault_case,MBIST_FAULTS,alias-m2-b,   alias        2   40   -   20  -   B,     2   B   40   all 3))
$(eval $(call fault_case,MBIST_FAULTS,read-m2-b,    port_read    2   31   5   -   0   B,     2   B   31   5   3))

$(eval $(call fault_case,MBIST_FAULTS,stuck0-m3-a,  stuck0       3   63   0   -   -   A,     3   A   63   0   0))
$(eval $(call fault_case,MBIST_FAULTS,stuck1-m3-a,  stuck1       3   32   15  -   -   A,     3   A   32   15  0))
$(eval $(call fault_case,MBIST_FAULTS,no-rise-m3-a, no_rise      3   3    2   -   -   A,     3   A   3    2   0))
$(eval $(call fault_case,MBIST_FAULTS,no-fall-m3-a, no_fall      3   50   31  -   -   A,     3   A   50   31  0))
$(eval $(call fault_case,MBIST_FAULTS,flip-m3-a,    couple_flip  3   40   0   39  -   A,     3   A   40   0   0))
$(eval $(call fault_case,MBIST_FAULTS,force-m3-a,   couple_force 3   7    31  8   0   A,     3   A   7    31  0))
$(eval $(call fault_case,MBIST_FAULTS,alias-m3-a,   alias        3   1    -   33  -   A,     3   A   33   all 0))
$(eval $(call fault_case,MBIST_FAULTS,read-m3-a,    port_read    3   63   31  -   0   A,     3   A   63   31  0))
$(eval $(call fault_case,MBIST_FAULTS,stuck0-m3-b,  stuck0       3   0    0   -   -   B,     3   B   0    0   3))
$(eval $(call fault_case,MBIST_FAULTS,stuck1-m3-b,  stuck1       3   33   16  -   -   B,     3   B   33   16  3))
$(eval $(call fault_case,MBIST_FAULTS,no-rise-m3-b, no_rise      3   2    3   -   -   B,     3   B   2    3   3))
$(eval $(call fault_case,MBIST_FAULTS,no-fall-m3-b, no_fall      3   51   30  -   -   B,     3   B   51   30  3))
$(eval $(call fault_case,MBIST_FAULTS,flip-m3-b,    couple_flip  3   41   1   40  -   B,     3   B   41   1   3))
$(eval $(call fault_case,MBIST_FAULTS,force-m3-b,   couple_force 3   9    30  10  1   B,     3   B   9    30  3))
$(eval $(call fault_case,MBIST_FAULTS,alias-m3-b,   alias        3   62   -   2   -   B,     3   B   62   all 3))
$(eval $(call fault_case,MBIST_FAULTS,read-m3-b,    port_read    3   0    0   -   1   B,     3   B   0    0   3))
endif

$(eval $(call fault_case,MBIST_FAULTS,stuck0-m4,    stuck0       4   63   63  -   -   -,     4   A   63   63  0))
$(eval $(call fault_case,MBIST_FAULTS,stuck1-m4,    stuck1       4   0    32  -   -   -,     4   A   0    32  0))
$(eval $(call fault_case,MBIST_FAULTS,no-rise-m4,   no_rise      4   31   40  -   -   -,     4   A   31   40  0))
$(eval $(call fault_case,MBIST_FAULTS,no-fall-m4,   no_fall      4   32   1   -   -   -,     4   A   32   1   0))
$(eval $(call fault_case,MBIST_FAULTS,flip-m4,      couple_flip  4   10   50  50  -   -,     4   A   10   50  0))
$(eval $(call fault_case,MBIST_FAULTS,force-m4,     couple_force 4   50   5   10  1   -,     4   A   50   5   0))
$(eval $(call fault_case,MBIST_FAULTS,alias-m4,     alias        4   20   -   40  -   -,     4   A   40   all 0))
$(eval $(call fault_case,MBIST_FAULTS,mask-m4,      mask         4   7    33  -   -   -,     4   A   7    33  2))

# ----------------------------------------------------------------------------
# Fault-free runs
# ----------------------------------------------------------------------------
# Besides the plain test: register reads, CTRL writes and a second start
# during the test, and a start refused while growth_en is set (extras), a
# core reset 2 ns after an edge in mid-test followed by a full test, and two
# selections, one of which leaves the faulty memory untested
MBIST_FREE := none extras reset select-avg select-strip1
MBIST_ARGS_none          := +fault=none +expect=pass
MBIST_ARGS_extras        := +fault=none +expect=pass +extras
MBIST_ARGS_reset         := +fault=none +expect=pass +reset_after=5000
MBIST_ARGS_select-avg    := +select=16 +fault=stuck1 +fault_mem=2 +fault_addr=12 +fault_bit=1 +expect=pass
MBIST_ARGS_select-strip1 := +select=8 +fault=stuck1 +fault_mem=3 +fault_addr=12 +fault_bit=1 +expect=fail \
                            +expect_mem=3 +expect_port=A +expect_addr=12 +expect_bit=1 +expect_phase=0

# The derivative's resets fall in the strips' own passes as well, after 300
# of the 704 test writes of strip 0's port B (March C- on port B) and after
# 660 of strip 1's (the cross-port pass). Under test_mode every selected
# memory fails, the lowest first, at address 0 on the word that its outputs
# hold from the fault-free test before it, and no memory sees an access.
ifneq ($(DERIVATIVE),)
MBIST_FREE += reset-strip-b reset-cross test-mode-strips test-mode-all
MBIST_ARGS_reset-strip-b    := +fault=none +expect=pass +reset_mem=2 +reset_port=B +reset_writes=300
MBIST_ARGS_reset-cross      := +fault=none +expect=pass +reset_mem=3 +reset_port=B +reset_writes=660
MBIST_ARGS_test-mode-strips := +fault=none +test_mode +select=12 +expect=fail +expect_mems=12 +expect_mem=2 \
                               +expect_port=A +expect_addr=0 +expect_phase=0 +expect_word=aaaaaaaa
MBIST_ARGS_test-mode-all    := +fault=none +test_mode +select=31 +expect=fail +expect_mems=31 +expect_mem=0 \
                               +expect_port=A +expect_addr=0 +expect_phase=0 +expect_word=55555555
endif

# Every fault and fault-free run with the slot low and with it high
MBIST_CASES ?= $(foreach slot,$(MBIST_SLOTS),$(addsuffix -slot$(slot),$(MBIST_FREE) $(MBIST_FAULTS)))

# ----------------------------------------------------------------------------
# Runs that must fail
# ----------------------------------------------------------------------------
# A fault expected as fault-free, at a wrong address, in the wrong one of the
# two totals memories and on the wrong port, a fault-free run expected to
# fail, a test that times out, a fault that no memory can hold, and the
# access monitor on during the test
#                                   name              kind         mem addr bit oth val port   mem port addr bit phase
$(eval $(call fault_case,MBIST_BAD,bad-expect-pass,   stuck1       2   12   1   -   -   -,     pass))
$(eval $(call fault_case,MBIST_BAD,bad-address,       stuck0       0   37   5   -   -   -,     0   A   38   5   0))
$(eval $(call fault_case,MBIST_BAD,bad-memory,        stuck0       1   37   5   -   -   -,     0   A   37   5   0))
$(eval $(call fault_case,MBIST_BAD,bad-port,          port_read    3   31   5   -   0   B,     3   A   31   5   3))
$(eval $(call fault_case,MBIST_BAD,bad-bit,           stuck1       4   0    32  -   -   -,     4   A   0    0   0))
$(eval $(call fault_case,MBIST_BAD,bad-free,          none         0   0    -   -   -   -,     0   A   0    0   0))
$(eval $(call fault_case,MBIST_BAD,bad-unheld,        stuck0       0   37   5   -   -   B,     pass))
MBIST_BAD += bad-timeout bad-monitor
MBIST_ARGS_bad-timeout := +fault=none +expect=pass +timeout_us=20
MBIST_ARGS_bad-monitor := +fault=none +expect=pass +no_memory_access

# The derivative's strips also refuse a masked bit and an address beyond
# 63, a test under test_mode expected to pass fails, and so does a reset
# after the last test write of a strip port
ifneq ($(DERIVATIVE),)
$(eval $(call fault_case,MBIST_BAD,bad-strip-mask,    mask         2   10   3   -   -   A,     2   A   10   3   2))
$(eval $(call fault_case,MBIST_BAD,bad-strip-address, stuck0       3   64   0   -   -   A,     3   A   64   0   0))
$(eval $(call fault_case,MBIST_BAD,bad-strip-phase,   stuck1       2   63   27  -   -   B,     2   B   63   27  4))
MBIST_BAD += bad-test-mode bad-reset-late
MBIST_ARGS_bad-test-mode  := +fault=none +test_mode +select=12 +expect=pass
MBIST_ARGS_bad-reset-late := +fault=none +expect=pass +reset_mem=2 +reset_port=B +reset_writes=704 +timeout_us=100
endif
MBIST_BAD_CASES := $(addsuffix -slot0,$(MBIST_BAD))

# ============================================================================
# Targets
# ============================================================================
.PHONY: mbist-faults mbist-faults-bad mbist-list

$(MBIST_DIR)/files.f: $(MBIST_SOURCES) verif/mbist.mk
	@mkdir -p $(MBIST_DIR)
	@$(call fault_simulation_list,$@,$(RTL_FILES) verif/odc_mbist_tb.sv)

# One line a run. The line reads FAIL where the simulator stops early, exits
# with an error or runs past its time limit, whatever the testbench printed.
$(MBIST_DIR)/%.line: $(MBIST_DIR)/files.f FORCE
	@case_name=$*; slot=$${case_name##*-slot}; base=$${case_name%-slot*}; log=$(MBIST_DIR)/$*.log; \
	  rm -f $@; \
	  timeout $(MBIST_LIMIT_S) $(call simulate_four_state,$<,odc_mbist_tb) --threads 1 $(CADENCE_ARGS) \
	    $(MBIST_ARGS_$(patsubst %-slot0,%,$(patsubst %-slot1,%,$*))) +case=$$base +slot=$$slot \
	    > $$log 2>&1 && status=0 || status=$$?; \
	  line=$$(grep -m1 '^MBIST ' $$log || true); \
	  if [ -z "$$line" ]; then \
	    line="MBIST $$base slot $$slot: no result line, exit $$status: $$(grep -m1 -i -E 'error|fatal' $$log | cut -c1-160) | FAIL"; \
	  elif [ $$status -ne 0 ]; then \
	    line="$${line% | PASS} | FAIL: simulator exit $$status: $$(grep -m1 -i -E 'error|fatal' $$log | cut -c1-160)"; \
	  fi; \
	  echo "$$line" | tee $@

mbist-list:
	@$(foreach case,$(MBIST_CASES),echo "$(case): $(MBIST_ARGS_$(patsubst %-slot0,%,$(patsubst %-slot1,%,$(case))))";)

# Every run as expected, or the target fails
mbist-faults: $(addprefix $(MBIST_DIR)/,$(addsuffix .line,$(MBIST_CASES)))
	@mkdir -p $(MBIST_DIR)
	@cat /dev/null $^ > $(MBIST_DIR)/summary.txt
	@runs=$$(wc -l < $(MBIST_DIR)/summary.txt); \
	  good=$$(grep -c -E '\| PASS$$' $(MBIST_DIR)/summary.txt || true); \
	  echo ""; echo "Memory self-test summary"; \
	  grep -v -E '\| PASS$$' $(MBIST_DIR)/summary.txt || true; \
	  echo "mbist-faults: $$good passed, $$(( runs - good )) failed"; \
	  if [ "$$runs" -gt 0 ] && [ "$$runs" -eq $(words $(MBIST_CASES)) ] && [ "$$good" -eq "$$runs" ]; then \
	    echo "MBIST FAULTS PASS"; else echo "MBIST FAULTS FAIL"; exit 1; fi

# The same target on runs that must each fail
mbist-faults-bad:
	@rm -rf $(MBIST_BAD_DIR) && mkdir -p $(MBIST_BAD_DIR)
	@! $(MAKE) --no-print-directory mbist-faults MBIST_DIR=$(MBIST_BAD_DIR) MBIST_CASES="$(MBIST_BAD_CASES)" \
	  > $(MBIST_BAD_DIR)/make.log 2>&1 || { echo "mbist-faults-bad: the target passed"; exit 1; }
	@! grep -q '^MBIST FAULTS PASS' $(MBIST_BAD_DIR)/make.log || { echo "mbist-faults-bad: PASS line"; exit 1; }
	@for case in $(MBIST_BAD_CASES); do \
	  grep -q -E '\| FAIL' $(MBIST_BAD_DIR)/$$case.line \
	    || { echo "mbist-faults-bad: $$case did not fail"; exit 1; }; \
	  cat $(MBIST_BAD_DIR)/$$case.line; done
	@echo "mbist-faults-bad: all $(words $(MBIST_BAD_CASES)) runs failed as they must"

# ============================================================================
# Scan shift with no memory access
# ============================================================================
# The fault models watch every memory pin set through the shift. Without a
# chain report only that is checked, as on a netlist before layout, and the
# pass line says so.
SCAN_NETLIST ?= $(FINAL)/odc.v
SCAN_CHAINS  ?= $(STITCH_REPORT)
SCAN_DIR      = $(BUILD)/scan_quiet$(SCAN_TAG)
SCAN_TAG     ?=
SCAN_ARGS    ?=

.PHONY: scan-quiet scan-quiet-bad

scan-quiet: $(SCAN_NETLIST) tb/odc_scan_tb.sv verif/odc_sram_fault.sv
	@mkdir -p $(SCAN_DIR)
	@$(call fault_simulation_list,$(SCAN_DIR)/files.f,$(SCAN_NETLIST) tb/odc_scan_tb.sv)
	@chains=$$(if [ -n "$(SCAN_CHAINS)" ]; then \
	    awk '$$1 ~ /^[0-9]+$$/ {printf "+chain%s=%s ", $$1, $$2}' $(SCAN_CHAINS); else echo "+memory_only"; fi); \
	  $(call simulate_four_state,$(SCAN_DIR)/files.f,odc_scan_tb) +no_memory_access $$chains $(SCAN_ARGS) \
	    > $(SCAN_DIR)/shift.log 2>&1 || { tail -5 $(SCAN_DIR)/shift.log; echo "scan-quiet: failed"; exit 1; }
	@tail -4 $(SCAN_DIR)/shift.log
	@grep -q -E '^SCAN SHIFT PASS' $(SCAN_DIR)/shift.log || { echo "scan-quiet: no PASS line"; exit 1; }

# Release 1.3's RTL, whose wrappers leave the memory enables to the scan
# flops, must fail at the first memory access
scan-quiet-bad:
	@! $(MAKE) --no-print-directory scan-quiet SCAN_TAG=_bad SCAN_CHAINS= SCAN_ARGS=+no_assertions \
	  SCAN_NETLIST="$(RTL_FILES_1_3)" > $(BUILD)/scan_quiet_bad.log 2>&1 \
	  || { echo "scan-quiet-bad: the shift passed"; exit 1; }
	@grep -m1 -A1 'sram model .*: access with' $(BUILD)/scan_quiet_bad/shift.log \
	  || { echo "scan-quiet-bad: failed without a memory access"; exit 1; }
	@echo "scan-quiet-bad: the shift failed at a memory access, as it must"

# ============================================================================
# Pin checks of the strip model
# ============================================================================
# The 64x32 strip model flags a port that writes and reads at once, and
# enables away from their functional values outside a test. A run within
# the rules must pass and each of two that break one of them must fail.
MBIST_MODEL_DIR := $(BUILD)/mbist_model

.PHONY: mbist-model-bad

mbist-model-bad: verif/odc_sram_fault.sv verif/odc_sram_model_tb.sv
	@mkdir -p $(MBIST_MODEL_DIR)
	@printf '$(CURDIR)/%s\n' verif/odc_sram_fault.sv verif/odc_sram_model_tb.sv > $(MBIST_MODEL_DIR)/files.f
	@$(call simulate_four_state,$(MBIST_MODEL_DIR)/files.f,odc_sram_model_tb) > $(MBIST_MODEL_DIR)/none.log 2>&1 \
	  && grep -q '^SRAM MODEL PASS' $(MBIST_MODEL_DIR)/none.log \
	  || { tail -3 $(MBIST_MODEL_DIR)/none.log; echo "mbist-model-bad: the run within the rules failed"; exit 1; }
	@for violation in both static; do \
	  ! $(call simulate_four_state,$(MBIST_MODEL_DIR)/files.f,odc_sram_model_tb) +violation=$$violation \
	    > $(MBIST_MODEL_DIR)/$$violation.log 2>&1 || { echo "mbist-model-bad: +violation=$$violation passed"; exit 1; }; \
	done
	@grep -m1 'port A: MEN, WEN and REN high together' $(MBIST_MODEL_DIR)/both.log \
	  || { echo "mbist-model-bad: no message for a write and read at once"; exit 1; }
	@grep -m1 'port A: WEN 1 REN 0 outside a test' $(MBIST_MODEL_DIR)/static.log \
	  || { echo "mbist-model-bad: no message for a write on port A outside a test"; exit 1; }
	@echo "mbist-model-bad: the strip model passed the run within the rules and failed both others"

mbist-faults-bad: mbist-model-bad
