# ---------------------------------------------------------------------------
# channel_stitch.tcl  Scan chains of rfe_channel, stitched by placement
# ---------------------------------------------------------------------------

set block       [ord::get_db_block]
set dbu         [$block getDefUnits]
set chain_limit 400

# Name of the port that clocks a net, through any clock gates
proc clock_port {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    set net [$input getNet]
  }
}

proc falling_edge {inst} {
  return [string match SDFL* [[$inst getMaster] getName]]
}

# Flops ordered along a serpentine of strips, each strip run up or down
proc serpentine {insts x0 strip_width} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set strip [expr {int(($x - $x0) / $strip_width)}]
    set along [expr {$strip % 2 ? -$y : $y}]
    lappend keyed [list $strip $along $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# ---- Flops by domain and region -------------------------------------------

# The ring_clk flops take the last chain, which the SDC times on ring_clk.
# The clk flops are chained within the band or within one bank channel, so
# that no scan net has to cross a bank column.
set ring_flops {}
set region_flops [dict create band {}]
foreach region [$block getRegions] {
  dict set region_flops [$region getName] {}
}

foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {$port eq "ring_clk"} {
    lappend ring_flops $inst
  } elseif {$port eq "clk"} {
    set group [$inst getGroup]
    dict lappend region_flops [expr {$group eq "NULL" ? "band" : [$group getName]}] $inst
  } else {
    puts "Scan flop [$inst getName] is clocked from '$port'"
    exit 1
  }
}

# ---- Chains per region ----------------------------------------------------

# Each region gets the chains that its flops need at the limit, and any spare
# chains go where the chains are longest
set clk_chains [expr {[llength [get_ports scan_in*]] - 1}]
set allotted   [dict create]
dict for {name flops} $region_flops {
  dict set allotted $name [expr {max(1, ([llength $flops] + $chain_limit - 1) / $chain_limit)}]
}
set needed [tcl::mathop::+ {*}[dict values $allotted]]
if {$needed > $clk_chains} {
  puts "Scan needs $needed clk chains of at most $chain_limit flops, the ports give $clk_chains"
  exit 1
}
for {set spare [expr {$clk_chains - $needed}]} {$spare > 0} {incr spare -1} {
  set longest ""
  set length  0
  dict for {name flops} $region_flops {
    set average [expr {[llength $flops] / double([dict get $allotted $name])}]
    if {$average > $length} {
      set longest $name
      set length  $average
    }
  }
  dict incr allotted $longest
}

# ---- Order ----------------------------------------------------------------

# The band runs in 10 um strips. A channel runs up its west half and down its
# east half, so that its chains start and end at the mouth. Inside each
# chain the falling-edge flops come first: a rising-edge flop ahead of one
# would pass its bit on in the same cycle.
set chains  {}
set regions {}
set core    [$block getCoreArea]
dict for {name flops} $region_flops {
  if {$name eq "band"} {
    set ordered [serpentine $flops [$core xMin] [expr {10 * $dbu}]]
  } else {
    set box     [lindex [[$block findRegion $name] getBoundaries] 0]
    set ordered [serpentine $flops [$box xMin] [expr {[$box getDX] / 2 + 1}]]
  }
  set count [dict get $allotted $name]
  set total [llength $ordered]
  for {set piece 0} {$piece < $count} {incr piece} {
    set slice   [lrange $ordered [expr {$piece * $total / $count}] [expr {($piece + 1) * $total / $count - 1}]]
    set falling [lmap inst $slice {expr {[falling_edge $inst] ? $inst : [continue]}}]
    set rising  [lmap inst $slice {expr {[falling_edge $inst] ? [continue] : $inst}}]
    lappend chains  [concat $falling $rising]
    lappend regions $name
  }
}
lappend chains  [serpentine $ring_flops [$core xMin] [expr {10 * $dbu}]]
lappend regions ring

# ---- Stitch ---------------------------------------------------------------

set chain 0
foreach flops $chains {
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tie_net  [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous

  # The RTL tied the port low. A tie cell left without loads is removed.
  if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbNet_destroy $tie_net
  }
  incr chain
}

# ---- Chain rules ----------------------------------------------------------

set broken   0
set stitched 0
set chain    0
foreach flops $chains region $regions {
  set clocks  {}
  set falling 0
  set rising  0
  set order   ok
  foreach inst $flops {
    set port [clock_port [[$inst findITerm CLK] getNet]]
    if {$port ni $clocks} {
      lappend clocks $port
    }
    if {![falling_edge $inst]} {
      incr rising
    } elseif {$rising > 0} {
      set order "falling after rising"
    } else {
      incr falling
    }
    if {[regexp {_sync\.} [$inst getName]]} {
      set order "synchronizer stage [$inst getName]"
    }
  }
  set length [llength $flops]
  incr stitched $length
  puts [format "Scan chain %2d  %-13s %4d flops  clock %-9s %4d falling then %4d rising" \
          $chain $region $length [join $clocks ,] $falling [expr {$length - $falling}]]
  if {$length > $chain_limit || $length == 0 || [llength $clocks] != 1 || $order ne "ok"} {
    puts "Scan chain $chain breaks a rule: $length flops, clocks '$clocks', order $order"
    incr broken
  }
  incr chain
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {$stitched != $scan_flops} {
  puts "Chains hold $stitched flops of $scan_flops scan flops"
  incr broken
}
if {$broken > 0} {
  puts "Scan stitching failed: $broken rules broken"
  exit 1
}
