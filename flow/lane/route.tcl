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
  -drc_report_iter_step 5 -verbose 1 -or_seed 1

# Repair antennas, if the rules find any
set violations [check_antennas]
if {$violations} {
  repair_antennas
  detailed_route -output_drc $reports/5_3_route_drc.rpt -verbose 1
  set violations [check_antennas]
}
puts "antenna violations: $violations"

# Route the nets at any marker again
# Two routes of the lane (seeds 1 and 2) ended with one marker beside a page
# buffer's pin edge: an M4 to M5 via 84 nm outside the edge, whose M4
# enclosure came within 61 nm of the memory's obstruction, which covers the
# whole macro and so takes the wide-metal spacing. The router kept that via
# through 55 iterations. The nets named at the markers lose their wires, get
# global routes again and are routed once more, up to three rounds. When such
# a route finds a pin without an access point (DRT-1231), that pin's net loses
# its wire too and the route is repeated, as the sign-off notes advise.
proc marker_nets {report} {
  set file [open $report]
  set names [lsort -unique [regexp -all -inline {net:\S+} [read $file]]]
  close $file
  set nets {}
  foreach name $names {
    set net [[ord::get_db_block] findNet [string range $name 4 end]]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend nets $net
    }
  }
  return $nets
}
proc reroute {nets} {
  global_route -start_incremental
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
}
set markers [detailed_route_num_drvs]
for {set round 1} {$markers && $round <= 3} {incr round} {
  set nets [marker_nets $reports/5_3_route_drc.rpt]
  if {![llength $nets]} break
  puts "router markers: $markers; round $round routes again [join [lmap net $nets {$net getName}] {, }]"
  reroute $nets
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $reports/5_3_route_drc.rpt -verbose 1} message]
    set log [utl::teeStringEnd]
    if {!$failed} break
    if {$attempt > 3 || ![regexp {Pin (\S+) does not have access point} $log -> pin]} {
      error $message
    }
    set slash [string last / $pin]
    set inst [[ord::get_db_block] findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      set inst [[ord::get_db_block] findInst [string map {\\ {}} [string range $pin 0 [expr {$slash - 1}]]]]
    }
    if {$inst eq "NULL"} {
      error "no cell for pin $pin"
    }
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    puts "no access point on $pin: its net [$net getName] is routed again too"
    reroute [list $net]
  }
  set markers [detailed_route_num_drvs]
}

# Stop on a router marker or an open net
set markers [detailed_route_num_drvs]
puts "router markers: $markers"
if {$markers} {
  write_db $::env(LANE_BUILD)/5_3_route_failed.odb
  error "detailed route left $markers markers, see $reports/5_3_route_drc.rpt"
}
if {![design_is_routed]} {
  error "the lane has unrouted nets"
}

check_supplies
save_stage
