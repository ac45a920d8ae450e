# Top final database, netlist and report

set ::clock_tree_built 1
source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
open_stage 7_4_eco.odb
set block [ord::get_db_block]
set final $::env(TOP_BUILD)/8_final

# Extract in a session of its own and time at both corners with the lanes' views
# extract_parasitics drops the router's patches from the database in memory,
# and this stage writes the database, DEF and netlist after its swaps.
exec env TOP_EXTRACT_INPUT=$::env(TOP_BUILD)/7_4_eco.odb TOP_EXTRACT_OUTPUT=$final.spef \
  openroad -no_init -no_splash -exit $::env(PROJECT_ROOT)/flow/top/extract.tcl >@ stdout 2>@ stderr
read_spef $final.spef
read_sdc $::env(PROJECT_ROOT)/flow/top/dce_top_flow.sdc
set_propagated_clock [all_clocks]
report_clock_tree "routed, extracted"
report_corners "routed (extracted parasitics, propagated clocks)"

# Swap the launching registers of thin hold paths at FF from LVT to RVT
# Sign-off reads hold about 3 ps below this timing: on the rebuilt top of
# commit 4800932 it read -1.3 ps from u_output.u_hop.entry1_q[506] and
# entry0_q[504] to the output skid, where this stage read +1.7 ps, and the
# data path between them holds two RVT gates already. A register's LVT and
# RVT cells share outline and pins, so the swap keeps every wire and the
# extracted parasitics, and the slower clock-to-output adds a few
# picoseconds. Registers whose setup slack at SS would fall under 50 ps stay.
set candidates [dict create]
foreach path [find_timing_paths -path_delay min -scenes fast -group_path_count 200 -endpoint_path_count 1 -slack_max 5] {
  set cell [get_cells -quiet -of_objects [get_property $path startpoint]]
  if {[llength $cell]} {
    dict set candidates [get_full_name $cell] $cell
  }
}
set swaps {}
dict for {name cell} $candidates {
  set inst [sta::sta_to_db_inst $cell]
  if {![regexp {^(SDFH\w+)_ASAP7_75t_L$} [[$inst getMaster] getName] -> base]} continue
  set setup_paths [find_timing_paths -path_delay max -scenes slow -from $cell -group_path_count 1]
  if {[llength $setup_paths] && [get_property [lindex $setup_paths 0] slack] < 50} continue
  lappend swaps [list $inst $base $name]
}

# Swap only once every path is read, since a swap ends the paths found
foreach swap $swaps {
  lassign $swap inst base name
  $inst swapMaster [[ord::get_db] findMaster ${base}_ASAP7_75t_R]
  puts "hold: $name from LVT to RVT"
}
set hold_swaps [llength $swaps]
puts "hold: launching registers swapped from LVT to RVT in place: $hold_swaps"
report_corners "after the hold swaps"
report_checks -path_delay max -scenes slow -format full_clock_expanded -digits 1
report_checks -path_delay min -scenes fast -format full_clock_expanded -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Write the DEF and the netlist without physical cells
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
save_stage 8_final.odb

# List the placed objects by kind for the layout picture
set boxes [open $final.boxes w]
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
