# ---------------------------------------------------------------------------
# rfe_top_func.sdc  Top-level constraints, functional mode
# ---------------------------------------------------------------------------

# ---- Clocks ---------------------------------------------------------------

create_clock -name clk        -period 1000  [get_ports clk]
create_clock -name lane_a_clk -period 5000  [get_ports lane_a_clk]
create_clock -name lane_b_clk -period 5000  [get_ports lane_b_clk]
create_clock -name ring_clk   -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ---- On-chip variation ----------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs sit inside the partitions and appear here only in a flat netlist.
# Their views exist at the typical corner only, so they get twice the derate.
set sram_cells [get_lib_cells -quiet {*/fakeram_256x128 */fakeregfile_64x64 */fakeregfile_128x64}]
if {[llength $sram_cells]} {
  set_timing_derate -early 0.90 -cell_delay $sram_cells
  set_timing_derate -late  1.10 -cell_delay $sram_cells
}

# ---- Mode -----------------------------------------------------------------

# Scan shift is off in the functional mode
set_case_analysis 0 [get_ports scan_en]

# ---- Port environment -----------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_reference    [at_mean_arrival clk]
set lane_a_reference [at_mean_arrival lane_a_clk]
set lane_b_reference [at_mean_arrival lane_b_clk]
set ring_reference   [at_mean_arrival ring_clk]

# ---- West edge: capture lanes ---------------------------------------------

set lane_a_inputs [get_ports {lane_a_data* lane_a_valid* lane_a_chirp* lane_a_frame*}]
set lane_b_inputs [get_ports {lane_b_data* lane_b_valid* lane_b_chirp* lane_b_frame*}]

set_input_delay {*}$lane_a_reference -max 2000 $lane_a_inputs
set_input_delay {*}$lane_a_reference -min 0    $lane_a_inputs
set_input_delay {*}$lane_b_reference -max 2000 $lane_b_inputs
set_input_delay {*}$lane_b_reference -min 0    $lane_b_inputs

# ---- East edge: output bus ------------------------------------------------

set_input_delay  {*}$clk_reference -max 650 [get_ports out_ready]
set_input_delay  {*}$clk_reference -min 0   [get_ports out_ready]
set_output_delay {*}$clk_reference -max 650 [get_ports {out_data* out_range* out_doppler* out_tx* out_last out_valid}]
set_output_delay {*}$clk_reference -min 0   [get_ports {out_data* out_range* out_doppler* out_tx* out_last out_valid}]

# ---- North edge: ring and scan --------------------------------------------

set_input_delay  {*}$ring_reference -max 4500 [get_ports {ring_shift ring_update ring_in}]
set_input_delay  {*}$ring_reference -min 0    [get_ports {ring_shift ring_update ring_in}]
set_output_delay {*}$ring_reference -max 4500 [get_ports ring_out]
set_output_delay {*}$ring_reference -min 0    [get_ports ring_out]

# Scan data carry no function here. Their pins are at the north edge center,
# about 250 um from the farthest chain head, so half the cycle is given to
# each side.
# Each scan port is timed against the clock of its chain. The place stage
# (flow/scripts/top_place.tcl) gives the top's own chains 0 to 31 to the
# clock domains in name order: chains 25 to 27 hold lane_a_clk flops, 28 to
# 30 lane_b_clk flops and 31 the ring_clk flops. Partition p's chains are
# 32 + 22p to 53 + 22p, and its own stitch (flow/scripts/channel_stitch.tcl)
# puts its ring_clk flops on its last chain. Every other chain is on clk.
set scan_lane_a [list 25 26 27]
set scan_lane_b [list 28 29 30]
set scan_ring   [concat 31 [lmap p {0 1 2 3 4 5 6 7} { expr {53 + 22 * $p} }]]
proc scan_ports {name indices} {
  get_ports [lmap index $indices { format "%s\[%d\]" $name $index }]
}
set scan_clk [lmap index [lsort -integer [lmap port [get_ports scan_in*] {
  regsub {.*\[([0-9]+)\]$} [get_full_name $port] {\1}
}]] { expr {$index in [concat $scan_lane_a $scan_lane_b $scan_ring] ? [continue] : $index} }]

foreach {reference indices} [list $clk_reference $scan_clk $lane_a_reference $scan_lane_a \
                                  $lane_b_reference $scan_lane_b $ring_reference $scan_ring] {
  set_input_delay  {*}$reference -max 500 [scan_ports scan_in  $indices]
  set_input_delay  {*}$reference -min 0   [scan_ports scan_in  $indices]
  set_output_delay {*}$reference -max 500 [scan_ports scan_out $indices]
  set_output_delay {*}$reference -min 0   [scan_ports scan_out $indices]
}

# Scan data are ignored while scan_en is low, and the partitions' chains of falling-edge SRAM input registers start and end half a cycle from the ports
set_false_path -setup -from [get_ports scan_in*]
# Scan data are ignored while scan_en is low, and the partitions' chains of falling-edge SRAM input registers start and end half a cycle from the ports
set_false_path -setup -to [get_ports scan_out*]

# ---- Raw resets -----------------------------------------------------------

# rst_n is asynchronous and reaches only two-stage synchronizers, so it is bounded without a hold check
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
# rst_n has no hold relation to any clock
set_false_path -hold -from [get_ports rst_n]
# lane_a_rst_n is asynchronous and reaches only two-stage synchronizers, so it is bounded without a hold check
set_max_delay 1000 -ignore_clock_latency -from [get_ports lane_a_rst_n]
# lane_a_rst_n has no hold relation to any clock
set_false_path -hold -from [get_ports lane_a_rst_n]
# lane_b_rst_n is asynchronous and reaches only two-stage synchronizers, so it is bounded without a hold check
set_max_delay 1000 -ignore_clock_latency -from [get_ports lane_b_rst_n]
# lane_b_rst_n has no hold relation to any clock
set_false_path -hold -from [get_ports lane_b_rst_n]
# ring_rst_n is asynchronous and reaches only two-stage synchronizers, so it is bounded without a hold check
set_max_delay 1000 -ignore_clock_latency -from [get_ports ring_rst_n]
# ring_rst_n has no hold relation to any clock
set_false_path -hold -from [get_ports ring_rst_n]

# ---- Crossings: lane FIFOs ------------------------------------------------

# Lane A write side into clk: Gray write pointer and reset handshake are synchronized, FIFO words are qualified by the pointer
set_max_delay 1000 -ignore_clock_latency -from [get_clocks lane_a_clk] -to [get_clocks clk]
# Lane A into clk has no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks lane_a_clk] -to [get_clocks clk]
# clk into lane A write side: Gray read pointer and reset handshake are synchronized
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks lane_a_clk]
# clk into lane A has no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks lane_a_clk]
# Lane B write side into clk: Gray write pointer and reset handshake are synchronized, FIFO words are qualified by the pointer
set_max_delay 1000 -ignore_clock_latency -from [get_clocks lane_b_clk] -to [get_clocks clk]
# Lane B into clk has no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks lane_b_clk] -to [get_clocks clk]
# clk into lane B write side: Gray read pointer and reset handshake are synchronized
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks lane_b_clk]
# clk into lane B has no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks lane_b_clk]

# ---- Crossings: configuration ring ----------------------------------------

# Ring handshake into clk: the request is synchronized and qualifies a stable command, so one core cycle bounds it
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# The ring handshake into clk has no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# Ring handshake back to ring_clk: the acknowledge is synchronized and qualifies a stable response, so one core cycle bounds it
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# The ring handshake back to ring_clk has no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
