# ---------------------------------------------------------------------------
# top_floorplan.tcl  Die, partition placement, pins and rows for rfe_top
# ---------------------------------------------------------------------------

set build_dir $::env(BUILD_DIR)

source [file dirname [info script]]/top_libs.tcl

# ---- Netlist --------------------------------------------------------------

read_top_lefs
read_verilog $build_dir/1_synth.v
link_design rfe_top
restrict_cells
read_sdc $::env(SDC_FILE)

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ---- Partition size -------------------------------------------------------

set channel_master [$db findMaster rfe_channel]
set channel_width  [expr {[$channel_master getWidth] / double($dbu)}]
set channel_height [expr {[$channel_master getHeight] / double($dbu)}]

# An MX copy keeps its rails only if the partition is an even number of rows
set row_height 0.27
set row_pairs  [expr {$channel_height / (2 * $row_height)}]
if {abs($row_pairs - round($row_pairs)) > 1e-6} {
  error "rfe_channel height $channel_height um is not a multiple of two rows"
}

# ---- Die ------------------------------------------------------------------

# Columns and rows of partitions start on a 0.432 um grid in x, the common
# multiple of the site (0.054) and the M5 track pitch (0.048), and on even
# rows in y, so that every copy's pins fall on the top's tracks.
set column_grid 0.432
set core_inset  1.08
set side_margin 10.0
set gap_width   10.0
set margin_rows 20

# A spine of 150 rows (40.5 um) left its horizontal layers so full that the
# global route needed 14 extra iterations and sent clock nets around it on
# M6 and M7, and hold failed by 91 ps after the route. 210 rows with half
# the margins keep the die about 500 um high.
set spine_rows  210

set column_x {}
for {set column 0} {$column < 4} {incr column} {
  set x [expr {$side_margin + $column * ($channel_width + $gap_width)}]
  lappend column_x [expr {ceil($x / $column_grid - 1e-6) * $column_grid}]
}
set die_x1 [expr {[lindex $column_x 3] + $channel_width + $side_margin}]
set die_x1 [expr {ceil($die_x1 / $column_grid - 1e-6) * $column_grid}]

set south_y  [expr {$core_inset + $margin_rows * $row_height}]
set spine_y0 [expr {$south_y + $channel_height}]
set spine_y1 [expr {$spine_y0 + $spine_rows * $row_height}]
set north_y  $spine_y1
set core_y1  [expr {$north_y + $channel_height + $margin_rows * $row_height}]
set die_y1   [expr {$core_y1 + $core_inset}]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_x1 $die_y1] \
  -core_area [list $core_inset $core_inset [expr {$die_x1 - $core_inset}] $core_y1]

source $platform_dir/openRoad/make_tracks.tcl

puts [format "Die %.3f x %.3f um, spine %.3f to %.3f um" $die_x1 $die_y1 $spine_y0 $spine_y1]

# ---- Partitions -----------------------------------------------------------

# Channels 0 to 3 form the north row (R0) and 4 to 7 the south row (MX), west
# to east, so that every copy's pins face the spine.
set channels {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rfe_channel"} {
    lappend channels $inst
  }
}
if {[llength $channels] != 8} {
  error "expected eight rfe_channel instances, found [llength $channels]"
}

foreach inst $channels {
  set name [$inst getName]
  regexp {(\d+)$} $name -> index
  set x [lindex $column_x [expr {$index % 4}]]
  if {$index < 4} {
    place_macro -macro_name $name -location [list $x $north_y] -orientation R0
  } else {
    place_macro -macro_name $name -location [list $x $south_y] -orientation MX
  }
  $inst setPlacementStatus FIRM
}

# ---- Placement blockages --------------------------------------------------

foreach inst $channels {
  set box [$inst getBBox]
  odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# ---- Pins -----------------------------------------------------------------

# Lanes on the west edge and the output bus on the east edge are held close
# to the spine. Clock, reset, ring and scan pins are centred over the channel
# between columns 1 and 2, with clk on the track nearest its middle.
set spine_middle [expr {($spine_y0 + $spine_y1) / 2.0}]
set north_center [expr {([lindex $column_x 1] + $channel_width + [lindex $column_x 2]) / 2.0}]

proc edge_region {edge from_um to_um} {
  return [format "%s:%.3f-%.3f" $edge $from_um $to_um]
}

set_io_pin_constraint -region [edge_region left $spine_middle [expr {$spine_middle + 80}]] \
  -pin_names [get_ports lane_a_*]
set_io_pin_constraint -region [edge_region left [expr {$spine_middle - 80}] $spine_middle] \
  -pin_names [get_ports lane_b_*]
set_io_pin_constraint -region [edge_region right [expr {$spine_middle - 50}] [expr {$spine_middle + 50}]] \
  -pin_names [get_ports out_*]
set_io_pin_constraint -region [edge_region top [expr {$north_center - 80}] [expr {$north_center + 80}]] \
  -pin_names [get_ports {rst_n ring_* scan_*}]

set m5_pitch  0.048
set m5_offset 0.012
set clk_x     [expr {round(($north_center - $m5_offset) / $m5_pitch) * $m5_pitch + $m5_offset}]
place_pin -pin_name clk -layer M5 -location [list $clk_x $die_y1] -pin_size {0.024 0.5} \
  -force_to_die_boundary

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks \
  -exclude bottom:*

# ---- Rows and taps --------------------------------------------------------

# Rows stay in the channels between the partitions, so that the nets of the
# north pins and the clock trunk can be buffered on their way down to the
# spine. Rows stop 1.62 um from each partition, where the M5 straps of the
# core grid begin beyond its 1 um halo, because a rail without a via to the
# straps is fed only from its far ends.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master  TAPCELL_ASAP7_75t_L \
  -halo_width_x 1.08 -halo_width_y 1.62

# ---- Checks ---------------------------------------------------------------

puts "Partition   Orientation   Origin (um)            Pins face"
foreach inst [lsort -dictionary -index 0 [lmap inst $channels {list [$inst getName] $inst}]] {
  lassign $inst name handle
  set box     [$handle getBBox]
  set pin_box [[$handle findITerm clk] getBBox]
  set pin_y   [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
  set y0      [expr {[$box yMin] / double($dbu)}]
  set y1      [expr {[$box yMax] / double($dbu)}]
  set side    [expr {abs($pin_y - $y0) < abs($pin_y - $y1) ? "south" : "north"}]
  set facing  [expr {($y0 >= $spine_y1 && $side eq "south") || ($y1 <= $spine_y0 && $side eq "north")}]
  puts [format "%-11s %-13s %8.3f %8.3f      %s %s" $name [$handle getOrient] \
          [expr {[$box xMin] / double($dbu)}] $y0 $side [expr {$facing ? "(spine)" : "(AWAY FROM SPINE)"}]]
  if {!$facing} {
    error "$name does not face the spine"
  }
}

for {set column 0} {$column < 3} {incr column} {
  set gap [expr {[lindex $column_x [expr {$column + 1}]] - [lindex $column_x $column] - $channel_width}]
  puts [format "Channel between columns %d and %d: %.3f um" $column [expr {$column + 1}] $gap]
}

write_db $build_dir/2_floorplan.odb
