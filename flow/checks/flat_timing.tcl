# ---------------------------------------------------------------------------
# flat_timing.tcl  Clock arrival and boundary timing over both levels
# ---------------------------------------------------------------------------

set corner     $::env(FLAT_CORNER)
set parasitics $::env(FLAT_PARASITICS)
set report_dir $::env(FLAT_REPORT_DIR)
set lib_dir    $::env(PLATFORM_DIR)/lib/NLDM
set estimate   [expr {$parasitics eq "estimated"}]
set started    [clock seconds]
set steps      {}

set insertion_limit 595.0
set skew_limit      100.0

if {$corner ni {slow fast} || $parasitics ni {extracted estimated}} {
  puts "FAIL  corner '$corner' or parasitics '$parasitics' unknown"
  exit 1
}
set tag [dict get {slow SS fast FF} $corner]

# An estimate prints met or MISS, never PASS
proc verdict {ok} {
  global estimate
  if {$estimate} {
    return [expr {$ok ? "met " : "MISS"}]
  }
  return [expr {$ok ? "PASS" : "FAIL"}]
}

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

proc step_done {label} {
  global started steps
  lappend steps "$label [expr {[clock seconds] - $started}] s"
}

set failures 0

# Figures go to the report and mostly to the log, each marked when it is an
# estimate
proc emit {line {log 1}} {
  global estimate report_out
  if {$estimate} {
    append line "  (estimate)"
  }
  if {$log} {
    puts $line
  }
  puts $report_out $line
}

proc judge {ok line} {
  global failures
  emit "[verdict $ok]  $line"
  if {!$ok} {
    incr failures
  }
}

# ---- Inputs ---------------------------------------------------------------

foreach {variable what} {FLAT_TOP_NETLIST     "top netlist"
                         FLAT_CHANNEL_NETLIST "partition netlist"
                         FLAT_TOP_SPEF        "top SPEF"
                         FLAT_CHANNEL_SPEF    "partition SPEF"
                         FLAT_SDC             "top SDC"} {
  if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
    set value [expr {[info exists ::env($variable)] ? $::env($variable) : ""}]
    puts "FAIL  no $what ($variable=$value)"
    exit 1
  }
}
file mkdir $report_dir
set report     $report_dir/flat_$corner.rpt
set arrivals   $report_dir/flat_${corner}_latency.tsv
set report_out [open $report {WRONLY CREAT TRUNC APPEND}]

emit "Flat timing at $tag, $parasitics parasitics"

# ---- Libraries ------------------------------------------------------------

# Only the kit's cells and the SRAMs are read. The partition is linked from
# its netlist, so no Liberty view of it may be loaded here.
suppress_msg 1212
foreach vt {LVT RVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                 OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib
                 SIMPLE_%s_%s_nldm_211120.lib.gz} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt $tag]
  }
}
foreach name {fakeram_256x128 fakeregfile_64x64 fakeregfile_128x64} {
  read_liberty $lib_dir/$name.lib
}

# ---- Netlists -------------------------------------------------------------

read_verilog $::env(FLAT_CHANNEL_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design rfe_top
step_done linked

set partitions {}
foreach cell [get_cells u_channel*] {
  if {[get_property $cell ref_name] eq "rfe_channel" && [get_property $cell is_hierarchical]} {
    lappend partitions [get_full_name $cell]
  }
}
set partitions [lsort -dictionary $partitions]
if {[llength $partitions] != 8} {
  puts "FAIL  [llength $partitions] partition instances linked from the netlist, 8 expected"
  exit 1
}

# A cell without a Liberty view links as an empty box and drops its paths
set unbound 0
foreach cell [get_cells -hierarchical *] {
  if {![get_property $cell is_hierarchical] && [get_property $cell liberty_cell] eq ""} {
    incr unbound
  }
}
if {$unbound} {
  puts "FAIL  $unbound cells have no Liberty view"
  exit 1
}

# ---- Parasitics -----------------------------------------------------------

read_spef $::env(FLAT_TOP_SPEF)
foreach partition $partitions {
  read_spef -path $partition $::env(FLAT_CHANNEL_SPEF)
}
step_done parasitics

# Unloaded outputs (spare SRAM read bits) carry no parasitics and are allowed
report_parasitic_annotation -report_unannotated > $report_dir/flat_${corner}_annotation.txt
set annotation [open $report_dir/flat_${corner}_annotation.txt]
set unannotated 0
foreach line [split [read $annotation] \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq "" && [get_ports -quiet $name] ne ""} {
    set pin [sta::get_port_pin_error port [get_ports $name]]
  }
  if {$pin eq ""} {
    incr unannotated
    continue
  }
  set net [$pin net]
  if {$net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    incr unannotated
  }
}
close $annotation
if {$unannotated} {
  puts "FAIL  $unannotated loaded nets without parasitics"
  exit 1
}

# ---- Constraints ----------------------------------------------------------

# Read as after the clock tree, so that port delays count from the mean
# arrival of the registers of both levels
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# The pin-by-pin reads below find nothing until a full search has run
worst_slack -max
step_done constraints

if {[get_clocks -quiet clk] eq ""} {
  puts "FAIL  the SDC defines no clock clk"
  exit 1
}

# ===========================================================================
# Clock arrival
# ===========================================================================

# The latency of a sink is the late arrival of its active edge, counted from
# the edge of clk at the port that launched it, with the SDC's derates.
proc sink_latency {pin} {
  set vertex [lindex [$pin vertices] 0]
  set edge   ""
  set edges  [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set timing_edge [$edges next]
    if {[$timing_edge role] in {"Reg Clk to Q" "Latch En to Q"}} {
      set edge [[lindex [$timing_edge timing_arcs] 0] from_edge_name]
      break
    }
  }
  $edges finish
  if {$edge eq ""} {
    return ""
  }
  set path [sta::vertex_worst_arrival_path_rf $vertex $edge max]
  if {$path eq "NULL" || [$path start_path] eq "NULL"} {
    return ""
  }
  return [ps [expr {[$path arrival] - [[$path start_path] arrival]}]]
}

set sinks     {}
set unclocked {}
foreach pin [all_registers -clock clk -clock_pins] {
  set name    [get_full_name $pin]
  set latency [sink_latency $pin]
  if {$latency eq ""} {
    lappend unclocked $name
    continue
  }
  set group top
  regexp {^(u_channel\d)/} $name -> group
  set macro [get_property [get_cells -of_objects $pin] is_memory]
  lappend sinks [list [format %.1f $latency] $group $macro $name]
}
step_done sinks
if {[llength $unclocked]} {
  puts "FAIL  [llength $unclocked] sinks without a clk arrival, first [lindex $unclocked 0]"
  exit 1
}

set tsv [open $arrivals w]
puts $tsv "latency_ps\tgroup\tsram\tpin"
foreach sink [lsort -real -index 0 $sinks] {
  puts $tsv [join $sink \t]
}
close $tsv

# ---- Sinks by placement ---------------------------------------------------

# Every SRAM must appear among the sinks, or its Liberty view was missed
set srams [llength [get_cells -hierarchical -filter "is_memory == 1" *]]

emit [format "%-11s %7s %6s %10s %10s" group sinks srams "min (ps)" "max (ps)"]
set sram_sinks 0
foreach group [concat top $partitions] {
  set members [lsearch -all -inline -index 1 $sinks $group]
  if {![llength $members]} {
    puts "FAIL  no clk sinks in $group"
    exit 1
  }
  set latencies [lmap member $members {lindex $member 0}]
  set macros    [llength [lsearch -all -index 2 $members 1]]
  incr sram_sinks $macros
  emit [format "%-11s %7d %6d %10.1f %10.1f" $group [llength $members] $macros \
          [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies]]
}
if {$sram_sinks < $srams} {
  puts "FAIL  $sram_sinks SRAM clock pins among the sinks, $srams SRAMs in the design"
  exit 1
}

# ---- Latest and earliest sinks --------------------------------------------

set ordered [lsort -real -decreasing -index 0 $sinks]
emit "Latest ten sinks"
foreach sink [lrange $ordered 0 9] {
  emit [format "  %8.1f ps  %s" [lindex $sink 0] [lindex $sink 3]]
}
emit "Earliest ten sinks" 0
foreach sink [lrange [lreverse $ordered] 0 9] {
  emit [format "  %8.1f ps  %s" [lindex $sink 0] [lindex $sink 3]] 0
}

set latest    [lindex $ordered 0 0]
set earliest  [lindex $ordered end 0]
set skew      [expr {$latest - $earliest}]

# ===========================================================================
# Hold across the partition boundaries
# ===========================================================================

# Every path through a pin of a partition instance starts or ends inside it.
# One path per endpoint, the worst, is kept.
set boundary [get_pins [lmap partition $partitions {string cat $partition /*}]]
set crossing [find_timing_paths -path_delay min -through $boundary \
                -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
if {![llength $crossing]} {
  puts "FAIL  no timed path crosses a partition boundary"
  exit 1
}
set crossing [lsort -real -index 0 [lmap end $crossing {list [ps [$end slack]] $end}]]
step_done boundary
set hold_worst [lindex $crossing 0 0]
set hold_below 0
set into       {}
foreach item $crossing {
  set slack [lindex $item 0]
  if {$slack < 0.0} {
    incr hold_below
  }
  set endpoint [get_full_name [[lindex $item 1] pin]]
  dict lappend into [expr {[string match u_channel* $endpoint] ? "partitions" : "top"}] $slack
}

foreach side {top partitions} {
  if {![dict exists $into $side]} {
    puts "FAIL  no timed path crosses a boundary into the $side"
    exit 1
  }
  set slacks [dict get $into $side]
  emit [format "Hold into the %-10s %5d endpoints, worst %8.1f ps" $side [llength $slacks] \
          [tcl::mathfunc::min {*}$slacks]]
}
emit "Worst ten hold endpoints across the boundaries" 0
foreach item [lrange $crossing 0 9] {
  emit [format "  %8.1f ps  %s" [lindex $item 0] [get_full_name [[lindex $item 1] pin]]] 0
}
flush $report_out
report_checks -path_delay min -through $boundary -group_path_count 10 -format end -digits 1 \
  >> $report

# ===========================================================================
# Setup at SS
# ===========================================================================

if {$corner eq "slow"} {
  set setup_ends  [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack]
  set setup_worst [lmap end $setup_ends {ps [$end slack]}]
  if {![llength $setup_worst]} {
    puts "FAIL  no timed setup path"
    exit 1
  }
  set setup_wns [tcl::mathfunc::min {*}$setup_worst]
}

# ===========================================================================
# Verdict
# ===========================================================================

judge [expr {$latest <= $insertion_limit}] \
  [format "insertion delay    %s %8.1f ps  limit %6.1f ps" $tag $latest $insertion_limit]
judge [expr {$skew <= $skew_limit}] \
  [format "clock skew         %s %8.1f ps  limit %6.1f ps" $tag $skew $skew_limit]
judge [expr {$hold_worst >= 0.0}] \
  [format "boundary hold      %s %8.1f ps  limit    0.0 ps  (%d endpoints, %d below 0)" \
     $tag $hold_worst [llength $crossing] $hold_below]
if {$corner eq "slow"} {
  judge [expr {$setup_wns >= 0.0}] \
    [format "setup WNS          %s %8.1f ps  limit    0.0 ps" $tag $setup_wns]
}

step_done done
puts "Flat timing at $tag, elapsed at each step: [join $steps {, }]"
puts "Report in $report"
if {$estimate} {
  puts "Estimated parasitics: no figure above is a sign-off result"
}
close $report_out
exit [expr {$failures > 0}]
