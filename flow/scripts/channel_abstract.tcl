# ---------------------------------------------------------------------------
# channel_abstract.tcl  Abstract LEF and one corner's timing view
# ---------------------------------------------------------------------------

# One corner per session: with several loaded, the fast view takes the slow
# clock-to-output and would hide hold misses at the top.
set build_dir    $::env(BUILD_DIR)
set platform_dir $::env(PLATFORM_DIR)
set corner       $::env(VIEW_CORNER)
set stage_db     $::env(VIEW_DB)
set lib_dir      $platform_dir/lib/NLDM
set tag          [dict get {slow SS fast FF typical TT} $corner]

foreach vt {LVT RVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                 OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib
                 SIMPLE_%s_%s_nldm_211120.lib.gz} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt $tag]
  }
}
foreach name {fakeram_256x128 fakeregfile_64x64 fakeregfile_128x64} {
  read_liberty $lib_dir/$name.lib
}

read_db $stage_db

# ---- Timing view ----------------------------------------------------------

# The view is written from the constraints without set_driving_cell, which
# write_timing_model would otherwise count into every arc.
set sdc_in  [open constraints/rfe_channel_func.sdc]
set sdc_out [open $build_dir/rfe_channel_view.sdc w]
foreach line [split [read $sdc_in] \n] {
  if {![string match set_driving_cell* [string trim $line]]} {
    puts $sdc_out $line
  }
}
close $sdc_in
close $sdc_out

# Parasitics come first, because the port delays refer to the register
# nearest the mean clock arrival. A placed database without a SPEF gives
# the early views of CI, with estimated wires and an ideal clock.
if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""} {
  read_spef $::env(VIEW_SPEF)
  set ::clock_tree_built 1
  read_sdc $build_dir/rfe_channel_view.sdc
  set_propagated_clock [all_clocks]
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  read_sdc $build_dir/rfe_channel_view.sdc
}

write_timing_model -library_name rfe_channel_$corner $build_dir/rfe_channel_$corner.lib

# ---- Abstract -------------------------------------------------------------

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/rfe_channel.lef
}
