# ============================================================================
# odc.toml : sign-off configuration of the odc block
# ============================================================================

include = ["signoff/odc.limits.toml", "signoff/odc_sources.toml", "signoff/odc_$layout.toml"]
design  = "design.json"
patience = 3

# The released layout is the full flow's (odc_flow.toml); -D layout=eco
# judges release 1.1, the ECO on release 1.0 (odc_eco.toml). The idle-power
# run sets the workload with -D, see scripts/idle_ratio.py.
[vars]
layout       = "flow"
power_corner = "typ_1p20V_25C"   # make power-corners sets the slow and fast ones
workload   = "test=workload"
power_from = "steady_start_ns"
power_to   = "steady_end_ns"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/odc_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/odc_shift.sdc"]

# ----------------------------------------------------------------------------
# Static drop
# ----------------------------------------------------------------------------
# odc_sources.toml feeds the grid where the chip's TopMetal2 straps cross the
# block's TopMetal1 pins. The block's own budget is 1% of the 3% per rail,
# which the run record compares.

# ----------------------------------------------------------------------------
# Power: the sustained workload's steady state
# ----------------------------------------------------------------------------
[power]
corner   = "$power_corner"
workload = "$workload"
from_ns  = "$power_from"
to_ns    = "$power_to"

# Release 1.2 draws at least 10% less than release 1.1's 20.74 mW (run r15)
# in this same check
[[goal]]
figure = "power_mw"
max    = 18.67

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added by the flow after the floorplan"

# ----------------------------------------------------------------------------
# Ports the specification's table leaves out
# ----------------------------------------------------------------------------
# Clock, reset and test-control pins: the same driver as the data ports
[[timing.port]]
name   = "core_clk"
driver = "sg13g2_buf_4"

[[timing.port]]
name   = "cfg_clk"
driver = "sg13g2_buf_4"

[[timing.port]]
name   = "*_rst_n"
driver = "sg13g2_buf_4"

[[timing.port]]
name   = "scan_en"
driver = "sg13g2_buf_4"

[[timing.port]]
name   = "test_mode"
driver = "sg13g2_buf_4"

# Scan data in mission mode: timed at the west-edge budget
[[timing.port]]
name     = "scan_in*"
modes    = ["func"]
input_ns = [0.0, 2.9]
driver   = "sg13g2_buf_4"
load_ff  = 20

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 3.3]
driver    = "sg13g2_buf_4"
load_ff   = 20

# Scan shift at 25 MHz: the tester's budget on the scan pins
[[timing.port]]
name     = "scan_in*"
modes    = ["shift"]
input_ns = [0.0, 10.0]
driver   = "sg13g2_buf_4"
load_ff  = 20

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.0, 10.0]
driver    = "sg13g2_buf_4"
load_ff   = 20

# Mission ports during shift keep their mission budgets
[[timing.port]]
name     = "tx_in_*"
modes    = ["shift"]
input_ns = [0.0, 2.9]
driver   = "sg13g2_buf_4"
load_ff  = 20

[[timing.port]]
name      = "tx_out_*"
modes     = ["shift"]
output_ns = [0.0, 3.6]
driver    = "sg13g2_buf_4"
load_ff   = 50

[[timing.port]]
name     = "res_in_*"
modes    = ["shift"]
input_ns = [0.0, 2.9]
driver   = "sg13g2_buf_4"
load_ff  = 20

[[timing.port]]
name      = "gain_*"
modes     = ["shift"]
output_ns = [0.0, 3.3]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name      = "reg_*"
modes     = ["shift"]
input_ns  = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver    = "sg13g2_buf_4"
load_ff   = 20

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latch where the scan chain passes from the cfg_clk flops to the core_clk flops"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_port.req_level", "u_regs.ack_level"]
reason = "four-phase handshake: request and acknowledge levels, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_port.we_hold", "u_reg_port.addr_hold", "u_reg_port.wdata_hold", "u_regs.rdata_hold"]
reason = "held stable while the synchronized request or acknowledge that qualifies them is high"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "cfg_rst_n"]
modes  = ["func"]
reason = "asynchronous resets, asserted at once and released through a synchronizer in each domain"

# ----------------------------------------------------------------------------
# Register comparison with the RTL
# ----------------------------------------------------------------------------
# The four copies of each are clones on purpose (fan-out to the lane groups),
# and the RTL reader flattens their two-dimensional names, so the comparison
# cannot pair each copy with its group. What they feed rests on the random
# runs; the equivalence tool proves the whole final netlist equal to the RTL.
[[retimed]]
registers = ["u_corr.res_sum_copy_q", "u_corr.res_diff_copy_q", "u_corr.window_first_copy_q", "u_corr.window_select_copy_q"]
reason    = "per-group clone registers for fan-out, not paired one to one by name after flattening"
