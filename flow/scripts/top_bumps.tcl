# ---------------------------------------------------------------------------
# top_bumps.tcl  Bump supply points on M9 for IR-drop sign-off
# ---------------------------------------------------------------------------

set build_dir $::env(BUILD_DIR)

read_db $build_dir/3_pdn.odb

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]

# ---- Bump plan ------------------------------------------------------------

# Every 50 x 50 um tile holds one 16 um pad of each rail, VDD in its
# south-west quarter and VSS in its north-east quarter. A pad feeds the grid
# at four points along each M9 strap of its rail under it, since a single
# point per bump overstates the drop in the thin M9.
set tile       50.0
set pad        16.0
set pad_center {VDD {12.5 12.5} VSS {37.5 37.5}}
set point_step 4.0

set die_width  [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set columns    [expr {int(floor($die_width / $tile))}]
set rows       [expr {int(floor($die_height / $tile))}]

# ---- M9 straps ------------------------------------------------------------

foreach rail {VDD VSS} {
  set straps($rail) {}
  foreach swire [[$block findNet $rail] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend straps($rail) [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
                                  [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
}

# ---- Source points --------------------------------------------------------

set toml [open $build_dir/rfe_top_bumps.toml w]
puts $toml "# rfe_top_bumps.toml  Bump feed points of rfe_top, written by top_bumps.tcl"
puts $toml ""
puts $toml "\[power\]"

foreach rail {VDD VSS} {
  lassign [dict get $pad_center $rail] center_x center_y
  set points {}
  set empty_pads 0
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set pad_x0 [expr {$column * $tile + $center_x - $pad / 2}]
      set pad_y0 [expr {$row * $tile + $center_y - $pad / 2}]
      set found 0
      foreach strap $straps($rail) {
        lassign $strap x0 x1 y0 y1
        set x [expr {($x0 + $x1) / 2.0}]
        if {$x < $pad_x0 || $x > $pad_x0 + $pad} continue
        for {set y [expr {$pad_y0 + $point_step / 2}]} {$y < $pad_y0 + $pad} {set y [expr {$y + $point_step}]} {
          if {$y < $y0 || $y > $y1} continue
          lappend points [format "  \[\"M9\", %.3f, %.3f\]" $x $y]
          set found 1
        }
      }
      if {!$found} {
        incr empty_pads
      }
    }
  }
  if {$empty_pads} {
    error "$empty_pads $rail pads cover no $rail strap on M9"
  }
  puts $toml "sources.$rail = \["
  puts $toml [join $points ",\n"]
  puts $toml "\]"
  puts [format "%s: %d pads, %d source points" $rail [expr {$columns * $rows}] [llength $points]]
}

close $toml
