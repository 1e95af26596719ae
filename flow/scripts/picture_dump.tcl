# ---------------------------------------------------------------------------
# picture_dump.tcl  Instance boxes of a database for the layout picture
# ---------------------------------------------------------------------------

read_db $::env(PICTURE_DB)

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]
set out   [open $::env(PICTURE_BOXES) w]

proc box_line {kind box} {
  global dbu
  return [format "%s %.2f %.2f %.2f %.2f" $kind \
            [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
            [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

puts $out [box_line die $die]

# Cells are grouped by their first level of hierarchy
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set kind tap
  } else {
    set kind [lindex [split [$inst getName] .] 0]
  }
  puts $out [box_line $kind [$inst getBBox]]
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    puts $out [box_line pin [$bpin getBBox]]
  }
}

close $out
