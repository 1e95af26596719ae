# ---------------------------------------------------------------------------
# top_cts.tcl  Clock trunk, H-tree, tap trees and repair for rfe_top
# ---------------------------------------------------------------------------

set build_dir  $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir

source [file dirname [info script]]/top_libs.tcl
source [file dirname [info script]]/top_clock.tcl

read_db $build_dir/4_place.odb
restrict_cells
read_sdc $::env(SDC_FILE)

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# The placement fences served global placement only. check_placement cannot
# read them on the split rows of this floorplan, and clock buffers that join
# no group would be pushed out of them.
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# ===========================================================================
# Trunk and H-tree
# ===========================================================================

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A tree buffer at x y (database units) on the input net, with a new clock
# net on its output
proc tree_buffer {name master x y input} {
  global db block
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

set trunk_master BUFx12f_ASAP7_75t_SL
set clock_port   [$block findBTerm clk]
set clock_net    [$clock_port getNet]

# ---- Geometry -------------------------------------------------------------

# Column x of each partition clock pin, west to east, and the spine between
# the two rows
set channels {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rfe_channel"} {
    lappend channels $inst
  }
}

set spine_y0 0
set spine_y1 [[$block getDieArea] yMax]
foreach inst $channels {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set spine_y0 [expr {max($spine_y0, [$box yMax])}]
  } else {
    set spine_y1 [expr {min($spine_y1, [$box yMin])}]
  }
  lassign [center [[$inst findITerm clk] getBBox]] pin_x pin_y
  lappend column_insts($pin_x) $inst
}
set column_x [lsort -integer [array names column_insts]]
if {[llength $column_x] != 4} {
  error "partition clock pins fall on [llength $column_x] columns, expected 4"
}

set spine_y    [expr {($spine_y0 + $spine_y1) / 2}]
set tree_x     [expr {([lindex $column_x 0] + [lindex $column_x 1] + [lindex $column_x 2] + [lindex $column_x 3]) / 4}]
set west_arm_x [expr {([lindex $column_x 0] + [lindex $column_x 1]) / 2}]
set east_arm_x [expr {([lindex $column_x 2] + [lindex $column_x 3]) / 2}]

# Root buffer in the north margin under the clk pin
lassign [center [$clock_port getBBox]] clk_x clk_y
set north_row_y1 [[$block getCoreArea] yMax]
foreach inst $channels {
  if {[$inst getOrient] ne "MX"} {
    set north_row_top [[$inst getBBox] yMax]
  }
}
set root_y [expr {($north_row_top + $north_row_y1) / 2}]

puts [format "Tree: clk pin %.2f, spine center %.2f %.2f, arms %.2f %.2f, columns %s um" \
        [expr {$clk_x / double($dbu)}] [expr {$tree_x / double($dbu)}] [expr {$spine_y / double($dbu)}] \
        [expr {$west_arm_x / double($dbu)}] [expr {$east_arm_x / double($dbu)}] \
        [lmap x $column_x {format %.2f [expr {$x / double($dbu)}]}]]

# ---- Buffers --------------------------------------------------------------

# The clk port drives only the root buffer. Every other load moves to the
# leaves or the taps below.
set top_sinks {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    $iterm disconnect
  } else {
    lappend top_sinks $iterm
    $iterm disconnect
  }
}

set trunk_net [tree_buffer clk_trunk_root $trunk_master $clk_x $root_y $clock_net]
set spine_net [tree_buffer clk_trunk_spine $trunk_master $tree_x $spine_y $trunk_net]

# Each half of the H-tree has a mid-arm buffer halfway to its arm node, so
# that no net carries more than 260 um of wire.
set arm_net(west) [tree_buffer clk_htree_mid_west $trunk_master [expr {($tree_x + $west_arm_x) / 2}] $spine_y $spine_net]
set arm_net(east) [tree_buffer clk_htree_mid_east $trunk_master [expr {($tree_x + $east_arm_x) / 2}] $spine_y $spine_net]
set node_net(west) [tree_buffer clk_htree_arm_west $trunk_master $west_arm_x $spine_y $arm_net(west)]
set node_net(east) [tree_buffer clk_htree_arm_east $trunk_master $east_arm_x $spine_y $arm_net(east)]

# One leaf buffer per column on the spine center line, 20 um from the clock
# pins of the partition above and the one below
set column 0
foreach x $column_x {
  set side [expr {$column < 2 ? "west" : "east"}]
  set leaf_net($column) [tree_buffer clk_htree_leaf_$column $trunk_master $x $spine_y $node_net($side)]
  foreach inst $column_insts($x) {
    [$inst findITerm clk] connect $leaf_net($column)
  }
  incr column
}

# ---- Taps -----------------------------------------------------------------

# The top's own sinks join the taps of the nearest column. Plain registers,
# narrow clock gates and wide clock gates get separate taps, because a gated
# register comes a gate and a subtree later, and the subtree of a wide gate
# is one level deeper.
set tap_master BUFx4f_ASAP7_75t_L
set wide_gate  64

proc column_of {x} {
  global column_x
  set best 0
  for {set column 1} {$column < 4} {incr column} {
    if {abs($x - [lindex $column_x $column]) < abs($x - [lindex $column_x $best])} {
      set best $column
    }
  }
  return $best
}

set tap_nets {}
foreach iterm $top_sinks {
  set inst [$iterm getInst]
  lassign [center [$inst getBBox]] x y
  set column [column_of $x]
  set kind flop
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gated [expr {[[[$inst findITerm GCLK] getNet] getITermCount] - 1}]
    set kind [expr {$gated > $wide_gate ? "wide_gate" : "gate"}]
  }
  set key ${column}_$kind
  if {![info exists tap_net($key)]} {
    set tap_net($key) [tree_buffer clk_tap_$key $tap_master [lindex $column_x $column] $spine_y $leaf_net($column)]
    lappend tap_nets $tap_net($key)
  }
  $iterm connect $tap_net($key)
}

foreach key [lsort [array names tap_net]] {
  puts [format "Tap %-12s %5d sinks" $key [expr {[$tap_net($key) getITermCount] - 1}]]
}

# Hand-built buffers are legalized now and then held in place
detailed_placement
foreach inst [$block getInsts] {
  if {[string match clk_trunk_* [$inst getName]] || [string match clk_htree_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# ---- Non-default rule -----------------------------------------------------

create_ndr -name clock_trunk -spacing *2 -width *2
foreach net [list $trunk_net $spine_net $arm_net(west) $arm_net(east) $node_net(west) $node_net(east)] {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# ===========================================================================
# Tap trees, lane clocks and ring clock
# ===========================================================================

# Every gated clock net needs its own entry, or its registers get no tree
set gated_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gated_nets [[$inst findITerm GCLK] getNet]
  }
}

set tree_roots [concat $tap_nets $gated_nets]
foreach port {lane_a_clk lane_b_clk ring_clk} {
  lappend tree_roots [[$block findBTerm $port] getNet]
}

clock_tree_synthesis \
  -clk_nets [join [lmap net $tree_roots {$net getName}] " "] \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -root_buf BUFx12f_ASAP7_75t_L \
  -sink_clustering_enable \
  -dont_use_dummy_load \
  -apply_ndr none

# ---- Partition ring clock pins --------------------------------------------

# The tree builder serves up to four partition ring_clk pins from one
# buffer across the row. Each pin gets a buffer of its own beside it, and the
# long wires above get repeaters. clk is taken out of the session for that
# repair, because it would buffer the hand-built trunk again and stops on it.
foreach inst $channels {
  set name [$inst getName]
  lassign [center [[$inst findITerm ring_clk] getBBox]] x y
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins [get_pins $name/ring_clk] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name ring_clk_pin_$name -net_name ring_clk_pin_$name
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
delete_clock [get_clocks clk]
repair_clock_nets -max_wire_length 100
read_sdc $::env(SDC_FILE)

detailed_placement

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ===========================================================================
# Balance
# ===========================================================================

foreach key [array names tap_net] {
  set tap_registers($key) [registers_below $tap_net($key)]
}

# The top's registers must arrive with the partitions' mean sink, which is
# the partition pin plus the latency inside. Each tap is padded with
# buffers at its root: one first, to measure what a buffer adds there, then
# as many as the remaining gap needs.
set pad_master BUFx4f_ASAP7_75t_L
set pad_count  0

proc pad_tap {key count} {
  global tap_net pad_master pad_count dbu
  set driver   [[$tap_net($key) getFirstOutput] getInst]
  set location [list [expr {[[$driver getBBox] xMin] / double($dbu)}] [expr {[[$driver getBBox] yMin] / double($dbu)}]]
  for {set step 0} {$step < $count} {incr step} {
    insert_buffer -buffer_cell $pad_master -net [$tap_net($key) getName] -location $location \
      -buffer_name clk_pad_${key}_$pad_count -net_name clk_pad_${key}_$pad_count
    incr pad_count
  }
}

set target [expr {[mean_arrival [partition_pins] slow] + $partition_latency(slow)}]
foreach key [array names tap_net] {
  set before($key) [mean_arrival $tap_registers($key) slow]
  pad_tap $key 1
}
estimate_parasitics -placement

foreach key [lsort [array names tap_net]] {
  set after  [mean_arrival $tap_registers($key) slow]
  set step   [expr {$after - $before($key)}]
  set needed [expr {max(0, round(($target - $after) / $step))}]
  puts [format "Tap %-12s %6.1f ps, one pad adds %5.1f, %2d more for %6.1f" $key $after $step $needed $target]
  pad_tap $key $needed
}

detailed_placement
estimate_parasitics -placement
write_clock_report $report_dir/5_cts_clock_tree.rpt
write_db $build_dir/5_1_tree.odb

# ===========================================================================
# Timing repair
# ===========================================================================

# The constraints are read again so that the port delays count from the
# registers' mean clock arrival. scan_en is freed as in placement, so that
# the shift paths get hold repair.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

repair_timing -setup -skip_last_gasp -max_iterations 60 -verbose

# The resizer keeps adding buffers on a few scan inputs without moving
# their slack, until it stops at its buffer limit (RSZ-0060). It is held to
# 3% of the cells, and whatever it leaves gets a buffer on its own pin.
# Setup violations are not allowed: with them, the resizer put two hold
# buffers (57 ps) on out_ready ahead of its fanout, so that the east port's
# clock-gate enables missed setup by 29.5 ps, where only the flops behind
# them needed the delay.
catch {repair_timing -hold -hold_margin 10 -max_buffer_percent 3 -verbose}

set hold_master BUFx2_ASAP7_75t_L
set hold_count  0
for {set round 0} {$round < 3} {incr round} {
  set ends [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 -slack_max 0]
  puts "Hold round $round: [llength $ends] endpoints below zero"
  foreach path_end $ends {
    set pin [$path_end pin]
    if {[get_full_name [$pin instance]] eq ""} continue
    set inst [sta::sta_to_db_inst [$pin instance]]
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell $hold_master -load_pins [list $pin] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name hold_pad_$hold_count -net_name hold_pad_$hold_count
    incr hold_count
  }
  estimate_parasitics -placement
}

detailed_placement
estimate_parasitics -placement

write_db $build_dir/5_cts.odb

# ===========================================================================
# Reports
# ===========================================================================

write_clock_report $report_dir/5_cts_clock.rpt

set timing_report $report_dir/5_cts_timing.rpt
report_tns -digits 1                                                 > $timing_report
report_wns -digits 1                                                 >> $timing_report
report_worst_slack -max -digits 1                                    >> $timing_report
report_worst_slack -min -digits 1                                    >> $timing_report
foreach corner {slow fast} {
  report_checks -path_delay min_max -corner $corner -format summary -digits 1 >> $timing_report
}
report_checks -path_delay max -group_path_count 10 -fields {fanout} -digits 1 >> $timing_report
report_checks -path_delay min -group_path_count 10 -digits 1         >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/5_cts_electrical.rpt
tee -quiet -file $report_dir/5_cts_area.rpt {report_design_area}
