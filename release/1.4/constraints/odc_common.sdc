# ============================================================================
# odc_common.sdc : ports, budgets and crossings shared by both modes
# ============================================================================
# Sourced by odc_func.sdc and odc_shift.sdc after each has created its clocks
# and set its case analysis.

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clock quality
# ----------------------------------------------------------------------------
set_clock_uncertainty -setup 0.22 [get_clocks {core_clk cfg_clk}]
set_clock_uncertainty -hold  0.05 [get_clocks {core_clk cfg_clk}]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set port_driver sg13g2_buf_4

set_driving_cell -lib_cell $port_driver [all_inputs]
set_load 0.020 [all_outputs]
set_load 0.050 [get_ports {tx_out_i* tx_out_q* tx_out_valid}]

# ----------------------------------------------------------------------------
# core_clk interfaces
# ----------------------------------------------------------------------------
set core_outside [at_mean_arrival core_clk]

# West: transmit in from the relay filter
set west_inputs [get_ports {tx_in_i* tx_in_q* tx_in_valid tx_in_slot}]
set_input_delay {*}$core_outside -max 2.9 $west_inputs
set_input_delay {*}$core_outside -min 0.0 $west_inputs

# South: residual from the echo canceller
set south_inputs [get_ports {res_in_i* res_in_q* res_in_valid}]
set_input_delay {*}$core_outside -max 2.9 $south_inputs
set_input_delay {*}$core_outside -min 0.0 $south_inputs

# East: transmit out to the upsampler
set east_outputs [get_ports {tx_out_i* tx_out_q* tx_out_valid}]
set_output_delay {*}$core_outside -max 3.6 $east_outputs
set_output_delay {*}$core_outside -min 0.0 $east_outputs

# North: gain word to the gain stage
set gain_outputs [get_ports {gain_word* gain_load}]
set_output_delay {*}$core_outside -max 3.3 $gain_outputs
set_output_delay {*}$core_outside -min 0.0 $gain_outputs

# ----------------------------------------------------------------------------
# cfg_clk interface
# ----------------------------------------------------------------------------
set cfg_outside [at_mean_arrival cfg_clk]

set reg_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay {*}$cfg_outside -max 20.0 $reg_inputs
set_input_delay {*}$cfg_outside -min 0.0  $reg_inputs

set reg_outputs [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$cfg_outside -max 20.0 $reg_outputs
set_output_delay {*}$cfg_outside -min 0.0  $reg_outputs
