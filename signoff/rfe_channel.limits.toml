# rfe_channel: one receive channel, placed eight times under rfe_top
kind = "block"
kit  = "asap7"

# Ceiling: twice the estimate of 29,000 cells per partition
cells = 58000

[limits]
# The 2% static drop per rail is shared: 0.5% in the partition, 1.5% at the top
ir_drop_pct = 0.5

[routing]
top_layer = "M5"

[power]
macro_mw.fakeram_256x128    = 2.5
macro_mw.fakeregfile_64x64  = 1.5
macro_mw.fakeregfile_128x64 = 1.5

[timing]
max_delay_ns = 1.0

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "ring_clk"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]
