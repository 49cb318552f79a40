read_db $::env(IN)

set block [ord::get_db_block]
set file [open $::env(OUT) w]

# die, instances by kind, then signal pins
set die [$block getDieArea]
puts $file "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set kind tap
  } else {
    set kind cell
  }
  set box [$inst getBBox]
  puts $file "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      puts $file "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}
close $file
