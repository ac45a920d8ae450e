# Layout picture boxes

# Write the placed objects of a final database by kind, for flow/top/image.py
read_db $::env(BOXES_INPUT)
set block [ord::get_db_block]
set boxes [open $::env(BOXES_OUTPUT) w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind lane
  } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  } elseif {[string match u_xfer_stage* [$inst getName]]} {
    set kind xfer
  } elseif {[$master isSequential]} {
    set kind flop
  } elseif {[string match BUF* $name] || [string match INV* $name]} {
    set kind buffer
  } else {
    set kind logic
  }
  set box [$inst getBBox]
  puts $boxes "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    puts $boxes "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
set die [$block getDieArea]
puts $boxes "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
close $boxes
puts "wrote $::env(BOXES_OUTPUT)"
