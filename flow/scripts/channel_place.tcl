# ---------------------------------------------------------------------------
# channel_place.tcl  Timing-driven placement and reports for rfe_channel
# ---------------------------------------------------------------------------

set build_dir    $::env(BUILD_DIR)
set platform_dir $::env(PLATFORM_DIR)
set report_dir   $build_dir/reports
file mkdir $report_dir

source [file dirname [info script]]/channel_libs.tcl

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

# ---- Global placement -----------------------------------------------------

# Synthesis leaves one tie cell of each kind for the whole partition
foreach tie {TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H} {
  lassign [split $tie /] cell pin
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 5 $library/$cell/$pin
}

remove_buffers

global_placement -timing_driven -density 0.60

# ---- Scan chains ----------------------------------------------------------

set block [ord::get_db_block]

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

# One clock domain and one clock edge per chain, so that no chain needs a
# lockup latch. The ring_clk flops take the last chain, which the SDC times
# on ring_clk.
set rising  {}
set falling {}
set ring    {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDF* $master]} continue
  if {[clock_port [[$inst findITerm CLK] getNet]] eq "ring_clk"} {
    lappend ring $inst
  } elseif {[string match SDFL* $master]} {
    lappend falling $inst
  } else {
    lappend rising $inst
  }
}

set chain_count    [llength [get_ports scan_in*]]
set core_chains    [expr {$chain_count - 1}]
set falling_chains [expr {max(1, round($core_chains * [llength $falling] / double([llength $falling] + [llength $rising])))}]
set rising_chains  [expr {$core_chains - $falling_chains}]

# Flops are ordered along a serpentine of 10 um columns and cut into chains
# of equal length, so every chain covers one compact region and runs up and
# down the channels instead of across the banks.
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

set strip_width [expr {10 * [$block getDefUnits]}]
set chains {}
foreach {group count} [list $rising $rising_chains $falling $falling_chains] {
  set ordered [serpentine $group $strip_width]
  set total   [llength $ordered]
  for {set piece 0} {$piece < $count} {incr piece} {
    set first [expr {$piece * $total / $count}]
    set last  [expr {($piece + 1) * $total / $count - 1}]
    lappend chains [lrange $ordered $first $last]
  }
}
lappend chains [serpentine $ring $strip_width]

set chain 0
foreach flops $chains {
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tie_net  [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  puts "Scan chain $chain: [llength $flops] flops"
  if {[llength $flops] > 400} {
    puts "Scan chain $chain is over the 400-flop limit: more scan ports are needed"
  }
  incr chain

  # The RTL tied the port low. A tie cell left without loads is removed.
  if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbNet_destroy $tie_net
  }
}

# ---- Port buffers ---------------------------------------------------------

# Every port that switches gets its own buffer, the scan outputs included now
# that they are driven by the chains.
buffer_ports -inputs -outputs

# ---- Repair and legalization ----------------------------------------------

estimate_parasitics -placement
repair_design
repair_timing -setup -skip_last_gasp
detailed_placement
check_placement -verbose

# Repair buffers are new instances, so their supply pins are joined here
global_connect

write_db $build_dir/5_place.odb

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
