# Top placement report

source [file join [file dirname [info script]] libraries.tcl]
set build_dir $::env(TOP_BUILD)
read_db $build_dir/4_place.odb
read_sdc $::env(PROJECT_ROOT)/flow/top/dce_top_flow.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(PROJECT_ROOT)/flow/top/wire_rc.tcl
estimate_parasitics -placement
set block [ord::get_db_block]
file mkdir $build_dir/reports
set report [open $build_dir/reports/4_place.txt w]

# Outline
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]
puts $report [format "die %.3f x %.3f um (aspect %.3f)" $width $height [expr {$width / $height}]]

# Cells and utilisation
# Utilisation counts the top's cells over the core outside the lanes.
set cells 0
set buffers 0
set flops 0
set slvt 0
set cell_area 0.0
set lane_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set lane_area [expr {$lane_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  switch -glob [$master getName] {
    TAPCELL* continue
    BUF* { incr buffers }
    DFF* -
    SDF* { incr flops }
  }
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  incr cells
}
set core [$block getCoreArea]
set free_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]] - $lane_area}]
puts $report [format "cells %d (buffers %d, flops %d, SLVT %d), taps and endcaps excluded" $cells $buffers $flops $slvt]
puts $report [format "utilisation %.1f%% (%.0f um2 of cells and taps over %.0f um2 beside the lanes)" \
  [expr {100 * $cell_area / $free_area}] $cell_area $free_area]

# Timing at each corner
puts $report "timing with placement parasitics and ideal clocks (lane trees modelled)"
foreach corner {slow fast} {
  puts $report [format "%-5s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps" $corner \
    [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $corner] max]}] \
    [expr {1e12 * [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] max]}] \
    [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $corner] min]}]]
}
close $report

# Worst paths
report_checks -path_delay max -scenes slow -group_path_count 10 -format end -digits 1 >> $build_dir/reports/4_place.txt
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {fanout capacitance} -digits 1 >> $build_dir/reports/4_place.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build_dir/reports/4_place.txt

# List the placed objects by kind for the layout picture
set boxes [open $build_dir/reports/4_place.boxes w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind lane
  } elseif {[string match TAPCELL* $name]} {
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
