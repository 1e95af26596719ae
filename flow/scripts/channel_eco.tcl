# ---------------------------------------------------------------------------
# channel_eco.tcl  Timing and slew repair on the routed rfe_channel
# ---------------------------------------------------------------------------

# Not part of the flow: no make target runs it. Its detailed route reported
# 687,963 violations at 30% of the first pass on R1 and was stopped
# (runs/partition_route.rst, section 8). It reads 7_route.odb and writes
# 7_eco.odb in BUILD_DIR.

# The routed partition of run R1 met neither setup (-48.1 ps, a corner-turn
# read into u_window.input_im_q) nor the data slew limit (393 pins over
# 320 ps, the bank write words) once extracted. This stage repairs both on
# extracted parasitics and routes only what it changed:
#   1. extract the routed database and read the parasitics at both corners,
#   2. repair slew, setup and hold inside an incremental global route,
#   3. legalize, keeping every cell that the repair left alone where it is,
#   4. drop the wires of every net with a new, resized or moved pin, and
#   5. route those nets again in detail.

set build_dir    $::env(BUILD_DIR)
set platform_dir $::env(PLATFORM_DIR)
set report_dir   $build_dir/reports
file mkdir $report_dir

source [file dirname [info script]]/channel_libs.tcl
source [file dirname [info script]]/channel_regions.tcl

read_db $build_dir/7_route.odb

set_dont_use {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*}

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# The resizer sizes new wires from these estimates
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

# ---- Extracted parasitics -------------------------------------------------

proc read_extraction {name} {
  global platform_dir build_dir
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/$name.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/$name.spef
  }
}

read_extraction eco_before
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# ---- What each net connects before the repair ----------------------------

proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    lappend pins [list [$inst getName] [[$inst getMaster] getName] [[$iterm getMTerm] getName] $x $y [$inst getOrient]]
  }
  return [lsort $pins]
}

set signature [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set signature [$net getName] [net_signature $net]
}

# ---- Repair ----------------------------------------------------------------

set master_before [dict create]
foreach inst [$block getInsts] {
  dict set master_before [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental
repair_design
repair_timing -setup -skip_last_gasp -max_iterations 200
repair_timing -hold -hold_margin 5 -max_buffer_percent 1
join_channel_regions

# Cells that the repair left alone stay where they are: only new and resized
# cells move in legalization
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {[dict exists $master_before $name] && [dict get $master_before $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Every net whose cells, pins or positions changed loses its wires
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {[dict exists $signature $name] && [dict get $signature $name] eq [net_signature $net]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "ECO: $rerouted nets to route again"
global_route -end_incremental -congestion_report_file $report_dir/7_eco_congestion.rpt
global_connect

set_routing_layers -signal M2-M5 -clock M4-M5
detailed_route \
  -output_drc $report_dir/7_eco_drc.rpt \
  -verbose 1

write_db $build_dir/7_eco.odb

# ---- Figures on the repaired layout ----------------------------------------

read_extraction eco_after
set report $report_dir/7_eco_timing.rpt
report_tns -digits 1                 > $report
report_wns -digits 1                 >> $report
report_worst_slack -max -digits 1    >> $report
report_worst_slack -min -digits 1    >> $report
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -fields {slew cap fanout} -digits 1 >> $report
  report_checks -path_delay min -scenes $corner -fields {slew cap fanout} -digits 1 >> $report
}
report_check_types -max_slew -max_capacitance -violators > $report_dir/7_eco_electrical.rpt
file delete $build_dir/eco_before.spef $build_dir/eco_after.spef
