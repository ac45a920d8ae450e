# Cell count, utilisation and Vt report

# Usage: openroad -no_init -exit cell_report.tcl with CELL_REPORT_LANE,
# CELL_REPORT_TOP and CELL_REPORT_OUTPUT set
set lane_estimate 26000
set top_estimate 16000
set total_estimate 224000
set lane_count 8
set slvt_limit 35.0

set failures {}
proc fail {message} {
  puts "FAIL: $message"
  lappend ::failures $message
}

# Count the cells of one database
# Fill and taps are left out. Buffers and ties are counted apart from the
# logic cells, and every one of them counts towards the Vt share.
proc count_cells {level path} {
  if {![file exists $path]} {
    fail "$level database $path is missing"
    return {}
  }
  puts "reading $path"
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set chip [$db getChip]
  if {$chip eq "NULL"} {
    fail "$level database $path holds no design"
    return {}
  }
  set block [$chip getBlock]
  set counts [dict create logic 0 buffers 0 ties 0 taps 0 fill 0 unplaced 0 macros 0 slvt 0 lvt 0 rvt 0 \
    cell_area 0.0 macro_area 0.0]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      dict incr counts macros
      dict set counts macro_area [expr {[dict get $counts macro_area] + $area}]
      continue
    }
    set type [$master getType]
    if {$type eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} $name]} {
      dict incr counts fill
      continue
    }
    dict set counts cell_area [expr {[dict get $counts cell_area] + $area}]
    if {$type eq "CORE_WELLTAP" || [string match TAPCELL* $name]} {
      dict incr counts taps
      continue
    }
    if {![$inst isPlaced]} {
      dict incr counts unplaced
    }
    if {$type in {CORE_TIEHIGH CORE_TIELOW} || [string match TIE* $name]} {
      dict incr counts ties
    } elseif {[regexp {^(BUF|HB)} $name]} {
      dict incr counts buffers
    } else {
      dict incr counts logic
    }
    switch -glob $name {
      *_ASAP7_75t_SL { dict incr counts slvt }
      *_ASAP7_75t_L { dict incr counts lvt }
      *_ASAP7_75t_R { dict incr counts rvt }
    }
  }
  set core [$block getCoreArea]
  dict set counts core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  dict set counts cells [expr {[dict get $counts logic] + [dict get $counts buffers] + [dict get $counts ties]}]
  odb::dbDatabase_destroy $db
  return $counts
}

# Report one level
proc report_level {level counts estimate} {
  upvar report report
  set cells [dict get $counts cells]
  if {$cells == 0} {
    fail "$level has no standard cells"
    return
  }
  set logic [dict get $counts logic]
  set lines {}
  lappend lines [format "%s: %d logic cells against the estimate of %d (%+.1f%%), %d buffers, %d ties, %d taps, %d fill, %d macros" \
    $level $logic $estimate [expr {100.0 * ($logic - $estimate) / $estimate}] \
    [dict get $counts buffers] [dict get $counts ties] [dict get $counts taps] [dict get $counts fill] [dict get $counts macros]]
  lappend lines [format "%s: utilisation %.1f%% (%s)" $level [dict get $counts utilisation] [dict get $counts utilisation_basis]]
  set share [expr {100.0 * [dict get $counts slvt] / $cells}]
  lappend lines [format "%s: Vt mix of %d cells: SLVT %d (%.1f%%), LVT %d, RVT %d" $level $cells \
    [dict get $counts slvt] $share [dict get $counts lvt] [dict get $counts rvt]]
  foreach line $lines {
    puts $line
    puts $report $line
  }
  if {[dict get $counts unplaced]} {
    fail "$level has [dict get $counts unplaced] unplaced cells"
  }
  if {$share > $::slvt_limit} {
    fail [format "%s SLVT share %.1f%% is above %.0f%%" $level $share $::slvt_limit]
  }
}

file mkdir [file dirname $::env(CELL_REPORT_OUTPUT)]
set report [open $::env(CELL_REPORT_OUTPUT) w]
puts $report "lane: $::env(CELL_REPORT_LANE)"
puts $report "top: $::env(CELL_REPORT_TOP)"

# Count the lane
# Lane utilisation is cells, taps and memories over the core.
set lane [count_cells lane $::env(CELL_REPORT_LANE)]
if {$lane ne {}} {
  dict set lane utilisation [expr {100.0 * ([dict get $lane cell_area] + [dict get $lane macro_area]) / [dict get $lane core_area]}]
  dict set lane utilisation_basis "cells, taps and memories over the core"
  report_level lane $lane $lane_estimate
}

# Count the top
# Top utilisation is its own cells and taps over the core beside the lanes.
set top [count_cells top $::env(CELL_REPORT_TOP)]
if {$top ne {}} {
  if {[dict get $top macros] != $lane_count} {
    fail "top holds [dict get $top macros] lane instances, not $lane_count"
  }
  set free_area [expr {[dict get $top core_area] - [dict get $top macro_area]}]
  dict set top utilisation [expr {100.0 * [dict get $top cell_area] / $free_area}]
  dict set top utilisation_basis [format "cells and taps over %.0f um2 beside the lanes" $free_area]
  report_level top $top $top_estimate
}

# Add up the chip
if {$lane ne {} && $top ne {}} {
  set logic [expr {$lane_count * [dict get $lane logic] + [dict get $top logic]}]
  set cells [expr {$lane_count * [dict get $lane cells] + [dict get $top cells]}]
  set slvt [expr {$lane_count * [dict get $lane slvt] + [dict get $top slvt]}]
  set line [format "total: %d logic cells (%d lanes and the top) against the estimate of %d (%+.1f%%), %d cells with buffers and ties, SLVT %.1f%%" \
    $logic $lane_count $total_estimate [expr {100.0 * ($logic - $total_estimate) / $total_estimate}] \
    $cells [expr {100.0 * $slvt / $cells}]]
  puts $line
  puts $report $line
}
close $report
puts "report written to $::env(CELL_REPORT_OUTPUT)"

if {[llength $failures]} {
  puts "cell_report: FAIL [join $failures {; }]"
  exit 1
}
puts "cell_report: PASS"
