# ---------------------------------------------------------------------------
# rfe_channel.toml  Sign-off configuration of the partition
# ---------------------------------------------------------------------------

include = "signoff/rfe_channel.limits.toml"
design  = "designs/rfe_channel.json"

[files]
synth = "build/rfe_channel/synth.v"
odb   = "build/rfe_channel/final.odb"
gds   = "build/rfe_channel/final.gds"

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
