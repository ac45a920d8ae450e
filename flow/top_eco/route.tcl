# ECO revision: detailed route

set ::clock_tree_built 1
source $::env(PROJECT_ROOT)/flow/top/open.tcl
open_stage 1_move.odb $::env(TOP_BUILD)/sdc/dce_top_func.sdc
set block [ord::get_db_block]
set reports $::env(TOP_BUILD)/reports
file mkdir $reports
set_routing_layers -signal M2-M7 -clock M5-M7

# Count the nets left without wires
set open_nets 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr open_nets
  }
}
puts "nets to route: $open_nets"

# Unroute every signal net, and route the whole top from its guides
# The router reworks the whole die on a routed database anyway (track
# assignment of every wire), and on the routed base F its third iteration
# stopped with DRT-1231 at u_collect2.u_hop.entry0_q[317]'s scan input, far
# from every change, as the base's own repair route had on the same pin. The
# base's route from guides alone ended with 0 markers, so this route starts
# as that one did: every net keeps its guides (the base's global route, or
# the move stage's own for the nets it changed) and loses its wires.
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
}
puts "signal nets unrouted before the route: $unrouted"
if {![grt::have_routes]} {
  error "route: the database holds no routing guides"
}

# Route, and unroute the net at a pin without access point
# Should the route still stop with DRT-1231, that pin's net is unrouted too
# and the route repeated, which keeps every cell in its place.
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $reports/2_route_drc.rpt -drc_report_iter_step 5 -verbose 1} message]
  set log [utl::teeStringEnd]
  if {!$failed} break
  if {$attempt > 3 || ![regexp {Pin (\S+)/([^/\s]+) does not have access point} "$log $message" -> name pin]} {
    error $message
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $name]]
  }
  if {$inst eq "NULL"} {
    error "route: no cell $name for the pin without access point"
  }
  set net [[$inst findITerm $pin] getNet]
  puts "route attempt $attempt stopped at $name/$pin; net [$net getName] unrouted and routed again"
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Repair antennas, if the rules find any
set violations [check_antennas]
if {$violations} {
  repair_antennas
  detailed_route -output_drc $reports/2_route_drc.rpt -verbose 1
  set violations [check_antennas]
}
puts "antenna violations: $violations"
if {![design_is_routed]} {
  save_stage 2_route_open.odb
  error "the top has unrouted nets after the ECO route"
}

# Save with the marker count
check_supplies
save_stage 2_route.odb
set markers [detailed_route_num_drvs]
set out [open $reports/2_route_markers.txt w]
puts $out "router markers: $markers"
puts $out "antenna violations: $violations"
puts $out "route attempts: $attempt"
close $out
puts "router markers: $markers"
if {$markers} {
  puts "WARNING: the ECO route left $markers markers, see $reports/2_route_drc.rpt"
}
