# Reuss-ODC detector and gain-margin controller: limits of the 153.6 MHz speed grade
kind = "block"
kit = "ihp-sg13g2"
cells = 64000                     # ceiling: twice the estimate of 32,000 placed cells

# Setup at slow, hold at slow and fast, power at typical
[[corner]]
name = "slow_1p08V_125C"

[[corner]]
name = "typ_1p20V_25C"

[[corner]]
name = "fast_1p32V_m40C"

[limits]
ir_drop_pct = 3                   # static drop on each rail

[routing]
top_layer = "Metal5"              # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"    # grid on Metal5 and TopMetal1; TopMetal2 stays with the chip

[timing]
max_delay_ns = 6.5                # crossings between cfg_clk and core_clk, and asynchronous resets

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 6.5104                # 153.6 MHz, ten cycles a sample at 15.36 MS/s
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 40.0                  # 25 MHz, asynchronous
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 40.0                  # scan shift at 25 MHz
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "cfg_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

# West edge: transmit in from the relay filter
[[timing.port]]
name = "tx_in_*"
modes = ["func"]
input_ns = [0.0, 2.9]
driver = "sg13g2_buf_4"
load_ff = 20

# East edge: transmit out to the upsampler across the die
[[timing.port]]
name = "tx_out_*"
modes = ["func"]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_4"
load_ff = 50

# South edge: residual from the echo canceller
[[timing.port]]
name = "res_in_*"
modes = ["func"]
input_ns = [0.0, 2.9]
driver = "sg13g2_buf_4"
load_ff = 20

# North edge: gain word to the gain stage
[[timing.port]]
name = "gain_*"
modes = ["func"]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 20

# North edge: register port on cfg_clk
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 20

# Sustained workload: one 64-point frame every 640 cycles (4.167 us)
[[goal]]
figure = "bench_frame_interval_cycles"
max = 640

# Last sample of a frame to the gain word (2.60 us, within 2.9 us)
[[goal]]
figure = "bench_max_gain_latency_cycles"
max = 400

# Outline of the specification; the grade keeps release 1.4's die of
# 1,611,142 um2 and its pins
[[goal]]
figure = "die_area_um2"
max = 1620000
