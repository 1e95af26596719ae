# ---------------------------------------------------------------------------
# top_route.tcl  Global routing and hold repair of rfe_top
# ---------------------------------------------------------------------------

set build_dir  $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir

source [file dirname [info script]]/top_libs.tcl
source [file dirname [info script]]/top_clock.tcl

read_db $build_dir/5_cts.odb
restrict_cells

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

set block [ord::get_db_block]

# ===========================================================================
# Global route
# ===========================================================================

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

global_route -congestion_iterations 30 \
  -congestion_report_file $report_dir/6_congestion.rpt \
  -verbose

# ---- Repair on routed estimates -------------------------------------------

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair on global-route parasitics, with the new cells routed
# incrementally. Run 10's hold repair here cycled on a scan input at
# -75.2 ps for over 890 iterations without moving it, so it is held to 1% of
# the cells and may stop at that limit (RSZ-0060).
repair_timing -setup -skip_last_gasp -max_iterations 30 -verbose
catch {repair_timing -hold -hold_margin 5 -max_buffer_percent 1 -verbose}
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
write_clock_report $report_dir/6_global_clock.rpt

set timing_report $report_dir/6_global_timing.rpt
report_tns -digits 1                                   > $timing_report
report_wns -digits 1                                   >> $timing_report
report_worst_slack -max -digits 1                      >> $timing_report
report_worst_slack -min -digits 1                      >> $timing_report
report_checks -path_delay max -group_path_count 10 -digits 1 >> $timing_report
report_checks -path_delay min -group_path_count 10 -digits 1 >> $timing_report

# ===========================================================================
# Antennas
# ===========================================================================

# The ASAP7 technology LEF has no antenna rules and the kit no diode, so
# the check runs for the record only.
check_antennas -report_file $report_dir/6_antenna.rpt

# The guides are kept in the database for the detailed route stage
write_db $build_dir/6_groute.odb
