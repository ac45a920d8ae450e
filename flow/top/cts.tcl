# Top clock trees

source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
open_stage 5_scan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_root [[[$block findInst u_core_clock_mux.u_mux] findITerm Y] getNet]

# Take the lanes' clock pins off the core tree
# The tree builder would put them on a macro tree of its own. They get a trunk
# of their own below, balanced so that they lead the top's registers by the
# lane tree latency.
set lane_pins {}
foreach iterm [$core_root getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend lane_pins $iterm
  }
}
foreach iterm $lane_pins {
  $iterm disconnect
}
puts "lane clock pins off the tree: [llength $lane_pins]"

# Estimate clock wires on M5
# The platform's clock estimate (51 ohm/um) is near M2's; the trees are routed
# on M5 to M7.
set_wire_rc -clock -layer M5

# Build the core_clk and xfer_clk trees from their multiplexers
# Large buffers alone keep the trees shallow: with BUFx4 and BUFx8 the gated
# branches reached 740 ps at SS.
clock_tree_synthesis -buf_list {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -root_buf BUFx16f_ASAP7_75t_L -sink_clustering_enable \
  -repair_clock_nets -dont_use_dummy_load

# Build the lane trunk
# It leaves the multiplexer on the south edge, rises to the middle of the
# central channel and splits there into one branch a lane column. Each branch
# has the same number of repeaters, and its last buffer drives the column's
# north and south lane pins.
foreach iterm $lane_pins {
  $iterm connect $core_root
}
set mux_location [[$block findInst u_core_clock_mux.u_mux] getLocation]
set mux_x [expr {[lindex $mux_location 0] / double($dbu)}]
set mux_y [expr {[lindex $mux_location 1] / double($dbu) + 1.0}]
set channel_y [expr {([[[$block findInst u_lane0] getBBox] yMin] + [[[$block findInst u_lane4] getBBox] yMax]) / 2.0 / $dbu}]
set pins [lmap iterm $lane_pins {get_pins [[$iterm getInst] getName]/core_clk}]
insert_buffer -load_pins $pins -buffer_cell BUFx16f_ASAP7_75t_L -location [list $mux_x $mux_y] \
  -buffer_name clkbuf_lane_trunk -net_name clknet_lane_trunk
for {set step 1} {$step <= 2} {incr step} {
  set y [expr {$mux_y + $step * ($channel_y - $mux_y) / 2.0}]
  insert_buffer -load_pins $pins -buffer_cell BUFx16f_ASAP7_75t_L -location [list $mux_x $y] \
    -buffer_name clkbuf_lane_riser_$step -net_name clknet_lane_riser_$step
}
set columns [dict create]
foreach iterm $lane_pins {
  regexp {u_lane(\d)} [[$iterm getInst] getName] -> lane
  dict lappend columns [expr {$lane % 4}] $iterm
}
dict for {column iterms} $columns {
  set column_x [expr {[lindex [[lindex $iterms 0] getAvgXY] 1] / double($dbu)}]
  set pins [lmap iterm $iterms {get_pins [[$iterm getInst] getName]/core_clk}]
  for {set step 1} {$step <= 3} {incr step} {
    set x [expr {$mux_x + $step * ($column_x - $mux_x) / 3.0}]
    insert_buffer -load_pins $pins -buffer_cell BUFx12_ASAP7_75t_L -location [list $x $channel_y] \
      -buffer_name clkbuf_lane_column_${column}_$step -net_name clknet_lane_column_${column}_$step
  }
}

# Mark the nets that clock buffers drive as clock nets
proc mark_clock_nets {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      [[$inst findITerm Y] getNet] setSigType CLOCK
    }
  }
}
mark_clock_nets clkbuf_lane_*

# Balance the two levels at the slow corner
# A delay buffer goes in front of whichever side is early, until the lanes'
# registers (pin plus lane latency) lie within 10 ps of the top's mean.
set_propagated_clock [all_clocks]
for {set step 0} {$step < 40} {incr step} {
  estimate_parasitics -placement
  report_clock_tree "balancing, step $step"
  set offset [expr {1e12 * [lindex $::clock_tree_figures(slow) 1]}]
  if {abs($offset) <= 10} {
    break
  }
  set root_loads {}
  foreach iterm [$core_root getITerms] {
    if {[$iterm isInputSignal]} {
      lappend root_loads $iterm
    }
  }
  set trunk_side [lmap iterm $root_loads {expr {[string match clkbuf_lane_* [[$iterm getInst] getName]] ? $iterm : [continue]}}]
  set tree_side [lmap iterm $root_loads {expr {[string match clkbuf_lane_* [[$iterm getInst] getName]] ? [continue] : $iterm}}]
  set side [expr {$offset > 0 ? $tree_side : $trunk_side}]
  set prefix [expr {$offset > 0 ? "clkbuf_tree_delay" : "clkbuf_lane_delay"}]
  set pins [lmap iterm $side {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
  insert_buffer -load_pins $pins -buffer_cell BUFx4_ASAP7_75t_L -location [list $mux_x $mux_y] \
    -buffer_name ${prefix}_$step -net_name clknet_${prefix}_$step
  mark_clock_nets ${prefix}_$step
  puts [format "offset %+.1f ps: delay buffer %s_%d" $offset $prefix $step]
}

# Legalise the clock buffers
detailed_placement
check_legal

# Report the trees and timing before repair
estimate_parasitics -placement
report_clock_tree "after the trees"
lassign $::clock_tree_figures(slow) mean offset insertion skew
if {$insertion > 595e-12 || $skew > 100e-12} {
  puts [format "core_clk over its budget at slow: flat insertion %.1f ps, skew %.1f ps" [expr {1e12 * $insertion}] [expr {1e12 * $skew}]]
}
report_corners "after the trees, before repair (placement parasitics)"
report_checks -path_delay min -scenes slow -format full_clock_expanded -digits 1
check_supplies
save_stage 6_1_cts.odb
