# ---------------------------------------------------------------------------
# hold_buffer_share.tcl  Hold-repair cells as a share of cell area
# ---------------------------------------------------------------------------

source [file dirname [info script]]/level_db.tcl

set limit_pct 10.0

# The resizer names its hold buffers holdN. The kit's delay cells (HBn) are
# counted wherever they stand, since only hold repair uses them.
set hold_name   {(^|/)hold\d+$}
set hold_master {^HB\d+x}

set failures 0

foreach {variable level} {CHANNEL_DB rfe_channel TOP_DB rfe_top} {
  set block [read_level $variable $level]

  set cell_area  0.0
  set hold_area  0.0
  set hold_cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[cell_class $master] ne "logic"} continue
    set area [master_area $block $master]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp $hold_name [$inst getName]] || [regexp $hold_master [$master getName]]} {
      set hold_area [expr {$hold_area + $area}]
      incr hold_cells
    }
  }

  if {$cell_area <= 0.0} {
    puts "FAIL  $level: no standard cells"
    incr failures
    continue
  }

  set figure [expr {100.0 * $hold_area / $cell_area}]
  set ok     [expr {$figure < $limit_pct}]
  puts [format "%-4s  %-12s hold cells %5.2f%% of cell area  limit under %4.1f%%  %s" \
          [verdict $ok] $level $figure $limit_pct \
          [format "(%d cells, %.1f of %.1f um2)" $hold_cells $hold_area $cell_area]]
  if {!$ok} {
    incr failures
  }
}

exit [expr {$failures > 0}]
