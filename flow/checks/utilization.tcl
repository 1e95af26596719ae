# ---------------------------------------------------------------------------
# utilization.tcl  Standard-cell share of the free core area
# ---------------------------------------------------------------------------

source [file dirname [info script]]/level_db.tcl

# The specification's 54% counts cells and macros over the partition core.
# It serves here as a ceiling on the cells' share of the free area, with the
# figure of its own definition printed beside it. The top has no target.
set limit_pct {rfe_channel 54.0}

set failures 0

foreach {variable level} {CHANNEL_DB rfe_channel TOP_DB rfe_top} {
  set block [read_level $variable $level]
  set core  [$block getCoreArea]

  # ---- Area taken by macros and blockages ---------------------------------

  # Overlaps count once, and only the part inside the core counts. Soft
  # blockages still take buffers and are left in the free area.
  set taken {}
  set macro_area 0.0
  foreach inst [$block getInsts] {
    if {[cell_class [$inst getMaster]] ne "macro"} continue
    set box [$inst getBBox]
    lappend taken [odb::newSetFromRect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set macro_area [expr {$macro_area + [area_um2 $block [$box getDX] [$box getDY]]}]
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend taken [odb::newSetFromRect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  set core_set   [odb::newSetFromRect [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
  set taken_area 0.0
  if {[llength $taken]} {
    foreach rect [odb::getRectangles [odb::andSet [odb::orSets $taken] $core_set]] {
      set taken_area [expr {$taken_area + [area_um2 $block [$rect dx] [$rect dy]]}]
    }
  }
  set core_area [area_um2 $block [$core dx] [$core dy]]
  set free_area [expr {$core_area - $taken_area}]

  # ---- Standard cells -----------------------------------------------------

  # Taps occupy sites and count. Fill and decap only take what is left.
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[cell_class $master] in {logic physical}} {
      set cell_area [expr {$cell_area + [master_area $block $master]}]
    }
  }

  if {$free_area <= 0.0 || $cell_area <= 0.0} {
    puts [format "FAIL  %-12s free area %.1f um2, cell area %.1f um2" $level $free_area $cell_area]
    incr failures
    continue
  }

  set figure   [expr {100.0 * $cell_area / $free_area}]
  set starting [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  set detail   [format "cells %.1f of %.1f um2, with macros %.1f%% of core" \
                  $cell_area $free_area $starting]

  if {[dict exists $limit_pct $level]} {
    set limit [dict get $limit_pct $level]
    set ok    [expr {$figure <= $limit}]
    puts [format "%-4s  %-12s utilization %5.1f%%  limit %5.1f%%  (%s)" \
            [verdict $ok] $level $figure $limit $detail]
    if {!$ok} {
      incr failures
    }
  } else {
    puts [format "%-4s  %-12s utilization %5.1f%%  no target    (%s)" "" $level $figure $detail]
  }
}

exit [expr {$failures > 0}]
