# Top clock trees

source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
open_stage 5_scan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Place each clock multiplexer at its clock port
# Global placement pulls the multiplexer towards its loads, 174 um from the
# port, where its weak output drove the wire to the tree's root through two
# repair buffers (about 240 ps at SS ahead of the root).
foreach {mux port} {u_core_clock_mux core_clk u_xfer_clock_mux xfer_clk} {
  set box [lindex [[lindex [[$block findBTerm $port] getBPins] 0] getBoxes] 0]
  set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set row_y [expr {[[$block getCoreArea] yMin] + 270}]
  foreach cell {u_select_inv u_mux} {
    set inst [$block findInst $mux.$cell]
    $inst setLocation [expr {$port_x - [[$inst getMaster] getWidth] / 2}] $row_y
    $inst setPlacementStatus PLACED
  }
}
# Split each clock gate's registers into groups of at most 130, each with a
# copy of the gate at its middle
# One gate drove some 515 registers through three buffer levels, about 170 ps
# at SS, so its own clock pin was reached that much before its registers. The
# output skid's enable comes from m_axis_tready and missed setup at the gate by
# 21 to 34 ps. A copy of the gate has the same clock, enable and test enable,
# so the gated clock is unchanged, and each copy's tree is one level shallower.
set clones 0
foreach gate [lmap inst [$block getInsts] {expr {[string match ICG* [[$inst getMaster] getName]] ? $inst : [continue]}}] {
  set gated [[$gate findITerm GCLK] getNet]
  set loads [lmap iterm [$gated getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set groups [expr {int(ceil([llength $loads] / 130.0))}]
  if {$groups < 2} continue

  # Order the registers along the longer side of their box
  set xs [lmap iterm $loads {lindex [$iterm getAvgXY] 1}]
  set ys [lmap iterm $loads {lindex [$iterm getAvgXY] 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set keyed [lmap iterm $loads x $xs y $ys {list $iterm [expr {$wide ? $x : $y}]}]
  set ordered [lmap entry [lsort -integer -index 1 $keyed] {lindex $entry 0}]
  set size [expr {int(ceil([llength $ordered] / double($groups)))}]

  # Give every group but the first a copy of the gate
  for {set group 1} {$group < $groups} {incr group} {
    set members [lrange $ordered [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set name [$gate getName]_copy_$group
    set copy [odb::dbInst_create $block [$gate getMaster] $name]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block ${name}_gclk]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    set sum_x 0
    set sum_y 0
    foreach iterm $members {
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
      $iterm disconnect
      $iterm connect $net
    }
    $copy setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $copy setPlacementStatus PLACED
    incr clones
  }

  # Move the gate itself to the middle of the group it keeps
  set members [lrange $ordered 0 [expr {$size - 1}]]
  set sum_x 0
  set sum_y 0
  foreach iterm $members {
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  $gate setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
  puts [format "%s: %d registers in %d groups" [$gate getName] [llength $loads] $groups]
}
global_connect
puts "clock gate copies: $clones"

detailed_placement
foreach mux {u_core_clock_mux u_xfer_clock_mux} {
  foreach cell {u_select_inv u_mux} {
    [$block findInst $mux.$cell] setPlacementStatus FIRM
  }
}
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
  -repair_clock_nets -dont_use_dummy_load -delay_buffer_derate 0

# Drive each tree from a strong buffer beside its multiplexer
# The tree builder leaves a net alone that already has one of its buffers, so
# this buffer goes in after the trees are built.
foreach {mux name} {u_core_clock_mux core u_xfer_clock_mux xfer} {
  set output [[[$block findInst $mux.u_mux] findITerm Y] getNet]
  set location [[$block findInst $mux.u_mux] getLocation]
  set loads [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] : [continue]}}]
  set buffer [insert_buffer -load_pins $loads -buffer_cell BUFx16f_ASAP7_75t_L \
    -location [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu) + 0.54}]] \
    -buffer_name clkbuf_${name}_source -net_name clknet_${name}_source]
  set source_net($name) [[[$block findInst [get_full_name $buffer]] findITerm Y] getNet]
  $source_net($name) setSigType CLOCK
}

# Remove the repeaters between the source buffer and each tree's root
# Clock net repair put them on the multiplexer's weak output (three BUFx6f,
# 119 ps at SS, ahead of core_clk's root, and five BUFx24 ahead of xfer_clk's).
# The source buffer drives that wire alone.
proc bypass_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set loads [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  odb::dbInst_destroy $inst
  foreach iterm $loads {
    $iterm connect $input
  }
  odb::dbNet_destroy $output
}
foreach name {core xfer} {
  while 1 {
    set repeaters {}
    foreach iterm [$source_net($name) getITerms] {
      if {[$iterm isInputSignal] && [regexp {^(wire|max_length|load_slew)\d+$} [[$iterm getInst] getName]]} {
        lappend repeaters [$iterm getInst]
      }
    }
    if {![llength $repeaters]} break
    foreach inst $repeaters {
      puts "bypassed [$inst getName] after the $name source buffer"
      bypass_buffer $inst
    }
  }
}

# Repeat the long wires from each source buffer to the tree roots
# The roots stand at the middle of their sinks, up to 200 um from the port, and
# the source buffer alone took 143 ps at SS to drive that wire. A BUFx16f every
# 60 um or so along the path up and then across halves it.
set repeater_spacing 60.0
set repeaters 0
foreach name {core xfer} {
  set source_inst [lindex [lmap iterm [$source_net($name) getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
  lassign [$source_inst getLocation] start_x start_y
  foreach iterm [$source_net($name) getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found end_x end_y
    set rise [expr {double($end_y - $start_y) / $dbu}]
    set run [expr {double($end_x - $start_x) / $dbu}]
    set length [expr {abs($rise) + abs($run)}]
    set count [expr {int($length / $repeater_spacing)}]
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    # Insert from the load backwards, so each new buffer drives the one before
    for {set step $count} {$step >= 1} {incr step -1} {
      set distance [expr {$step * $length / ($count + 1)}]
      if {$distance <= abs($rise)} {
        set x [expr {double($start_x) / $dbu}]
        set y [expr {double($start_y) / $dbu + ($rise < 0 ? -$distance : $distance)}]
      } else {
        set x [expr {double($start_x) / $dbu + ($run < 0 ? -1 : 1) * ($distance - abs($rise))}]
        set y [expr {double($end_y) / $dbu}]
      }
      set buffer [insert_buffer -load_pins $pin -buffer_cell BUFx16f_ASAP7_75t_L -location [list $x $y] \
        -buffer_name clkbuf_${name}_repeater_$repeaters -net_name clknet_${name}_repeater_$repeaters]
      set inst [$block findInst [get_full_name $buffer]]
      [[$inst findITerm Y] getNet] setSigType CLOCK
      set pin [get_pins [$inst getName]/A]
      incr repeaters
    }
  }
}
puts "root repeaters: $repeaters"
set core_root $source_net(core)

# Build the lane trunk
# It leaves the multiplexer on the south edge, rises to the middle of the
# central channel and splits there into one branch a lane column. Each branch
# ends in a buffer at its column that drives the column's north and south lane
# pins. The repeaters stand about 60 um apart.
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
set count [expr {max(1, int(($channel_y - $mux_y) / $repeater_spacing))}]
for {set step 1} {$step <= $count} {incr step} {
  set y [expr {$mux_y + $step * ($channel_y - $mux_y) / $count}]
  insert_buffer -load_pins $pins -buffer_cell BUFx16f_ASAP7_75t_L -location [list $mux_x $y] \
    -buffer_name clkbuf_lane_riser_$step -net_name clknet_lane_riser_$step
}
set columns [dict create]
set column_entry [dict create]
set column_pins [dict create]
foreach iterm $lane_pins {
  regexp {u_lane(\d)} [[$iterm getInst] getName] -> lane
  dict lappend columns [expr {$lane % 4}] $iterm
}
dict for {column iterms} $columns {
  set column_x [expr {[lindex [[lindex $iterms 0] getAvgXY] 1] / double($dbu)}]
  set pins [lmap iterm $iterms {get_pins [[$iterm getInst] getName]/core_clk}]
  set count [expr {max(1, int(abs($column_x - $mux_x) / $repeater_spacing))}]
  for {set step 1} {$step <= $count} {incr step} {
    set x [expr {$mux_x + $step * ($column_x - $mux_x) / $count}]
    set buffer [insert_buffer -load_pins $pins -buffer_cell BUFx16f_ASAP7_75t_L -location [list $x $channel_y] \
      -buffer_name clkbuf_lane_column_${column}_$step -net_name clknet_lane_column_${column}_$step]
    if {$step == 1} {
      dict set column_entry $column [$block findInst [get_full_name $buffer]]
      dict set column_pins $column [get_pins [lmap iterm $iterms {string cat [[$iterm getInst] getName] /core_clk}]]
    }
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

# Take out the tree builder's delay buffers
# It delays every early branch to the latest one, which was the output skid's
# clock gate in the east strip (482 ps at SS against 334 to 352 for the other
# gates). The late gates get a faster feed below, and the branches are then
# balanced here to the new latest one.
set delay_buffers [lmap inst [$block getInsts] {expr {[string match delaybuf_* [$inst getName]] ? $inst : [continue]}}]
foreach inst $delay_buffers {
  bypass_buffer $inst
}
puts "tree builder's delay buffers removed: [llength $delay_buffers]"

# Return the clock branch of a register: the clock gate that it hangs on, or
# the free register tree
proc clock_branch {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 30} {incr depth} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return free
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return [$driver getName]
    }
    if {![string match BUF* $master]} {
      return free
    }
    set net [[$driver findITerm A] getNet]
  }
  return free
}

# Sort the top's core_clk registers into branches
set branch_pins [dict create]
foreach pin [sta::all_registers -clock_pins] {
  set name [get_full_name $pin]
  if {[string match u_xfer_stage* $name] || [string match u_lane* $name]} continue
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {[string match ICG* [[$inst getMaster] getName]]} continue
  dict lappend branch_pins [clock_branch [$inst findITerm CLK]] $pin
}
dict for {branch pins} $branch_pins {
  puts "branch $branch: [llength $pins] registers"
}

# Mean late arrival at SS of a list of pins, in ps
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Feed each late clock gate from the root through its own repeaters
# A gate whose registers lie more than 40 ps after the median gate's registers
# is taken off the tree and driven from the root buffer's output through BUFx16f
# repeaters about 60 um apart.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set root_buffer [$block findInst clkbuf_0_core_tree_clk]
set root_net [[$root_buffer findITerm Y] getNet]
set gate_arrivals {}
foreach branch [dict keys $branch_pins] {
  if {$branch eq "free"} continue
  lappend gate_arrivals [list $branch [mean_arrival [dict get $branch_pins $branch]]]
}
set sorted [lsort -real -index 1 $gate_arrivals]
set median [lindex $sorted [expr {[llength $sorted] / 2}] 1]
lassign [$root_buffer getLocation] start_x start_y
set feeds 0
foreach entry $sorted {
  lassign $entry gate arrival
  if {$arrival <= $median + 40} continue
  set iterm [[$block findInst $gate] findITerm CLK]
  set loads [get_pins $gate/CLK]
  lassign [$iterm getAvgXY] found end_x end_y
  set rise [expr {double($end_y - $start_y) / $dbu}]
  set run [expr {double($end_x - $start_x) / $dbu}]
  set length [expr {abs($rise) + abs($run)}]
  set count [expr {max(1, int($length / $repeater_spacing))}]
  set first ""
  for {set step $count} {$step >= 1} {incr step -1} {
    set distance [expr {($step - 1) * $length / $count}]
    if {$distance <= abs($run)} {
      set x [expr {double($start_x) / $dbu + ($run < 0 ? -$distance : $distance)}]
      set y [expr {double($start_y) / $dbu}]
    } else {
      set x [expr {double($end_x) / $dbu}]
      set y [expr {double($start_y) / $dbu + ($rise < 0 ? -1 : 1) * ($distance - abs($run))}]
    }
    set buffer [insert_buffer -load_pins $loads -buffer_cell BUFx16f_ASAP7_75t_L -location [list $x $y] \
      -buffer_name clkbuf_gate_feed_${feeds}_$step -net_name clknet_gate_feed_${feeds}_$step]
    set inst [$block findInst [get_full_name $buffer]]
    [[$inst findITerm Y] getNet] setSigType CLOCK
    set loads [get_pins [$inst getName]/A]
    set first $inst
  }
  [$first findITerm A] disconnect
  [$first findITerm A] connect $root_net
  puts [format "gate %s fed from the root through %d repeaters (its registers were at %.1f ps, the median gate's at %.1f ps)" $gate $count $arrival $median]
  incr feeds
}

# Balance the branches at the slow corner
# Each branch counts at the mean of its registers, and each lane column at its
# two lanes' clock pins plus the lane's mean register arrival at SS. BUFx16f delay stages (about 20 ps
# each) go in front of the earliest branch until every branch lies within one
# stage of the latest one, at its entry: the clock gate's CLK pin, the free tree's
# root buffer, or the lane trunk.
lassign [lane_latency slow] lane_early lane_mean lane_late
set free_root [lindex [lmap inst [$block getInsts] {expr {[string match clkbuf_regs_0_* [$inst getName]] ? $inst : [continue]}}] 0]
if {$free_root eq ""} {
  error "clock tree: no root buffer of the free register tree"
}
for {set step 0} {$step < 80} {incr step} {
  estimate_parasitics -placement
  set means {}
  dict for {branch pins} $branch_pins {
    lappend means [list $branch [mean_arrival $pins]]
  }
  dict for {column pins} $column_pins {
    lappend means [list lane_column_$column [expr {[mean_arrival $pins] + 1e12 * $lane_mean}]]
  }
  set means [lsort -real -index 1 $means]
  lassign [lindex $means 0] early_branch early
  lassign [lindex $means end] late_branch late
  set stages [expr {int(($late - $early) / 25)}]
  if {$stages == 0} {
    break
  }
  switch -- $early_branch {
    free { set entry_iterm [$free_root findITerm A] }
    default {
      if {[regexp {^lane_column_(\d)$} $early_branch -> column]} {
        set entry_iterm [[dict get $column_entry $column] findITerm A]
      } else {
        set entry_iterm [[$block findInst $early_branch] findITerm CLK]
      }
    }
  }
  set entry_inst [$entry_iterm getInst]
  lassign [$entry_inst getLocation] x y
  for {set stage 0} {$stage < $stages} {incr stage} {
    set entry [sta::find_pin "[$entry_inst getName]/[[$entry_iterm getMTerm] getName]"]
    if {$entry eq "NULL" || $entry eq ""} {
      error "clock tree: no timing pin for [$entry_inst getName]/[[$entry_iterm getMTerm] getName]"
    }
    set buffer [insert_buffer -load_pins $entry -buffer_cell BUFx16f_ASAP7_75t_L \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name clkbuf_balance_${step}_$stage -net_name clknet_balance_${step}_$stage]
    set inst [$block findInst [get_full_name $buffer]]
    [[$inst findITerm Y] getNet] setSigType CLOCK
    set entry_iterm [$inst findITerm A]
    set entry_inst $inst
  }
  puts [format "balance step %d: %s at %.1f ps, %s at %.1f ps: %d delay stages" $step \
    $early_branch $early $late_branch $late $stages]
}
foreach entry $means {
  puts [format "branch %-40s %6.1f ps" {*}$entry]
}
report_clock_tree "balanced"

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
