# ---------------------------------------------------------------------------
# top_route.tcl  Global and detailed routing of rfe_top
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
# Lane FIFO read multiplexers
# ===========================================================================

# The placement fence holds the lane FIFO entries at the west end, and the
# read multiplexers land east of it, so every entry bit (2,176 nets) crosses
# the 40.5 um spine at one x, more than its horizontal tracks hold. Each
# multiplexer level is moved to the mean of its data inputs, level by level
# from the entries, and only the selected words then cross. Select and other
# nets of more than eight pins do not pull.
proc data_inputs_mean {inst} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] || $net eq "NULL" || [$net getITermCount] > 8} continue
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        lassign [[$pin getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

set level_insts {}
foreach inst [$block getInsts] {
  if {[regexp {^u_lane_front/g_lane_[ab]\\\[\d\\\]\.u_fifo/g_entry\\\[\d\\\]\.entry_q} [$inst getName]]} {
    lappend level_insts $inst
  }
}

set moved {}
while {[llength $level_insts]} {
  set next {}
  foreach inst $level_insts {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        set cell   [$load getInst]
        set master [$cell getMaster]
        if {[$load isOutputSignal] || [$master isBlock] || [$master isSequential]} continue
        if {![string match u_lane_front/* [$cell getName]] || [info exists level($cell)]} continue
        set level($cell) 1
        lappend next $cell
      }
    }
  }
  foreach cell $next {
    set target [data_inputs_mean $cell]
    if {[llength $target]} {
      $cell setLocation {*}$target
      lappend moved $cell
    }
  }
  set level_insts $next
}
puts "Lane FIFO read multiplexer cells moved: [llength $moved]"
detailed_placement

# ===========================================================================
# Global route
# ===========================================================================

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

global_route -congestion_iterations 30 \
  -congestion_report_file $report_dir/6_congestion.rpt \
  -verbose

# ---- Hold repair on routed estimates --------------------------------------

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Held to 1% of the cells, because the resizer can loop on a scan input
# until its buffer limit stops the stage (RSZ-0060)
global_route -start_incremental
catch {repair_timing -hold -hold_margin 10 -allow_setup_violations -max_buffer_percent 1 -verbose}
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/6_congestion_repair.rpt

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

# ===========================================================================
# Detailed route
# ===========================================================================

detailed_route -output_drc $report_dir/6_route_drc.rpt -verbose 1

# ---- Filler ---------------------------------------------------------------

filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect

write_db $build_dir/6_route.odb
