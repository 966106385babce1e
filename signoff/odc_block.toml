# ============================================================================
# odc_block.toml : sign-off settings of both configurations of odc
# ============================================================================
# The reference configuration (odc.toml), the 64-word strip derivative
# (odc_strip64.toml) and the 153.6 MHz grade (odc_153mhz.toml) share the
# modes, ports, scan, structure and crossings. Each names its own functional
# constraints as func_sdc.

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["$func_sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/odc_shift.sdc"]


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
