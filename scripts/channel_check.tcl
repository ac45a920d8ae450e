# Top floorplan check

# Usage: openroad -no_init -exit channel_check.tcl with CHANNEL_CHECK_INPUT and
# CHANNEL_CHECK_INTERFACE set
set channel_limit 12.0
set aspect_target 1.6
set aspect_tolerance 0.02

set failures 0
proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}
proc pass {message} {
  puts "ok: $message"
}
proc stop {message} {
  puts "channel_check: FAIL $message"
  exit 1
}

# Read the planned edge of every top port from the interface document
# The first list table of the top-level ports section gives the edge in its
# fifth column.
set path $::env(CHANNEL_CHECK_INTERFACE)
if {![file exists $path]} {
  stop "interface document $path is missing"
}
set document [open $path]
set lines [split [read $document] "\n"]
close $document
set planned [dict create]
set in_section 0
set row {}
foreach line [concat $lines {{* - end}}] {
  if {$line eq "Top-level ports"} {
    set in_section 1
    continue
  }
  if {!$in_section} continue
  if {[regexp {^Lane ports} $line]} {
    set line "* - end"
  }
  if {[regexp {^\s*\* - (.*)$} $line -> first]} {
    if {[llength $row] >= 5 && [regexp {^``(\w+)``$} [lindex $row 0] -> port]} {
      dict set planned $port [string trim [lindex $row 4]]
    }
    set row [list [string trim $first]]
    if {$first eq "end"} break
  } elseif {[regexp {^\s+- ?(.*)$} $line -> field]} {
    lappend row [string trim $field]
  }
}
if {[dict size $planned] < 10} {
  stop "found [dict size $planned] ports in the top-level port table of $path"
}
puts "planned edges of [dict size $planned] ports read from $path"

# Read the placed top
set database $::env(CHANNEL_CHECK_INPUT)
if {![file exists $database]} {
  stop "database $database is missing"
}
puts "checking $database"
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
  stop "$database holds no design"
}
set die [$block getDieArea]
proc um {value} {
  return [ord::dbu_to_microns $value]
}

# Check the outline
set width [um [$die dx]]
set height [um [$die dy]]
set aspect [expr {$width / $height}]
set message [format "die %.3f x %.3f um, aspect %.3f (%.2f +- %.2f)" $width $height $aspect $aspect_target $aspect_tolerance]
if {abs($aspect - $aspect_target) > $aspect_tolerance + 1e-9} {
  fail $message
} else {
  pass $message
}

# Check the lane rows: R0 in the north, MX in the south
set north {}
set south {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "dce_lane"} continue
  set box [$inst getBBox]
  set centre [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$centre > [$die yMin] + [$die dy] / 2} {
    lappend north $inst
    set expected R0
  } else {
    lappend south $inst
    set expected MX
  }
  if {[$inst getOrient] ne $expected} {
    fail "[$inst getName] is [$inst getOrient], not $expected"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "[$inst getName] is [$inst getPlacementStatus], not fixed"
  }
}
if {[llength $north] != 4 || [llength $south] != 4} {
  fail "[llength $north] lanes in the north row and [llength $south] in the south, not 4 and 4"
} else {
  pass "4 lanes in the north row, 4 in the south row"
}

# Check the channels between lane columns in each row
foreach {row lanes} [list north $north south $south] {
  set boxes [lsort -integer -index 0 [lmap inst $lanes {
    set box [$inst getBBox]
    list [$box xMin] [$box xMax] [$inst getName]
  }]]
  set widths {}
  foreach west [lrange $boxes 0 end-1] east [lrange $boxes 1 end] {
    set gap [um [expr {[lindex $east 0] - [lindex $west 1]}]]
    lappend widths [format %.3f $gap]
    if {$gap < 0} {
      fail [format "%s overlaps %s by %.3f um" [lindex $west 2] [lindex $east 2] [expr {-$gap}]]
    } elseif {$gap > $channel_limit + 1e-6} {
      fail [format "channel between %s and %s is %.3f um, above %.1f um" [lindex $west 2] [lindex $east 2] $gap $channel_limit]
    }
  }
  puts "$row row channels: $widths um"
}
if {[llength $north] && [llength $south]} {
  set central [um [expr {[tcl::mathfunc::min {*}[lmap inst $north {[$inst getBBox] yMin}]] - \
    [tcl::mathfunc::max {*}[lmap inst $south {[$inst getBBox] yMax}]]}]]
  puts [format "central channel %.3f um" $central]
}

# Check every signal pin against its planned edge
# A pin shape is centred on its edge, so it counts as on the edge when it
# crosses or touches that edge. An east pin of the output stream must also lie in the north half.
set misplaced 0
set checked 0
set middle [expr {[$die yMin] + [$die dy] / 2.0}]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set port [regsub {\[\d+\]$} $name {}]
  if {![dict exists $planned $port]} {
    fail "port $name is not in the interface document"
    incr misplaced
    continue
  }
  set edge [lindex [dict get $planned $port] 0]
  set north_half [string match "*north half*" [dict get $planned $port]]
  set box [$bterm getBBox]
  set placed [expr {[$bterm getFirstPinPlacementStatus] ne "NONE"}]
  switch $edge {
    west { set on_edge [expr {[$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMin]}] }
    east { set on_edge [expr {[$box xMin] <= [$die xMax] && [$box xMax] >= [$die xMax]}] }
    south { set on_edge [expr {[$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMin]}] }
    north { set on_edge [expr {[$box yMin] <= [$die yMax] && [$box yMax] >= [$die yMax]}] }
    default {
      fail "port $name has no edge in the interface document"
      incr misplaced
      continue
    }
  }
  incr checked
  if {!$placed || !$on_edge} {
    if {$misplaced < 20} {
      fail "port $name is not on the $edge edge"
    }
    incr misplaced
  } elseif {$north_half && [$box yMin] < $middle} {
    if {$misplaced < 20} {
      fail [format "port %s at y %.3f um is not in the north half" $name [um [$box yMin]]]
    }
    incr misplaced
  }
}
if {$misplaced} {
  fail "$misplaced of $checked signal pins off their planned edge"
} else {
  pass "$checked signal pins on their planned edges, the output stream in the east edge's north half"
}

if {$failures} {
  puts "channel_check: FAIL $failures failures"
  exit 1
}
puts "channel_check: PASS"
