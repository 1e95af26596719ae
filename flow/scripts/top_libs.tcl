# ---------------------------------------------------------------------------
# top_libs.tcl  Libraries, corners and cell restrictions for rfe_top
# ---------------------------------------------------------------------------

set platform_dir  $::env(PLATFORM_DIR)
set lib_dir       $platform_dir/lib/NLDM
set channel_views $::env(CHANNEL_VIEWS)

suppress_message STA 1212

# ---- Physical views -------------------------------------------------------

proc read_top_lefs {} {
  global platform_dir channel_views
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $channel_views/rfe_channel.lef
}

# ---- Corners --------------------------------------------------------------

# SS at 0.63 V and 100 C for setup and hold, FF at 0.77 V and 25 C for hold.
# The partition comes in as its abstract of the same corner.
define_corners slow fast

foreach {corner tag} {slow SS fast FF} {
  foreach vt {LVT RVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                   OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib
                   SIMPLE_%s_%s_nldm_211120.lib.gz} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_[format $group $vt $tag]
    }
  }
  read_liberty -corner $corner $channel_views/rfe_channel_$corner.lib
}

# ---- Cell restrictions ----------------------------------------------------

# The x1p and xp sizes crowd the pins. DFFHQx4 and DFFLQx4 have no scan twin.
# set_dont_use needs a linked design, so each stage calls this after loading.
proc restrict_cells {} {
  set_dont_use {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*}
}
