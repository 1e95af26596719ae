# ---------------------------------------------------------------------------
# rfe_channel.toml  Sign-off configuration of the partition
# ---------------------------------------------------------------------------

include = "signoff/rfe_channel.limits.toml"
design  = "designs/rfe_channel.json"

# A scratch build can be judged with -D build=build/NAME
[vars]
build = "build/rfe_channel"

[files]
synth = "$build/1_synth.v"
odb   = "$build/final.odb"
gds   = "$build/final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/rfe_channel_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rfe_channel_shift.sdc"]

# Memories
[[macro]]
name  = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after placement; the RTL ties scan_out low"

# Port budgets of the partition
# The pin-registered ports leave 750 ps of the cycle to the top's side and
# 250 ps to the pin register, so one budget holds in all eight placements.
[[timing.port]]
name     = ["rst", "cmd_*", "smp_*", "rd_valid", "rd_addr*", "rd_half"]
modes    = ["func"]
input_ns = [0.0, 0.75]
driver   = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name      = ["mag_*", "rd_data*"]
modes     = ["func"]
output_ns = [0.0, 0.75]
load_ff   = 10

# The ring ports are timed directly at 100 MHz
[[timing.port]]
name      = ["ring_shift", "ring_update", "ring_in", "ring_out"]
modes     = ["func"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

# ring_rst also feeds the clk-side synchronizer, whose crossing must fit
# 1.0 ns through both levels, in either mode
[[timing.port]]
name     = "ring_rst"
modes    = ["func", "shift"]
input_ns = [0.0, 0.5]
driver   = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name    = "*"
modes   = ["func"]
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Clock-domain crossings (specification section 6)
[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.request_q", "u_ring_node.acknowledge_q"]
reason = "ring request and acknowledge toggles, two stages each"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.shift_q", "u_ring_node.reg_wdata"]
to     = ["u_ring_node.reg_wdata", "u_ring_node.reg_addr", "u_ring_node.reg_write", "u_ring_node.shift_q"]
reason = "ring command and response, held stable while the request or acknowledge toggle crosses"

[[crossing]]
scheme = "reset"
from   = ["ring_rst"]
to     = ["u_ring_rst_sync.stage1_q"]
reason = "ring_clk reset from the top, synchronized into clk for the handshake"
