# ============================================================================
# tools.mk : tool commands of the odc flow
# ============================================================================
# The flow's Makefile calls these by function, so that a change of tools is
# confined to this folder.

THREADS := 8

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# $(call synthesize,OUT_DIR,REPORT_DIR,SDC,SOURCE_LIST,LANES,DEFINES)
synthesize = TMPDIR=/tmp gatesyn tools/synth.tcl out=$(1) reports=$(2) sdc=$(3) sources=$(4) lanes=$(5) \
  $(if $(6),defines=$(subst $(eval) ,$(comma),$(strip $(6))))
comma := ,
SYNTHESIS_VERSION := $(shell gatesyn --version 2>/dev/null)

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# $(call lay_out,SCRIPT)
lay_out = laypnr -threads $(THREADS) -no_init -no_splash -exit $(1)
LAYOUT_VERSION := $(shell laypnr --version 2>/dev/null)

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
# The router draws no pictures, so OpenROAD's own viewer renders the DEF.
# $(call draw,SCRIPT)
draw = QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_init -no_splash -exit $(1)

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
SIGNOFF := signoff

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# $(call prove_equal,NETLIST,SYNTHESIS_STAGES,WORK_DIR,SOURCES)
prove_equal = THREADS=$(THREADS) DEFINES="$(DEFINES)" tools/equiv.sh $(1) $(2) $(3) $(4)

# Passes only where the proof ends as not equivalent and names a compare point
# $(call refute_faulty,NETLIST,SYNTHESIS_STAGES,WORK_DIR,SOURCES)
refute_faulty = THREADS=$(THREADS) DEFINES="$(DEFINES)" tools/equiv.sh --expect-fault $(1) $(2) $(3) $(4)

# ----------------------------------------------------------------------------
# Four-state simulation
# ----------------------------------------------------------------------------
# $(call simulate_four_state,FILE_LIST,TOP)
simulate_four_state = poppy sim -f $(1) --top $(2) --seed 1 --threads 2 -nospecify --stop-after-errors 1
