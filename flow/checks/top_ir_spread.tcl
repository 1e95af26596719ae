# ---------------------------------------------------------------------------
# top_ir_spread.tcl  Static drop of the top with each partition's current
#                    spread along its supply pins
# ---------------------------------------------------------------------------
#
# The top's database holds each partition as its abstract, whose supply
# pins are M5 straps the full height of the partition. The grid analysis
# (PSM) takes a macro's current out at the middle of each pin shape, so a
# partition's whole current runs along its 0.12 um straps to the row
# through its centre. Here every partition is replaced, in memory only, by
# a master of the same outline whose supply pins are the same straps cut
# into pieces of IR_SEGMENT um, so that the current leaves the grid along
# the whole strap, as the partition's cells draw it.
#
# Inputs (environment):
#   TOP_DB        routed top database
#   IR_SOURCES    TOML file with [power] sources.VDD and sources.VSS points
#   IR_CHANNEL_MW power of one partition in mW (its own sign-off run)
#   IR_SEGMENT    piece length in um (the M6 strap pitch serves)
#   IR_LIMIT_PCT  allowed drop in percent of the supply
#   IR_VOLTS      supply in V
#   IR_NETS       nets to analyse
#   IR_OUT        report folder
#
# Left out: the top's own cells (12.5 mW of 859.7 mW in the sign-off run),
# which carry no power here. Layer resistances are the platform's setRC
# values, with M8 and M9 as in the flow's final stage.
#
# Prints PASS or FAIL for each net and exits 1 on any failure or error.

foreach name {TOP_DB IR_SOURCES IR_CHANNEL_MW IR_SEGMENT IR_LIMIT_PCT IR_VOLTS IR_NETS IR_OUT} {
  if {![info exists ::env($name)]} {
    puts "FAIL  top_ir_spread: $name is not set"
    exit 1
  }
}
set segment_um $::env(IR_SEGMENT)
set limit_pct  $::env(IR_LIMIT_PCT)
set volts      $::env(IR_VOLTS)
set out_dir    $::env(IR_OUT)
file mkdir $out_dir

# Two sessions: 'prepare' writes the database with the cut pins, and
# 'analyze' reads it, since the timer does not see a master that was made
# after the database was read (the solver then stops in dbNetwork).
set phase [expr {[info exists ::env(IR_PHASE)] ? $::env(IR_PHASE) : "prepare"}]
set cut_db $out_dir/top_ir_spread.odb
read_db [expr {$phase eq "analyze" ? $cut_db : $::env(TOP_DB)}]
set db    [ord::get_db]
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# Sheet and via resistances for the solver, in ohms, from the platform's
# setRC.tcl (kOhm per um of a wire of the layer's width, kOhm per cut), and
# for M8 and M9 the values that the flow's final stage gives them. No
# Liberty is read: the solver takes the partitions' power as set below.
set rc [dict create M8 8.4e-3 M9 8.9e-3]
set handle [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^set_layer_rc\s+-(?:layer|via)\s+(\w+)\s+-resistance\s+([-0-9.eE+]+)} $line -> layer value]} {
    dict set rc $layer $value
  }
}
close $handle
dict for {name value} $rc {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} {
    puts "FAIL  top_ir_spread: setRC.tcl names an unknown layer $name"
    exit 1
  }
  if {[$layer getType] eq "ROUTING"} {
    $layer setResistance [expr {1000.0 * $value * [$layer getWidth] / $dbu}]
  } else {
    $layer setResistance [expr {1000.0 * $value}]
  }
}
foreach name {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  if {![dict exists $rc $name]} {
    puts "FAIL  top_ir_spread: no resistance for $name"
    exit 1
  }
}

# ---- Source points --------------------------------------------------------

# Lines of the form  ["M9", 18.080, 6.500],  under sources.NET = [ ... ]
set sources [dict create]
set current_net ""
set handle [open $::env(IR_SOURCES)]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^sources\.(\w+)\s*=} $line -> net]} {
    set current_net $net
    dict set sources $net {}
  } elseif {[regexp {^\s*\["(\w+)",\s*([-0-9.]+),\s*([-0-9.]+)\]} $line -> layer x y]} {
    if {$current_net eq ""} {
      puts "FAIL  top_ir_spread: source point outside a sources list: $line"
      exit 1
    }
    dict lappend sources $current_net [list $layer $x $y]
  } elseif {[regexp {^\s*\]} $line]} {
    set current_net ""
  }
}
close $handle

# ---- Partition masters with cut supply pins -------------------------------

if {$phase eq "prepare"} {

set channel_insts [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "rfe_channel" ? $inst : [continue]}
}]
if {[llength $channel_insts] != 8} {
  puts "FAIL  top_ir_spread: [llength $channel_insts] rfe_channel instances, expected 8"
  exit 1
}
set old_master [[lindex $channel_insts 0] getMaster]

set lib    [odb::dbLib_create $db ir_spread $tech]
set master [odb::dbMaster_create $lib rfe_channel_ir]
$master setType BLOCK
$master setWidth  [$old_master getWidth]
$master setHeight [$old_master getHeight]
set step [expr {round($segment_um * $dbu)}]
set pieces 0
foreach {pin sig} {VDD POWER VSS GROUND} {
  set old_term [$old_master findMTerm $pin]
  if {$old_term eq "NULL"} {
    puts "FAIL  top_ir_spread: rfe_channel has no pin $pin"
    exit 1
  }
  set term [odb::dbMTerm_create $master $pin INOUT $sig]
  set mpin [odb::dbMPin_create $term]
  foreach old_pin [$old_term getMPins] {
    foreach box [$old_pin getGeometry] {
      set layer [$box getTechLayer]
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
      if {$y1 - $y0 >= $x1 - $x0} {
        for {set y $y0} {$y < $y1} {incr y $step} {
          odb::dbBox_create $mpin $layer $x0 $y $x1 [expr {min($y + $step, $y1)}]
          incr pieces
        }
      } else {
        for {set x $x0} {$x < $x1} {incr x $step} {
          odb::dbBox_create $mpin $layer $x $y0 [expr {min($x + $step, $x1)}] $y1
          incr pieces
        }
      }
    }
  }
}
$master setFrozen
puts "Supply pin pieces of rfe_channel_ir: $pieces at $segment_um um"

foreach inst $channel_insts {
  set name   [$inst getName]
  set orient [$inst getOrient]
  lassign [$inst getLocation] x y
  odb::dbInst_destroy $inst
  set copy [odb::dbInst_create $block $master $name]
  $copy setOrient $orient
  $copy setLocation $x $y
  $copy setPlacementStatus FIRM
  foreach {pin net} {VDD VDD VSS VSS} {
    [$copy findITerm $pin] connect [$block findNet $net]
  }
}
write_db $cut_db
exit 0
}

set spread [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "rfe_channel_ir" ? $inst : [continue]}
}]
if {[llength $spread] != 8} {
  puts "FAIL  top_ir_spread: [llength $spread] rfe_channel_ir instances in $cut_db, expected 8"
  exit 1
}
set watts [expr {$::env(IR_CHANNEL_MW) / 1000.0}]

# ---- Analysis -------------------------------------------------------------

set failures 0
foreach net_name $::env(IR_NETS) {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || ![dict exists $sources $net_name]} {
    puts "FAIL  $net_name: no such net or no source points"
    incr failures
    continue
  }
  foreach other [$block getNets] {
    if {[$other getSigType] eq "POWER"}  { set_pdnsim_net_voltage -net [$other getName] -voltage $volts }
    if {[$other getSigType] eq "GROUND"} { set_pdnsim_net_voltage -net [$other getName] -voltage 0 }
  }
  foreach inst $spread { psm::set_inst_power $inst [sta::cmd_scene] $watts }

  # The supply's ports become plain wires, and the source points its pins
  set wire [odb::dbSWire_create $net ROUTED]
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }
  set port [lindex [$net getBTerms] 0]
  if {$port eq ""} { set port [odb::dbBTerm_create $net ir_source] }
  set bpin [odb::dbBPin_create $port]
  set half [expr {round(0.8 * $dbu)}]
  foreach point [dict get $sources $net_name] {
    lassign $point layer x y
    set cx [expr {round($x * $dbu)}]
    set cy [expr {round($y * $dbu)}]
    odb::dbBox_create $bpin [$tech findLayer $layer] \
      [expr {$cx - $half}] [expr {$cy - $half}] [expr {$cx + $half}] [expr {$cy + $half}]
  }
  $bpin setPlacementStatus FIRM

  set voltage_file $out_dir/$net_name.voltage.csv
  analyze_power_grid -net $net_name -voltage_file $voltage_file

  # Worst instance node, from the voltage file
  set handle [open $voltage_file]
  gets $handle
  set worst_drop -1.0
  set worst_inst ""
  set worst_channel -1.0
  while {[gets $handle line] >= 0} {
    lassign [split $line ,] inst term layer x y voltage
    set drop [expr {$net_name eq "VDD" ? $volts - $voltage : $voltage}]
    if {$drop > $worst_drop} { set worst_drop $drop; set worst_inst "$inst ($x, $y)" }
    if {[string match u_channel* $inst] && $drop > $worst_channel} { set worst_channel $drop }
  }
  close $handle
  if {$worst_drop < 0} {
    puts "FAIL  $net_name: the voltage file holds no node"
    incr failures
    continue
  }
  set pct [expr {100.0 * $worst_drop / $volts}]
  set verdict [expr {$pct <= $limit_pct ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} { incr failures }
  puts [format "%s  %s: worst drop %.2f mV (%.3f%%, limit %.2f%%) at %s; worst partition %.2f mV" \
          $verdict $net_name [expr {1000 * $worst_drop}] $pct $limit_pct $worst_inst [expr {1000 * $worst_channel}]]
}

exit [expr {$failures ? 1 : 0}]
