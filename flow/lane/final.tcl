# Lane final database, netlist and report

set ::clock_tree_built 1
source $::env(PROJECT_ROOT)/flow/lane/open.tcl
source $::env(PROJECT_ROOT)/flow/lane/clock_report.tcl
open_stage
set block [ord::get_db_block]
set final [file rootname $::env(LANE_OUTPUT)]

# Write the database, DEF and netlist before extraction, which drops the router's patches
check_supplies
write_def $final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $final.v
save_stage

# Extract and time at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $final.spef
read_spef $final.spef
set_propagated_clock [all_clocks]
read_sdc $::env(PROJECT_ROOT)/flow/lane/dce_lane_flow.sdc
report_clock_tree "routed, extracted"
puts "== timing (extracted parasitics, propagated clocks)"
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts [format "%-5s setup WNS %7.1f ps  TNS %9.1f ps  hold WNS %7.1f ps  TNS %9.1f ps" $corner \
    [expr {1e12 * [sta::worst_slack_scene $scene max]}] \
    [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
    [expr {1e12 * [sta::worst_slack_scene $scene min]}] \
    [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
}
report_checks -path_delay max -scenes slow -format full_clock_expanded -digits 1
report_checks -path_delay min -scenes fast -format full_clock_expanded -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Count cells and wire
set counts [dict create]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  regexp {^([A-Za-z]+)} $name -> kind
  if {[string match FILLER_* [$inst getName]]} {
    set kind fill
  }
  dict incr counts $kind
}
puts "== cells"
dict for {kind count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
  puts [format "%-10s %6d" $kind $count]
}

# Write the outline, cells, macros, M5 straps and pins for the picture
proc write_box {channel kind box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  puts $channel [format "%s %.3f %.3f %.3f %.3f" $kind [expr {double([$box xMin]) / $dbu}] \
    [expr {double([$box yMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
set channel [open $final.boxes w]
write_box $channel die [$block getDieArea]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    write_box $channel macro [$inst getBBox]
  } elseif {[string match TAPCELL* [$master getName]]} {
    write_box $channel tap [$inst getBBox]
  } elseif {![string match FILLER_* [$inst getName]]} {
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
