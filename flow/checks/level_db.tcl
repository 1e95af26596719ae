# ---------------------------------------------------------------------------
# level_db.tcl  Level databases and cell classes for the checks
# ---------------------------------------------------------------------------

# Each level is read into a database of its own, so that one session holds
# the partition and the top side by side. CHANNEL_DB and TOP_DB name them.
proc read_level {variable level} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    puts "FAIL  $level: $variable names no database"
    exit 1
  }
  set path $::env($variable)
  if {![file readable $path]} {
    puts "FAIL  $level: no database at $path"
    exit 1
  }

  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message]} {
    puts "FAIL  $level: $path cannot be read ($message)"
    exit 1
  }
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    puts "FAIL  $level: $path holds no design"
    exit 1
  }
  set block [$chip getBlock]
  if {[$block getName] ne $level} {
    puts "FAIL  $level: $path holds [$block getName]"
    exit 1
  }
  if {[llength [$block getInsts]] == 0} {
    puts "FAIL  $level: $path holds no cells"
    exit 1
  }
  return $block
}

# ---- Cell classes ---------------------------------------------------------

# Standard cells exclude SRAMs and partitions. Logic cells are the standard
# cells with a signal pin, which leaves out taps, fill and decap.
set master_class {}

proc cell_class {master} {
  global master_class
  set name [$master getName]
  if {[dict exists $master_class $name]} {
    return [dict get $master_class $name]
  }

  if {[$master isBlock]} {
    set class macro
  } elseif {[$master getType] eq "CORE_SPACER"} {
    set class fill
  } else {
    set class physical
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set class logic
        break
      }
    }
  }
  dict set master_class $name $class
  return $class
}

proc area_um2 {block width height} {
  set dbu [$block getDbUnitsPerMicron]
  return [expr {double($width) * $height / ($dbu * $dbu)}]
}

proc master_area {block master} {
  return [area_um2 $block [$master getWidth] [$master getHeight]]
}

proc verdict {ok} {
  return [expr {$ok ? "PASS" : "FAIL"}]
}
