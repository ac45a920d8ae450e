# Lane timing repair after the clock tree

# Port budgets now count from the tree's mean arrival (see the SDC).
set ::clock_tree_built 1
source $::env(PROJECT_ROOT)/flow/lane/open.tcl
source $::env(PROJECT_ROOT)/flow/lane/clock_report.tcl
open_stage
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Read the constraints again, so that the port delays refer to the built tree
read_sdc $::env(PROJECT_ROOT)/flow/lane/dce_lane_flow.sdc
estimate_parasitics -placement
report_clock_tree "before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Repair setup, then hold at both corners
# The hold margin covers the difference to extracted parasitics and to flat
# timing at the top, which read hold 4 to 6 ps worse than the block alone.
repair_timing -setup -setup_margin $::env(LANE_SETUP_MARGIN) -verbose
repair_timing -hold -setup_margin $::env(LANE_SETUP_MARGIN) -hold_margin 10 -verbose

# Legalise
detailed_placement
optimize_mirroring
utl::teeStringBegin
check_placement -verbose
set placement [utl::teeStringEnd]
if {[regexp -line {^.*(ERROR|violation).*$} $placement line]} {
  error "placement: $line"
}

# Report the repaired lane
estimate_parasitics -placement
report_clock_tree "after repair"
puts "== timing after repair (placement parasitics, propagated clocks)"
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

check_macros
check_supplies
check_constraints
save_stage
