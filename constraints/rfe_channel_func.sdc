# ---------------------------------------------------------------------------
# rfe_channel_func.sdc  Partition constraints, functional mode
# ---------------------------------------------------------------------------

# ---- Clocks ---------------------------------------------------------------

create_clock -name clk      -period 1000  [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ---- On-chip variation ----------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM views exist at the typical corner only, so they get twice the derate
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ---- Mode -----------------------------------------------------------------

# Scan shift is off in the functional mode
set_case_analysis 0 [get_ports scan_en]

# ---- Port environment -----------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_reference  [at_mean_arrival clk]
set ring_reference [at_mean_arrival ring_clk]

# ---- clk: pin-registered ports --------------------------------------------

# The rst, cmd_, smp_, rd_ inputs and the mag_, rd_data outputs meet a
# register at the pin. Inside, a path is the port buffer, under 20 um of wire
# and the register's setup or clock-to-output, about 120 ps at SS. With 30 ps
# of uncertainty and up to 50 ps between a port register and the mean arrival,
# 250 ps is kept inside and 750 ps is left to the top.
set pin_inputs  [get_ports {rst cmd_* smp_* rd_valid rd_addr* rd_half}]
set pin_outputs [get_ports {mag_* rd_data*}]

set_input_delay  {*}$clk_reference -max 750 $pin_inputs
set_input_delay  {*}$clk_reference -min 0   $pin_inputs
set_output_delay {*}$clk_reference -max 750 $pin_outputs
set_output_delay {*}$clk_reference -min 0   $pin_outputs

# ---- clk: scan ports ------------------------------------------------------

# The last scan chain holds the ring_clk flops and is timed with the ring ports
set ring_chain [expr {[llength [get_ports scan_in*]] - 1}]
set scan_inputs  {}
set scan_outputs {}
for {set chain 0} {$chain < $ring_chain} {incr chain} {
  lappend scan_inputs  [get_ports "scan_in\[$chain\]"]
  lappend scan_outputs [get_ports "scan_out\[$chain\]"]
}

set_input_delay  {*}$clk_reference -max 500 $scan_inputs
set_input_delay  {*}$clk_reference -min 0   $scan_inputs
set_output_delay {*}$clk_reference -max 500 $scan_outputs
set_output_delay {*}$clk_reference -min 0   $scan_outputs

# ---- ring_clk: configuration ring -----------------------------------------

set ring_inputs  [get_ports [list ring_shift ring_update ring_in "scan_in\[$ring_chain\]"]]
set ring_outputs [get_ports [list ring_out "scan_out\[$ring_chain\]"]]

set_input_delay  {*}$ring_reference -max 4500 $ring_inputs
set_input_delay  {*}$ring_reference -min 0    $ring_inputs
set_output_delay {*}$ring_reference -max 4500 $ring_outputs
set_output_delay {*}$ring_reference -min 0    $ring_outputs

# ring_rst also feeds the clk synchronizer of the handshake, and that crossing
# is bounded to one core cycle through both levels. The top's reset register
# gets 500 ps of it and the partition the rest.
set_input_delay  {*}$ring_reference -max 500  [get_ports ring_rst]
set_input_delay  {*}$ring_reference -min 0    [get_ports ring_rst]

# ---- Scan ports -----------------------------------------------------------

# Scan data are ignored while scan_en is low, and the chains of falling-edge SRAM input registers start and end half a cycle from the ports
set_false_path -setup -from [get_ports scan_in*]
# Scan data are ignored while scan_en is low, and the chains of falling-edge SRAM input registers start and end half a cycle from the ports
set_false_path -setup -to [get_ports scan_out*]

# ---- Crossings between ring_clk and clk -----------------------------------

# Ring handshake into clk: the request is synchronized and qualifies a stable command, so one core cycle bounds it
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# The ring handshake into clk has no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# Ring handshake back to ring_clk: the acknowledge is synchronized and qualifies a stable response, so one core cycle bounds it
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# The ring handshake back to ring_clk has no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
