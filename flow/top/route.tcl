# Top detailed routing

set ::clock_tree_built 1
source [file join [file dirname [info script]] open.tcl]
open_stage 7_2_fill.odb
set reports $::env(TOP_BUILD)/reports
file mkdir $reports
if {![grt::have_routes]} {
  error "no global routes: run the global route stage first"
}

# Route along the global guides, up to M7
set_routing_layers -signal M2-M7 -clock M5-M7
detailed_route -output_drc $reports/7_3_route_drc.rpt \
  -drc_report_iter_step 5 -verbose 1

# Repair antennas, if the rules find any
set violations [check_antennas]
if {$violations} {
  repair_antennas
  detailed_route -output_drc $reports/7_3_route_drc.rpt -verbose 1
  set violations [check_antennas]
}
puts "antenna violations: $violations"

# Keep the routed database, markers or not
# The sign-off command's drc judges the layout. Markers left by the router
# are written to 7_3_route_markers.txt and stand in the route log; unrouted
# nets stop the stage.
if {![design_is_routed]} {
  save_stage 7_3_route_open.odb
  error "the top has unrouted nets"
}
check_supplies
save_stage 7_3_route.odb
set markers [detailed_route_num_drvs]
set out [open $reports/7_3_route_markers.txt w]
puts $out "router markers: $markers"
puts $out "antenna violations: $violations"
close $out
puts "router markers: $markers"
if {$markers} {
  puts "WARNING: detailed route left $markers markers, see $reports/7_3_route_drc.rpt"
}
