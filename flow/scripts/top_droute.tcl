# ---------------------------------------------------------------------------
# top_droute.tcl  Detailed routing and filler of rfe_top
# ---------------------------------------------------------------------------

set build_dir  $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir

source [file dirname [info script]]/top_libs.tcl

read_db $build_dir/6_groute.odb

# Signals on M2 to M7, as the top's layer plan states; the router takes the
# layers from set_routing_layers
set_routing_layers -signal M2-M7 -clock M4-M7

detailed_route -output_drc $report_dir/6_route_drc.rpt -drc_report_iter_step 5 -verbose 1

# ---- Filler ---------------------------------------------------------------

filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect

write_db $build_dir/6_route.odb
