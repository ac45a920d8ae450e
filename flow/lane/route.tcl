# Lane detailed routing

set ::clock_tree_built 1
source $::env(PROJECT_ROOT)/flow/lane/open.tcl
open_stage
set reports $::env(LANE_BUILD)/reports
file mkdir $reports
if {![grt::have_routes]} {
  error "no global routes: run the global route stage first"
}

# Route along the global guides, up to M5
set_routing_layers -signal M2-M5
detailed_route -output_drc $reports/5_3_route_drc.rpt \
  -drc_report_iter_step 5 -verbose 1

# Repair antennas, if the rules find any
set violations [check_antennas]
if {$violations} {
  repair_antennas
  detailed_route -output_drc $reports/5_3_route_drc.rpt -verbose 1
  set violations [check_antennas]
}
puts "antenna violations: $violations"

# Stop on a router marker or an open net
set markers [detailed_route_num_drvs]
puts "router markers: $markers"
if {$markers} {
  error "detailed route left $markers markers, see $reports/5_3_route_drc.rpt"
}
if {![design_is_routed]} {
  error "the lane has unrouted nets"
}

check_supplies
save_stage
