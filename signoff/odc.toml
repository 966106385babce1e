# ============================================================================
# odc.toml : sign-off configuration of the odc block
# ============================================================================

include = "signoff/odc.limits.toml"
design  = "design.json"
patience = 3

# The idle-power run sets these with -D, see runs/ and scripts/idle_ratio.py
[vars]
workload   = "test=workload"
power_from = "steady_start_ns"
power_to   = "steady_end_ns"

[files]
synth = "build/odc/synth/odc.v"
def   = "build/odc/final/odc.def"
gds   = "build/odc/final/odc.gds"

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
# Power: the sustained workload's steady state
# ----------------------------------------------------------------------------
[power]
workload = "$workload"
from_ns  = "$power_from"
to_ns    = "$power_to"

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
