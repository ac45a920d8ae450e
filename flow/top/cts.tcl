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
# Split each clock gate's registers into groups of at most 130 within 60 um,
# each with a copy of the gate at its middle
# One gate drove some 515 registers through three buffer levels, about 170 ps
# at SS, and the configuration gate's 128 registers spread over 260 um took
# 250 ps. A copy of the gate has the same clock, enable and test enable, so the
# gated clock is unchanged, and each copy's tree stays shallow and compact.
set clones 0
foreach gate [lmap inst [$block getInsts] {expr {[string match ICG* [[$inst getMaster] getName]] ? $inst : [continue]}}] {
  set gated [[$gate findITerm GCLK] getNet]
  set loads [lmap iterm [$gated getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set xs [lmap iterm $loads {lindex [$iterm getAvgXY] 1}]
  set ys [lmap iterm $loads {lindex [$iterm getAvgXY] 2}]
  set width [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($dbu)}]
  set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  set groups [expr {max(int(ceil([llength $loads] / 130.0)), int(ceil(max($width, $height) / 60.0)))}]
  if {$groups < 2} continue

  # Order the registers along the longer side of their box
  set wide [expr {$width > $height}]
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
set xfer_root [[[$block findInst u_xfer_clock_mux.u_mux] findITerm Y] getNet]

# Estimate clock wires on M5
# The platform's clock estimate (51 ohm/um) is near M2's; the trees are routed
# on M5 to M7.
set_wire_rc -clock -layer M5

# Clock buffer and repeater spacing of the planned core_clk tree
set clock_cell BUFx16f_ASAP7_75t_L
# A BUFx16f stage takes about 25 ps at SS with a short wire, and 100 um of
# M5 adds about 20 ps more, so repeaters 100 um apart give the shortest delay.
set repeater_spacing 100.0

# Add a clock buffer at a point (um), driven by a net, and return its output net
proc clock_buffer {name x y input} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::clock_cell]
  set inst [odb::dbInst_create $block $master $name]
  set half_width [expr {[$master getWidth] / 2}]
  $inst setLocation [expr {[ord::microns_to_dbu $x] - $half_width}] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block clknet_[string range $name 7 end]]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# Run a repeated clock wire from a point to another, first along x, then along
# y (or the other way round), and return the net of the last repeater, which
# stands at the end point
proc clock_path {name input from to {order x_first}} {
  if {$order eq "y_first"} {
    lassign $from y0 x0
    lassign $to y1 x1
  } else {
    lassign $from x0 y0
    lassign $to x1 y1
  }
  set run [expr {abs($x1 - $x0)}]
  set length [expr {$run + abs($y1 - $y0)}]
  set count [expr {max(1, int(ceil($length / $::repeater_spacing - 1e-6)))}]
  set net $input
  for {set step 1} {$step <= $count} {incr step} {
    set distance [expr {$length * $step / $count}]
    if {$distance <= $run} {
      set x [expr {$x0 + ($x1 > $x0 ? $distance : -$distance)}]
      set y $y0
    } else {
      set x $x1
      set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($distance - $run)}]
    }
    if {$order eq "y_first"} {
      set net [clock_buffer ${name}_$step $y $x $net]
    } else {
      set net [clock_buffer ${name}_$step $x $y $net]
    }
  }
  return $net
}

# Take every core_clk sink off the multiplexer output
set lane_pins {}
set gate_pins {}
set register_pins {}
foreach iterm [$core_root getITerms] {
  if {![$iterm isInputSignal]} continue
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} {
    lappend lane_pins $iterm
  } elseif {[string match ICG* [$master getName]]} {
    lappend gate_pins $iterm
  } else {
    lappend register_pins $iterm
  }
}
foreach iterm [concat $lane_pins $gate_pins $register_pins] {
  $iterm disconnect
}
puts "core_clk sinks: [llength $lane_pins] lane pins, [llength $gate_pins] clock gates, [llength $register_pins] registers"

# Find the lane columns and the central channel
# Column c holds lanes c (north) and c + 4 (south), whose clock pins share one
# x. The taps stand on the middle line of the central channel at those x.
set column_x [dict create]
set column_lanes [dict create]
foreach iterm $lane_pins {
  regexp {u_lane(\d)} [[$iterm getInst] getName] -> lane
  set column [expr {$lane % 4}]
  dict set column_x $column [expr {[lindex [$iterm getAvgXY] 1] / double($dbu)}]
  dict lappend column_lanes $column $iterm
}
set channel_y [expr {([[[$block findInst u_lane0] getBBox] yMin] + [[[$block findInst u_lane4] getBBox] yMax]) / 2.0 / $dbu}]
set west_edge [expr {[[[$block findInst u_lane0] getBBox] xMin] / double($dbu)}]
set east_edge [expr {[[[$block findInst u_lane3] getBBox] xMax] / double($dbu)}]
set core_area [$block getCoreArea]
set west_strip_x [expr {([$core_area xMin] / double($dbu) + $west_edge) / 2.0}]
set east_strip_x [expr {([$core_area xMax] / double($dbu) + $east_edge) / 2.0}]
set node_x [expr {([dict get $column_x 0] + [dict get $column_x 1] + [dict get $column_x 2] + [dict get $column_x 3]) / 4.0}]
set west_node_x [expr {([dict get $column_x 0] + [dict get $column_x 1]) / 2.0}]
set east_node_x [expr {([dict get $column_x 2] + [dict get $column_x 3]) / 2.0}]
puts [format "central channel at y %.2f um, lane clock pins at x %s um, tree node at x %.2f um" \
  $channel_y [lmap column {0 1 2 3} {format %.2f [dict get $column_x $column]}] $node_x]

# Build the trunk and the tree along the central channel
# A buffer beside the multiplexer drives the trunk up the middle channel to the
# central channel and along it to the centre of the four lane columns. The tree
# splits there, then at the centre of each pair, and ends in one tap a column,
# which drives the column's two lane pins. The west strip takes a branch from
# the west pair node.
set mux_location [[$block findInst u_core_clock_mux.u_mux] getLocation]
set mux_x [expr {[lindex $mux_location 0] / double($dbu)}]
set mux_y [expr {[lindex $mux_location 1] / double($dbu)}]
set source [clock_buffer clkbuf_core_source $mux_x [expr {$mux_y + 0.27}] $core_root]
set node [clock_path clkbuf_core_trunk $source [list $mux_x [expr {$mux_y + 0.27}]] [list $node_x $channel_y] y_first]
set half(west) [clock_path clkbuf_core_west $node [list $node_x $channel_y] [list $west_node_x $channel_y]]
set half(east) [clock_path clkbuf_core_east $node [list $node_x $channel_y] [list $east_node_x $channel_y]]
set column_feed [dict create]
foreach column {0 1 2 3} side {west west east east} from_x [list $west_node_x $west_node_x $east_node_x $east_node_x] {
  dict set column_feed $column [clock_path clkbuf_core_column_$column $half($side) \
    [list $from_x $channel_y] [list [dict get $column_x $column] $channel_y]]
}

# Drive each column's lane pins from its tap, and its region from a buffer
# beside the tap
set region_net [dict create]
set region_x [dict create]
dict for {column feed} $column_feed {
  set x [dict get $column_x $column]
  foreach iterm [dict get $column_lanes $column] {
    $iterm connect $feed
  }
  dict set region_net column_$column [clock_buffer clkbuf_core_region_$column $x $channel_y $feed]
  dict set region_x column_$column $x
}
# Start each strip's feed at its pair node, so that the wire towards the outer
# column carries no extra load
set strip_start [clock_buffer clkbuf_core_strip_west_0 $west_node_x $channel_y $half(west)]
dict set region_net west_strip [clock_path clkbuf_core_strip_west $strip_start \
  [list $west_node_x $channel_y] [list $west_strip_x $channel_y]]
dict set region_x west_strip $west_strip_x
# The east strip holds the output skid, whose registers stand in their pins'
# rows up to 148 um north of the channel's middle, so its feed leaves the
# trunk one stage before the centre node and runs straight along the channel.
set trunk_tap [[[$block findInst clkbuf_core_trunk_2] findITerm Y] getNet]
lassign [[$block findInst clkbuf_core_trunk_2] getLocation] trunk_x trunk_y
dict set region_net east_strip [clock_path clkbuf_core_strip_east $trunk_tap \
  [list [expr {$trunk_x / double($dbu)}] [expr {$trunk_y / double($dbu)}]] [list $east_strip_x $channel_y] y_first]
dict set region_x east_strip $east_strip_x

# Give each top sink to the region of its x
# The strips take what lies beyond the lane columns, and each column the
# stretch of channel nearest to its tap.
proc sink_region {x} {
  if {$x < $::west_edge} {
    return west_strip
  }
  if {$x > $::east_edge} {
    return east_strip
  }
  set best 0
  foreach column {1 2 3} {
    if {abs([dict get $::column_x $column] - $x) < abs([dict get $::column_x $best] - $x)} {
      set best $column
    }
  }
  return column_$best
}
set region_gates [dict create]
set region_registers [dict create]
foreach iterm $gate_pins {
  dict lappend region_gates [sink_region [expr {[lindex [$iterm getAvgXY] 1] / double($dbu)}]] $iterm
}
foreach iterm $register_pins {
  dict lappend region_registers [sink_region [expr {[lindex [$iterm getAvgXY] 1] / double($dbu)}]] $iterm
}

# Feed each branch from its region's tap
# A branch is a group of free registers of a region, behind a root buffer at
# their centre, or one clock gate. Registers more than 40 um north or south of
# the channel's middle line (the reset pin register, the output skid's upper
# rows) form groups of their own, since one far sink made the tree builder
# stretch a whole region's tree by about 80 ps. Each branch gets its own
# repeated wire from the tap, so that its delay can be set alone.
proc pin_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}
set branch_entry [dict create]
set branch_region [dict create]
set branch_pins [dict create]
set subtree_nets {}
dict for {region net} $region_net {
  set from [list [dict get $region_x $region] $channel_y]
  set groups [dict create]
  if {[dict exists $region_registers $region]} {
    foreach iterm [dict get $region_registers $region] {
      set offset [expr {[lindex [$iterm getAvgXY] 2] / double($dbu) - $channel_y}]
      if {$offset > 40.0} {
        dict lappend groups ${region}_north $iterm
      } elseif {$offset < -40.0} {
        dict lappend groups ${region}_south $iterm
      } else {
        dict lappend groups ${region}_free $iterm
      }
    }
  }
  dict for {branch iterms} $groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set centre [list [expr {$sum_x / [llength $iterms] / $dbu}] [expr {$sum_y / [llength $iterms] / $dbu}]]
    set root [clock_path clkbuf_core_$branch $net $from $centre]
    foreach iterm $iterms {
      $iterm connect $root
    }
    dict set branch_pins $branch [lmap iterm $iterms {pin_name $iterm}]
    lappend subtree_nets [$root getName]
    dict set branch_entry $branch [lindex [lmap iterm [$root getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
    dict set branch_region $branch $region
    puts [format "branch %s: %d registers, root at (%.1f %.1f)" $branch [llength $iterms] {*}$centre]
  }
  if {[dict exists $region_gates $region]} {
    foreach iterm [dict get $region_gates $region] {
      set gate [$iterm getInst]
      set gated [[$gate findITerm GCLK] getNet]
      dict set branch_pins [$gate getName] [lmap load [$gated getITerms] {expr {[$load isInputSignal] ? [pin_name $load] : [continue]}}]
      lassign [$iterm getAvgXY] found x y
      set feed [clock_path clkbuf_core_gate_[llength [dict keys $branch_entry]] $net $from \
        [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]]
      $iterm connect $feed
      lappend subtree_nets [[[$gate findITerm GCLK] getNet] getName]
      dict set branch_entry [$gate getName] [lindex [lmap other [$feed getITerms] {expr {[$other isOutputSignal] ? [$other getInst] : [continue]}}] 0]
      dict set branch_region [$gate getName] $region
    }
  }
}
global_connect
puts "core_clk branches: [dict size $branch_entry], subtrees to build: [llength $subtree_nets]"

# Build the xfer_clk tree
# Each pass-through stage is one register a bit, in a column along its channel
# at the height of its bit's pins. A trunk from the multiplexer reaches the
# middle of each column, and a binary tree of equal arms then splits each
# column in halves four times, so that sixteen leaves at equal wire length from
# the port each clock the registers within 9.5 um of them.
set xfer_pins {}
foreach iterm [$xfer_root getITerms] {
  if {[$iterm isInputSignal]} {
    lappend xfer_pins $iterm
  }
}
foreach iterm $xfer_pins {
  $iterm disconnect
}
set stage_columns [dict create]
foreach iterm $xfer_pins {
  if {![regexp {^u_xfer_stage(\d)} [[$iterm getInst] getName] -> stage]} {
    error "xfer_clk sink [pin_name $iterm] is not a pass-through register"
  }
  dict lappend stage_columns $stage $iterm
}
set mux_location [[$block findInst u_xfer_clock_mux.u_mux] getLocation]
set xfer_x [expr {[lindex $mux_location 0] / double($dbu)}]
set xfer_y [expr {[lindex $mux_location 1] / double($dbu) + 0.27}]
set xfer_source [clock_buffer clkbuf_xfer_source $xfer_x $xfer_y $xfer_root]
set xfer_trunk [clock_path clkbuf_xfer_trunk $xfer_source [list $xfer_x $xfer_y] [list $xfer_x $channel_y]]
set xfer_leaves 0
dict for {stage iterms} $stage_columns {
  set ys [lmap iterm $iterms {expr {[lindex [$iterm getAvgXY] 2] / double($dbu)}}]
  set low [tcl::mathfunc::min {*}$ys]
  set high [tcl::mathfunc::max {*}$ys]
  set column_x [expr {[lindex [[lindex $iterms 0] getAvgXY] 1] / double($dbu)}]
  set middle [expr {($low + $high) / 2.0}]
  set arm [expr {($high - $low) / 4.0}]
  set nets [list [clock_path clkbuf_xfer_stage${stage} $xfer_trunk [list $xfer_x $channel_y] [list $column_x $middle]]]
  set centres [list $middle]
  for {set level 1} {$level <= 4} {incr level} {
    set next_nets {}
    set next_centres {}
    foreach net $nets centre $centres {
      foreach side {-1 1} {
        set y [expr {$centre + $side * $arm}]
        lappend next_nets [clock_buffer clkbuf_xfer_stage${stage}_[llength $next_nets]_$level $column_x $y $net]
        lappend next_centres $y
      }
    }
    set nets $next_nets
    set centres $next_centres
    set arm [expr {$arm / 2.0}]
  }
  foreach iterm $iterms y $ys {
    set best 0
    for {set leaf 1} {$leaf < [llength $centres]} {incr leaf} {
      if {abs([lindex $centres $leaf] - $y) < abs([lindex $centres $best] - $y)} {
        set best $leaf
      }
    }
    $iterm connect [lindex $nets $best]
  }
  incr xfer_leaves [llength $nets]
  puts [format "xfer_clk stage %d: %d registers from y %.1f to %.1f um on %d leaves" $stage [llength $iterms] $low $high [llength $nets]]
}
global_connect

# Build the register subtrees of core_clk
# Each listed net gets a tree of its own. Large buffers alone keep them
# shallow: with BUFx4 and BUFx8 the gated branches reached 740 ps at SS.
clock_tree_synthesis -clk_nets $subtree_nets \
  -buf_list {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L} -root_buf BUFx16f_ASAP7_75t_L \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load -delay_buffer_derate 0

# Bring each leaf buffer to its registers, and split wide leaves
# The tree builder leaves a leaf buffer where its branch ends, not among its
# registers. On the routed top of commit 5da2041, u_config.u_base_gate's
# second copy clocked 26 registers spread over 120 um from two leaves whose
# buffers stood up to 44 um from their registers, and 31 clock pins read up to
# 80.7 ps of slew at TT against 60 ps (26 of them on those two leaves). Here
# every leaf that the tree builder made, with two or more registers or gates
# and none of the tree's own buffers or a lane among its loads, gets its
# buffer at the middle of its loads' box when a load lies more than 25 um
# away; where the box is still too wide for that, its loads are split in two
# halves along the box's longer side, each with a buffer at its middle driven
# from the same input net.
set leaf_reach 25.0
proc leaf_loads {net} {
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master getType] eq "BLOCK" || [regexp {^(BUF|INV|HB)} [$master getName]]} {
      return {}
    }
    lassign [$iterm getAvgXY] ok x y
    lappend loads [list $iterm [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
  }
  if {$driver eq "" || [llength $loads] < 2 || ![regexp {^clkbuf_(\d|leaf_)} [$driver getName]]} {
    return {}
  }
  return [list $driver $loads]
}
proc loads_box {loads} {
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}
proc centre_driver {driver loads} {
  lassign [loads_box $loads] x0 y0 x1 y1
  set half_width [expr {[[$driver getMaster] getWidth] / 2}]
  $driver setLocation [expr {[ord::microns_to_dbu [expr {($x0 + $x1) / 2.0}]] - $half_width}] \
    [ord::microns_to_dbu [expr {($y0 + $y1) / 2.0}]]
}
set leaf_moved 0
set leaf_split 0
set leaf_work [lmap net [$block getNets] {expr {[$net getSigType] eq "CLOCK" ? $net : [continue]}}]
while {[llength $leaf_work]} {
  set net [lindex $leaf_work 0]
  set leaf_work [lrange $leaf_work 1 end]
  set leaf [leaf_loads $net]
  if {$leaf eq ""} continue
  lassign $leaf driver loads
  lassign [$driver getLocation] dx dy
  set dx [expr {$dx / double($dbu) + [[$driver getMaster] getWidth] / 2.0 / $dbu}]
  set dy [expr {$dy / double($dbu)}]
  set leaf_dist 0.0
  foreach load $loads {
    set leaf_dist [expr {max($leaf_dist, abs([lindex $load 1] - $dx) + abs([lindex $load 2] - $dy))}]
  }
  if {$leaf_dist <= $leaf_reach} continue
  lassign [loads_box $loads] x0 y0 x1 y1
  if {($x1 - $x0 + $y1 - $y0) / 2.0 <= $leaf_reach} {
    centre_driver $driver $loads
    incr leaf_moved
    puts [format "leaf %s: %d loads, buffer moved from %.1f um to the middle of its loads" [$net getName] [llength $loads] $leaf_dist]
    continue
  }
  set leaf_axis [expr {$x1 - $x0 >= $y1 - $y0 ? 1 : 2}]
  set leaf_sorted [lsort -real -index $leaf_axis $loads]
  set leaf_half [expr {[llength $leaf_sorted] / 2}]
  set leaf_kept [lrange $leaf_sorted 0 [expr {$leaf_half - 1}]]
  set leaf_far [lrange $leaf_sorted $leaf_half end]
  lassign [loads_box $leaf_far] mx0 my0 mx1 my1
  set leaf_input [[$driver findITerm A] getNet]
  set leaf_net [clock_buffer clkbuf_leaf_split_$leaf_split [expr {($mx0 + $mx1) / 2.0}] [expr {($my0 + $my1) / 2.0}] $leaf_input]
  foreach load $leaf_far {
    set iterm [lindex $load 0]
    $iterm disconnect
    $iterm connect $leaf_net
  }
  centre_driver $driver $leaf_kept
  incr leaf_split
  puts [format "leaf %s: %d loads over %.1f by %.1f um, split in two leaves" [$net getName] [llength $loads] [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
  lappend leaf_work $net $leaf_net
}
puts "leaf buffers moved to their loads: $leaf_moved; leaves split: $leaf_split"


# Mean, earliest and latest late arrival at SS of a list of pins, in ps
proc arrival_spread {pins} {
  set sum 0.0
  set early 1e9
  set late -1e9
  foreach pin $pins {
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    set sum [expr {$sum + $arrival}]
    set early [expr {min($early, $arrival)}]
    set late [expr {max($late, $arrival)}]
  }
  return [list [expr {$sum / [llength $pins]}] $early $late]
}

# Put delay stages in front of a pin, at its cell
proc add_delay_stages {inst pin_name stages label} {
  set block [ord::get_db_block]
  lassign [$inst getLocation] x y
  set entry [get_pins [$inst getName]/$pin_name]
  for {set stage 0} {$stage < $stages} {incr stage} {
    set name clkbuf_delay_${label}_$::delay_count
    incr ::delay_count
    set buffer [insert_buffer -load_pins $entry -buffer_cell $::clock_cell \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name $name -net_name clknet_delay_[string range $name 13 end]]
    set new [$block findInst [get_full_name $buffer]]
    [[$new findITerm Y] getNet] setSigType CLOCK
    set entry [get_pins [$new getName]/A]
  }
}
set delay_count 0

# Balance core_clk at the slow corner
# The top's registers should meet the lanes' registers, whose mean lies the
# lane tree's mean latency after the lane pin. Every branch is brought to that
# target by BUFx16f stages of about 24 ps. Stages that every branch of a region
# needs go once in front of the region's tap buffer, so that the region's
# branches share them; the rest go in front of each branch.
lassign [lane_latency slow] lane_early lane_mean lane_late
set lane_mean_ps [expr {1e12 * $lane_mean}]
set stage_ps 24.0

# Branches clocked one stage after the target
# The output hop's entries (u_output.u_hop) sit between the last collector
# stage, whose read pointer reaches them through a 516-load select tree, and
# the output skid one register away. On routed top D (flow of commit 050441e)
# the worst setup path at SS ended at u_output.u_hop.entry1_q[146] (-5.6 ps,
# from u_collect4.u_hop.read_q) and the worst hold path at FF started at
# u_output.u_hop.entry0_q[407] (-6.9 ps, to u_output.u_skid.entry0_q[407]).
# Clocking the hop's entries one stage later gives the first class that
# stage's delay of setup and the second its delay of hold; the opposite
# checks of both classes are the hop-to-skid paths (setup) and the
# select-tree paths (hold); the stage's report gives their slack.
proc branch_offset {branch} {
  if {[regexp {^u_output\.u_hop\.} $branch]} {
    return $::stage_ps
  }
  return 0.0
}
set_propagated_clock [all_clocks]
for {set step 0} {$step < 8} {incr step} {
  estimate_parasitics -placement
  set pin_arrival [dict create]
  dict for {column iterms} $column_lanes {
    dict set pin_arrival $column [lindex [arrival_spread [lmap iterm $iterms {pin_name $iterm}]] 0]
  }
  set latest_pin [tcl::mathfunc::max {*}[dict values $pin_arrival]]
  set branch_arrival [dict create]
  dict for {branch pins} $branch_pins {
    dict set branch_arrival $branch [arrival_spread $pins]
  }
  set latest_branch [tcl::mathfunc::max {*}[lmap spread [dict values $branch_arrival] {lindex $spread 0}]]
  set target [expr {$latest_pin + $lane_mean_ps}]
  puts [format "balance step %d: lane pins %.1f to %.1f ps, branch means up to %.1f ps, target %.1f ps" $step \
    [tcl::mathfunc::min {*}[dict values $pin_arrival]] $latest_pin $latest_branch $target]

  set changed 0

  # Share what every branch of a region needs, on the first step
  set needs [dict create]
  dict for {branch spread} $branch_arrival {
    dict lappend needs [dict get $branch_region $branch] [expr {$target - [lindex $spread 0]}]
  }
  if {$step == 0} {
    dict for {region values} $needs {
      set stages [expr {int([tcl::mathfunc::min {*}$values] / $stage_ps) - 1}]
      if {$stages > 0} {
        if {[string match column_* $region]} {
          set tap [$block findInst clkbuf_core_region_[string range $region 7 end]]
        } else {
          set tap [lindex [lmap iterm [[dict get $region_net $region] getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
        }
        add_delay_stages $tap A $stages $region
        puts [format "region %s: %d shared stages" $region $stages]
        incr changed
      }
    }
    if {$changed} continue
  }

  # Trim each branch
  dict for {branch spread} $branch_arrival {
    set stages [expr {int(($target + [branch_offset $branch] - [lindex $spread 0]) / $stage_ps + 0.5)}]
    if {$stages > 0} {
      add_delay_stages [dict get $branch_entry $branch] A $stages branch
      incr changed
    }
  }
  if {!$changed} break
}

# Bring xfer_clk to core_clk's latency
# In scan shift, scan_clk drives both trees, and the pass-through chains' scan
# ports count from the mean arrival of every register, most of them on
# core_clk. A pass-through tree that leads by 100 ps breaks the hold budget of
# those ports (53 ps short on the last routed top), so its trunk gets delay
# stages up to the mean of the top's core_clk registers.
estimate_parasitics -placement
set core_mean [lindex [arrival_spread [concat {*}[dict values $branch_pins]]] 0]
set xfer_mean [lindex [arrival_spread [lmap iterm $xfer_pins {pin_name $iterm}]] 0]
set stages [expr {int(($core_mean - $xfer_mean) / $stage_ps + 0.5)}]
if {$stages > 0} {
  add_delay_stages [$block findInst clkbuf_xfer_trunk_1] A $stages xfer
}
puts [format "xfer_clk: mean %.1f ps against core_clk's %.1f ps, %d delay stages" $xfer_mean $core_mean $stages]

# Report each branch against the target
estimate_parasitics -placement
dict for {branch pins} $branch_pins {
  lassign [arrival_spread $pins] mean early late
  puts [format "branch %-44s %-12s %4d registers  mean %6.1f  earliest %6.1f  latest %6.1f ps" $branch \
    [dict get $branch_region $branch] [llength $pins] $mean $early $late]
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
puts "output hop entries, worst paths in and out (placement parasitics):"
set hop_entries [get_cells u_output.u_hop.entry*]
foreach {check scene side} {max slow -to min fast -to max slow -from min fast -from} {
  report_checks -path_delay $check -scenes $scene $side $hop_entries -group_path_count 3 -format end -digits 1
}
check_supplies
save_stage 6_1_cts.odb
