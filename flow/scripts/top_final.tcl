# ---------------------------------------------------------------------------
# top_final.tcl  Final database, netlist, parasitics and reports of rfe_top
# ---------------------------------------------------------------------------

set build_dir  $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir

source [file dirname [info script]]/top_libs.tcl
source [file dirname [info script]]/top_clock.tcl

read_db $build_dir/6_route.odb
restrict_cells

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# ===========================================================================
# Hand-off files
# ===========================================================================

# An instance that shares its name with a net (the tree stage names a tap
# buffer and its output net alike) makes a SPEF reader take the net's
# internal nodes (NAME:1) for pins of the instance, which it cannot find:
# the flat estimate of run 10 left 62 nets without parasitics so. Such
# instances get a suffix.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[$block findNet [$inst getName]] ne "NULL"} {
    puts "Renamed [$inst getName] to [$inst getName]_buffer"
    $inst rename [$inst getName]_buffer
  }
}

# Extraction drops the router's patches, so the database and the DEF are
# written first.
write_db      $build_dir/final.odb
write_def     $build_dir/final.def
write_verilog $build_dir/final.v

# The kit has one set of extraction rules, so both corners get the same
# parasitics. M8 and M9 carry no resistance in the platform.
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner {slow fast} {
  write_spef $build_dir/final_$corner.spef
}
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/final_$corner.spef
}

# ===========================================================================
# Reports
# ===========================================================================

write_clock_report $report_dir/7_final_clock.rpt

set timing_report $report_dir/7_final_timing.rpt
report_tns -digits 1                                                 > $timing_report
report_wns -digits 1                                                 >> $timing_report
report_worst_slack -max -digits 1                                    >> $timing_report
report_worst_slack -min -digits 1                                    >> $timing_report
foreach corner {slow fast} {
  report_checks -path_delay min_max -corner $corner -format summary -digits 1 >> $timing_report
}
report_checks -path_delay max -group_path_count 10 -fields {fanout} -digits 1 >> $timing_report
report_checks -path_delay min -group_path_count 10 -digits 1         >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/7_final_electrical.rpt

tee -quiet -file $report_dir/7_final_area.rpt {report_design_area}
