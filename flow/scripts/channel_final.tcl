# ---------------------------------------------------------------------------
# channel_final.tcl  Filler, final database, netlist and parasitics
# ---------------------------------------------------------------------------

set build_dir    $::env(BUILD_DIR)
set platform_dir $::env(PLATFORM_DIR)
set report_dir   $build_dir/reports
file mkdir $report_dir

source [file dirname [info script]]/channel_libs.tcl

read_db $build_dir/7_route.odb

# ---- Filler ---------------------------------------------------------------

# Plain fillers only, since decap cells put in after routing can break
# spacing to the wires. Each Vt flavor needs its own fillers next to it.
filler_placement [concat {*}[lmap vt {L R SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
global_connect
check_placement -verbose

# ---- Outputs --------------------------------------------------------------

# A Verilog netlist cannot hold a cell and a net of one name, which the
# channel clock buffers of earlier tree stages had
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[$block findNet [$inst getName]] ne "NULL"} {
    puts "Renamed [$inst getName] to [$inst getName]_buffer"
    $inst rename [$inst getName]_buffer
  }
}

# The database and DEF are written before extraction, which drops the
# router's patches
write_db      $build_dir/final.odb
write_def     $build_dir/final.def
write_verilog $build_dir/final.v

# The kit has one set of extraction rules, so one SPEF serves every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/rfe_channel.spef

# ---- Timing ---------------------------------------------------------------

foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/rfe_channel.spef
}
set ::clock_tree_built 1
read_sdc constraints/rfe_channel_func.sdc
set_propagated_clock [all_clocks]

report_tns                   > $report_dir/8_final_timing.rpt
report_wns                   >> $report_dir/8_final_timing.rpt
report_worst_slack -max      >> $report_dir/8_final_timing.rpt
report_worst_slack -min      >> $report_dir/8_final_timing.rpt
foreach corner {slow fast} {
  set report $report_dir/8_final_timing_$corner.rpt
  report_checks -path_delay max -scenes $corner -fields {slew cap fanout} -digits 1 > $report
  report_checks -path_delay min -scenes $corner -fields {slew cap fanout} -digits 1 >> $report
  report_clock_skew -setup -scenes $corner > $report_dir/8_final_skew_$corner.rpt
  report_clock_skew -hold -scenes $corner >> $report_dir/8_final_skew_$corner.rpt
  report_clock_latency -clocks clk -scenes $corner                                > $report_dir/8_final_latency_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators              > $report_dir/8_final_electrical.rpt

report_design_area
report_cell_usage
