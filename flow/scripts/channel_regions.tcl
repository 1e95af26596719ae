# ---------------------------------------------------------------------------
# channel_regions.tcl  Bank channel regions after cells are added
# ---------------------------------------------------------------------------

# Buffers that repair or the clock tree add above the band belong to no
# group, and the detailed placer would push them out of the exclusive
# regions. Each one moves into the channel that its nets reach and joins its
# group, or down into the band when its nets reach no channel or several.
# Its position alone is no guide: repair drops buffers along wires that cut
# across the bank columns.
proc join_channel_regions {} {
  set block    [ord::get_db_block]
  set boxes    {}
  set band_top 0
  foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    lappend boxes [list [$box xMin] [$box xMax] [lindex [$region getGroups] 0]]
    set band_top [$box yMin]
  }

  set reach   [$block getDefUnits]
  set joined  0
  set lowered 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    if {$y < $band_top} continue

    set reached {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst} continue
        lassign [$other getAvgXY] ok other_x other_y
        if {$other_y < $band_top} continue
        set zone outside
        set index 0
        foreach box $boxes {
          if {$other_x >= [lindex $box 0] - $reach && $other_x <= [lindex $box 1] + $reach} {
            set zone $index
          }
          incr index
        }
        if {$zone ni $reached} {
          lappend reached $zone
        }
      }
    }

    if {[llength $reached] == 1 && $reached ne "outside"} {
      lassign [lindex $boxes $reached] x0 x1 group
      set width [[$inst getMaster] getWidth]
      $inst setLocation [expr {min(max($x, $x0), $x1 - $width)}] $y
      $group addInst $inst
      incr joined
    } else {
      $inst setLocation $x [expr {$band_top - [[$inst getMaster] getHeight]}]
      incr lowered
    }
  }
  puts "Cells joined to bank channel regions: $joined, moved down into the band: $lowered"
}

# Nets with pins above the band in more than one channel, as a dict of net
# to {channel {iterms}}. Such a net has to cross a bank column, where only M5
# north-south is free, or the router detours it through the band. Clock nets
# are left to the tree builder unless asked for.
proc spanning_nets {{with_clocks 0}} {
  set block    [ord::get_db_block]
  set reach    [$block getDefUnits]
  set columns  {}
  set band_top 0
  foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    lappend columns [list [expr {[$box xMin] - $reach}] [expr {[$box xMax] + $reach}]]
    set band_top [$box yMin]
  }

  set spanning [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net isSpecial]} continue
    set zones [dict create]
    set clock 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        set clock 1
      }
      lassign [$iterm getAvgXY] ok x y
      if {!$ok} {
        lassign [[$iterm getInst] getLocation] x y
      }
      if {$y < $band_top} continue
      set index 0
      foreach column $columns {
        if {$x >= [lindex $column 0] && $x <= [lindex $column 1]} {
          dict lappend zones $index $iterm
        }
        incr index
      }
    }
    if {[dict size $zones] > 1 && ($with_clocks || !$clock)} {
      dict set spanning $net $zones
    }
  }
  return $spanning
}
