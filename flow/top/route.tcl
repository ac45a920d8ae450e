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

# Stop on a router marker or an open net
set markers [detailed_route_num_drvs]
puts "router markers: $markers"
if {$markers} {
  error "detailed route left $markers markers, see $reports/7_3_route_drc.rpt"
}
if {![design_is_routed]} {
  error "the top has unrouted nets"
}

check_supplies
save_stage 7_3_route.odb
