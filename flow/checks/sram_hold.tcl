# ---------------------------------------------------------------------------
# sram_hold.tcl  Hold at FF on every SRAM input pin of the partition
# ---------------------------------------------------------------------------

# Design review DR-5: every SRAM input is registered on the falling edge at
# the macro pins, so hold holds at FF with half a cycle of margin and without
# hold buffers. This script reads the partition's final netlist and its
# extracted parasitics with the FF Liberty alone, times the functional mode
# with propagated clocks, and for every input pin of every SRAM macro
#   - reports the hold slack, which must be at least 0 ps, and
#   - walks back from the pin through single-input cells (buffers, inverters,
#     delay cells) to the first other cell and fails the pin if any cell on
#     that walk is a hold-repair cell (named holdN, or an HB delay cell).
# A pin without a timed hold check fails too, unless a tie cell drives it.

set lib_dir    $::env(PLATFORM_DIR)/lib/NLDM
set report_dir $::env(SRAM_REPORT_DIR)
set sram_names {fakeram_256x128 fakeregfile_64x64 fakeregfile_128x64}

foreach {variable what} {SRAM_NETLIST "partition netlist"
                         SRAM_SPEF    "partition SPEF at FF"
                         SRAM_SDC     "partition SDC"} {
  if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
    set value [expr {[info exists ::env($variable)] ? $::env($variable) : ""}]
    puts "FAIL  no $what ($variable=$value)"
    exit 1
  }
}
file mkdir $report_dir
set report [open $report_dir/sram_hold_FF.tsv w]
puts $report "pin\thold_slack_ps\tdriver_walk\thold_cells"

# ---- Libraries, netlist, parasitics, constraints --------------------------

suppress_msg 1212
foreach vt {LVT RVT SLVT} {
  foreach group {AO_%s_FF_nldm_211120.lib.gz INVBUF_%s_FF_nldm_220122.lib.gz
                 OA_%s_FF_nldm_211120.lib.gz SEQ_%s_FF_nldm_220123.lib
                 SIMPLE_%s_FF_nldm_211120.lib.gz} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt]
  }
}
foreach name $sram_names {
  read_liberty $lib_dir/$name.lib
}

read_verilog $::env(SRAM_NETLIST)
link_design rfe_channel
read_spef $::env(SRAM_SPEF)
read_sdc $::env(SRAM_SDC)
set_propagated_clock [all_clocks]

# ---- Pins -----------------------------------------------------------------

set hold_name   {(^|/)hold\d+$}
set hold_master {^HB\d+x}

# Cells from the pin back to the first cell with more than one input
proc driver_walk {pin} {
  set walk {}
  set net [get_nets -quiet -of_objects $pin]
  while {[llength $net]} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {![llength $driver]} {
      break
    }
    set cell   [get_cells -of_objects $driver]
    set inputs [get_pins -quiet -of_objects $cell -filter "direction == input"]
    lappend walk [list [get_full_name $cell] [get_property $cell ref_name]]
    if {[llength $inputs] != 1 || [llength $walk] > 50} {
      break
    }
    set net [get_nets -quiet -of_objects $inputs]
  }
  return $walk
}

set macros {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell ref_name] in $sram_names} {
    lappend macros $cell
  }
}
if {[llength $macros] != 18} {
  puts "FAIL  [llength $macros] SRAM macros found, 18 expected"
  exit 1
}

set pins       0
set tied       0
set failures   0
set untimed    0
set held       0
set worst      1e9
set worst_pin  ""
foreach macro $macros {
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    set name [get_full_name $pin]
    if {[get_property $pin is_clock]} {
      continue
    }
    # Unconnected inputs have nothing to time
    if {![llength [get_nets -quiet -of_objects $pin]]} {
      continue
    }
    set walk [driver_walk $pin]
    # An input tied to a constant has no hold check
    if {[llength $walk] && [regexp {^TIE(HI|LO)} [lindex $walk end 1]]} {
      incr tied
      puts $report "$name\ttied\t[join [lmap item $walk {lindex $item 1}] ,]\t"
      continue
    }
    incr pins
    set slack [get_property $pin slack_min]
    set hold_cells {}
    foreach item $walk {
      lassign $item cell master
      if {[regexp $hold_name $cell] || [regexp $hold_master $master]} {
        lappend hold_cells $cell
      }
    }
    if {$slack eq "" || abs($slack) > 1e6} {
      incr untimed
      incr failures
      set slack_text untimed
    } else {
      set slack_text [format %.1f $slack]
      if {$slack < $worst} {
        set worst     $slack
        set worst_pin $name
      }
      if {$slack < 0} {
        incr failures
      }
    }
    if {[llength $hold_cells]} {
      incr held
      incr failures
    }
    puts $report "$name\t$slack_text\t[join [lmap item $walk {lindex $item 1}] ,]\t[join $hold_cells ,]"
  }
}
close $report

if {$pins == 0} {
  puts "FAIL  no SRAM input pins found"
  exit 1
}
puts [format "SRAM input pins %d on %d macros; worst hold slack at FF %.1f ps at %s" \
        $pins [llength $macros] $worst $worst_pin]
puts [format "%d pins tied to a constant and not timed, %d untimed, %d with hold cells in their driver walk" $tied $untimed $held]
if {$failures} {
  puts "FAIL  DR-5: $failures SRAM input pins fail (report $report_dir/sram_hold_FF.tsv)"
  exit 1
}
puts "PASS  DR-5: hold at FF met on every SRAM input pin without hold cells"
exit 0
