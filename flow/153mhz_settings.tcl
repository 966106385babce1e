# ============================================================================
# 153mhz_settings.tcl : flow settings of the 153.6 MHz speed grade
# ============================================================================
# Read after flow/settings.tcl when the grade is built

# The configuration register's revision code is a second set of tie pairs
set revision_codes {u_regs.u_rev u_regs.g_config.u_rev}
