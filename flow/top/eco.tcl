# Top timing repair on the routed database

# The repair at global route ended at setup -25.9 ps (SS) and hold -25.7 ps
# (FF); the routed wires move both. This stage times the routed top with
# extracted parasitics, repairs setup and hold on them, and routes only what
# the repair changed.
set ::clock_tree_built 1
source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
open_stage 7_3_route.odb
set block [ord::get_db_block]
set reports $::env(TOP_BUILD)/reports
file mkdir $reports
set_routing_layers -signal M2-M7 -clock M5-M7

proc extract_and_read {database name} {
  set spef $::env(TOP_BUILD)/$name.spef
  exec env TOP_EXTRACT_INPUT=$::env(TOP_BUILD)/$database TOP_EXTRACT_OUTPUT=$spef \
    openroad -no_init -no_splash -exit $::env(PROJECT_ROOT)/flow/top/extract.tcl >@ stdout 2>@ stderr
  read_spef $spef
  read_sdc $::env(PROJECT_ROOT)/flow/top/dce_top_flow.sdc
  set_propagated_clock [all_clocks]
}
extract_and_read 7_3_route.odb 7_4_eco_before
report_clock_tree "routed, before the repair"
report_corners "routed, before the repair (extracted parasitics)"
report_checks -path_delay max -scenes slow -format full_clock_expanded -digits 1
report_checks -path_delay min -scenes fast -format full_clock_expanded -digits 1

# Swap a cell from RVT to LVT in place
# The kit's LVT and RVT cells have the same outline and pin shapes (their
# LEFs differ only in the threshold layer of the obstruction), so a swap keeps
# every routed wire: cells whose master changed only in its threshold are not
# unrouted below.
proc vt_base {master_name} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master_name {} base
  return $base
}
proc swap_to_lvt {inst {clock_gate 0}} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_R$} $name -> base]} {
    return 0
  }
  set lvt [[ord::get_db] findMaster ${base}_ASAP7_75t_L]
  if {$lvt eq "NULL" || [string match TIE* $base] || [string match *DFF* $base] || [string match SDF* $base]
      || ([string match ICG* $base] && !$clock_gate)} {
    return 0
  }
  $inst swapMaster $lvt
  return 1
}

# Note every cell's place and master, to find what the repair changes
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Threshold swaps in place, before the incremental routes start
# A cell swapped while the global router follows changes loses the wires of
# its nets at global_route -end_incremental (on routed top F, 92 nets of 45
# swapped cells were left without wires; a swap before -start_incremental
# kept them, in a session that read the same database and SPEF), so every
# swap is made here. First the driver of each net with a
# pin within 10% of the slew limit, with scan_en and test_mode free as
# below; then the RVT cells on every path within 5 ps of failing setup.
proc near_slew_drivers {limit} {
  set_max_transition $limit [current_design]
  utl::teeStringBegin
  report_check_types -max_slew -violators
  set report [utl::teeStringEnd]
  set_max_transition 1000000 [current_design]
  set drivers [dict create]
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+([\d.]+)\s+([\d.]+)\s+-?[\d.]+ \(VIOLATED\)} $line -> pin limit slew]} {
      set net [sta::sta_to_db_net [get_nets -of_objects [get_pins $pin]]]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          dict set drivers [[$iterm getInst] getName] [$iterm getInst]
        }
      }
    } elseif {[regexp {VIOLATED} $line]} {
      error "eco: unread slew line '$line'"
    }
  }
  return $drivers
}
# The output skid's first entry: its clock gate copies go to LVT
# On routed top F (flow of commit 3695dc7) sign-off read the output skid's
# entry0_q[494] to [515], in the upper rows of the east strip, 46.2 ps after
# the mean clock arrival of the 2,077 core_clk port registers at FF, over
# its port skew limit of 45.5 ps (5% of the period); the skid's entry1
# registers reached 43.3 ps. Faster gates for the first entry bring its
# registers earlier and the mean only a quarter as much.
set gate_swaps 0
foreach inst [$block getInsts] {
  if {[string match u_output.u_skid.u_entry0_gate.u_icg* [$inst getName]]} {
    incr gate_swaps [swap_to_lvt $inst 1]
  }
}
puts "output skid's first entry: clock gates swapped from RVT to LVT in place: $gate_swaps"

# The ingest's clock buffers go to RVT
# The ingest's main and spill registers (1,028 of the port registers) were
# the earliest port registers at FF on the same run (means 289.6 ps and
# 285.9 ps, against 326.6 ps for the skid's first entry). The buffers of
# their clock subtrees (the root and the leaves of each gate copy's tree)
# go from LVT to RVT in place, which moves the port registers' mean later.
# Their input paths from s_axis_* had at least 9.9 ps of hold at FF there.
set ingest_swaps 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_*u_ingest.u_* [$inst getName]]} continue
  set name [[$inst getMaster] getName]
  if {[regexp {^(BUF.*)_ASAP7_75t_L$} $name -> base]} {
    $inst swapMaster [[ord::get_db] findMaster ${base}_ASAP7_75t_R]
    incr ingest_swaps
  }
}
puts "ingest: clock buffers swapped from LVT to RVT in place: $ingest_swaps"

# The xfer_clk multiplexer goes to LVT
# In shift mode scan_clk drives both trees, and xfer_in is timed from the
# register nearest the mean arrival of all the top's registers, which are
# nearly all on the core_clk tree. On routed top F (flow of commit a908253)
# the first pass-through stage's registers sat 58 ps after that register at
# FF, and sign-off read hold at -2.3 ps over 12 endpoints from xfer_in[134]
# and its neighbours. The multiplexer (AO22x2) is the root of the whole
# xfer_clk tree, so an LVT copy brings every xfer_clk register earlier by the
# same few picoseconds: the functional xfer_clk ports keep their budgets,
# which count from that tree's own mean, and no path joins xfer_clk and
# core_clk. Timed with sign-off's shift constraints on the same database and
# parasitics, the swap gave those paths +4.7 ps at FF and left every other
# hold path at FF, TT and SS in shift and func where it was or positive.
set mux_swaps [swap_to_lvt [$block findInst u_xfer_clock_mux.u_mux]]
if {$mux_swaps != 1} {
  error "eco: u_xfer_clock_mux.u_mux is not an RVT cell that has an LVT copy"
}
puts "xfer_clk multiplexer swapped from RVT to LVT in place"
report_clock_tree "routed, after the clock swaps"

unset_case_analysis [get_ports {scan_en test_mode}]
set swapped 0
dict for {name driver} [near_slew_drivers 288] {
  incr swapped [swap_to_lvt $driver]
}
set_case_analysis 0 [get_ports {scan_en test_mode}]
puts "slew: drivers swapped from RVT to LVT in place: $swapped"
# Setup: up to five rounds of swaps on the paths within 5 ps of failing
for {set round 0} {$round < 5} {incr round} {
  set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 200 -endpoint_path_count 1 -slack_max 5]
  if {![llength $paths]} break
  set round_swaps 0
  foreach path $paths {
    foreach point [get_property $path points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {![llength $cell]} continue
      set inst [$block findInst [get_full_name $cell]]
      if {$inst ne "NULL" && ![[$inst getMaster] isBlock]} {
        incr round_swaps [swap_to_lvt $inst]
      }
    }
  }
  puts "setup round $round: [llength $paths] endpoints within 5 ps, $round_swaps cells swapped from RVT to LVT"
  if {!$round_swaps} break
}
report_corners "after the swaps from RVT to LVT"


# Repair setup and hold on the extracted wires
# Every net that the repair leaves alone keeps its extracted parasitics.
remove_fillers
global_route -start_incremental

# Slew: a buffer at the driver of each net with a pin within 10% of the limit
# The first routed top had 233 pins over the 320 ps slew limit at SS (up to
# 996 ps on the clock gates' test enable net, 85 fF of wire over 226 um),
# which global-route parasitics had put under it; the tree's repair now buffers
# long wires before the route. repair_design on the extracted wires of that
# top inserted 1,346 buffers in 1,070 nets, and their incremental global route
# had not ended after 30 minutes, so the few pins left get a BUFx4f at their
# driver, as in the lane's repair. A design limit 10% under Liberty's lists
# them; nets from tie cells, which Liberty leaves without a limit, stay as
# they are. The design limit is then lifted far above every slew.
# scan_en and test_mode are freed for the slew check, since under case
# analysis their nets have no slew while sign-off reads it.
puts "== slew and capacitance before the repair"
unset_case_analysis [get_ports {scan_en test_mode}]
report_check_types -max_slew -max_capacitance -violators
set_max_transition 288 [current_design]
utl::teeStringBegin
report_check_types -max_slew -violators
set report [utl::teeStringEnd]
set_max_transition 1000000 [current_design]
set slow_nets [dict create]
foreach line [split $report "\n"] {
  if {[regexp {^(\S+)\s+([\d.]+)\s+([\d.]+)\s+-?[\d.]+ \(VIOLATED\)} $line -> pin limit slew]} {
    set sta_net [get_nets -of_objects [get_pins $pin]]
    set net [sta::sta_to_db_net $sta_net]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [string match TIE* [[$driver getMaster] getName]]} continue
    if {![dict exists $slow_nets [$net getName]] || [lindex [dict get $slow_nets [$net getName]] 2] < $slew} {
      dict set slow_nets [$net getName] [list $sta_net $driver $slew]
    }
  } elseif {[regexp {VIOLATED} $line]} {
    error "eco: unread slew line '$line'"
  }
}
puts "nets with a pin within 10% of the slew limit: [dict size $slow_nets]"
if {[dict size $slow_nets] > 300} {
  error "eco: [dict size $slow_nets] nets near the slew limit; the tree's repair should have left few"
}

# Their drivers were swapped from RVT to LVT in place above, which needs no
# route; only nets that still have a pin within 5% of the limit get a
# buffer. On routed top F (flow of commit 343e515) the buffers' route of
# this stage reworked the whole die and stopped on DRT-1231 at a scan input
# in its third iteration, 45 minutes in.
# The buffer stands halfway to the net's farthest load, in LVT, and drives
# only the loads beyond it: on the rebuilt top of commit b61ba9b a buffer
# that took every load of net10649 put its delay on the path to the near
# load, 66 um back, and sign-off read setup -2.5 ps at SS there. The slow
# nets are single wires of 120 to 140 um along the central channel, whose
# own resistance sets the far pin's slew: with an RVT BUFx4f at the driver
# the rebuilt top of commit 4800932 still read 344.6 and 338.1 ps there, and
# 328.3 and 322.9 ps with the same buffers in LVT.
set_max_transition 304 [current_design]
utl::teeStringBegin
report_check_types -max_slew -violators
set report [utl::teeStringEnd]
set_max_transition 1000000 [current_design]
set still_slow [dict create]
foreach line [split $report "\n"] {
  if {[regexp {^(\S+)\s+([\d.]+)\s+([\d.]+)\s+-?[\d.]+ \(VIOLATED\)} $line -> pin limit slew]} {
    set sta_net [get_nets -of_objects [get_pins $pin]]
    set net [sta::sta_to_db_net $sta_net]
    if {[dict exists $slow_nets [$net getName]]} {
      dict set still_slow [$net getName] [dict get $slow_nets [$net getName]]
    } else {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || [string match TIE* [[$driver getMaster] getName]]} continue
      dict set still_slow [$net getName] [list $sta_net $driver $slew]
    }
  } elseif {[regexp {VIOLATED} $line]} {
    error "eco: unread slew line '$line'"
  }
}
puts "nets with a pin within 5% of the slew limit after the swaps: [dict size $still_slow]"
set slow_nets $still_slow
set dbu [$block getDbUnitsPerMicron]
dict for {name entry} $slow_nets {
  lassign $entry sta_net driver slew
  lassign [$driver getLocation] x y
  set far_x $x
  set far_y $y
  set loads {}
  foreach pin [get_pins -of_objects $sta_net -filter "direction == input"] {
    lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] load_x load_y
    lappend loads [list $pin $load_x $load_y]
    if {abs($load_x - $x) + abs($load_y - $y) > abs($far_x - $x) + abs($far_y - $y)} {
      set far_x $load_x
      set far_y $load_y
    }
  }
  set mid_x [expr {($x + $far_x) / 2.0}]
  set mid_y [expr {($y + $far_y) / 2.0}]
  # The buffer takes the loads nearer to it than to the driver; the others
  # stay on the driver, which then sees only their wire and the buffer's pin.
  set far_pins {}
  set near 0
  foreach load $loads {
    lassign $load pin load_x load_y
    if {abs($load_x - $mid_x) + abs($load_y - $mid_y) < abs($load_x - $x) + abs($load_y - $y)} {
      lappend far_pins $pin
    } else {
      incr near
    }
  }
  if {![llength $far_pins]} {
    error "eco: net $name has no load beyond the middle of its span"
  }
  insert_buffer -load_pins $far_pins -buffer_cell BUFx4f_ASAP7_75t_L \
    -location [list [expr {$mid_x / $dbu}] [expr {$mid_y / $dbu}]] \
    -buffer_name eco_slew_buffer -net_name eco_slew_net
  puts [format "net %s (%.1f ps): BUFx4f at (%.1f, %.1f), halfway from its driver %s to its farthest load, takes %d loads, %d stay on the driver" \
    $name $slew [expr {$mid_x / $dbu}] [expr {$mid_y / $dbu}] [$driver getName] [llength $far_pins] $near]
}
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Merge an OR gate and the inverter behind it into one NOR gate where they
# feed a clock gate's enable that misses setup
# The output skid's gates take their enable from m_axis_tready through an
# OR3x1 and an INVx5 (113 ps at SS); the gate's setup time is 92 ps and its
# clock comes about 190 ps before its registers', so the input budget leaves
# too little. repair_timing sizes but does not restructure: a NOR3x2 in the
# inverter's place does the same function in one stage.
proc merge_or_inverter {inverter} {
  set block [ord::get_db_block]
  set inv [$block findInst $inverter]
  set out_net [[$inv findITerm Y] getNet]
  set mid_net [[$inv findITerm A] getNet]
  set or_gate ""
  foreach iterm [$mid_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set or_gate [$iterm getInst]
    }
  }
  if {$or_gate eq "" || [llength [$mid_net getITerms]] != 2} {
    return 0
  }
  if {![regexp {^OR([23])x[0-9]+_ASAP7_75t_(\w+)$} [[$or_gate getMaster] getName] -> inputs flavour]} {
    return 0
  }
  set pins [lrange {A B C} 0 [expr {$inputs - 1}]]
  set in_nets {}
  foreach pin $pins {
    lappend in_nets [[$or_gate findITerm $pin] getNet]
  }
  lassign [$inv getLocation] x y
  set or_name [$or_gate getName]
  set name eco_nor_$inverter
  disconnect_pin [$out_net getName] $inverter/Y
  disconnect_pin [$mid_net getName] $inverter/A
  foreach pin $pins net $in_nets {
    disconnect_pin [$net getName] $or_name/$pin
  }
  disconnect_pin [$mid_net getName] $or_name/Y
  delete_instance $inverter
  delete_instance $or_name
  odb::dbNet_destroy $mid_net
  make_instance $name NOR${inputs}x2_ASAP7_75t_$flavour
  foreach pin $pins net $in_nets {
    connect_pin [$net getName] $name/$pin
  }
  connect_pin [$out_net getName] $name/Y
  set nor [$block findInst $name]
  $nor setLocation $x $y
  $nor setPlacementStatus PLACED
  puts "merged $or_name ([llength $pins] inputs) and $inverter into $name"
  return 1
}
set merged 0
foreach pin [get_pins -hierarchical */ENA] {
  set cell [get_cells -of_objects $pin]
  if {![string match ICG* [get_property $cell ref_name]]} continue
  set path [find_timing_paths -to $pin -path_delay max -scenes slow]
  if {$path eq "" || [get_property $path slack] >= 0} continue
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $driver] != 1} continue
  set inverter [get_full_name [get_cells -of_objects $driver]]
  set inst [$block findInst $inverter]
  if {$inst eq "NULL" || ![string match INVx* [[$inst getMaster] getName]]} continue
  incr merged [merge_or_inverter $inverter]
}
puts "OR and inverter pairs merged: $merged"

# Route the merged nets globally, so that the repair finds routes for them
global_route -end_incremental
global_route -start_incremental

# Setup by sizing and Vt only: rebuffering on a routed top stopped on a net
# whose global route no longer reached its pins (RSZ-0074), so the repair
# adds no buffer for setup. Changed nets are judged without wires (EST-0027)
# until the extraction after the route.
repair_timing -setup -setup_margin 5 -skip_pin_swap -skip_buffering -skip_gate_cloning -skip_buffer_removal -verbose
repair_timing -hold -setup_margin 5 -hold_margin 3 -max_buffer_percent 20 -skip_pin_swap -verbose

# Legalise the new and resized cells only: every other cell, the clock trees
# and the cells swapped in threshold among them, stays where the router left
# it.
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
  lassign [dict get $before $name] location master
  if {$location eq [$inst getLocation] && [vt_base $master] eq [vt_base [[$inst getMaster] getName]]} {
    $inst setPlacementStatus LOCKED
    lappend kept $inst
  }
}
detailed_placement
foreach inst $kept {
  $inst setPlacementStatus PLACED
}
check_legal

# Unroute every net of a new, moved or resized cell
set touched [dict create]
set changed 0
set vt_swaps 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] location master
    if {$location eq [$inst getLocation] && [vt_base $master] eq [vt_base [[$inst getMaster] getName]]} {
      incr vt_swaps
      continue
    }
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "cells swapped in threshold only, wires kept: $vt_swaps"
puts "cells new, moved or resized: $changed; nets rerouted: [dict size $touched]"
global_route -end_incremental

# Refill before the route, as the full route had its fill in place, with
# fillers only, whose layout holds no M1 shape beside the rails
set fillers {}
foreach flavour {L R} {
  foreach cell {FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_${flavour}
  }
}
filler_placement -prefix FILLER_ $fillers
check_legal

# Route the changed nets, then repair antennas if the rules find any
# With nothing changed, the routed wires stand and no route runs: on this top
# every detailed route reworks the whole die (about 100 minutes on 12
# threads). A pin without access point (DRT-1231) stopped this route twice:
# on the top of commit 8ad34b8 at a register beside new hold buffers after
# about 40 minutes, where moving that register aside and routing again ended
# with 947 markers; on the top of commit e9079b4 at
# u_collect3.u_hop.out_data[197]'s scan enable in the third iteration, on a
# net that the repair had not touched. The route is now run again after
# unrouting every net of the cells named by DRT-1231 and of the cells within
# 2 um of them, so that the router finds the pins free, at most twice.
proc unroute_around {log} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set nets [dict create]
  set found 0
  foreach {line pin} [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $log] {
    # The router prints the database's name, escapes and all
    set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\[ [ \\] ]} $name]]
    }
    if {$inst eq "NULL"} {
      error "eco: DRT-1231 names $pin, whose cell $name is not in the design"
    }
    incr found
    set box [$inst getBBox]
    set margin [expr {2 * $dbu}]
    set x0 [expr {[$box xMin] - $margin}]
    set y0 [expr {[$box yMin] - $margin}]
    set x1 [expr {[$box xMax] + $margin}]
    set y1 [expr {[$box yMax] + $margin}]
    foreach other [$block getInsts] {
      set other_box [$other getBBox]
      if {[$other_box xMax] < $x0 || [$other_box xMin] > $x1 || [$other_box yMax] < $y0 || [$other_box yMin] > $y1} continue
      foreach iterm [$other getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set nets [$net getName] $net
        }
      }
    }
    puts "DRT-1231 at $pin"
  }
  if {!$found} {
    error "eco: the route stopped, and its log names no pin without access point"
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "unrouted [dict size $nets] nets around the pins without access point"
}
if {$changed == 0 && [dict size $touched] == 0} {
  puts "nothing changed: the routed wires stand"
  set violations [check_antennas]
} else {
  set attempt 0
  while 1 {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $reports/7_4_eco_drc.rpt -verbose 1} message]
    set log [utl::teeStringEnd]
    if {!$failed} break
    incr attempt
    if {$attempt > 2 || ![string match *DRT-1231* $log]} {
      save_stage 7_4_eco_open.odb
      error "the repair's detailed route stopped: $message"
    }
    unroute_around $log
  }
  set violations [check_antennas]
  if {$violations} {
    repair_antennas
    detailed_route -output_drc $reports/7_4_eco_drc.rpt -verbose 1
    set violations [check_antennas]
  }
}
puts "antenna violations: $violations"
if {![design_is_routed]} {
  save_stage 7_4_eco_open.odb
  error "the top has unrouted nets after the repair"
}

# Save, then time the saved database
check_supplies
save_stage 7_4_eco.odb
if {$changed == 0 && [dict size $touched] == 0} {
  # The route stage's count stands for the unchanged wires
  set channel [open $reports/7_3_route_markers.txt]
  set text [read $channel]
  close $channel
  if {![regexp {router markers: (\d+)} $text -> markers]} {
    error "eco: no marker count in $reports/7_3_route_markers.txt"
  }
} else {
  set markers [detailed_route_num_drvs]
}
set out [open $reports/7_4_eco_markers.txt w]
puts $out "router markers: $markers"
puts $out "antenna violations: $violations"
close $out
puts "router markers: $markers"
if {$markers} {
  puts "WARNING: the repair's detailed route left $markers markers, see $reports/7_4_eco_drc.rpt"
}
extract_and_read 7_4_eco.odb 7_4_eco_after
report_clock_tree "routed, after the repair"
report_corners "routed, after the repair (extracted parasitics)"
report_checks -path_delay max -scenes slow -format full_clock_expanded -digits 1
report_checks -path_delay min -scenes fast -format full_clock_expanded -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
