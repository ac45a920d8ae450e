# Lane placement report

source $::env(PROJECT_ROOT)/flow/lane/open.tcl
open_stage
set block [ord::get_db_block]
estimate_parasitics -placement

# Timing at each corner
puts "== timing (placement parasitics, ideal clocks)"
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts [format "%-5s setup WNS %7.1f ps  TNS %9.1f ps  hold WNS %7.1f ps" $corner \
    [expr {1e12 * [sta::worst_slack_scene $scene max]}] \
    [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
    [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
}
report_checks -path_delay max -scenes slow -format full_clock_expanded -digits 1

# Cells, area and Vt mix
set counts [dict create logic 0 buffer 0 tie 0 tap 0 flop 0 gate 0 macro 0]
set area 0.0
set slvt 0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  switch -glob $name {
    fake*      { dict incr counts macro }
    TAPCELL*   { dict incr counts tap }
    TIE*       { dict incr counts tie }
    BUF*       -
    HB*        { dict incr counts buffer }
    SDF*       { dict incr counts flop }
    ICG*       { dict incr counts gate }
    default    { dict incr counts logic }
  }
  if {![$master isBlock] && ![string match TAPCELL* $name] && [string match *_SL $name]} {
    incr slvt
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cells [expr {[dict get $counts logic] + [dict get $counts flop] + [dict get $counts gate]}]
set all [expr {$cells + [dict get $counts buffer] + [dict get $counts tie]}]
puts "== cells"
dict for {kind count} $counts {
  puts [format "%-8s %6d" $kind $count]
}
puts [format "cells without buffers, ties and taps: %d" $cells]
puts [format "SLVT: %.1f%% of %d cells" [expr {100.0 * $slvt / $all}] $all]
puts [format "utilisation: %.1f%% of %.1f um2 (cells, taps and macros)" [expr {100 * $area / $core_area}] $core_area]

# Write the outline, cells, macros, M5 straps and pins for the picture
proc write_box {channel kind box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  puts $channel [format "%s %.3f %.3f %.3f %.3f" $kind [expr {double([$box xMin]) / $dbu}] \
    [expr {double([$box yMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
set channel [open $::env(LANE_BOXES) w]
write_box $channel die [$block getDieArea]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    write_box $channel macro [$inst getBBox]
  } elseif {[string match TAPCELL* [$master getName]]} {
    write_box $channel tap [$inst getBBox]
  } else {
    write_box $channel cell [$inst getBBox]
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M5"} {
        write_box $channel strap $wire
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      write_box $channel pin $box
    }
  }
}
close $channel
