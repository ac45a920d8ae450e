# Top final database, netlist and report

set ::clock_tree_built 1
source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
open_stage 7_4_eco.odb
set block [ord::get_db_block]
set final $::env(TOP_BUILD)/8_final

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

# Extract and time at both corners with the lanes' views
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $final.spef
read_spef $final.spef
read_sdc $::env(PROJECT_ROOT)/flow/top/dce_top_flow.sdc
set_propagated_clock [all_clocks]
report_clock_tree "routed, extracted"
report_corners "routed (extracted parasitics, propagated clocks)"
report_checks -path_delay max -scenes slow -format full_clock_expanded -digits 1
report_checks -path_delay min -scenes fast -format full_clock_expanded -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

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
