# Lane floorplan and scan check

set failures 0
proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}
proc pass {message} {
  puts "ok: $message"
}

set database $::env(LANE_INPUT)
puts "checking $database"
read_db $database
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# Collect the macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 11} {
  fail "expected 11 macros, found [llength $macros]"
}

# Check the utilisation: cells, taps and macros over the core
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilisation [expr {$used / $core_area}]
set planned $::env(LANE_UTILIZATION)
set message [format "utilisation %.1f%% (planned %.0f%% at the floorplan, before taps and repair), core %.1f um2" \
  [expr {100 * $utilisation}] [expr {100 * $planned}] [expr {$core_area / $dbu / $dbu}]]
if {$utilisation < $planned - 0.01 || $utilisation > $planned + 0.10} {
  fail $message
} else {
  pass $message
}

# Check each macro: inside the core, upright, on the grid, no overlap
set before $failures
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    fail "$name has orientation [$inst getOrient], not R0 or MY"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is [$inst getPlacementStatus], not fixed"
  }
  set site [expr {round(0.054 * $dbu)}]
  set track [expr {round(0.048 * $dbu)}]
  if {[$box xMin] % $site != 0 || [$box yMin] % $track != 0} {
    fail "$name at ([um [$box xMin]], [um [$box yMin]]) is off the site or M4 track grid"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "$name overlaps [$other getName]"
    }
  }
}
if {$failures == $before} {
  pass "[llength $macros] macros inside the core, R0 or MY, on the grid, apart"
}

# Check that every macro's pin edge faces at least 5 um of free channel
# The memories have all signal pins on their west edge (east once mirrored).
set before $failures
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set front_min [expr {[$box xMin] - round(5.0 * $dbu)}]
    set front_max [$box xMin]
  } else {
    set front_min [$box xMax]
    set front_max [expr {[$box xMax] + round(5.0 * $dbu)}]
  }
  if {$front_min < [$core xMin] || $front_max > [$core xMax]} {
    fail "[$inst getName] has its pins within 5 um of the lane edge"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {$front_min < [$other_box xMax] && [$other_box xMin] < $front_max &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "[$inst getName] has its pins within 5 um of [$other getName]"
    }
  }
}
if {$failures == $before} {
  pass "every macro pin edge faces at least 5 um of channel"
}

# Check that each channel between facing pin edges holds its nets
# Every net on the pins of a closed channel leaves it on the vertical layers
# M3 and M5, which give the global router 24.6 tracks a micrometre after its
# adjustment of 0.25. The channel needs a track for each distinct net, plus
# the halo along both pin edges.
set tracks_per_um 24.6
proc channel_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL" || $net eq "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend nets [$net getName]
    }
  }
  return $nets
}
set before $failures
set pairs 0
foreach inst $macros {
  if {[$inst getOrient] ne "MY"} continue
  set box [$inst getBBox]
  set facing ""
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$other_box xMin] < [$box xMax] || [$box yMin] >= [$other_box yMax] || [$other_box yMin] >= [$box yMax]} continue
    if {$facing eq "" || [$other_box xMin] < [[$facing getBBox] xMin]} {
      set facing $other
    }
  }
  if {$facing eq "" || [$facing getOrient] ne "R0"} continue
  incr pairs
  set nets [llength [lsort -unique [concat [channel_nets $inst] [channel_nets $facing]]]]
  set channel [um [expr {[[$facing getBBox] xMin] - [$box xMax]}]]
  set needed [expr {$nets / $tracks_per_um + 2 * [lindex $::env(LANE_MACRO_HALO) 0]}]
  set message [format "channel of %s and %s: %.3f um for %d nets (at least %.3f um)" \
    [$inst getName] [$facing getName] $channel $nets $needed]
  if {$channel < $needed} {
    fail $message
  } else {
    pass $message
  }
}
if {!$pairs} {
  fail "no pair of macros faces a shared channel"
}

# Check the keep-outs: no row and no cell within the halo of a macro
lassign $::env(LANE_MACRO_HALO) halo_x halo_y
set halo_x [expr {round($halo_x * $dbu)}]
set halo_y [expr {round($halo_y * $dbu)}]
set intruders 0
foreach inst $macros {
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] - $halo_x}]
  set y1 [expr {[$box yMin] - $halo_y}]
  set x2 [expr {[$box xMax] + $halo_x}]
  set y2 [expr {[$box yMax] + $halo_y}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $x2 && $x1 < [$row_box xMax] && [$row_box yMin] < $y2 && $y1 < [$row_box yMax]} {
      fail "row [$row getName] enters the keep-out of [$inst getName]"
      incr intruders
    }
  }
  foreach cell [$block getInsts] {
    if {[[$cell getMaster] isBlock] || ![$cell isPlaced]} continue
    set cell_box [$cell getBBox]
    if {[$cell_box xMin] < $x2 && $x1 < [$cell_box xMax] && [$cell_box yMin] < $y2 && $y1 < [$cell_box yMax]} {
      fail "[$cell getName] lies in the keep-out of [$inst getName]"
      incr intruders
    }
  }
}
if {!$intruders} {
  pass [format "keep-outs of %.3f x %.3f um around every macro are free" [um $halo_x] [um $halo_y]]
}

# Check the pins: every signal port on the south edge, which faces the central channel
set off_edge 0
set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr signal_ports
  set pin_box [$bterm getBBox]
  if {[$bterm getFirstPinPlacementStatus] eq "NONE" || [$pin_box yMin] != [$die yMin]} {
    fail "port [$bterm getName] is not on the south edge"
    incr off_edge
  }
}
if {!$off_edge} {
  pass "$signal_ports signal ports on the south edge"
}

# Check the layers: flow setting and nothing above M5
set config [open $::env(PROJECT_ROOT)/flow/lane/config.mk]
set settings [read $config]
close $config
if {![regexp -line {^export MAX_ROUTING_LAYER = M5$} $settings]} {
  fail "the flow does not set MAX_ROUTING_LAYER = M5"
} else {
  pass "MAX_ROUTING_LAYER = M5"
}
set top_level [[$tech findLayer M5] getRoutingLevel]
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        fail "port [$bterm getName] has a shape on [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        fail "supply net [$net getName] has a wire on [$layer getName]"
      }
    }
  }
}
pass "no pin or grid wire above M5"

# Check scan: every flop is a scan flop with SE on scan_en
proc driving_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      return ""
    }
    set input [lindex [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
    set net [$input getNet]
  }
  return ""
}
set flops 0
set plain 0
set loose 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|ASYNC)} $master]} {
    fail "[$inst getName] is a $master, not a scan flop"
    incr plain
  }
  if {![string match SDF* $master]} continue
  incr flops
  set net [[$inst findITerm SE] getNet]
  if {$net eq "NULL" || [driving_port $net] ne "scan_en"} {
    incr loose
  }
}
if {$loose} {
  fail "$loose scan flops have SE apart from scan_en"
}
if {!$plain && !$loose} {
  pass "$flops flops, every one a scan flop with SE on scan_en"
}

# Check the Vt mix: SLVT at most 35% of the cells
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL $master]} {
    incr slvt
  }
}
set share [expr {100.0 * $slvt / $cells}]
if {$share > 35.0} {
  fail [format "SLVT is %.1f%% of %d cells" $share $cells]
} else {
  pass [format "SLVT is %.1f%% of %d cells" $share $cells]
}

# Check the supplies: every supply pin on a net and each grid connected
set missing 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      fail "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
      incr missing
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "power grid $net: $message"
    incr missing
  }
}
if {!$missing} {
  pass "every supply pin connected, VDD and VSS grids whole"
}

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: all checks passed"
