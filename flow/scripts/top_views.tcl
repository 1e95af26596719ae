# ---------------------------------------------------------------------------
# top_views.tcl  Partition timing views with a budgeted clock latency
# ---------------------------------------------------------------------------

# A view written from the placed partition has an ideal clock, so its clk pin
# carries every sink's capacitance and its arcs start at the pin. Each clk
# arc is moved by the partition's internal latency: clock-to-output and hold
# later, setup earlier. The clk pin gets the capacitance of one tree buffer
# input, as it will once the partition has its own tree.

# Source and target folders, latency in ps at slow and fast, pin cap in fF
lassign $argv source_dir target_dir latency(slow) latency(fast) clock_pin_cap
file mkdir $target_dir
file copy -force $source_dir/rfe_channel.lef $target_dir/rfe_channel.lef

proc shift_values {line amount} {
  if {![regexp {^(\s*values\(")([^"]*)("\);\s*)$} $line -> head numbers tail]} {
    error "values on more than one line: $line"
  }
  set shifted [lmap value [split $numbers ,] {format %.5f [expr {[string trim $value] + $amount}]}]
  return "$head[join $shifted ,]$tail"
}

foreach corner {slow fast} {
  set in  [open $source_dir/rfe_channel_$corner.lib]
  set out [open $target_dir/rfe_channel_$corner.lib w]
  set pin     ""
  set related ""
  set type    ""
  set table   ""
  set moved   0

  while {[gets $in line] >= 0} {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set related ""
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set related ""
      set type    ""
    } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
    } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint|rise_transition|fall_transition)\(} $line -> table]} {
    } elseif {$pin eq "clk" && [regexp {^(\s*capacitance\s*:\s*)[0-9.]+} $line -> head]} {
      set line "$head$clock_pin_cap;"
    } elseif {[string match *values(* $line]} {
      if {$pin eq "clk" && $type in {min_clock_tree_path max_clock_tree_path}} {
        regsub {values\("[^"]*"\)} $line "values(\"[format %.5f $latency($corner)]\")" line
      } elseif {$related eq "clk" && $table in {cell_rise cell_fall rise_constraint fall_constraint}} {
        switch -glob $type {
          rising_edge -
          falling_edge -
          hold_* {
            set line [shift_values $line $latency($corner)]
            incr moved
          }
          setup_* {
            set line [shift_values $line [expr {-$latency($corner)}]]
            incr moved
          }
        }
      }
    }
    puts $out $line
  }

  close $in
  close $out
  puts "rfe_channel_$corner.lib: $moved tables moved by $latency($corner) ps"
}
