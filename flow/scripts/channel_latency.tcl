# ---------------------------------------------------------------------------
# channel_latency.tcl  Clock pin to sink latency at one corner
# ---------------------------------------------------------------------------

# One corner per session, like the timing views, so that the early and late
# arrivals below belong to that corner alone
set build_dir    $::env(BUILD_DIR)
set platform_dir $::env(PLATFORM_DIR)
set corner       $::env(LATENCY_CORNER)
set lib_dir      $platform_dir/lib/NLDM
set tag          [dict get {slow SS fast FF typical TT} $corner]

suppress_message STA 1212

foreach vt {LVT RVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                 OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib
                 SIMPLE_%s_%s_nldm_211120.lib.gz} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt $tag]
  }
}
foreach name {fakeram_256x128 fakeregfile_64x64 fakeregfile_128x64} {
  read_liberty $lib_dir/$name.lib
}

read_db $build_dir/final.odb
read_spef $build_dir/rfe_channel.spef
set ::clock_tree_built 1
read_sdc constraints/rfe_channel_func.sdc
set_propagated_clock [all_clocks]
report_wns > /dev/null

# ---- Sinks ----------------------------------------------------------------

# Every flop and SRAM clock pin in the clk domain, at its active edge. The
# early arrival gives the minimum and the late one the maximum, both with
# the 5% derates of the constraints.
set period      [get_property [get_clocks clk] period]
set flop_pins   [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "is_clock"]
set sram_pins   [get_pins -of_objects [get_cells -filter "ref_name =~ fake*"] -filter "name =~ *clk"]

set count    0
set early    {}
set late     {}
set extremes {}
foreach pin [concat $flop_pins $sram_pins] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  set edge [expr {[string match SDFL* $cell] || [string match DFFL* $cell] ? "fall" : "rise"}]
  set shift [expr {$edge eq "fall" ? $period / 2.0 : 0.0}]
  set minimum [expr {[get_property $pin arrival_min_$edge] - $shift}]
  set maximum [expr {[get_property $pin arrival_max_$edge] - $shift}]
  lappend early [list $minimum [get_full_name $pin]]
  lappend late  [list $maximum [get_full_name $pin]]
  incr count
}
set first [lindex [lsort -real -index 0 $early] 0]
set last  [lindex [lsort -real -decreasing -index 0 $late] 0]

set sram_late {}
foreach pin $sram_pins {
  lappend sram_late [get_property $pin arrival_max_rise]
}

# ---- Record ---------------------------------------------------------------

set out [open $build_dir/clock_latency_$corner.txt w]
puts $out [format "%-8s %6d sinks  min %6.1f ps  max %6.1f ps  spread %5.1f ps  SRAM %6.1f to %6.1f ps" \
             $corner $count [lindex $first 0] [lindex $last 0] \
             [expr {[lindex $last 0] - [lindex $first 0]}] \
             [tcl::mathfunc::min {*}$sram_late] [tcl::mathfunc::max {*}$sram_late]]
puts $out "         earliest [lindex $first 1]"
puts $out "         latest   [lindex $last 1]"
close $out
