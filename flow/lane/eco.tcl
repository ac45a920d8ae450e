# Lane slew repair on the routed database

set ::clock_tree_built 1
source $::env(PROJECT_ROOT)/flow/lane/open.tcl
open_stage
set block [ord::get_db_block]
set reports $::env(LANE_BUILD)/reports
file mkdir $reports
set_routing_layers -signal M2-M5 -clock M4-M5

# Time with the routed wires
# Global-route parasitics left 13 pins up to 41 ps over the 320 ps slew limit
# at SS once the nets were routed and extracted.
proc extract_and_read {database name} {
  set spef $::env(LANE_BUILD)/$name.spef
  exec env LANE_EXTRACT_INPUT=$database LANE_EXTRACT_OUTPUT=$spef \
    openroad -no_init -no_splash -exit $::env(PROJECT_ROOT)/flow/lane/extract.tcl >@ stdout 2>@ stderr
  read_spef $spef
  set_propagated_clock [all_clocks]
}
extract_and_read $::env(LANE_INPUT) 5_4_eco_before
puts "== slew before the repair"
report_check_types -max_slew -max_capacitance -violators

# Note every cell's place and master, to find what the repair changes
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Find the pins within 5% of the slew limit on the routed wires
# A design limit 5% under Liberty's 320 ps lists them as violators: the first
# repair, which listed only the pins over 320 ps, left two that sign-off's
# extraction read at 324 and 332 ps (310 and 313 ps here). A 10% margin also
# listed a scan enable net (290 ps); its repair stopped the route on a scan
# register's scan enable pin (DRT-1231) in every variant tried (all fill
# removed or only around the new cells, neighbours' nets rerouted or not), and
# the route after moving the register aside reran the whole lane and left a
# spacing marker beside a page buffer. The memories' write-mask and write-data
# tie nets have no Liberty limit and are listed too; they stay as they are
# (a buffer put on one left 64 mask pins at 5,969 ps). The design limit is then
# lifted far above every slew, so that Liberty's limit alone holds again for the
# repair.
set_max_transition 304 [current_design]
utl::teeStringBegin
report_check_types -max_slew -violators
set report [utl::teeStringEnd]
set_max_transition 1000000 [current_design]
set slow_nets [dict create]
set tie_pins 0
foreach line [split $report "\n"] {
  if {[regexp {^(\S+)\s+([\d.]+)\s+([\d.]+)\s+-?[\d.]+ \(VIOLATED\)} $line -> pin limit slew]} {
    set sta_net [get_nets -of_objects [get_pins $pin]]
    set net [sta::sta_to_db_net $sta_net]
    set tied 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        set tied 1
      }
    }
    if {$tied} {
      incr tie_pins
      continue
    }
    dict set slow_nets [$net getName] [list $net $sta_net $slew]
  } elseif {[regexp {VIOLATED} $line]} {
    error "eco: unread slew line '$line'"
  }
}
puts "pins within 5% of the slew limit: [dict size $slow_nets] nets to buffer, $tie_pins tie-net pins left as they are"

# Leave a lane that needs no repair as it was routed
# The global-route stage repairs slew with a margin for the extraction, so the
# routed lane normally lists no pin here, and its route is kept as it is.
if {![dict size $slow_nets]} {
  puts "no pin within 5% of the slew limit: the routed lane is kept unchanged"
  check_supplies
  save_stage
  exit
}

# Repair slew and capacitance with a margin, then legalise
# repair_design judges a net again by its placement estimate once it has
# touched it, which left three nets that detour around the page buffers
# (21 fF for 35 um apart) over the limit. Each net still over it gets a BUFx4f
# at its driver first.
remove_fillers
global_route -start_incremental
dict for {name entry} $slow_nets {
  lassign $entry net sta_net slew
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    error "eco: net $name has no driving cell"
  }
  lassign [$driver getLocation] x y
  set dbu [$block getDbUnitsPerMicron]
  insert_buffer -net $sta_net -buffer_cell BUFx4f_ASAP7_75t_R \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name eco_slew_buffer -net_name eco_slew_net
  puts [format "net %s (%.1f ps): BUFx4f at its driver %s" $name $slew [$driver getName]]
}
repair_design -slew_margin 15 -cap_margin 10

# Legalise the new and resized cells only, a site apart from their neighbours
# A new buffer that abutted a scan register left the router no access to the
# register's scan enable pin (DRT-1231).
set kept {}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend kept $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    lappend changed [$inst getName]
  }
}
if {[llength $changed]} {
  set_placement_padding -instances [get_cells $changed] -left 1 -right 1
}
detailed_placement
foreach inst $kept {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Unroute every net of a new, moved or resized cell
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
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
puts "nets rerouted: [dict size $touched]"
global_route -end_incremental

# Refill before the route, as the full route had its fill in place
# With the free sites left empty, the router found no access point on a scan
# register's scan enable pin (DRT-1231). Only fillers go in, whose layout
# holds no M1 shape beside the rails.
set fillers {}
foreach flavour {L R SL} {
  foreach cell {FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_${flavour}
  }
}
filler_placement -prefix FILLER_ $fillers
check_placement -verbose

# Route the changed nets
# Where the router finds no access point on a pin (DRT-1231), the pin's cell
# moves two sites into free room, its nets are routed globally again, and the
# route is repeated. A scan register that the repair did not touch had no
# access to its scan enable pin in place, though the full route had reached it.
proc move_aside {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $name]]
  }
  if {$inst eq "NULL"} {
    error "eco: no cell $name to move"
  }
  remove_fillers
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  lassign [$inst getLocation] x y
  set kept {}
  foreach other [$block getInsts] {
    if {$other ne $inst && [$other getPlacementStatus] eq "PLACED"} {
      $other setPlacementStatus LOCKED
      lappend kept $other
    }
  }
  global_route -start_incremental
  $inst setLocation [expr {$x + 2 * $site}] $y
  detailed_placement
  foreach other $kept {
    $other setPlacementStatus PLACED
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  filler_placement -prefix FILLER_ $::fillers
  puts "moved $name from ([expr {$x / 1000.0}] [expr {$y / 1000.0}]) to ([join [lmap value [$inst getLocation] {expr {$value / 1000.0}}]])"
}
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $reports/5_4_eco_drc.rpt -verbose 1} message]
  set log [utl::teeStringEnd]
  if {!$failed} break
  if {$attempt > 3 || ![regexp {Pin (\S+)/[^/\s]+ does not have access point} $log -> name]} {
    error $message
  }
  move_aside $name
}
# Route the nets at any marker again
# A run whose route had needed a cell moved aside left one M2 spacing marker
# between a net and a page buffer's edge. The nets named at the markers lose
# their wires, get global routes again and are routed once more, up to three
# rounds. On the rebuilt lane the same marker came back in each round.
set markers [detailed_route_num_drvs]
for {set round 1} {$markers && $round <= 3} {incr round} {
  set report [open $reports/5_4_eco_drc.rpt]
  set names [lsort -unique [regexp -all -inline {net:\S+} [read $report]]]
  close $report
  set nets {}
  foreach name $names {
    set net [$block findNet [string range $name 4 end]]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend nets $net
    }
  }
  if {![llength $nets]} break
  puts "router markers: $markers; round $round routes again [join [lmap net $nets {$net getName}] {, }]"
  remove_fillers
  global_route -start_incremental
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  filler_placement -prefix FILLER_ $fillers
  detailed_route -output_drc $reports/5_4_eco_drc.rpt -verbose 1
  set markers [detailed_route_num_drvs]
}
puts "router markers: $markers"
if {$markers} {
  error "the repair's detailed route left $markers markers, see $reports/5_4_eco_drc.rpt"
}
if {![design_is_routed]} {
  error "the lane has unrouted nets after the repair"
}

# Save, then report slew on the saved database
check_supplies
save_stage
extract_and_read $::env(LANE_OUTPUT) 5_4_eco_after
puts "== slew after the repair"
report_check_types -max_slew -max_capacitance -violators
