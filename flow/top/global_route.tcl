# Top global routing

set ::clock_tree_built 1
source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
open_stage 6_3_shift.odb
set reports $::env(TOP_BUILD)/reports
file mkdir $reports
set_wire_rc -clock -layer M5

# Route signals on M2 to M7 and the clocks on M5 to M7
# Over the lanes only M6 and M7 are free: the floorplan blocks M1 to M5 there
# but for the pin stubs.
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2-M7 0.15
# No reduction on M6: over the lanes it is the only horizontal layer, and a
# routing cell that holds one of its power straps keeps three free tracks. With
# 15% taken off, whole rows of such cells across all four lane columns
# overflowed by one track (3,193 after two extra iterations, against 530 with
# M6 at its full capacity), since each pass-through bit runs straight across.
set_global_routing_layer_adjustment M6 0.0

# Route, and keep a congested result with its report
# A congested run keeps its database (7_1_grt_failed.odb) and its congestion
# report, whose boxes show where the demand exceeds the tracks.
proc route_globally {name} {
  set report $::env(TOP_BUILD)/reports/$name.rpt
  utl::teeStringBegin
  global_route -congestion_report_file $report -allow_congestion -verbose
  set log [utl::teeStringEnd]
  if {![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $log -> overflow]} {
    set overflow unknown
  }
  puts "global route: overflow $overflow"
  if {$overflow ne "0"} {
    save_stage 7_1_grt_failed.odb
    error "global route: overflow $overflow, see $report"
  }
}
# Double spacing on the core_clk trunk
# On routed top D (flow of commit 050441e) extraction put every lane clock pin
# 25 to 34 ps later than global route had, and the flat insertion at 601 ps
# over the specification's 595 ps: the trunk runs along the central channel on
# M6 beside the collector's buses, at the layer's minimum spacing. OpenRCX with
# the kit's rules gives such a wire about 0.27 fF/um on M6 and 0.25 fF/um on
# M5 (middle of three parallel wires; the flow's estimate takes 0.14 and
# 0.19), and 0.16 fF/um at twice the spacing; a wider wire gains nothing
# there, since the rules hold one width a layer (a probe on drawn 20 um wires
# of M5 to M7). Every net of the repeated trunk from the source buffer to the
# lane columns and the strips therefore gets twice the spacing on M5 to M7.
# The nets that reach the lanes' clock pins keep the default rule, since
# those pins are minimum-width M5 stubs beside other pins. The global-route
# estimate does not see the spacing, so it reads these nets as before.
set block [ord::get_db_block]
create_ndr -name core_clk_trunk -spacing {M5:M7 *2}
set trunk_nets 0
foreach net [$block getNets] {
  if {![regexp {^clknet_core_(source|trunk_\d+|west_\d+|east_\d+|column_\d_\d+|strip_(west|east)_\d+)$} [$net getName]]} continue
  set to_block 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set to_block 1
    }
  }
  if {$to_block} continue
  assign_ndr -ndr core_clk_trunk -net [$net getName]
  incr trunk_nets
}
puts "core_clk trunk nets with double spacing: $trunk_nets"

pin_access
route_globally 7_1_congestion

# Time with global-route parasitics
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
read_sdc $::env(PROJECT_ROOT)/flow/top/dce_top_flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_clock_tree "global route"
report_corners "at global route, before repair"

# Repair slew and capacitance, then setup, rerouting what moved
# Hold: the route took 6.9 ps of hold at FF on the top of commit 8ad34b8
# (+1.2 ps here, -5.7 ps extracted), so the hold margin is 10 ps. Setup: on
# that top extraction took a median 19.3 ps from this estimate over the 3,847
# endpoints within 150 ps of failing (90th percentile 56.1 ps); a setup
# margin of 40 ps (with this slew repair) left the repair at -20.4 ps and the rerouted
# top at -18.4 ps (+3.0 ps with 10 ps), since the failing paths (the output
# skid's select tree, the lanes' out_valid to the collector) have nothing
# left for sizing and buffering, so the margin stays at 10 ps. Slew: long
# nets came out about 1.3 times slower than estimated, so the repair keeps a
# 30% margin, and scan_en and test_mode are freed for it, since under case
# analysis their nets have no slew (562 pins over the limit at sign-off on
# that top).
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 30 -cap_margin 20
set_case_analysis 0 [get_ports {scan_en test_mode}]
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 10 -skip_pin_swap -verbose
repair_timing -hold -setup_margin 10 -hold_margin 10 -max_buffer_percent 60 -skip_pin_swap -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_legal

# Route every net again from scratch
# The incremental routes after the repair lengthened the clock nets: on the
# top of commit e21d416 the flat core_clk insertion read 592.7 ps and skew
# 84.2 ps at SS after them, against 565.4 ps and 67.1 ps once the same
# placement was routed again from scratch, with no clock cell changed. The
# detailed route follows these guides.
route_globally 7_1_congestion_repaired

# Report the routed top
estimate_parasitics -global_routing
report_clock_tree "global route, repaired"
report_corners "at global route, repaired"
report_checks -path_delay max -scenes slow -format full_clock_expanded -digits 1
report_checks -path_delay min -scenes fast -format full_clock_expanded -digits 1
check_supplies
save_stage 7_1_grt.odb
