# ---------------------------------------------------------------------------
# channel_libs.tcl  Liberty corners and cell restrictions for rfe_channel
# ---------------------------------------------------------------------------

set platform_dir $::env(PLATFORM_DIR)
set lib_dir      $platform_dir/lib/NLDM
set sram_names   {fakeram_256x128 fakeregfile_64x64 fakeregfile_128x64}

suppress_message STA 1212

# ---- Corners --------------------------------------------------------------

# SS at 0.63 V and 100 C for setup and hold, FF at 0.77 V and 25 C for hold
define_corners slow fast

foreach {corner tag} {slow SS fast FF} {
  foreach vt {LVT RVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                   OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib
                   SIMPLE_%s_%s_nldm_211120.lib.gz} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_[format $group $vt $tag]
    }
  }
  foreach name $sram_names {
    read_liberty -corner $corner $lib_dir/$name.lib
  }
}
