# rfe_top: lane deskew, lockstep control, band decision and read-out over eight rfe_channel partitions
kind = "block"
kit  = "asap7"

# Ceiling: twice the estimate of 17,000 cells at the top level
cells = 34000

[limits]
# The 2% static drop per rail is shared: 0.5% in each partition, 1.5% at the top
ir_drop_pct = 1.5

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 1.0

# Clocks
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = ["lane_a_clk", "lane_b_clk"]
modes          = ["func"]
period_ns      = 5.0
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

# West edge: capture lanes on the PHY word clocks
[[timing.port]]
name     = ["lane_a_*", "lane_b_*"]
modes    = ["func"]
input_ns = [0.0, 2.0]

# East edge: output bus and its ready
[[timing.port]]
name      = "out_*"
modes     = ["func"]
input_ns  = [0.0, 0.65]
output_ns = [0.0, 0.65]

# North edge: configuration ring
[[timing.port]]
name      = "ring_*"
modes     = ["func"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]

# Scan shift at 100 MHz, every port
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]

# Throughput: Doppler pass and read-out end within 17,000 cycles of the last chirp
[[goal]]
figure = "bench_readout_cycles"
max    = 17000
