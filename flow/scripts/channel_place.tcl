# ---------------------------------------------------------------------------
# channel_place.tcl  Timing-driven placement and reports for rfe_channel
# ---------------------------------------------------------------------------

set build_dir    $::env(BUILD_DIR)
set platform_dir $::env(PLATFORM_DIR)
set report_dir   $build_dir/reports
file mkdir $report_dir

source [file dirname [info script]]/channel_libs.tcl
source [file dirname [info script]]/channel_regions.tcl

read_db $build_dir/4_scan.odb
read_sdc $::env(SDC_FILE)

# The x1p and xp sizes crowd the pins. DFFHQx4 and DFFLQx4 have no scan twin.
set_dont_use {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*}

# ---- Parasitics and layers ------------------------------------------------

# Signals stay on M2 to M5. The clock is estimated on M5, where the tree will
# be routed, instead of the platform's 51 ohm/um average.
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M5 -clock M4-M5
set_global_routing_layer_adjustment M2-M5 0.25

# ---- Tie cells and buffers ------------------------------------------------

# Synthesis leaves one tie cell of each kind for the whole partition
foreach tie {TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H} {
  lassign [split $tie /] cell pin
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 5 $library/$cell/$pin
}

remove_buffers

# ---- Bank group cells -----------------------------------------------------

# The registers and bank wrappers of group g carry its name. Unnamed logic
# joins the group when all its loads, or all its drivers, are in the group
# already. That takes in the address mux, the read compare and the first
# select level, and leaves the final select and the range packer outside.
set block [ord::get_db_block]

array set member {}
set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^u_ct_buffer\.g_group\\\[(\d)\\\]\.} [$inst getName] -> group]} {
    set member($inst) $group
  } elseif {[string match CORE* [$master getType]] && [$master getType] ni {CORE_WELLTAP CORE_SPACER}
            && ![regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]]} {
    lappend candidates $inst
  }
}

proc side_group {inst direction} {
  global member
  set groups {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {($direction eq "loads") != [$iterm isOutputSignal]} continue
    if {[llength [$net getBTerms]] > 0} {
      return ""
    }
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] == [$iterm isOutputSignal]} continue
      set peer [$other getInst]
      if {![info exists member($peer)]} {
        return ""
      }
      if {$member($peer) ni $groups} {
        lappend groups $member($peer)
      }
    }
  }
  return [expr {[llength $groups] == 1 ? $groups : ""}]
}

set joined 1
while {$joined > 0} {
  set joined 0
  set remaining {}
  foreach inst $candidates {
    set group [side_group $inst loads]
    if {$group eq ""} {
      set group [side_group $inst drivers]
    }
    if {$group eq ""} {
      lappend remaining $inst
    } else {
      set member($inst) $group
      incr joined
    }
  }
  set candidates $remaining
}

foreach region [$block getRegions] {
  regexp {\d+$} [$region getName] group
  set region_group [lindex [$region getGroups] 0]
  set area 0.0
  foreach {inst owner} [array get member] {
    if {$owner != $group || [[$inst getMaster] isBlock]} continue
    $region_group addInst $inst
    set area [expr {$area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / 1.0e6}]
  }
  puts [format "Region %s: %d cells, %.0f um2" [$region getName] [llength [$region_group getInsts]] $area]
}

# ---- Global placement -----------------------------------------------------

global_placement -timing_driven -density 0.60

# The buffers that the timing-driven placer keeps belong to no channel and
# drive several, so they are taken out again. Keeping none from the start
# made the placer diverge (GPL-0307).
remove_buffers

puts "Nets spanning channels after global placement: [dict size [spanning_nets]]"

# ---- Scan chains ----------------------------------------------------------

source [file dirname [info script]]/channel_stitch.tcl

# ---- Port buffers ---------------------------------------------------------

# Every port that switches gets its own buffer, the scan outputs included now
# that they are driven by the chains.
buffer_ports -inputs -outputs

# ---- Channel mouth buffers ------------------------------------------------

# A net that reaches more than one channel (the write word, the addresses,
# rst and scan_en among others) gets a buffer in the band under each channel
# that it enters. The trunk then runs in the band, and each channel is fed
# from its mouth.
set master    [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set mouth_y   [expr {[[lindex [[lindex [$block getRegions] 0] getBoundaries] 0] yMin] - 2 * [$master getHeight]}]
set mouth_x   {}
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  lappend mouth_x [expr {([$box xMin] + [$box xMax] - [$master getWidth]) / 2}]
}

set mouths 0
dict for {net zones} [spanning_nets] {
  set driver_zone ""
  dict for {zone iterms} $zones {
    foreach iterm $iterms {
      if {[$iterm isOutputSignal]} {
        set driver_zone $zone
      }
    }
  }
  dict for {zone iterms} $zones {
    if {$zone eq $driver_zone} continue
    set buffer [odb::dbInst_create $block $master channel_mouth${zone}_$mouths]
    set branch [odb::dbNet_create $block channel_mouth${zone}_${mouths}_net]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $branch
    }
    $buffer setLocation [lindex $mouth_x $zone] $mouth_y
    $buffer setPlacementStatus PLACED
    incr mouths
  }
}
puts "Channel mouth buffers: $mouths"

# ---- Repair and legalization ----------------------------------------------

estimate_parasitics -placement
repair_design
repair_timing -setup -skip_last_gasp
join_channel_regions
detailed_placement
check_placement -verbose

# Repair buffers are new instances, so their supply pins are joined here
global_connect

write_db $build_dir/5_place.odb

puts "Nets spanning channels after legalization: [dict size [spanning_nets]]"

# ---- Timing ---------------------------------------------------------------

estimate_parasitics -placement

set banks         [get_cells -filter "ref_name == fakeram_256x128"]
set sram_reads    [get_pins -of_objects $banks -filter "direction == output"]
set falling_flops [get_cells -filter "ref_name =~ SDFL*"]

report_tns                                                        > $report_dir/5_place_timing.rpt
report_wns                                                        >> $report_dir/5_place_timing.rpt
report_worst_slack -min                                           >> $report_dir/5_place_timing.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 \
                                                                  >> $report_dir/5_place_timing.rpt
report_checks -path_delay max -through $sram_reads -fields {fanout} -digits 1 \
                                                                  > $report_dir/5_place_corner_turn.rpt
report_checks -path_delay max -to $falling_flops -fields {fanout} -digits 1 \
                                                                  > $report_dir/5_place_sram_inputs.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
                                                                  > $report_dir/5_place_electrical.rpt

# ---- Congestion -----------------------------------------------------------

# The ideal clock nets are left out until the tree is built
global_route -skip_large_fanout_nets 1000 -allow_congestion -congestion_iterations 5 -verbose \
  -congestion_report_file $report_dir/5_place_congestion.rpt

# ---- Area -----------------------------------------------------------------

report_design_area
report_cell_usage
