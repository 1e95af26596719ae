# ---------------------------------------------------------------------------
# rfe_top.toml  Sign-off configuration of the top level
# ---------------------------------------------------------------------------

include  = "signoff/rfe_top.limits.toml"
design   = "designs/rfe_top.json"
patience = 4

[files]
synth = "build/rfe_top/synth.v"
odb   = "build/rfe_top/final.odb"
gds   = "build/rfe_top/final.gds"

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
lef  = "build/rfe_channel/rfe_channel.lef"
gds  = "build/rfe_channel/final.gds"
lib  = { slow = "build/rfe_channel/rfe_channel_slow.lib", fast = "build/rfe_channel/rfe_channel_fast.lib", typical = "build/rfe_channel/rfe_channel_typical.lib" }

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
