# Lane global routing

set ::clock_tree_built 1
source $::env(PROJECT_ROOT)/flow/lane/open.tcl
source $::env(PROJECT_ROOT)/flow/lane/clock_report.tcl
open_stage
set reports $::env(LANE_BUILD)/reports
file mkdir $reports

# Route signals on M2 to M5 and the clock on M4 and M5
set_routing_layers -signal M2-M5 -clock M4-M5
set_global_routing_layer_adjustment M2-M5 0.25

# Route and stop on any overflow
# A congested run keeps its database (5_1_grt_failed.odb) and its congestion
# report, whose boxes show where the demand exceeds the tracks.
proc route_globally {name} {
  utl::teeStringBegin
  set status [catch {global_route -congestion_report_file $::env(LANE_BUILD)/reports/$name.rpt -verbose} message]
  set log [utl::teeStringEnd]
  if {![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $log -> overflow]} {
    set overflow unknown
  }
  if {$status || $overflow ne "0"} {
    write_db $::env(LANE_BUILD)/5_1_grt_failed.odb
    error "global route: overflow $overflow, see $::env(LANE_BUILD)/reports/$name.rpt ($message)"
  }
  puts "global route: overflow 0"
}
# Block V4 and M5 over each memory's pin edge
# Over a memory M4 is obstructed, so a wire on an M5 track above the memory
# can leave it only at a via outside. A global route that runs a pin's net up
# M5 in a gcell which straddles the pin edge lets the router take a track over
# the memory, and the via at its end then lands in the obstruction (the lane
# of commit 1a70c8f ended every route so, whether or not the pin column itself
# was blocked). A blockage one gcell wide inside each pin edge takes that half
# of the gcell out of both routers. The global router's gcells are 0.57 um
# here.
set block [ord::get_db_block]
set gcell 570
set edges 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set outline [$inst getBBox]
  set pin_x {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
    lappend pin_x [[$iterm getBBox] xMin]
  }
  if {![llength $pin_x]} continue
  if {[tcl::mathfunc::min {*}$pin_x] == [$outline xMin]} {
    set strip [list [$outline xMin] [expr {[$outline xMin] + $gcell}]]
  } else {
    set strip [list [expr {[$outline xMax] - $gcell}] [$outline xMax]]
  }
  foreach layer {V4 M5} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
      [lindex $strip 0] [$outline yMin] [lindex $strip 1] [$outline yMax]
  }
  incr edges
}
puts "V4 and M5 blockages along memory pin edges: $edges"

pin_access
route_globally 5_1_congestion

# Time with global-route parasitics
proc report_corners {label} {
  puts "== timing $label"
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "%-5s setup WNS %7.1f ps  TNS %9.1f ps  hold WNS %7.1f ps  TNS %9.1f ps" $corner \
      [expr {1e12 * [sta::worst_slack_scene $scene max]}] \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
      [expr {1e12 * [sta::worst_slack_scene $scene min]}] \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
  }
}
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
read_sdc $::env(PROJECT_ROOT)/flow/lane/dce_lane_flow.sdc
estimate_parasitics -global_routing
report_clock_tree "global route"
report_corners "at global route, before repair"

# Repair slew and capacitance with a margin, then setup and hold, rerouting
# what moved
# The routed and extracted lane reads slower than this estimate: on the lane
# of 2026-12-24, over 1,377 pins above 150 ps the extracted slew was up to
# 1.43 times the global-route figure (median 1.05; the scan enable nets are
# the worst), and sign-off's extraction read a further 3 to 6% above the
# flow's. A slew margin of 35% (208 ps against Liberty's 320 ps) covers both,
# so that no repair is left for after the detailed route, where the router's
# rework near new cells was not under the stage's control.
repair_design -slew_margin 35 -cap_margin 20
global_route -start_incremental
# A buffer that the repair put between two page buffers (BUFx16f at 53.3,
# 147.4 um) had its nearest free site 36 um south, beyond the legalizer's
# default reach of 100 rows, and legalization stopped (DPL-0036). The reach
# is raised to 200 rows here and below.
detailed_placement -max_displacement {500 200}
global_route -end_incremental

# Repair setup and hold, legalise, and repeat while legalisation moves a cell
# far
# The repair upsized an AND5 on the dictionary compare path, and legalisation
# put it 10.7 um east, across dictionary way 3's register file, for want of
# room beside it; the lane then missed setup by 124.5 ps at SS once extracted
# (97 endpoints at the count file's write mask), after the repair had ended at
# +10.9 ps. After each legalisation the cells that moved over 5 um are named,
# and the repair runs again on the legal placement, up to three rounds.
proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [$inst getLocation]
  }
  return $places
}
for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin $::env(LANE_SETUP_MARGIN) -verbose
  repair_timing -hold -setup_margin $::env(LANE_SETUP_MARGIN) -hold_margin 10 -verbose
  set before [cell_places]
  global_route -start_incremental
  detailed_placement -max_displacement {500 200}
  global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repaired.rpt
  set far {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $before [$inst getName]]} continue
    lassign [dict get $before [$inst getName]] x0 y0
    lassign [$inst getLocation] x1 y1
    if {abs($x1 - $x0) + abs($y1 - $y0) > [ord::microns_to_dbu 5.0]} {
      lappend far [format "%s %.1f um" [$inst getName] [ord::dbu_to_microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]]
    }
  }
  puts "repair round $round: [llength $far] cells moved over 5 um by legalisation: [join $far {, }]"
  if {![llength $far]} break
}

utl::teeStringBegin
check_placement -verbose
set placement [utl::teeStringEnd]
if {[regexp -line {^.*(ERROR|violation).*$} $placement line]} {
  error "placement: $line"
}

# Report the routed lane
estimate_parasitics -global_routing
report_clock_tree "global route, repaired"
report_corners "at global route, repaired"
report_checks -path_delay max -scenes slow -format full_clock_expanded -digits 1
report_checks -path_delay min -scenes fast -format full_clock_expanded -digits 1

check_macros
check_supplies
check_constraints
save_stage
