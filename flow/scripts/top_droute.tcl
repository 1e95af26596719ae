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

# TOP_DROUTE_END_ITER, when set, ends the route after the pass of that
# number, counting from 0 (with 1 the router ran passes 0 and 1), so that a
# complete if unclean layout comes in bounded time. Run 10's route on six
# threads had not finished its first pass after 60 minutes.
set route_args {}
if {[info exists ::env(TOP_DROUTE_END_ITER)] && $::env(TOP_DROUTE_END_ITER) ne ""} {
  lappend route_args -droute_end_iter $::env(TOP_DROUTE_END_ITER)
}
detailed_route -output_drc $report_dir/6_route_drc.rpt -drc_report_iter_step 5 -verbose 1 {*}$route_args

# The routed database is kept before filler, so that a failed filler step
# does not cost the route
write_db $build_dir/6_route_nofill.odb

# ---- Filler ---------------------------------------------------------------

# Fillers of all three Vt flavors, as in the partition: with LVT fillers
# alone, run 10 stopped here with DPL-0050 (no fillers for RVTN) after its
# two route passes, and the route was lost.
filler_placement [concat {*}[lmap vt {L R SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
global_connect

write_db $build_dir/6_route.odb
