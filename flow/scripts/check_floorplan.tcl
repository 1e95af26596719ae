# ---------------------------------------------------------------------------
# check_floorplan.tcl  Placed design against floorplan and scan targets
# ---------------------------------------------------------------------------

# Run once on the floorplan database and once on the placed one:
#   LEVEL=rfe_channel STAGE=floorplan DB=.../2_floorplan.odb openroad -exit ...
# Every failed rule prints FAIL and the script exits with status 1.

set level      $::env(LEVEL)
set stage      $::env(STAGE)
set script_dir [file dirname [info script]]

set failures 0

proc rule {ok text} {
  global failures
  if {$ok} {
    puts "pass  $text"
  } else {
    puts "FAIL  $text"
    incr failures
  }
}

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# ---- Targets --------------------------------------------------------------

# Starting utilization, scan chain length, routing layers and macro counts,
# as the specification gives them
set target_utilization 0.54
set utilization_slack  0.02
set chain_limit        400
set channel_limit      12.0

if {$level eq "rfe_channel"} {
  set top_layer   M5
  set place_tcl   $script_dir/channel_place.tcl
  set macro_count {fakeram_256x128 16 fakeregfile_64x64 1 fakeregfile_128x64 1}
} else {
  set top_layer   M7
  set place_tcl   $script_dir/top_place.tcl
  set macro_count {rfe_channel 8}
}

# Chains per level from the RTL package
set package [open $script_dir/../../rtl/rfe_pkg.sv]
set package_text [read $package]
close $package
regexp {PART_SCAN_CHAINS\s*=\s*(\d+)} $package_text -> part_chains
regexp {TOP_SCAN_CHAINS\s*=\s*(\d+)} $package_text -> top_chains
set chains [expr {$level eq "rfe_channel" ? $part_chains : $top_chains}]

# ---- Flow settings --------------------------------------------------------

set settings [open $place_tcl]
set place_text [read $settings]
close $settings
set signal_layers ""
regexp -line {^set_routing_layers\s+-signal\s+(\S+)} $place_text -> signal_layers
rule [expr {[lindex [split $signal_layers -] end] eq $top_layer}] \
  "signal routing ends at $top_layer (flow sets '$signal_layers')"

read_db $::env(DB)
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]
set die   [$block getDieArea]

# ---- Floorplan ------------------------------------------------------------

if {$stage eq "floorplan"} {
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

set used_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} continue
  set used_area [expr {$used_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {$used_area / $core_area}]
if {$level eq "rfe_channel"} {
  rule [expr {abs($utilization - $target_utilization) <= $utilization_slack}] \
    [format "starting utilization %.3f, target %.2f" $utilization $target_utilization]
} else {
  puts [format "note  top starting utilization %.3f (partitions counted as macros)" $utilization]
}

if {$failures > 0} {
  puts "check_floorplan: $failures rules failed"
  exit 1
}
puts "check_floorplan: all rules passed"
exit 0
}

# ---- Placed design --------------------------------------------------------

# Macros: count, status, inside the core
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach {master count} $macro_count {
  set found 0
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $master} {
      incr found
    }
  }
  rule [expr {$found == $count}] "$found of $count $master placed"
}
foreach inst $macros {
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] &&
                    [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
  set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
  if {!$inside || !$fixed} {
    rule 0 "[$inst getName] inside the core and fixed"
  }
}

# Macro orientation and pairing
if {$level eq "rfe_channel"} {
  set columns {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    dict lappend columns [[$inst getBBox] xMin] [$inst getOrient]
  }
  set xs [lsort -integer [dict keys $columns]]
  rule [expr {[llength $xs] == 8}] "banks stand in [llength $xs] columns, planned 8"
  set index 0
  foreach x $xs {
    set orients [lsort -unique [dict get $columns $x]]
    set wanted [expr {$index % 2 == 0 ? "MY" : "R0"}]
    rule [expr {$orients eq $wanted}] "bank column $index is $orients, planned $wanted"
    incr index
  }
  for {set pair 0} {$pair < 4 && [llength $xs] == 8} {incr pair} {
    set west [lindex $xs [expr {2 * $pair}]]
    set east [lindex $xs [expr {2 * $pair + 1}]]
    set gap [expr {[um [expr {$east - $west}]] - 16.72}]
    rule [expr {$gap >= 10.0 && $gap <= 16.0}] [format "bank pair %d channel %.2f um" $pair $gap]
  }
} else {
  set rows {}
  foreach inst $macros {
    set box [$inst getBBox]
    set north [expr {[$box yMin] > ([$die yMin] + [$die yMax]) / 2}]
    set wanted [expr {$north ? "R0" : "MX"}]
    rule [expr {[$inst getOrient] eq $wanted}] "[$inst getName] is [$inst getOrient], planned $wanted"
    dict lappend rows $north [list [$box xMin] [$box xMax]]
  }
  foreach north {0 1} {
    if {![dict exists $rows $north]} continue
    set spans [lsort -integer -index 0 [dict get $rows $north]]
    for {set i 1} {$i < [llength $spans]} {incr i} {
      set gap [um [expr {[lindex $spans $i 0] - [lindex $spans [expr {$i - 1}] 1]}]]
      rule [expr {$gap <= $channel_limit}] [format "channel %.2f um between partitions, limit %.1f" $gap $channel_limit]
    }
  }
  set aspect [expr {double([$die dx]) / [$die dy]}]
  rule [expr {$aspect >= 1.8 && $aspect <= 2.3}] [format "die aspect %.2f, about 2:1" $aspect]
}

# Keep-outs: no standard cell overlaps a macro or its 1 um surround
set keepout [expr {round(1.0 * $dbu)}]
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set mbox [$macro getBBox]
    if {[$box xMax] > [$mbox xMin] - $keepout && [$box xMin] < [$mbox xMax] + $keepout &&
        [$box yMax] > [$mbox yMin] - $keepout && [$box yMin] < [$mbox yMax] + $keepout} {
      incr intruders
      break
    }
  }
}
rule [expr {$intruders == 0}] "$intruders cells inside a macro keep-out of 1 um"

# Pin sides
set wrong_side {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set box [$bterm getBBox]
  set side ""
  if {[$box xMin] <= [$die xMin]} { set side west }
  if {[$box xMax] >= [$die xMax]} { set side east }
  if {[$box yMin] <= [$die yMin]} { set side south }
  if {[$box yMax] >= [$die yMax]} { set side north }
  if {$level eq "rfe_channel"} {
    set wanted south
  } elseif {[string match lane_* $name]} {
    set wanted west
  } elseif {[string match out_* $name]} {
    set wanted east
  } else {
    set wanted north
  }
  if {$side ne $wanted} {
    lappend wrong_side "$name ($side)"
  }
}
rule [expr {[llength $wrong_side] == 0}] "pins on their planned edges [lrange $wrong_side 0 4]"

# Supplies: every power and ground pin of every instance is on a supply net
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
rule [expr {[llength $floating] == 0}] "[llength $floating] supply pins off the supply nets [lrange $floating 0 2]"

# Scan: every flop but synchronizer stages is a scan flop, and the planned
# chains hold them at the chain limit
set scan_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    incr scan_flops
  } elseif {[string match DFF* $master] && ![regexp {_sync\.} [$inst getName]]} {
    lappend plain_flops [$inst getName]
  }
}
rule [expr {[llength $plain_flops] == 0}] "[llength $plain_flops] flops outside synchronizers without scan [lrange $plain_flops 0 2]"
rule [expr {$scan_flops > 0 && $scan_flops <= $chains * $chain_limit}] \
  "$scan_flops scan flops in $chains chains of at most $chain_limit"

if {$failures > 0} {
  puts "check_floorplan: $failures rules failed"
  exit 1
}
puts "check_floorplan: all rules passed"
