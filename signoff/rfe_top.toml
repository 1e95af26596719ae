# ---------------------------------------------------------------------------
# rfe_top.toml  Sign-off configuration of the top level
# ---------------------------------------------------------------------------

include  = ["signoff/rfe_top.limits.toml", "signoff/rfe_top_bumps.toml"]
design   = "designs/rfe_top.json"
patience = 4

# The flow's build folders, which -D top_build=... and -D channel_views=...
# move (CI times the top against the placed partition's early views)
[vars]
top_build     = "build/rfe_top"
channel_views = "build/rfe_channel"

[files]
synth = "$top_build/1_synth.v"
odb   = "$top_build/final.odb"
gds   = "$top_build/final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/rfe_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rfe_top_shift.sdc"]

# Partition
[[macro]]
name = "rfe_channel"
lef  = "$channel_views/rfe_channel.lef"
gds  = "build/rfe_channel/final.gds"
lib  = { slow = "$channel_views/rfe_channel_slow.lib", fast = "$channel_views/rfe_channel_fast.lib", typical = "$channel_views/rfe_channel_typical.lib" }

# Memories inside the partition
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

# Port budgets beyond the locked ones
# Scan ports in the functional mode, where scan_en holds the scan inputs off
# every functional path
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]

# Drive and load of every port in both modes
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Clock-domain crossings (specification section 6)
# Synthesis merges the top Gray bit of each pointer with its binary twin, so
# the binary pointers appear as sources too.
[[crossing]]
scheme = "synchroniser"
from   = ["u_lane_front.g_lane_a[*].u_fifo.write_gray_q", "u_lane_front.g_lane_a[*].u_fifo.write_bin_q",
          "u_lane_front.g_lane_a[*].u_fifo.read_gray_q", "u_lane_front.g_lane_a[*].u_fifo.read_bin_q",
          "u_lane_front.g_lane_b[*].u_fifo.write_gray_q", "u_lane_front.g_lane_b[*].u_fifo.write_bin_q",
          "u_lane_front.g_lane_b[*].u_fifo.read_gray_q", "u_lane_front.g_lane_b[*].u_fifo.read_bin_q"]
reason = "lane FIFO pointers in Gray code, two stages per bit"

[[crossing]]
scheme = "synchroniser"
from   = ["u_lane_front.g_lane_a[*].u_fifo.overflow_toggle_q", "u_lane_front.g_lane_b[*].u_fifo.overflow_toggle_q"]
reason = "lane overflow toggle, two stages, change detected in clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_top_regs.u_ring_node.request_q", "u_top_regs.u_ring_node.acknowledge_q"]
reason = "ring request and acknowledge toggles, two stages each"

[[crossing]]
scheme = "qualified"
from   = ["u_lane_front.g_lane_a[*].u_fifo.g_entry[*].entry_q", "u_lane_front.g_lane_b[*].u_fifo.g_entry[*].entry_q"]
to     = ["u_lane_front.g_lane_a[*].u_fifo.head_data", "u_lane_front.g_lane_a[*].u_fifo.head_chirp",
          "u_lane_front.g_lane_a[*].u_fifo.head_frame", "u_lane_front.g_lane_b[*].u_fifo.head_data",
          "u_lane_front.g_lane_b[*].u_fifo.head_chirp", "u_lane_front.g_lane_b[*].u_fifo.head_frame"]
reason = "lane FIFO words, read only behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from   = ["u_top_regs.u_ring_node.shift_q", "u_top_regs.u_ring_node.reg_wdata"]
to     = ["u_top_regs.u_ring_node.reg_wdata", "u_top_regs.u_ring_node.reg_addr",
          "u_top_regs.u_ring_node.reg_write", "u_top_regs.u_ring_node.shift_q"]
reason = "ring command and response, held stable while the request or acknowledge toggle crosses"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_reset_ctrl.u_core_clk.stage1_q", "u_reset_ctrl.u_core_lane_a.stage1_q",
          "u_reset_ctrl.u_core_lane_b.stage1_q", "u_reset_ctrl.u_core_ring.stage1_q"]
reason = "core reset, synchronized into clk and each domain that shares a crossing with it"

[[crossing]]
scheme = "reset"
from   = ["lane_a_rst_n"]
to     = ["u_reset_ctrl.u_lane_a_clk.stage1_q", "u_reset_ctrl.u_lane_a_lane_a.stage1_q"]
reason = "lane A reset, synchronized into lane_a_clk and clk"

[[crossing]]
scheme = "reset"
from   = ["lane_b_rst_n"]
to     = ["u_reset_ctrl.u_lane_b_clk.stage1_q", "u_reset_ctrl.u_lane_b_lane_b.stage1_q"]
reason = "lane B reset, synchronized into lane_b_clk and clk"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_reset_ctrl.u_ring_clk.stage1_q", "u_reset_ctrl.u_ring_ring.stage1_q"]
reason = "ring reset, synchronized into ring_clk and clk"

# The partition's ring_rst pin feeds its ring_clk registers and its own clk
# synchronizer, which the partition's sign-off checks
[[crossing]]
scheme = "other"
from   = ["u_reset_ctrl.u_ring_ring.stage2_q", "u_reset_ctrl.u_core_ring.stage2_q", "u_reset_ctrl.ring_hold_q"]
to     = ["u_channel*.ring_rst"]
reason = "ring_clk reset of the partitions, synchronized into clk inside each partition"

# Scan data in the functional mode
[[crossing]]
scheme = "static"
from   = ["scan_in"]
reason = "scan inputs are ignored while scan_en is held low"
