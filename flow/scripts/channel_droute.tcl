# ---------------------------------------------------------------------------
# channel_droute.tcl  Detailed routing of rfe_channel
# ---------------------------------------------------------------------------

set build_dir    $::env(BUILD_DIR)
set platform_dir $::env(PLATFORM_DIR)
set report_dir   $build_dir/reports
file mkdir $report_dir

source [file dirname [info script]]/channel_libs.tcl

read_db $build_dir/7_groute.odb

# Routed on M2 to M5 only, as the partition's layer plan states; the router
# takes the layers from set_routing_layers
set_routing_layers -signal M2-M5 -clock M4-M5

# CHANNEL_DROUTE_END_ITER, when set, ends the route after the pass of that
# number, counting from 0. Run R1 reached its last 8 violations at pass 7 and
# then ran to pass 60 without clearing one, for about 50 minutes.
set route_args {}
if {[info exists ::env(CHANNEL_DROUTE_END_ITER)] && $::env(CHANNEL_DROUTE_END_ITER) ne ""} {
  lappend route_args -droute_end_iter $::env(CHANNEL_DROUTE_END_ITER)
}
detailed_route \
  -output_drc $report_dir/7_route_drc.rpt \
  -drc_report_iter_step 5 \
  -verbose 1 {*}$route_args

write_db $build_dir/7_route.odb
