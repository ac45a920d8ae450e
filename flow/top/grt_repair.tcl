# Top repair on the global routes made from scratch

# The global-route stage repairs on incremental routes and then routes every
# net again from scratch, which shortens the clock nets. On the top of commit
# e9079b4 that second route moved hold at FF from +10.0 ps (the end of the
# hold repair) to -6.0 ps, on the splitter to u_issue.row_data scan-input
# paths, whose capture branch (behind u_issue.u_row_gate) lies about 70 ps
# behind the launch; setup at SS read -5.6 ps (u_lane3 to an output skid
# register). This stage times the routes that the detailed route will follow,
# repairs slew, setup and hold on them, legalizes, and routes every net again
# from scratch, so that the guides and the timing read here agree.
set ::clock_tree_built 1
source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
open_stage 7_1_grt.odb
set reports $::env(TOP_BUILD)/reports
file mkdir $reports
set_wire_rc -clock -layer M5
if {![grt::have_routes]} {
  error "no global routes: run the global route stage first"
}

# Routing layers and capacities as in the global-route stage
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2-M7 0.15
set_global_routing_layer_adjustment M6 0.0

# Split the scan enable and test mode nets
# Global-route parasitics read these nets' slew at about half of the extracted
# figure: on the routed top of commit 5da2041 a BUFx24 drove 81 scan enable
# pins over 39 um, read 170 ps here and 346 ps at sign-off, and 135 scan
# enable pins were over the 320 ps limit. Every net of the two ports'
# distribution with more than 24 loads is split by location into groups of
# at most 24, each behind a BUFx12f at its middle.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set split_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
set split_count 0
proc split_loads {loads} {
  if {[llength $loads] <= 24} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $loads]
  set middle [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 [expr {$middle - 1}]]] [split_loads [lrange $sorted $middle end]]]
}
global_route -start_incremental
foreach port {scan_en test_mode} {
  set queue [list [[$block findBTerm $port] getNet]]
  set seen [dict create]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm Y] getNet]
        continue
      }
      lassign [$iterm getAvgXY] ok x y
      lappend loads [list $iterm $x $y]
    }
    if {[llength $loads] <= 24} continue
    foreach group [split_loads $loads] {
      set xs [lmap load $group {lindex $load 1}]
      set ys [lmap load $group {lindex $load 2}]
      set name split_${port}_$split_count
      set buffer [odb::dbInst_create $block $split_master $name]
      $buffer setLocation [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs] - [$split_master getWidth]) / 2}] \
        [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      set group_net [odb::dbNet_create $block ${name}_net]
      [$buffer findITerm Y] connect $group_net
      foreach load $group {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $group_net
      }
      incr split_count
    }
    puts "$port: net [$net getName] with [llength $loads] loads split"
  }
}
global_connect
detailed_placement
global_route -end_incremental
puts "scan enable and test mode nets: $split_count buffers added"

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
read_sdc $::env(PROJECT_ROOT)/flow/top/dce_top_flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_corners "on the routes from scratch, before repair"
report_checks -path_delay min -scenes fast -format full_clock_expanded -digits 1

# Slew and capacitance with scan_en and test_mode free, as in the global-route
# stage; then setup with a 35 ps margin; then hold with 25 ps (below). The
# hold buffers go on paths that have setup slack left (the hold repair keeps
# a 10 ps setup margin).
# Setup margin: on the top of commit 8ad34b8 extraction took a median 19.3 ps
# (90th percentile 56.1 ps) from this estimate over the endpoints within
# 150 ps of failing. A 40 ps margin at global route failed there, as the
# collector's select tree (review R40) had nothing left to size. On the top of
# commit e9079b4, at the end of this stage's first version (+11.6 ps with
# 10 ps margins), a repair with a 35 ps margin reached +32.0 ps with 107 cells
# resized and 8 buffers, so this stage repairs setup to 35 ps.
# Hold margin: on routed top D (flow of commit 050441e) this stage ended at
# +13.0 ps at FF, the routed and extracted top read -1.6 ps in the flow and
# -6.9 ps at sign-off (u_output.u_hop to u_output.u_skid), 19.9 ps less; that
# class now gets a clock stage of skew (flow/top/cts.tcl). On flow F a margin
# of 25 ps found 7,861 endpoints below it, nearly every scan input, and had
# placed 2,094 buffers in 1,990 iterations, ever slower, when it was stopped;
# 20 ps found 5,334 and placed about one buffer for each, towards the
# repair's limit of 10% of the cells (which counts the slew repair's 1,239
# buffers too). The margin stays at 15 ps. Slew margin: on the same top 21 pins were over the
# 320 ps limit at SS at sign-off (worst 370.6 ps, the output ports' buffers
# and the output hop's inputs in the east strip), on nets that this repair
# had left within 30% of the limit, so the margin is 40%.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 40 -cap_margin 20
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin 35 -skip_pin_swap -verbose
repair_timing -hold -setup_margin 10 -hold_margin 15 -max_buffer_percent 10 -skip_pin_swap -verbose
# A hold buffer can land on a net that also feeds a setup-critical path: in
# the first run of this stage hold22782 went between u_ingest.main_q[173] and
# its 34 ps long path to u_config's clock gate enable, which ended at -17.4 ps
# after the route. Setup is repaired again, keeping every hold buffer.
repair_timing -setup -setup_margin 35 -skip_pin_swap -skip_buffer_removal -verbose
detailed_placement
optimize_mirroring
check_legal

# Route every net again from scratch, and stop on any overflow
set report $reports/7_1_congestion_grt_repair.rpt
utl::teeStringBegin
global_route -congestion_report_file $report -allow_congestion -verbose
set log [utl::teeStringEnd]
if {![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $log -> overflow]} {
  error "global route: no overflow figure in the log"
}
puts "global route: overflow $overflow"
if {$overflow ne "0"} {
  save_stage 7_1_grt_repair_failed.odb
  error "global route: overflow $overflow, see $report"
}

estimate_parasitics -global_routing
report_corners "on the routes from scratch, after repair and route"

# What the second route moved, repaired on its routes: only the changed nets
# are routed again, so the clock nets keep their routes
repair_timing -setup -setup_margin 35 -skip_pin_swap -skip_buffer_removal -verbose
repair_timing -hold -setup_margin 10 -hold_margin 15 -max_buffer_percent 10 -skip_pin_swap -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_legal

estimate_parasitics -global_routing
report_clock_tree "global route, after the repair on the routes from scratch"
report_corners "after the repair on the routes from scratch"
report_checks -path_delay max -scenes slow -format full_clock_expanded -digits 1
report_checks -path_delay min -scenes fast -format full_clock_expanded -digits 1
check_supplies
save_stage 7_1_grt_repair.odb
