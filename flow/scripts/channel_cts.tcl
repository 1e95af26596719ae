# ---------------------------------------------------------------------------
# channel_cts.tcl  Clock tree and post-tree repair for rfe_channel
# ---------------------------------------------------------------------------

set build_dir    $::env(BUILD_DIR)
set platform_dir $::env(PLATFORM_DIR)
set report_dir   $build_dir/reports
file mkdir $report_dir

source [file dirname [info script]]/channel_libs.tcl
source [file dirname [info script]]/channel_regions.tcl

read_db $build_dir/5_place.odb
read_sdc $::env(SDC_FILE)

set_dont_use {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*}

# The platform's clock wire estimate is 51 ohm/um, M5 has 19
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M5 -clock M4-M5

set block [ord::get_db_block]

# ---- SRAM clock pins ------------------------------------------------------

# The tree builder would give the SRAMs a macro tree of their own, which
# arrives well before the flops. Each SRAM clock pin is taken off the net
# here and joined after the tree to the leaf net of the nearest flop on the
# same clock, which is one of its own input registers.
set sram_partner {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach clock_pin [$inst getITerms] {
    if {![regexp {^[rw]?clk$} [[$clock_pin getMTerm] getName]]} continue
    set clock_net [$clock_pin getNet]
    lassign [$clock_pin getAvgXY] ok pin_x pin_y

    set nearest  ""
    set distance inf
    foreach iterm [$clock_net getITerms] {
      set flop [$iterm getInst]
      if {![string match SDF* [[$flop getMaster] getName]]} continue
      lassign [$flop getLocation] x y
      set span [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$span < $distance} {
        set nearest  $flop
        set distance $span
      }
    }
    lappend sram_partner $clock_pin $nearest
    $clock_pin disconnect
  }
}

# ---- Channel clock nets ---------------------------------------------------

# Left to itself the tree builder centers its H-tree on the bank array and
# puts branch buffers beside the banks, which the router can reach only
# through the band. Each channel's flops get a net of their own instead,
# driven from a buffer in the band under the channel mouth. The builder then
# grows a tree inside each channel and balances the four nets with the rest.
set clock_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set clock_net    [$block findNet clk]
foreach region [$block getRegions] {
  set box    [lindex [$region getBoundaries] 0]
  set name   [$region getName]_clock
  set buffer [odb::dbInst_create $block $clock_buffer ${name}_buffer]
  set branch [odb::dbNet_create $block $name]
  [$buffer findITerm A] connect $clock_net
  [$buffer findITerm Y] connect $branch

  set sinks 0
  foreach inst [[lindex [$region getGroups] 0] getInsts] {
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL" || [$pin getNet] ne $clock_net} continue
    $pin disconnect
    $pin connect $branch
    incr sinks
  }
  $buffer setLocation [expr {([$box xMin] + [$box xMax] - [$clock_buffer getWidth]) / 2}] \
    [expr {[$box yMin] - 2 * [$clock_buffer getHeight]}]
  $buffer setPlacementStatus PLACED
  puts "Channel clock net $name: $sinks flops"
}

# ---- Tree -----------------------------------------------------------------

clock_tree_synthesis \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L} \
  -sink_clustering_enable \
  -repair_clock_nets

foreach {clock_pin flop} $sram_partner {
  $clock_pin connect [[$flop findITerm CLK] getNet]
  puts [format "SRAM %s/%s clocked with %s" [[$clock_pin getInst] getName] \
          [[$clock_pin getMTerm] getName] [$flop getName]]
}

puts "Clock nets spanning channels: [dict size [spanning_nets 1]]"

join_channel_regions
detailed_placement

# ---- Repair after the tree ------------------------------------------------

# The port delays follow the mean clock arrival once the tree is built, so
# the constraints are read again, after the parasitics
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

repair_design
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin 10

join_channel_regions
detailed_placement
check_placement -verbose
global_connect

write_db $build_dir/6_cts.odb

# ---- Timing ---------------------------------------------------------------

estimate_parasitics -placement

report_tns                   > $report_dir/6_cts_timing.rpt
report_wns                   >> $report_dir/6_cts_timing.rpt
report_worst_slack -max      >> $report_dir/6_cts_timing.rpt
report_worst_slack -min      >> $report_dir/6_cts_timing.rpt
foreach corner {slow fast} {
  set report $report_dir/6_cts_timing_$corner.rpt
  report_checks -path_delay max -scenes $corner -fields {slew cap fanout} -digits 1 > $report
  report_checks -path_delay min -scenes $corner -fields {slew cap fanout} -digits 1 >> $report
  report_clock_skew -setup -scenes $corner > $report_dir/6_cts_skew_$corner.rpt
  report_clock_skew -hold -scenes $corner >> $report_dir/6_cts_skew_$corner.rpt
  report_clock_latency -clocks clk -scenes $corner                     > $report_dir/6_cts_latency_$corner.rpt
}

report_check_types -max_slew -max_capacitance -max_fanout -violators   > $report_dir/6_cts_electrical.rpt

report_design_area
report_cell_usage
