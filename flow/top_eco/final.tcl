# ECO revision: final database, netlist and timing

set ::clock_tree_built 1
source $::env(PROJECT_ROOT)/flow/top/open.tcl
source $::env(PROJECT_ROOT)/flow/top/clock_report.tcl
set eco_sdc $::env(TOP_BUILD)/sdc/dce_top_func.sdc
open_stage 2_route.odb $eco_sdc
set block [ord::get_db_block]
set final $::env(TOP_BUILD)/8_final

# Threshold swaps in place on the routed revision
# The revision's route rebuilds every wire, so long paths come out a little
# different from the base's: on the base rebuilt at 4800932 (repair of
# be20505) the path from u_reset.reset_n across the die to
# u_ingest.s_axis_tready had +8.5 ps at SS, and 25 ps more after the
# revision's route (-17.3 ps, 14 ps of it in one inverter's wire), through
# six RVT buffers. The routed revision is extracted in a session of its own
# (extraction drops the router's patches from the database in memory), and
# every RVT cell other than a register, clock gate, tie or clock buffer on a
# path within 10 ps of failing setup at SS goes to LVT in place, up to five
# rounds. The kit's LVT and RVT cells share outline and pins, so every wire
# stays, and the extraction after the save holds for the swapped cells too.
exec env TOP_EXTRACT_INPUT=$::env(TOP_BUILD)/2_route.odb TOP_EXTRACT_OUTPUT=$::env(TOP_BUILD)/2_route.spef \
  openroad -no_init -no_splash -exit $::env(PROJECT_ROOT)/flow/top/extract.tcl >@ stdout 2>@ stderr
read_spef $::env(TOP_BUILD)/2_route.spef
read_sdc $eco_sdc
set_propagated_clock [all_clocks]
report_corners "ECO revision, routed, before the swaps (extracted parasitics)"
set vt_swaps 0
for {set round 1} {$round <= 5} {incr round} {
  set round_swaps 0
  foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 1000 -endpoint_path_count 1 -slack_max 10] {
    foreach point [get_property $path points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {![llength $cell]} continue
      set inst [$block findInst [get_full_name $cell]]
      if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [string match clkbuf* [$inst getName]]} continue
      if {![regexp {^(.*)_ASAP7_75t_R$} [[$inst getMaster] getName] -> base]} continue
      if {[regexp {^(DFF|SDF|ICG|TIE)} $base]} continue
      set lvt [[ord::get_db] findMaster ${base}_ASAP7_75t_L]
      if {$lvt eq "NULL"} continue
      set dont_touch [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $inst swapMaster $lvt
      $inst setDoNotTouch $dont_touch
      incr round_swaps
      puts "swap: [$inst getName] to ${base}_ASAP7_75t_L"
    }
  }
  puts "setup round $round: $round_swaps cells swapped from RVT to LVT in place"
  incr vt_swaps $round_swaps
  if {!$round_swaps} break
}
puts "cells swapped from RVT to LVT in place: $vt_swaps"

# The drivers of nets with a pin within 10% of the slew limit go to LVT too
# The revision's route took xfer_out[335]'s output buffer from under 272 ps
# in the base to 344.5 ps at SS (revision of b608ecb): the net runs 137 um
# east through the rows where the moved ports' nets now run west on M6.
# scan_en and test_mode are freed for the check, as sign-off reads them.
unset_case_analysis [get_ports {scan_en test_mode}]
set_max_transition 288 [current_design]
utl::teeStringBegin
report_check_types -max_slew -violators
set report [utl::teeStringEnd]
set_max_transition 1000000 [current_design]
set slew_swaps 0
foreach line [split $report "\n"] {
  if {[regexp {^(\S+)\s+([\d.]+)\s+([\d.]+)\s+-?[\d.]+ \(VIOLATED\)} $line -> pin limit slew]} {
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"] {
      set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
      if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [string match clkbuf* [$inst getName]]} continue
      if {![regexp {^(.*)_ASAP7_75t_R$} [[$inst getMaster] getName] -> base]} continue
      if {[regexp {^(DFF|SDF|ICG|TIE)} $base]} continue
      set lvt [[ord::get_db] findMaster ${base}_ASAP7_75t_L]
      if {$lvt eq "NULL"} continue
      set dont_touch [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $inst swapMaster $lvt
      $inst setDoNotTouch $dont_touch
      incr slew_swaps
      puts [format "slew: %s (%.1f ps at %s) driver %s to %s_ASAP7_75t_L" [get_full_name [get_nets -of_objects [get_pins $pin]]] $slew $pin [$inst getName] $base]
    }
  } elseif {[regexp {VIOLATED} $line]} {
    error "final: unread slew line '$line'"
  }
}
set_case_analysis 0 [get_ports {scan_en test_mode}]
puts "slew: drivers swapped from RVT to LVT in place: $slew_swaps"
report_corners "ECO revision, routed, after the swaps (extracted parasitics, before the final extraction)"

# Check the output stream's pins against the base's order
# north_pins.txt lists the ports in the base's order, south to north on the
# east edge; each must lie on M7 at the north edge, in its east half, and
# west of the next.
set die [$block getDieArea]
set order [open $::env(TOP_BUILD)/reports/north_pins.txt]
gets $order
set previous -1
set checked 0
while {[gets $order line] >= 0} {
  set port [lindex $line 0]
  set bpins [[$block findBTerm $port] getBPins]
  set box [[lindex $bpins 0] getBBox]
  set layer [[[lindex [[lindex $bpins 0] getBoxes] 0] getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {[llength $bpins] != 1 || $layer ne "M7" || [$box yMax] != [$die yMax]
      || 2 * $x < [$die xMax] + [$die xMin] || $x <= $previous} {
    error "pin order: $port ($layer, [$box xMin] [$box yMin] [$box xMax] [$box yMax]) breaks the base's order"
  }
  set previous $x
  incr checked
}
close $order
if {$checked != 518} {
  error "pin order: $checked ports listed, expected 518"
}
puts "pin order: $checked output stream pins on M7 in the north edge's east half, west to east in the base's order"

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

# Extract and time at both corners with the ECO budgets
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $final.spef
read_spef $final.spef
read_sdc $eco_sdc
set_propagated_clock [all_clocks]
report_clock_tree "ECO revision, routed and extracted"
report_corners "ECO revision, routed (extracted parasitics, propagated clocks)"
report_checks -path_delay max -scenes slow -format full_clock_expanded -digits 1
report_checks -path_delay min -scenes fast -format full_clock_expanded -digits 1
report_checks -path_delay max -scenes slow -to [get_ports m_axis_*] -format full_clock_expanded -digits 1
report_checks -path_delay max -scenes slow -from [get_ports m_axis_tready] -format full_clock_expanded -digits 1
report_checks -path_delay max -scenes slow -from [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast s_axis_tuser}] -digits 1
report_checks -path_delay max -scenes slow -to [get_ports s_axis_tready] -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Print the worst slack of each stream's ports
set streams [dict create \
  "m_axis outputs" [list -to [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast m_axis_tid*}]] \
  "m_axis_tready" [list -from [get_ports m_axis_tready]] \
  "s_axis inputs" [list -from [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast s_axis_tuser}]] \
  "s_axis_tready" [list -to [get_ports s_axis_tready]]]
set summary [open $::env(TOP_BUILD)/reports/8_final_ports.txt w]
dict for {label selection} $streams {
  foreach {scene delay} {slow max fast min} {
    set path [find_timing_paths {*}$selection -path_delay $delay -scenes $scene]
    set line [format "%-15s %-5s %s slack %7.1f ps" $label $scene [dict get {max setup min hold} $delay] \
      [get_property $path slack]]
    puts $line
    puts $summary $line
  }
}
close $summary
