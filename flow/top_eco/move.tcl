# ECO revision: pins and port drivers

set ::clock_tree_built 1
source $::env(PROJECT_ROOT)/flow/top/open.tcl
source $::env(PROJECT_ROOT)/flow/top/clock_report.tcl
set eco_sdc $::env(TOP_BUILD)/sdc/dce_top_func.sdc
open_stage 0_base.odb $eco_sdc
set block [ord::get_db_block]
set reports $::env(TOP_BUILD)/reports
file mkdir $reports
set_routing_layers -signal M2-M7 -clock M5-M7

# Time the base with the ECO budgets
read_spef $::env(TOP_BUILD)/0_base.spef
read_sdc $eco_sdc
set_propagated_clock [all_clocks]
report_corners "base, ECO budgets (base extraction)"
report_checks -path_delay max -scenes slow -to [get_ports m_axis_*] -format full_clock_expanded -digits 1
report_checks -path_delay max -scenes slow -from [get_ports m_axis_tready] -format full_clock_expanded -digits 1
report_checks -path_delay max -scenes slow -from [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast s_axis_tuser}] -digits 1
report_checks -path_delay max -scenes slow -to [get_ports s_axis_tready] -digits 1

# Drivers of nets whose slew is thin in the base
# The revision routes the whole die again, and on the base rebuilt at
# 4800932 (repair of be20505) that route took the pin xfer_out[335]'s
# buffer from under the 320 ps limit to 344.5 ps at SS (sign-off of the
# revision of b608ecb), driven by an RVT INVx2. Every inverter or buffer that
# drives a net with a pin at 85% of the limit or more in the base's
# extraction (272 ps at SS, scan_en and test_mode free as sign-off reads
# them) is sized one step up below.
unset_case_analysis [get_ports {scan_en test_mode}]
set_max_transition 272 [current_design]
utl::teeStringBegin
report_check_types -max_slew -violators
set report [utl::teeStringEnd]
set_max_transition 1000000 [current_design]
set_case_analysis 0 [get_ports {scan_en test_mode}]
set thin_slew_drivers [dict create]
foreach line [split $report "\n"] {
  if {[regexp {^(\S+)\s+([\d.]+)\s+([\d.]+)\s+-?[\d.]+ \(VIOLATED\)} $line -> pin limit slew]} {
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"] {
      dict set thin_slew_drivers [get_full_name [get_cells -of_objects $driver]] $slew
    }
  } elseif {[regexp {VIOLATED} $line]} {
    error "move: unread slew line '$line'"
  }
}
puts "drivers of nets with a pin at 272 ps or more in the base: [dict size $thin_slew_drivers]"

# Note every cell's place and master
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# List the output stream's ports from south to north on the east edge
set die [$block getDieArea]
set ports {}
foreach bterm [$block getBTerms] {
  if {![string match m_axis_* [$bterm getName]]} continue
  set box [$bterm getBBox]
  if {[$box xMax] != [$die xMax]} {
    error "move: [$bterm getName] is not on the east edge"
  }
  lappend ports [list [$bterm getName] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set ports [lsort -integer -index 1 $ports]
if {[llength $ports] != 518} {
  error "move: [llength $ports] output stream ports, expected 518"
}
puts "output stream: [llength $ports] ports, [lindex $ports 0 0] southmost, [lindex $ports end 0] northmost"

# Find the free M7 tracks in the east half of the north edge
# Over the lanes the top has only M6 and M7, and a north pin needs the
# vertical one. A track is free when its wire keeps 0.1 um from every M7
# supply strap (the wide-metal spacing is 0.072 um) and lies 1.5 um or more
# from the east edge, which the grid keeps clear as well.
set layer [[ord::get_db_tech] findLayer M7]
set keepout [expr {[$layer getWidth] / 2 + [ord::microns_to_dbu 0.1]}]
set straps {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
        lappend straps [list [expr {[$box xMin] - $keepout}] [expr {[$box xMax] + $keepout}]]
      }
    }
  }
}
set west [expr {([$die xMin] + [$die xMax]) / 2}]
set east [expr {[$die xMax] - [ord::microns_to_dbu 1.5]}]
set tracks {}
foreach x [[$block findTrackGrid $layer] getGridX] {
  if {$x < $west || $x > $east} continue
  set free 1
  foreach strap $straps {
    if {$x > [lindex $strap 0] && $x < [lindex $strap 1]} {
      set free 0
      break
    }
  }
  if {$free} {
    lappend tracks $x
  }
}

# Pack the ports at the east end of the free tracks, one free track apart
# The east edge's south-to-north order becomes west to east, so bit 0 stays
# at the lower coordinate and the wires from the skid's rows nest without
# crossing. Spread over the whole east half at every fifth free track (the
# first version of this stage), bit 0 stood at 289.6 um, 259 um west and
# 151 um north of its driver at the skid's south end; on the routed base F
# with the ECO budgets 159 output ports missed setup at SS after the move,
# down to -75.5 ps, with 126.8 ps in the wire to m_axis_tdata[3] (placement
# parasitics, M6). At every other free track from the east end, the group
# spans about 105 um and bit 0's wire shortens to about 255 um; the track
# left free between two pins keeps their wires apart.
set step 2
if {[llength $tracks] < $step * ([llength $ports] - 1) + 1} {
  error "move: [llength $tracks] free M7 tracks for [llength $ports] ports"
}
set first [expr {[llength $tracks] - 1 - ([llength $ports] - 1) * $step}]
puts [format "M7 tracks in the east half: %d free beside %d straps; every %d free track from %.3f um" \
  [llength $tracks] [llength $straps] $step [ord::dbu_to_microns [lindex $tracks $first]]]

# Move the pins and unroute their nets
set pin_length 0.12
set pin_width [ord::dbu_to_microns [$layer getWidth]]
set pin_y [expr {[ord::dbu_to_microns [$die yMax]] - $pin_length / 2}]
set pin_list [open $reports/north_pins.txt w]
puts $pin_list "port east_y_um north_x_um"
set port_nets {}
set index $first
foreach entry $ports {
  lassign $entry port old_y
  set x [ord::dbu_to_microns [lindex $tracks $index]]
  incr index $step
  place_pin -pin_name $port -layer M7 -location [list $x $pin_y] -pin_size [list $pin_width $pin_length]
  set net [[$block findBTerm $port] getNet]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend port_nets $net
  puts $pin_list [format "%s %.3f %.3f" $port [ord::dbu_to_microns $old_y] $x]
}
close $pin_list
puts "pins moved: [llength $port_nets], listed in $reports/north_pins.txt"

# Free only the moved ports' nets and the cells on them
# Every other cell and net stays as routed, the clock trees among them. The
# base's own dont_touch marks are noted, to be set back before the save.
set base_dont_touch [dict create]
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    dict set base_dont_touch inst:[$inst getName] 1
  }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    dict set base_dont_touch net:[$net getName] 1
  }
}
puts "base cells and nets marked dont_touch: [dict size $base_dont_touch]"
set_dont_touch [get_cells *]
set_dont_touch [get_nets *]
set port_cells {}
set port_drivers {}
foreach net $port_nets {
  unset_dont_touch [get_nets [$net getName]]
  foreach iterm [$net getITerms] {
    lappend port_cells [[$iterm getInst] getName]
    if {[$iterm isOutputSignal]} {
      lappend port_drivers [[$iterm getInst] getName]
    }
  }
}
set port_cells [lsort -unique $port_cells]
unset_dont_touch [get_cells $port_cells]
puts "cells on the moved ports' nets: [llength $port_cells]"

# Estimate the new wires on M6 and M7
# They run west on M6 and north on M7, whose resistance is about half the
# average of the top's signal wires. With M6's own values the estimate came
# out 1.5 times faster than the extraction of the routed revision (51.4 ps
# against 78.3 ps in the wire to m_axis_tdata[32], revision of b608ecb), so
# the estimate takes M6's capacitance and 1.5 times its resistance.
set_wire_rc -signal -resistance 1.71E-02 -capacitance 1.44E-01
estimate_parasitics -placement
report_corners "pins moved, before repair (placement parasitics)"

# Size the ports' drivers up until their slew keeps a 30% margin
# Extracted long wires came out about 1.3 times slower than their estimate
# on the first routed top. The repair adds no buffer, since a new net would
# need a global route, and size steps are taken from the buffer family.
set sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
set_max_transition [expr {0.7 * 320}] [current_design]
set resized_for_slew 0
for {set round 1} {$round <= [llength $sizes]} {incr round} {
  utl::teeStringBegin
  report_check_types -max_slew -violators
  set report [utl::teeStringEnd]
  set slow_cells {}
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)/\S+\s+[\d.]+\s+[\d.]+\s+-?[\d.]+ \(VIOLATED\)} $line -> name]} {
      if {[lsearch -exact $port_drivers $name] >= 0} {
        lappend slow_cells $name
      }
    }
  }
  set upsized 0
  foreach name [lsort -unique $slow_cells] {
    set inst [$block findInst $name]
    if {![regexp {^(BUFx\w+?)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size flavour]} continue
    set next [lsearch -exact $sizes $size]
    if {$next < 0 || $next + 1 >= [llength $sizes]} continue
    replace_cell $name [lindex $sizes [expr {$next + 1}]]_ASAP7_75t_$flavour
    incr upsized
  }
  puts "slew round $round: [llength [lsort -unique $slow_cells]] port drivers near the limit, $upsized sized up"
  incr resized_for_slew $upsized
  if {!$upsized} break
}
set_max_transition 1000000 [current_design]
set inverter_sizes {INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}
set thin_sized 0
dict for {name slew} $thin_slew_drivers {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [string match clkbuf* $name]} continue
  if {![regexp {^((BUF|INV)x\w+?)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size family flavour]} {
    puts "thin slew: $name ([[$inst getMaster] getName]) is not a buffer or inverter, left as it is"
    continue
  }
  set family_sizes [expr {$family eq "INV" ? $inverter_sizes : $sizes}]
  set next [lsearch -exact $family_sizes $size]
  if {$next < 0 || $next + 1 >= [llength $family_sizes]} continue
  set dont_touch [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  replace_cell $name [lindex $family_sizes [expr {$next + 1}]]_ASAP7_75t_$flavour
  $inst setDoNotTouch $dont_touch
  incr thin_sized
  puts [format "thin slew: %s sized up to %s (%.1f ps in the base)" $name [lindex $family_sizes [expr {$next + 1}]] $slew]
}
puts "drivers of thin-slew nets sized one step up: $thin_sized"
estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -skip_pin_swap -skip_buffering -skip_gate_cloning -skip_buffer_removal -verbose

# Threshold swaps in place on the output stream's slowest paths
# The sizing reaches only the ports' drivers. With the pins packed at the
# east end the routed base F kept +3.4 ps at SS on placement parasitics,
# on paths from the skid's read pointer through four buffers, a NAND2 and
# an OA21 in RVT and LVT; extraction had made long wires slower than their
# estimate on earlier tops. The kit's LVT and RVT cells share outline and
# pins, so an RVT cell on those paths goes to LVT in place and keeps its
# wires; registers, clock gates and tie cells stay as they are. Up to five
# rounds take every path to an output stream port within 25 ps of failing,
# and the sizing runs again on what they leave with a margin of 40 ps: with
# the first run's 10 ps it found nothing to do on base F, whose worst port
# then read +10.9 ps behind a BUFx4 driver, and extraction had taken about
# a third more delay than the estimate from long wires on earlier tops.
proc vt_base {master_name} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master_name {} base
  return $base
}
set output_beats [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast m_axis_tid*}]
set vt_swaps 0
for {set round 1} {$round <= 5} {incr round} {
  set round_swaps 0
  foreach path [find_timing_paths -path_delay max -scenes slow -to $output_beats -group_path_count 1000 \
                  -endpoint_path_count 1 -slack_max 25] {
    foreach point [get_property $path points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {![llength $cell]} continue
      set inst [$block findInst [get_full_name $cell]]
      if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
      if {![regexp {^(.*)_ASAP7_75t_R$} [[$inst getMaster] getName] -> base]} continue
      if {[regexp {^(DFF|SDF|ICG|TIE)} $base]} continue
      set lvt [[ord::get_db] findMaster ${base}_ASAP7_75t_L]
      if {$lvt eq "NULL"} continue
      # The cell is held dont_touch like every cell off the ports' nets, and
      # stays so for the sizing below; the marks are set back as in the base
      # further on.
      $inst setDoNotTouch 0
      $inst swapMaster $lvt
      $inst setDoNotTouch 1
      incr round_swaps
    }
  }
  puts "output stream round $round: $round_swaps cells swapped from RVT to LVT in place"
  incr vt_swaps $round_swaps
  if {!$round_swaps} break
}

# The sizing also takes the cells between the skid and the ports' drivers
# With the ports' drivers alone open to it, the sizing left +1.4 ps at SS on
# the rebuilt base with M6's resistance, and the routed revision read
# -13.8 ps at m_axis_tdata[70]; with the estimate below, which that route
# showed to be right, the same sizing left -17.0 ps over many ports, the
# read pointer's fanout buffers and the multiplexers being dont_touch. Open
# to the sizing as well, they took a probe of this stage to +5.9 ps.
set sizable 0
foreach path [find_timing_paths -path_delay max -scenes slow -to $output_beats -group_path_count 1000 \
                -endpoint_path_count 1 -slack_max 40] {
  foreach point [get_property $path points] {
    set cell [get_cells -quiet -of_objects [get_property $point pin]]
    if {![llength $cell]} continue
    set inst [$block findInst [get_full_name $cell]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock] || ![$inst isDoNotTouch]} continue
    if {[regexp {^(DFF|SDF|ICG|TIE)} [[$inst getMaster] getName]] || [string match clkbuf* [$inst getName]]} continue
    $inst setDoNotTouch 0
    incr sizable
  }
}
puts "cells on the output stream's paths within 40 ps opened to the sizing: $sizable"
estimate_parasitics -placement
repair_timing -setup -setup_margin 40 -skip_pin_swap -skip_buffering -skip_gate_cloning -skip_buffer_removal -verbose

# Find what the repair changed, and set dont_touch back as in the base
set changed {}
set changed_names [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
    # A cell changed in threshold only keeps its place and wires
    lassign [expr {[dict exists $before $name] ? [dict get $before $name] : {{} {}}}] location master
    if {$location ne [$inst getLocation] || [vt_base $master] ne [vt_base [[$inst getMaster] getName]]} {
      lappend changed $inst
      dict set changed_names $name 1
    }
  }
  $inst setDoNotTouch [dict exists $base_dont_touch inst:$name]
}
foreach net [$block getNets] {
  $net setDoNotTouch [dict exists $base_dont_touch net:[$net getName]]
}
puts "cells new or resized by the repair: [llength $changed], besides $vt_swaps swapped in threshold in place"

# Clear fill around the changed cells
# The base is filled wall to wall, so a resized or new cell finds room only
# where fill is taken out. Three times its width in its own row served the
# base whose output skid stood in the middle of the east strip; with the
# skid's registers in their pins' rows the legaliser found no room for the
# larger port drivers there (DPL-0036), so fill was cleared for 3 um or
# twice the cell's width on each side, in its row and the four rows above
# and below. On the base rebuilt with the reset pin in the east strip the
# rows of y = 200 to 260 um east of x = 500 um are 83% cells and 17% fill
# (the 17 by 12 um box around the drivers of y = 225 to 229 um holds
# 160.7 um2 of cells, 445 BUFx2 port drivers among them, and 27.8 um2 of
# fill), and 39 of the 333 changed cells, all port drivers near x = 544 um,
# found no room in that window; with 5 um and twelve rows, 7 still found
# none. The window now spans 10 um or three times the cell's width on each
# side and forty rows (10.8 um) above and below, so the legaliser can take
# a driver up to about 10 um from where it stood, on nets that run about
# 250 um to the north edge.
set fill_rows [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    dict lappend fill_rows [$box yMin] [list $inst [$box xMin] [$box xMax]]
  }
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set cleared 0
foreach inst $changed {
  set box [$inst getBBox]
  set width [expr {[$box xMax] - [$box xMin]}]
  set margin [expr {max(3 * $width, [ord::microns_to_dbu 10.0])}]
  set x1 [expr {[$box xMin] - $margin}]
  set x2 [expr {[$box xMax] + $margin}]
  for {set row -40} {$row <= 40} {incr row} {
    set y [expr {[$box yMin] + $row * $row_height}]
    if {![dict exists $fill_rows $y]} continue
    set kept {}
    foreach fill [dict get $fill_rows $y] {
      lassign $fill fill_inst fill_x1 fill_x2
      if {$fill_x2 > $x1 && $fill_x1 < $x2} {
        odb::dbInst_destroy $fill_inst
        incr cleared
      } else {
        lappend kept $fill
      }
    }
    dict set fill_rows $y $kept
  }
}
puts "fill cells cleared: $cleared"

# Legalise the changed cells alone
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed_names [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Unroute every net of a changed cell
# Nets other than the ports' keep their guides; the cells moved at most a
# few sites.
set touched [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net $port_nets {
  dict set touched [$net getName] $net
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Guide the moved ports' nets by hand
# Incremental global routing of these long nets had not finished after 13
# minutes of maze routing around the overflow that the base's own guides
# leave. Each
# net gets an L of guides instead: a via stack at its cell, M6 west along
# the cell's row (three gcells wide) and M7 north to its pin. In the pins'
# order the Ls nest without crossing.
set gcells [$block getGCellGrid]
set grid_x [$gcells getGridX]
set grid_y [$gcells getGridY]
set tech [ord::get_db_tech]
proc gcell_index {grid coordinate} {
  set index [expr {int(($coordinate - [lindex $grid 0]) / ([lindex $grid 1] - [lindex $grid 0]))}]
  return [expr {max(0, min($index, [llength $grid] - 1))}]
}
proc gcell_edge {grid index die_edge} {
  if {$index >= [llength $grid]} {
    return $die_edge
  }
  return [lindex $grid $index]
}
proc add_guide {net layer via column1 row1 column2 row2 {term 0}} {
  global grid_x grid_y die tech
  set x1 [gcell_edge $grid_x [expr {min($column1, $column2)}] [$die xMax]]
  set y1 [gcell_edge $grid_y [expr {min($row1, $row2)}] [$die yMax]]
  set x2 [gcell_edge $grid_x [expr {max($column1, $column2) + 1}] [$die xMax]]
  set y2 [gcell_edge $grid_y [expr {max($row1, $row2) + 1}] [$die yMax]]
  set guide [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via] [odb::new_Rect $x1 $y1 $x2 $y2] 0]
  $guide setIsConnectedToTerm $term
}
foreach net $port_nets {
  $net clearGuides
  set bterm [lindex [$net getBTerms] 0]
  set pin [$bterm getBBox]
  set pin_column [gcell_index $grid_x [expr {([$pin xMin] + [$pin xMax]) / 2}]]
  set pin_row [gcell_index $grid_y [expr {([$pin yMin] + [$pin yMax]) / 2}]]
  set last_row [expr {[llength $grid_y] - 1}]
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set column [gcell_index $grid_x [expr {([$box xMin] + [$box xMax]) / 2}]]
    set row [gcell_index $grid_y [expr {([$box yMin] + [$box yMax]) / 2}]]
    add_guide $net M1 M2 $column $row $column $row 1
    foreach {layer below above} {M2 M1 M3 M3 M2 M4 M4 M3 M5 M5 M4 M6} {
      add_guide $net $layer $below $column $row $column $row
      add_guide $net $layer $above $column $row $column $row
    }
    add_guide $net M6 M5 $column $row $column $row
    add_guide $net M6 M6 $pin_column [expr {max(0, $row - 1)}] $column [expr {min($last_row, $row + 1)}]
    add_guide $net M6 M7 $pin_column $row $pin_column $row
    add_guide $net M7 M6 $pin_column $row $pin_column $row
    add_guide $net M7 M7 $pin_column $row $pin_column $pin_row
  }
  add_guide $net M7 M6 $pin_column $pin_row $pin_column $pin_row 1
}

# Guide the other changed nets over the box of their pins
# The resized drivers moved up to a few micrometres, off their old guides.
set port_names [lmap net $port_nets {$net getName}]
set boxed 0
dict for {name net} $touched {
  if {[lsearch -exact $port_names $name] >= 0} continue
  $net clearGuides
  set columns {}
  set rows {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set column [gcell_index $grid_x [expr {([$box xMin] + [$box xMax]) / 2}]]
    set row [gcell_index $grid_y [expr {([$box yMin] + [$box yMax]) / 2}]]
    add_guide $net M1 M2 $column $row $column $row 1
    add_guide $net M2 M1 $column $row $column $row
    lappend columns $column
    lappend rows $row
  }
  set column1 [expr {max(0, [tcl::mathfunc::min {*}$columns] - 1)}]
  set column2 [expr {min([llength $grid_x] - 1, [tcl::mathfunc::max {*}$columns] + 1)}]
  set row1 [expr {max(0, [tcl::mathfunc::min {*}$rows] - 1)}]
  set row2 [expr {min([llength $grid_y] - 1, [tcl::mathfunc::max {*}$rows] + 1)}]
  foreach {layer via} {M2 M2 M2 M3 M3 M2 M3 M3 M3 M4 M4 M3 M4 M4} {
    add_guide $net $layer $via $column1 $row1 $column2 $row2
  }
  incr boxed
}
puts "guided by hand: [llength $port_nets] port nets, $boxed other nets"

# Fill the gaps with fillers only
# Decaps carry M1 shapes that would break spacing to the routed wires.
set fillers {}
foreach flavour {L R} {
  foreach cell {FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_${flavour}
  }
}
filler_placement -prefix ECO_FILL_ $fillers
check_legal

# Count the changes against the base
# Top cells are the base's instances less the lanes, taps, decaps and fill.
set physical {^(TAPCELL|FILLER|DECAP)}
set top_cells 0
dict for {name entry} $before {
  if {![regexp $physical [lindex $entry 1]] && [lindex $entry 1] ne "dce_lane"} {
    incr top_cells
  }
}
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp $physical $master]} continue
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr added
    continue
  }
  lassign [dict get $before $name] location old_master
  if {$old_master ne $master} {
    incr resized
  }
  if {$location ne [$inst getLocation]} {
    incr moved
  }
}
set removed 0
dict for {name entry} $before {
  if {![regexp $physical [lindex $entry 1]] && [$block findInst $name] eq "NULL"} {
    incr removed
  }
}
set summary [open $reports/1_move_changes.txt w]
foreach line [list \
  "base top cells: $top_cells" \
  "pins moved: [llength $port_nets]" \
  "cells added: $added" \
  "cells resized: $resized" \
  "cells moved: $moved ([format %.2f [expr {100.0 * $moved / $top_cells}]]% of the base's top cells, limit 5%)" \
  "cells removed: $removed" \
  "fill cells cleared: $cleared" \
  "nets rerouted: [dict size $touched]"] {
  puts $line
  puts $summary $line
}
close $summary
if {$moved > 0.05 * $top_cells} {
  error "move: $moved cells moved, over 5% of $top_cells"
}
if {$removed} {
  error "move: $removed cells of the base removed"
}

# Time with placement parasitics and save
estimate_parasitics -placement
report_corners "pins moved, repaired (placement parasitics)"
report_checks -path_delay max -scenes slow -to [get_ports m_axis_*] -format full_clock_expanded -digits 1
report_checks -path_delay max -scenes slow -from [get_ports m_axis_tready] -format full_clock_expanded -digits 1
report_check_types -max_slew -max_capacitance -violators
check_supplies
save_stage 1_move.odb
