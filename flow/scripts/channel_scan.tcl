# ---------------------------------------------------------------------------
# channel_scan.tcl  Scan flop replacement for rfe_channel
# ---------------------------------------------------------------------------

set build_dir $::env(BUILD_DIR)

read_db $build_dir/3_pdn.odb

set db          [ord::get_db]
set block       [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# ---- Flop replacement -----------------------------------------------------

# Each DFFHQN or DFFLQN becomes the SDFH or SDFL of the same size and Vt, which
# has the same D, CLK and QN pins. Synchronizer stages keep their plain flops,
# so that no chain starts, ends or passes inside a crossing. Scan inputs stay
# open until the chains are stitched by placement.
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFF[HL]QNx\d_ASAP7_75t_} [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

set swapped      0
set synchronizer {}

foreach inst $flops {
  set name [$inst getName]
  if {[regexp {_sync\.(stage[12]_q|q)\$} $name]} {
    lappend synchronizer $name
    continue
  }

  regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> edge size vt
  set scan_master [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt]

  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

global_connect

# ---- Report ---------------------------------------------------------------

puts "Scan flops: $swapped, synchronizer flops kept: [llength $synchronizer]"
foreach name [lsort $synchronizer] {
  puts "  kept $name"
}

write_db $build_dir/4_scan.odb
