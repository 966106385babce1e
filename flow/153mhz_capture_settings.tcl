# ============================================================================
# 153mhz_capture_settings.tcl : grade trial with capture registers at the pins
# ============================================================================
# Read after flow/settings.tcl in place of 153mhz_settings.tcl, for the
# trial of the memory reads' closure in the flow alone

set revision_codes {u_regs.u_rev u_regs.g_config.u_rev}

# Every memory output bit's nearest register against its pin, unbuffered
set capture_at_pins 1

# Memory clock pins up to two buffer stages nearer the root than their leaf
set macro_clock_advance 2
