# ---------------------------------------------------------------------------
# channel_route.tcl  Global routing and repair of rfe_channel
# ---------------------------------------------------------------------------

set build_dir    $::env(BUILD_DIR)
set platform_dir $::env(PLATFORM_DIR)
set report_dir   $build_dir/reports
file mkdir $report_dir

source [file dirname [info script]]/channel_libs.tcl
source [file dirname [info script]]/channel_regions.tcl

read_db $build_dir/6_cts.odb

set_dont_use {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*}

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# ---- Global route ---------------------------------------------------------

# The first detailed route (one adjustment of 0.25 on M2 to M5) gave most of
# its guides to M2 and M3 (134,245 and 78,905 against 14,634 on M4) and
# ended its first pass with 15,464 violations, 8,450 of them on M2 at cell
# pins. M2 and M3 now keep more of their tracks for pin access: on that
# run's tree database the global route then put 15% less wire on M2, with
# no overflow.
set_routing_layers -signal M2-M5 -clock M4-M5
set_global_routing_layer_adjustment M2 0.40
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M5 0.25

global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $report_dir/7_global_route_congestion.rpt

# ---- Repair on global-route parasitics ------------------------------------

estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin 10
join_channel_regions
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/7_global_route_repair.rpt
global_connect

estimate_parasitics -global_routing
report_tns                   > $report_dir/7_global_route_timing.rpt
report_wns                   >> $report_dir/7_global_route_timing.rpt
report_worst_slack -max      >> $report_dir/7_global_route_timing.rpt
report_worst_slack -min      >> $report_dir/7_global_route_timing.rpt
foreach corner {slow fast} {
  set report $report_dir/7_global_route_timing_$corner.rpt
  report_checks -path_delay max -scenes $corner -fields {slew cap fanout} -digits 1 > $report
  report_checks -path_delay min -scenes $corner -fields {slew cap fanout} -digits 1 >> $report
}

# ---- Antennas -------------------------------------------------------------

# The ASAP7 technology LEF has no antenna rules and the kit no diode cell, so
# the check runs only to show that nothing is judged.
check_antennas -report_file $report_dir/7_antennas.rpt

# The guides are kept in the database for the detailed route stage
write_db $build_dir/7_groute.odb
