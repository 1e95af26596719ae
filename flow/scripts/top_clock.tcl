# ---------------------------------------------------------------------------
# top_clock.tcl  Clock arrival measurement and report for rfe_top
# ---------------------------------------------------------------------------

# Clock arrival inside a partition, from its pin to its sinks, in ps at
# each corner
set partition_latency(slow) $::env(PARTITION_LATENCY_SLOW)
set partition_latency(fast) $::env(PARTITION_LATENCY_FAST)

# Rising clk arrival at a pin in ps, early (min) or late (max)
proc clock_arrival {pin corner side} {
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set found  ""
  set paths  [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock} [$path tag] -> path_corner clock]} continue
    if {$path_corner ne $corner || $clock ne "clk"} continue
    set time [expr {[$path arrival] * 1e12}]
    if {$found eq "" || ($side eq "max" ? $time > $found : $time < $found)} {
      set found $time
    }
  }
  $paths finish
  if {$found eq ""} {
    error "no clk arrival at $pin"
  }
  return $found
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Register clock pins below a net, through buffers and clock gates
proc registers_below {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      lappend pins {*}[registers_below [[$inst findITerm Y] getNet]]
    } elseif {[string match ICG* $master]} {
      lappend pins {*}[registers_below [[$inst findITerm GCLK] getNet]]
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      lappend pins [$inst getName]/CLK
    }
  }
  return $pins
}

# Mean of early and late arrival over a list of pins
proc mean_arrival {pins corner} {
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  return [mean [lmap pin $pins {expr {([clock_arrival $pin $corner min] + [clock_arrival $pin $corner max]) / 2}}]]
}

proc partition_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "rfe_channel"} {
      lappend pins [$inst getName]/clk
    }
  }
  return [lsort -dictionary $pins]
}

# Latency at the partition pins and the top's registers, and the skew over
# the whole domain with the partitions' sinks at pin plus latency
proc write_clock_report {file} {
  global partition_latency
  set block     [ord::get_db_block]
  set registers [registers_below [[$block findBTerm clk] getNet]]
  set report    [open $file w]
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min

  puts $report "Partition latency taken as $partition_latency(slow) ps at slow and $partition_latency(fast) ps at fast"
  puts $report ""
  puts $report [format "%-6s %-24s %8s %8s %8s" Corner Sink Min Max Mean]
  foreach corner {slow fast} {
    set pin_means {}
    set pin_min   1e9
    set pin_max   -1e9
    foreach pin [partition_pins] {
      set early [clock_arrival $pin $corner min]
      set late  [clock_arrival $pin $corner max]
      lappend pin_means [expr {($early + $late) / 2}]
      set pin_min [expr {min($pin_min, $early)}]
      set pin_max [expr {max($pin_max, $late)}]
      puts $report [format "%-6s %-24s %8.1f %8.1f %8.1f" $corner $pin $early $late [expr {($early + $late) / 2}]]
    }

    set register_min  1e9
    set register_max  -1e9
    set register_mean {}
    foreach pin $registers {
      set early [clock_arrival $pin $corner min]
      set late  [clock_arrival $pin $corner max]
      set register_min [expr {min($register_min, $early)}]
      set register_max [expr {max($register_max, $late)}]
      lappend register_mean [expr {($early + $late) / 2}]
    }
    set middle_min [tcl::mathfunc::min {*}$register_mean]
    set middle_max [tcl::mathfunc::max {*}$register_mean]

    set spread    [expr {[tcl::mathfunc::max {*}$pin_means] - [tcl::mathfunc::min {*}$pin_means]}]
    set sink_mean [expr {[mean $pin_means] + $partition_latency($corner)}]
    set top_mean  [mean $register_mean]
    set low       [expr {min($register_min, $pin_min + $partition_latency($corner))}]
    set high      [expr {max($register_max, $pin_max + $partition_latency($corner))}]
    puts $report [format "%-6s %-24s %8.1f %8.1f %8.1f" $corner "top registers ([llength $registers])" \
                    $register_min $register_max $top_mean]
    puts $report [format "%-6s partition pins: spread %.1f ps, mean sink %.1f ps" $corner $spread $sink_mean]
    puts $report [format "%-6s top registers against mean sink: %+.1f to %+.1f ps, mean %+.1f ps" $corner \
                    [expr {$register_min - $sink_mean}] [expr {$register_max - $sink_mean}] [expr {$top_mean - $sink_mean}]]
    puts $report [format "%-6s top registers against mean sink, without derates: %+.1f to %+.1f ps" $corner \
                    [expr {$middle_min - $sink_mean}] [expr {$middle_max - $sink_mean}]]
    puts $report [format "%-6s insertion at most %.1f ps, domain skew %.1f ps with derates, %.1f ps without" $corner \
                    $high [expr {$high - $low}] \
                    [expr {max($middle_max, [tcl::mathfunc::max {*}$pin_means] + $partition_latency($corner)) - min($middle_min, [tcl::mathfunc::min {*}$pin_means] + $partition_latency($corner))}]]
    puts $report ""
  }

  foreach net [$block getNets] {
    if {![string match clk_tap_* [$net getName]]} continue
    set pins [registers_below $net]
    puts $report [format "Tap %-16s %5d registers, mean %6.1f ps slow, %6.1f ps fast" [$net getName] [llength $pins] \
                    [mean_arrival $pins slow] [mean_arrival $pins fast]]
  }
  close $report
}
