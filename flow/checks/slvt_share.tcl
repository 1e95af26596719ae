# ---------------------------------------------------------------------------
# slvt_share.tcl  SLVT share of standard cells per level and overall
# ---------------------------------------------------------------------------

source [file dirname [info script]]/level_db.tcl

set limit_pct 28.0
set slvt      {_ASAP7_75t_SL$}

set failures 0

proc report_share {label slvt_cells cells {note ""}} {
  global limit_pct failures
  set figure [expr {100.0 * $slvt_cells / $cells}]
  set ok     [expr {$figure <= $limit_pct}]
  puts [format "%-4s  %-12s SLVT %5.1f%% of cells  limit %4.1f%%  (%d of %d%s)" \
          [verdict $ok] $label $figure $limit_pct $slvt_cells $cells $note]
  if {!$ok} {
    incr failures
  }
}

# ---- Per level ------------------------------------------------------------

foreach {variable level} {CHANNEL_DB rfe_channel TOP_DB rfe_top} {
  set block [read_level $variable $level]

  set cells      0
  set slvt_cells 0
  set partitions 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "rfe_channel"} {
      incr partitions
    }
    if {[cell_class $master] ne "logic"} continue
    incr cells
    if {[regexp $slvt [$master getName]]} {
      incr slvt_cells
    }
  }

  if {$cells == 0} {
    puts "FAIL  $level: no standard cells"
    exit 1
  }
  report_share $level $slvt_cells $cells
  dict set count $level [list $slvt_cells $cells $partitions]
}

# ---- Whole design ---------------------------------------------------------

# Every partition instance of the top counts the partition's cells once
lassign [dict get $count rfe_channel] channel_slvt channel_cells
lassign [dict get $count rfe_top] top_slvt top_cells partitions
if {$partitions == 0} {
  puts "FAIL  rfe_top: no rfe_channel instance"
  exit 1
}
report_share design [expr {$partitions * $channel_slvt + $top_slvt}] \
  [expr {$partitions * $channel_cells + $top_cells}] ", $partitions partitions and the top"

exit [expr {$failures > 0}]
