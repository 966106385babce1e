# ============================================================================
# tools.mk : tool commands of the odc flow
# ============================================================================
# The flow's Makefile calls these by function, so that a change of tools is
# confined to this folder.

THREADS := 8

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# $(call synthesize,OUT_DIR,REPORT_DIR,SDC,SOURCE_LIST,LANES)
synthesize = TMPDIR=/tmp gatesyn tools/synth.tcl out=$(1) reports=$(2) sdc=$(3) sources=$(4) lanes=$(5)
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
