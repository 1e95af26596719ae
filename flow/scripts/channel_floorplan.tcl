# ---------------------------------------------------------------------------
# channel_floorplan.tcl  Die, SRAM placement, pins and taps for rfe_channel
# ---------------------------------------------------------------------------

set build_dir    $::env(BUILD_DIR)
set platform_dir $::env(PLATFORM_DIR)

source [file dirname [info script]]/channel_libs.tcl

# ---- Netlist --------------------------------------------------------------

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach name $sram_names {
  read_lef $platform_dir/lef/$name.lef
}

read_verilog $build_dir/1_synth.v
link_design rfe_channel

# ---- Core size ------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The height holds the engine band and two rows of 84 um banks, and is a
# multiple of two rows (0.54 um) so that the mirrored copies keep their rails.
# The width sets the starting utilization of cells and macros.
set site_width    0.054
set margin        1.08
set core_height   216.0
set utilization   0.54
set core_width    [expr {($cell_area + $macro_area) / ($utilization * $core_height)}]
set core_width    [expr {ceil($core_width / (2 * $site_width)) * 2 * $site_width}]

set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1  [expr {$core_x1 + $margin}]
set die_y1  [expr {$core_y1 + $margin}]

puts [format "Cells %.0f um2, macros %.0f um2, core %.2f x %.2f um" \
        $cell_area $macro_area $core_width $core_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_x1 $die_y1] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

source $platform_dir/openRoad/make_tracks.tcl

# ---- Corner-turn banks ----------------------------------------------------

# Two rows of eight banks fill the core above the engine band, the north row
# flush with the core's top edge. Bank origins sit on the M4 track pitch
# (48 nm) so that every pin lands on a track.
set m4_pitch    0.048
set bank_width  16.72
set bank_height 84.0
set channel     14.0
set pair_width  [expr {2 * $bank_width + $channel}]
set pair_gap    [expr {($core_width - 4 * $pair_width) / 5.0}]

set north_y [expr {floor(($core_y1 - $bank_height) / $m4_pitch) * $m4_pitch}]
set south_y [expr {$north_y - $bank_height}]

# Group g of the buffer serves banks 4g to 4g+3 from the channel of pair g.
# Its banks 0 and 2 face east (MY) from the west column, banks 1 and 3 face
# west (R0) from the east column, the lower numbers in the south row.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  set name [$inst getName]
  lassign [lrange [regexp -all -inline {\d+} $name] end-1 end] group bank
  set pair_x [expr {$core_x0 + $pair_gap + $group * ($pair_width + $pair_gap)}]
  set pair_x [expr {round($pair_x / $site_width) * $site_width}]
  if {$bank % 2 == 0} {
    set x      $pair_x
    set orient MY
  } else {
    set x      [expr {$pair_x + $bank_width + $channel}]
    set orient R0
  }
  set y [expr {$bank < 2 ? $south_y : $north_y}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
}

# ---- Engine band SRAMs ----------------------------------------------------

# The register files stand in the corners of the band, the delay line of the
# first butterfly stage at the west end facing east and the reorder RAM at
# the east end facing west. Placed inside the band they blocked M1 to M4 over
# three quarters of its height, and its east-west traffic overflowed there.
set center_x [expr {($core_x0 + $core_x1) / 2.0}]
set band_y   [expr {ceil($core_y0 / $m4_pitch) * $m4_pitch}]

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "fakeregfile_64x64"} {
    set x [expr {ceil($core_x0 / $site_width) * $site_width}]
    place_macro -macro_name [$inst getName] -location [list $x $band_y] -orientation MY
  } elseif {[$master getName] eq "fakeregfile_128x64"} {
    set width [expr {[$master getWidth] / double($dbu)}]
    set x [expr {floor(($core_x1 - $width) / $site_width) * $site_width}]
    place_macro -macro_name [$inst getName] -location [list $x $band_y] -orientation R0
  }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# ---- Strips behind the banks ----------------------------------------------

# Over the banks only M5 is free and it runs north-south, so nothing can
# cross a bank column east-west. Cells above the band therefore stay in the
# four channels. The rows of the strips behind the bank columns are removed
# from the band's north edge to the top of the core.
set strips {}
set strip_x0 $core_x0
for {set pair 0} {$pair <= 4} {incr pair} {
  set strip_x1 [expr {$pair < 4 ? $core_x0 + $pair_gap + $pair * ($pair_width + $pair_gap) : $core_x1}]
  lappend strips [list [expr {round($strip_x0 * $dbu)}] [expr {round($strip_x1 * $dbu)}]]
  set strip_x0 [expr {$strip_x1 + $pair_width}]
}

set band_top [expr {round($south_y * $dbu)}]
foreach row [$block getRows] {
  set site       [$row getSite]
  set site_dbu   [$site getWidth]
  lassign [$row getOrigin] row_x row_y
  if {$row_y + [$site getHeight] <= $band_top} continue

  set row_name   [$row getName]
  set row_orient [$row getOrient]
  set row_end    [expr {$row_x + [$row getSiteCount] * $site_dbu}]
  odb::dbRow_destroy $row

  set pieces {}
  set x $row_x
  foreach strip $strips {
    lassign $strip strip_start strip_end
    set strip_start [expr {$row_x + ($strip_start - $row_x) / $site_dbu * $site_dbu}]
    set strip_end   [expr {$row_x + ($strip_end - $row_x + $site_dbu - 1) / $site_dbu * $site_dbu}]
    if {$strip_start > $x} {
      lappend pieces $x [expr {min($strip_start, $row_end)}]
    }
    set x [expr {max($x, $strip_end)}]
  }
  if {$x < $row_end} {
    lappend pieces $x $row_end
  }

  set index 0
  foreach {piece_start piece_end} $pieces {
    odb::dbRow_create $block ${row_name}_$index $site $piece_start $row_y $row_orient \
      HORIZONTAL [expr {($piece_end - $piece_start) / $site_dbu}] $site_dbu
    incr index
  }
}

# ---- Channel regions ------------------------------------------------------

# Above the band a net can only run north-south, so a cell in channel g that
# serves another channel forces a wire over a bank column. Each channel is an
# exclusive region, and the place stage fills it with the cells of bank group
# g alone.
for {set pair 0} {$pair < 4} {incr pair} {
  set x0 [expr {$core_x0 + $pair_gap + $pair * ($pair_width + $pair_gap)}]
  set x0 [expr {round($x0 / $site_width) * $site_width + $bank_width}]
  set x1 [expr {$x0 + $channel}]
  set region [odb::dbRegion_create $block bank_channel$pair]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($south_y * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($core_y1 * $dbu)}]
  odb::dbGroup_create $region bank_channel$pair
}

# ---- Pins -----------------------------------------------------------------

# Every pin is on the south edge, which faces the spine. clk is at the center,
# the command and sample inputs west of it and the read-out and magnitude
# ports east of it. Ring and scan inputs go to the west end, scan outputs to
# the east end.
proc south_region {from_um to_um} {
  return [format "bottom:%.3f-%.3f" $from_um $to_um]
}

set_io_pin_constraint -region [south_region [expr {$center_x - 60}] [expr {$center_x - 1}]] \
  -pin_names [concat {rst scan_en} [get_ports {cmd_* smp_*}]]
set_io_pin_constraint -region [south_region [expr {$center_x + 1}] [expr {$center_x + 60}]] \
  -pin_names [get_ports {rd_* mag_*}]
set_io_pin_constraint -region [south_region [expr {$center_x - 95}] [expr {$center_x - 62}]] \
  -pin_names [get_ports {ring_*}]
set_io_pin_constraint -region [south_region [expr {$center_x - 112}] [expr {$center_x - 96}]] \
  -pin_names [get_ports {scan_in*}]
set_io_pin_constraint -region [south_region [expr {$center_x + 62}] [expr {$center_x + 100}]] \
  -pin_names [get_ports {scan_out*}]

# clk sits on an M5 track and inside the die like the other pins. Centered
# on the edge and between tracks, the router found no way into it (DRT-0255).
set m5_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
lassign [$m5_grid getGridPatternX 0] track_origin track_count track_step
set clk_x [expr {($track_origin + round(($center_x * $dbu - $track_origin) / $track_step) * $track_step) / double($dbu)}]
place_pin -pin_name clk -layer M5 -location [list $clk_x 0.042] -pin_size {0.024 0.084}

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks \
  -exclude left:* -exclude right:* -exclude top:*

# ---- Taps and halos -------------------------------------------------------

# A 2 um halo keeps cells off the SRAM pin edges and out of the slivers
# between abutting banks.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master  TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 -halo_width_y 2

# ---- Checks ---------------------------------------------------------------

set core_area [expr {$core_width * $core_height}]
puts [format "Starting utilization %.1f%%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

write_db $build_dir/2_floorplan.odb
