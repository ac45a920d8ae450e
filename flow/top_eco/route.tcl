# ECO revision: detailed route of the changed nets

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

# Route, and unroute the net at a pin without access point
# A routed top's detailed route can stop with DRT-1231 on a pin whose net the
# ECO never touched. That net is unrouted too, on its base guides, and the
# route repeated, which keeps every cell in its place.
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $reports/2_route_drc.rpt -verbose 1} message]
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
