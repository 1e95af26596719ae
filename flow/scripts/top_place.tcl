# ---------------------------------------------------------------------------
# top_place.tcl  Scan swap, spine regions and global placement for rfe_top
# ---------------------------------------------------------------------------

set build_dir  $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir

source [file dirname [info script]]/top_libs.tcl

read_db $build_dir/3_pdn.odb
restrict_cells
read_sdc $::env(SDC_FILE)

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ===========================================================================
# Scan flops
# ===========================================================================

# Each DFFHQN or DFFLQN becomes the SDFH or SDFL of the same size and Vt. The
# two stages of every synchronizer keep their plain flops, so that no chain
# starts, ends or passes inside a crossing.
set scan_enable  [[$block findBTerm scan_en] getNet]
set swapped      0
set synchronizer 0

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master -> edge size vt]} continue
  set name [$inst getName]
  if {[regexp {(/stage[12]_q|_sync/q)\$} $name]} {
    incr synchronizer
    continue
  }

  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt] $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

global_connect

puts "Scan flops: $swapped, synchronizer flops kept: $synchronizer"

# ===========================================================================
# Global placement
# ===========================================================================

# Signals use M2 to M7. The clock is estimated on M5, where the tree will be
# routed, instead of the platform's 51 ohm/um average.
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Placement is wirelength driven here, because the regions below move whole
# groups afterwards and would strand any buffers that timing-driven
# placement had inserted for the old positions.
global_placement -density 0.60

# ===========================================================================
# Spine regions
# ===========================================================================

# The spine lies between the two partition rows. A band along each row holds
# the spine stages of the partitions above or below it, and the middle band
# holds the west, center and east groups. Each group's region is as long as
# its cell area needs at the density below. The global placer sizes a fenced
# region beside the fixed partitions wrongly (GPL-0302, then GPL-0304), so the
# regions are applied at legalization instead: the detailed placer moves each
# group into its region and every other cell out of it.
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
}

set core         [$block getCoreArea]
set row_height   [expr {round(0.27 * $dbu)}]
set band_height  [expr {20 * $row_height}]
set middle_y0    [expr {$spine_y0 + $band_height}]
set middle_y1    [expr {$spine_y1 - $band_height}]
set spine_center [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
set density      0.5

proc matching_insts {pattern} {
  global block
  set insts {}
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      lappend insts $inst
    }
  }
  return $insts
}

proc region_length {insts height} {
  global density dbu
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set length [expr {$area / ($density * $height)}]
  return [expr {int(ceil($length / (10.0 * $dbu))) * 10 * $dbu}]
}

proc make_region {name x0 y0 x1 y1 insts} {
  global block dbu
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  puts [format "Region %-10s %8.1f %7.1f %8.1f %7.1f um, %5d cells" $name \
          [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
          [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] [llength $insts]]
}

# Lane FIFOs and deskew at the west end, under the lane pins
set west   [matching_insts {^u_lane_front/}]
set west_x [expr {[$core xMin] + [region_length $west [expr {$middle_y1 - $middle_y0}]]}]
make_region spine_west [$core xMin] $middle_y0 $west_x $middle_y1 $west

# Output FIFO and east register at the east end, under the out_ pins
set east   [matching_insts {^(u_out_fifo|u_east_port)/}]
set east_x [expr {[$core xMax] - [region_length $east [expr {$middle_y1 - $middle_y0}]]}]
make_region spine_east $east_x $middle_y0 [$core xMax] $middle_y1 $east

# Sequencer, window table, registers, read-out, band decision and the
# magnitude registers that feed it at the center
set center [matching_insts {^(u_sequencer|u_window_table|u_top_regs|u_readout|u_band_decision)/|u_spine_mag/mag_val}]
set center_half [expr {[region_length $center [expr {$middle_y1 - $middle_y0}]] / 2}]
make_region spine_center [expr {$spine_center - $center_half}] $middle_y0 \
  [expr {$spine_center + $center_half}] $middle_y1 $center

# Command stage and first magnitude stage of each partition, in the band
# beside its own pins
foreach inst $channels {
  regexp {(\d+)$} [$inst getName] -> index
  set box   [$inst getBBox]
  set stage [matching_insts [format {^g_spine\\\[%d\\\]\.(u_spine_cmd/|u_spine_mag/near_)} $index]]
  if {[$inst getOrient] eq "MX"} {
    make_region spine_part$index [$box xMin] $spine_y0 [$box xMax] $middle_y0 $stage
  } else {
    make_region spine_part$index [$box xMin] $middle_y1 [$box xMax] $spine_y1 $stage
  }
}

# ---- Legalization, electrical repair ---------------------------------------

detailed_placement -max_displacement {1100 500}

# Synthesis buffers are sized for no wire at all, so every buffer is taken
# out before the electrical repair rebuilds the long spine nets.
remove_buffers

estimate_parasitics -placement
repair_design

# Repair buffers join no group, so the detailed placer would push every one
# that lands in a fence out of it, far from its net. Each joins the group of
# the region it was placed in.
set regions [$block getRegions]
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL" || [$inst isFixed]} continue
  lassign [$inst getLocation] x y
  foreach region $regions {
    set box [lindex [$region getBoundaries] 0]
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      [lindex [$region getGroups] 0] addInst $inst
      break
    }
  }
}

detailed_placement

write_db $build_dir/4_place.odb

# ---- Placement checks -----------------------------------------------------

# check_placement counts rows from the core's lower edge when it checks
# regions, and stops with a range error on the split rows of this floorplan.
# Each group is therefore checked against its region here, and its members
# are released in this session only before the legality check.
set outside 0
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      set inst_box [$inst getBBox]
      if {[$inst_box xMin] < [$box xMin] || [$inst_box xMax] > [$box xMax] ||
          [$inst_box yMin] < [$box yMin] || [$inst_box yMax] > [$box yMax]} {
        incr outside
      }
      $group removeInst $inst
    }
  }
}
puts "Cells outside their region: $outside"
if {$outside} {
  error "$outside cells lie outside their spine region"
}

check_placement -verbose

# ===========================================================================
# Reports
# ===========================================================================

estimate_parasitics -placement

set timing_report $report_dir/4_place_timing.rpt
report_tns -digits 1                                                 > $timing_report
report_wns -digits 1                                                 >> $timing_report
report_worst_slack -max -digits 1                                    >> $timing_report
report_worst_slack -min -digits 1                                    >> $timing_report
report_checks -path_delay max -group_path_count 10 -fields {fanout} -digits 1 \
                                                                     >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/4_place_electrical.rpt

# ---- East interface -------------------------------------------------------

set east_report $report_dir/4_place_east.rpt
set out_ports   [get_ports {out_data* out_range* out_doppler* out_tx* out_last out_valid}]
report_checks -path_delay max -to $out_ports -fields {fanout} -digits 1                > $east_report
report_checks -path_delay max -from [get_ports out_ready] -fields {fanout} -digits 1   >> $east_report
report_checks -path_delay min -to $out_ports -digits 1                                 >> $east_report

# ---- Magnitude gather -----------------------------------------------------

# Partition pin, spine stage under the partition, center stage, two adder
# levels and the third into the channel sum of the decision register
set gather_report $report_dir/4_place_gather.rpt
set mag_pins      [get_pins u_channel*/mag_*]
set near_flops    [get_cells -hierarchical {*u_spine_mag/near_valid_q* *u_spine_mag/near_value_q*}]
set center_flops  [get_cells -hierarchical {*u_spine_mag/mag_valid_q* *u_spine_mag/mag_value_q*}]
set pair_flops    [get_cells -hierarchical u_band_decision/pair_sum_q*]
set quad_flops    [get_cells -hierarchical u_band_decision/quad_sum_q*]
set sum_flops     [get_cells -hierarchical u_band_decision/channel_sum_q*]

file delete $gather_report
foreach {from to} [list $mag_pins $near_flops $near_flops $center_flops $center_flops $pair_flops \
                        $pair_flops $quad_flops $quad_flops $sum_flops] {
  report_checks -path_delay max -from $from -to $to -fields {fanout} -digits 1 >> $gather_report
  report_checks -path_delay min -from $from -to $to -digits 1                  >> $gather_report
}

# ---- Congestion -----------------------------------------------------------

global_route -allow_congestion -congestion_report_file $report_dir/4_place_congestion.rpt

# ---- Area and cells -------------------------------------------------------

report_design_area > $report_dir/4_place_area.rpt
report_cell_usage  >> $report_dir/4_place_area.rpt

# ---- Static IR drop -------------------------------------------------------

# The platform gives M8 and M9 no resistance, which stops the grid analysis.
# The values are those of the kit's extraction rules. Bumps sit on the same
# 50 um pitch as the sign-off sources, with the partitions' own current left
# out because their abstracts carry no power.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_pdnsim_source_settings -bump_dx 50 -bump_dy 50 -bump_size 16
foreach rail {VDD VSS} {
  analyze_power_grid -net $rail -corner slow -source_type BUMPS \
    -voltage_file $report_dir/4_place_ir_$rail.csv
}
