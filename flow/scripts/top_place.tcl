# ---------------------------------------------------------------------------
# top_place.tcl  Scan swap, spine regions, placement and repair for rfe_top
# ---------------------------------------------------------------------------

set build_dir  $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir

source [file dirname [info script]]/top_libs.tcl

read_db $build_dir/3_pdn.odb
restrict_cells
read_sdc $::env(SDC_FILE)

# The functional constraints hold scan_en at 0, and the resizer leaves a
# constant net alone, so scan_en is freed in this session. Its 11,000 loads
# then get a buffer tree like any other net held to the fanout limit.
unset_case_analysis [get_ports scan_en]
set_max_fanout 24 [current_design]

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

proc region_length {insts height {region_density ""}} {
  global density dbu
  if {$region_density eq ""} {
    set region_density $density
  }
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set length [expr {$area / ($region_density * $height)}]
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

proc join_group {group insts} {
  foreach inst $insts {
    if {[$inst getGroup] eq "NULL"} {
      $group addInst $inst
    }
  }
}

# ---- West end -------------------------------------------------------------

# Every lane FIFO, its read multiplexer included, fills the full spine
# height at the west edge, under the lane pins. With the multiplexer outside
# it, all 2,176 entry bits crossed the fence's edge and global routing
# overflowed there. The deskew follows in the middle band.
set site_width   [[[lindex [$block getRows] 0] getSite] getWidth]
set spine_height [expr {$spine_y1 - $spine_y0}]

set lane_write   [matching_insts {^u_lane_front/g_lane_[ab]\\\[\d\\\]\.u_fifo/}]
set lane_write_x [expr {[$core xMin] + [region_length $lane_write $spine_height]}]
make_region spine_lane_write [$core xMin] $spine_y0 $lane_write_x $spine_y1 $lane_write

set west {}
foreach inst [matching_insts {^u_lane_front/}] {
  if {[$inst getGroup] eq "NULL"} {
    lappend west $inst
  }
}
set west_x [expr {$lane_write_x + [region_length $west [expr {$middle_y1 - $middle_y0}]]}]
make_region spine_west $lane_write_x $middle_y0 $west_x $middle_y1 $west

# ---- East end -------------------------------------------------------------

# The east port leaves 350 ps inside the block, so its registers are held
# within 20 um of the east edge, over the full spine height. The output FIFO
# lies west of them in the middle band.
set east_port_x [expr {[[$block getDieArea] xMax] - 20 * $dbu}]
set east_port_x [expr {[$core xMin] + (($east_port_x - [$core xMin] + $site_width - 1) / $site_width) * $site_width}]
make_region spine_east_port $east_port_x $spine_y0 [$core xMax] $spine_y1 [matching_insts {^u_east_port/}]

set east   [matching_insts {^u_out_fifo/}]
set east_x [expr {$east_port_x - [region_length $east [expr {$middle_y1 - $middle_y0}]]}]
make_region spine_east $east_x $middle_y0 $east_port_x $middle_y1 $east

# ---- Center and partition bands -------------------------------------------

# Sequencer, window table, registers, read-out, band decision and the
# magnitude registers that feed it at the center. At a density of 0.5 the
# window table's 128 entries, each with its own clock gate, overflowed the
# horizontal tracks at the region's west end in global routing (run 9: 1,588
# overflows after two iterations, nearly all at x = 400 to 500 um, with nets
# of u_window_table in 370 of the 418 gcells reported), so the center is
# spread at 0.4.
set center_density 0.4

# The reset controller joins the center too. Left free, the placer put the
# core reset synchronizer beside the lane FIFOs at the west end, and its
# output crossed the spine twice on the way to the output FIFO at the east
# end (-98.1 ps at SS on global-route parasitics).
set center [matching_insts {^(u_sequencer|u_window_table|u_top_regs|u_readout|u_band_decision|u_reset_ctrl)/|u_spine_mag/mag_val}]
set center_half [expr {[region_length $center [expr {$middle_y1 - $middle_y0}] $center_density] / 2}]
make_region spine_center [expr {$spine_center - $center_half}] $middle_y0 \
  [expr {$spine_center + $center_half}] $middle_y1 $center

# Command stage and first magnitude stage of each partition, in the band
# beside its own pins, between the west and east end regions
foreach inst $channels {
  regexp {(\d+)$} [$inst getName] -> index
  set box   [$inst getBBox]
  set x0    [expr {max([$box xMin], $lane_write_x)}]
  set x1    [expr {min([$box xMax], $east_port_x)}]
  set stage [matching_insts [format {^g_spine\\\[%d\\\]\.(u_spine_cmd/|u_spine_mag/near_)} $index]]
  if {[$inst getOrient] eq "MX"} {
    make_region spine_part$index $x0 $spine_y0 $x1 $middle_y0 $stage
  } else {
    make_region spine_part$index $x0 $middle_y1 $x1 $spine_y1 $stage
  }
}

# ---- Legalization ---------------------------------------------------------

# Each group is spread evenly over its region before the detailed placer
# takes over, in the order that the global placer gave its cells along x and
# along y. Left in place, or only shrunk into the region, the cells pile up
# and the detailed placer spends its time searching for free sites.
proc spread_positions {insts axis low high} {
  set order [lsort -real -index 1 [lmap inst $insts {list $inst [lindex [$inst getLocation] $axis]}]]
  set step  [expr {double($high - $low) / max(1, [llength $order])}]
  set rank  0
  set positions {}
  foreach item $order {
    lappend positions [lindex $item 0] [expr {round($low + ($rank + 0.5) * $step)}]
    incr rank
  }
  return $positions
}

proc fit_group {region} {
  set box    [lindex [$region getBoundaries] 0]
  set insts  [[lindex [$region getGroups] 0] getInsts]
  set margin 1000
  set new_x  [spread_positions $insts 0 [expr {[$box xMin] + $margin}] [expr {[$box xMax] - $margin}]]
  set new_y  [spread_positions $insts 1 [$box yMin] [expr {[$box yMax] - $margin}]]
  foreach {inst x} $new_x {
    set target($inst) $x
  }
  foreach {inst y} $new_y {
    $inst setLocation $target($inst) $y
  }
}

foreach region [$block getRegions] {
  fit_group $region
}

detailed_placement -max_displacement {1100 500}

# ===========================================================================
# Scan chains
# ===========================================================================

# Name of the port that clocks a net, through any clock gates
proc clock_port {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    set net [$input getNet]
  }
}

# Flops are ordered along a serpentine of 10 um columns, so every chain
# covers one compact stretch of the spine
proc serpentine {insts strip_width} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set strip [expr {$x / $strip_width}]
    set along [expr {$strip % 2 ? -$y : $y}]
    lappend keyed [list $strip $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# One clock domain per chain. Each domain gets the chains that its flops
# need at 400 a chain, and clk takes the rest. Within a chain the
# falling-edge flops come first, so that no chain needs a lockup latch.
set chain_count [expr {[llength [get_ports scan_in*]] - 8 * [llength [get_pins u_channel0/scan_in*]]}]
array set domain_flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  lappend domain_flops([clock_port [[$inst findITerm CLK] getNet]]) $inst
}

set domains    [lsort [array names domain_flops]]
set free       $chain_count
set used_flops 0
foreach domain $domains {
  set domain_chains($domain) [expr {([llength $domain_flops($domain)] + 399) / 400}]
  if {$domain ne "clk"} {
    incr free -$domain_chains($domain)
  }
}
set domain_chains(clk) $free
if {$domain_chains(clk) < ([llength $domain_flops(clk)] + 399) / 400} {
  error "The top's $chain_count chains cannot hold its scan flops at 400 a chain"
}

set strip_width [expr {10 * $dbu}]
set chains      {}
foreach domain $domains {
  set ordered [serpentine $domain_flops($domain) $strip_width]
  set total   [llength $ordered]
  set count   $domain_chains($domain)
  for {set piece 0} {$piece < $count} {incr piece} {
    set flops [lrange $ordered [expr {$piece * $total / $count}] [expr {($piece + 1) * $total / $count - 1}]]
    set falling {}
    set rising  {}
    foreach inst $flops {
      if {[string match SDFL* [[$inst getMaster] getName]]} {
        lappend falling $inst
      } else {
        lappend rising $inst
      }
    }
    lappend chains [list $domain [concat $falling $rising]]
  }
}

set chain 0
foreach item $chains {
  lassign $item domain flops
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # The RTL tied the port low. A tie cell left without loads is removed.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tie_net  [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbNet_destroy $tie_net
  } elseif {[llength [$tie_net getITerms]] == 0 && [llength [$tie_net getBTerms]] == 0} {
    odb::dbNet_destroy $tie_net
  }
  puts [format "Scan chain %2d: %-10s %3d flops" $chain $domain [llength $flops]]
  if {[llength $flops] > 400} {
    error "Scan chain $chain holds [llength $flops] flops, over 400"
  }
  incr chain
}

# ===========================================================================
# Electrical repair
# ===========================================================================

# Repair buffers join no group, so the detailed placer would push every one
# that lands in a fence out of it, far from its net. Each joins the group of
# the region it was placed in.
proc join_region_groups {} {
  global block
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
}

# Cells on the nets of the ports that match a pattern, partitions aside
proc port_cells {pattern} {
  global block
  set cells {}
  foreach bterm [$block getBTerms] {
    if {![regexp $pattern [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
    foreach iterm [[$bterm getNet] getITerms] {
      set inst [$iterm getInst]
      if {![[$inst getMaster] isBlock]} {
        lappend cells $inst
      }
    }
  }
  return $cells
}

# Synthesis buffers are sized for no wire at all, so every buffer is taken
# out before the electrical repair rebuilds the long spine nets.
remove_buffers

# ---- Leaf buffers on high-fanout nets -------------------------------------

# The resizer extracts a net again after every buffer that it adds, which
# took most of an hour on scan_en (11,000 loads). Every net with more than
# four times the fanout limit therefore gets its leaf buffers here, one for
# each run of loads along x within a region, and the resizer builds the
# levels above them. Clock nets are left to the tree builder.
set leaf_fanout 24
set leaf_master [$db findMaster BUFx4f_ASAP7_75t_R]
set leaf_count  0

proc build_leaves {net} {
  global block leaf_fanout leaf_master leaf_count
  set loads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || [[$inst getMaster] isBlock]} continue
    set group [$inst getGroup]
    lassign [$inst getLocation] x y
    lappend loads [list [expr {$group eq "NULL" ? "" : [$group getName]}] $x $y $iterm]
  }
  set loads [lsort -index 0 [lsort -integer -index 1 $loads]]

  set start 0
  while {$start < [llength $loads]} {
    set group_name [lindex $loads $start 0]
    set end $start
    while {$end + 1 < [llength $loads] && $end + 1 - $start < $leaf_fanout &&
           [lindex $loads [expr {$end + 1}] 0] eq $group_name} {
      incr end
    }
    set run [lrange $loads $start $end]

    set sum_x 0
    set sum_y 0
    foreach load $run {
      incr sum_x [lindex $load 1]
      incr sum_y [lindex $load 2]
    }
    set leaf_net [odb::dbNet_create $block fanout_leaf_net_$leaf_count]
    set leaf     [odb::dbInst_create $block $leaf_master fanout_leaf_$leaf_count]
    $leaf setLocation [expr {$sum_x / [llength $run]}] [expr {$sum_y / [llength $run]}]
    $leaf setPlacementStatus PLACED
    [$leaf findITerm A] connect $net
    [$leaf findITerm Y] connect $leaf_net
    foreach load $run {
      set iterm [lindex $load 3]
      $iterm disconnect
      $iterm connect $leaf_net
    }
    if {$group_name ne ""} {
      [$block findGroup $group_name] addInst $leaf
    }
    incr leaf_count
    set start [expr {$end + 1}]
  }
}

foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
  if {[$net getITermCount] <= 4 * $leaf_fanout} continue
  set clock_net 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK GCLK}} {
      set clock_net 1
      break
    }
  }
  if {!$clock_net} {
    puts "Leaf buffers on [$net getName], [$net getITermCount] pins"
    build_leaves $net
  }
}
puts "Leaf buffers: $leaf_count"

# Every switching port gets its own buffer. The lane and east port buffers
# would land on the die edge beside the partitions, where there are no rows,
# so they join the end regions.
buffer_ports -inputs -outputs
join_group [$block findGroup spine_lane_write] [port_cells {^lane_[ab]_(data|valid|chirp|frame)}]
join_group [$block findGroup spine_east_port]  [port_cells {^out_}]

estimate_parasitics -placement
repair_design
join_region_groups

# Long-wire buffers on the nets from the north pins land over the
# partitions, where there are no rows. The detailed placer takes each to the
# nearest row within 200 um, which is a channel or the spine.
detailed_placement -max_displacement {3700 740}

# ===========================================================================
# Timing repair
# ===========================================================================

# Hold is repaired with a margin at both corners, because the tree and the
# routed parasitics still move the short paths.
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp -verbose
repair_timing -hold -hold_margin 10 -allow_setup_violations -verbose
join_region_groups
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
foreach corner {slow fast} {
  report_checks -path_delay min_max -scenes $corner -format summary -digits 1 >> $timing_report
}
report_checks -path_delay max -group_path_count 10 -fields {fanout} -digits 1 \
                                                                     >> $timing_report
report_checks -path_delay min -group_path_count 10 -digits 1         >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/4_place_electrical.rpt

# ---- East interface -------------------------------------------------------

set east_report $report_dir/4_place_east.rpt
set out_ports   [get_ports {out_data* out_range* out_doppler* out_tx* out_last out_valid}]
report_checks -path_delay max -to $out_ports -fields {fanout} -digits 1                 > $east_report
report_checks -path_delay max -from [get_ports out_ready] -fields {fanout} -digits 1    >> $east_report
report_checks -path_delay min -to $out_ports -digits 1                                  >> $east_report
report_checks -path_delay min -from [get_ports out_ready] -digits 1                     >> $east_report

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

# ---- Area and cells -------------------------------------------------------

tee -quiet -file $report_dir/4_place_area.rpt {report_design_area}
tee -quiet -file $report_dir/4_place_cells.rpt {report_cell_usage}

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
