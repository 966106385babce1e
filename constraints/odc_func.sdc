# ============================================================================
# odc_func.sdc : functional mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# The speed grade's constraints set both bounds before reading this file
if {![info exists core_period_ns]}  { set core_period_ns  7.2338 }
if {![info exists crossing_max_ns]} { set crossing_max_ns 7.2 }

create_clock -name core_clk -period $core_period_ns [get_ports core_clk]
create_clock -name cfg_clk  -period 40.0   [get_ports cfg_clk]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------
# Scan and reset bypass are off in mission mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] odc_common.sdc]

# ----------------------------------------------------------------------------
# Crossings between core_clk and cfg_clk
# ----------------------------------------------------------------------------
# Only the four-phase handshake crosses: request and acknowledge levels through
# two-stage synchronizers, address, data and read data held stable while their
# qualifier is high. The bound keeps the held words ahead of the synchronized
# qualifier; hold is meaningless between asynchronous clocks.
set_max_delay $crossing_max_ns -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_max_delay $crossing_max_ns -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------
# Reset pins are asserted asynchronously and released through synchronizers
# of each domain; only the synchronizers see the pins in this mode.
set reset_inputs [get_ports {core_rst_n cfg_rst_n}]
set_max_delay $crossing_max_ns -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
# scan_in reaches only scan-data pins, which scan_en holds off here
set scan_inputs [get_ports scan_in*]
set_input_delay {*}$core_outside -max 2.9 $scan_inputs
set_input_delay {*}$core_outside -min 0.0 $scan_inputs

# The last flop of each chain also drives scan_out, so it keeps a budget here
set scan_outputs [get_ports scan_out*]
set_output_delay {*}$core_outside -max 3.3 $scan_outputs
set_output_delay {*}$core_outside -min 0.0 $scan_outputs

# ----------------------------------------------------------------------------
# Memory test enables
# ----------------------------------------------------------------------------
# A_BIST_EN and B_BIST_EN of the memories have no timing check in their
# Liberty views, because the macro takes them as quasi-static, so no path
# ends there and no constraint can reach them. The test sequencer changes
# them only after a cycle with both of the port's enables low and waits a
# cycle before the next access, so a change has a whole core_clk period to
# settle; an assertion in each memory wrapper checks that rule in every run.
