# ============================================================================
# odc_shift.sdc : scan shift mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# The tester drives both clock pins from one 25 MHz source during shift, so
# the two clocks are timed together here.
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name cfg_clk  -period 40.0 [get_ports cfg_clk]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------
# Shift with the reset synchronizers bypassed and both resets released
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports core_rst_n]
set_case_analysis 1 [get_ports cfg_rst_n]

source [file join [file dirname [info script]] odc_common.sdc]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
set scan_inputs [get_ports scan_in*]
set_input_delay {*}$core_outside -max 10.0 $scan_inputs
set_input_delay {*}$core_outside -min 0.0  $scan_inputs

set scan_outputs [get_ports scan_out*]
set_output_delay {*}$core_outside -max 10.0 $scan_outputs
set_output_delay {*}$core_outside -min 0.0  $scan_outputs
