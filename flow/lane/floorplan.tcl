# Lane floorplan and pins

source $::env(PROJECT_ROOT)/flow/lane/open.tcl
open_stage
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Sum cell and macro area, each flop at its scan twin's size
set cell_area 0.0
set synth_area 0.0
set macro_area 0.0
set flops 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set synth_area [expr {$synth_area + $area}]
  if {![regexp {^(BUF|TIE)} [$master getName]]} {
    incr cells
  }
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
    incr flops
  }
  set cell_area [expr {$cell_area + $area}]
}
set lane_area [expr {($cell_area + $macro_area) / $::env(LANE_UTILIZATION)}]
puts [format "synthesis: %d cells without buffers and ties, %.1f um2 of cells, %.1f um2 of macros" \
  $cells $synth_area $macro_area]
puts [format "cells %.1f um2 with %d flops at scan flop size" $cell_area $flops]
puts [format "lane area at %.0f%% utilisation: A = %.1f um2" [expr {100 * $::env(LANE_UTILIZATION)}] $lane_area]

# Derive the outline
# The top is 1.6:1 with four lane columns, three 12 um channels, 20 um strips
# west and east, and two lane rows around a 34 um channel:
#   w h = A and (40 + 4 w + 36) / (2 h + 34) = 1.6, so h = 1.25 w + 6.75.
# A is the core, and the die is two rows taller (one row at the south and
# north edges keeps the edge rails and their vias inside the die), so
#   w (1.25 w + 6.75 - 2 m) = A, with m = 0.54 um.
set margin 0.54
set b [expr {6.75 - 2 * $margin}]
set width [expr {(-$b + sqrt($b * $b + 5.0 * $lane_area)) / 2.5}]
set height [expr {1.25 * $width + 6.75}]
puts [format "outline from the formula: w = %.3f um, h = %.3f um (core %.3f um high)" \
  $width $height [expr {$height - 2 * $margin}]]

# Snap the outline: width to the site and M5 grid (0.432 um), height to an
# even number of rows (0.54 um), so that a mirrored lane keeps its rails.
set width [expr {ceil($width / 0.432) * 0.432}]
set height [expr {ceil($height / 0.54) * 0.54}]
set top_width [expr {40 + 4 * $width + 36}]
set top_height [expr {2 * $height + 34}]
set core_area [expr {$width * ($height - 2 * $margin)}]
puts [format "lane outline: %.3f x %.3f um, top %.1f x %.1f um (%.3f:1)" \
  $width $height $top_width $top_height [expr {$top_width / $top_height}]]
puts [format "planned utilisation: %.1f%% of %.1f um2" \
  [expr {100 * ($cell_area + $macro_area) / $core_area}] $core_area]

# Make the rows and tracks
initialize_floorplan -die_area [list 0 0 $width $height] \
  -core_area [list 0 $margin $width [expr {$height - $margin}]] \
  -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Group the signal pins by interface, west to east
set groups {
  ingest        {in_value* in_valid in_last}
  configuration {lane_id* cfg_*}
  control       {core_rst_n core_clk scan_en test_mode scan_in* scan_out*}
  flow          {in_room in_page_free out_take}
  output        {out_valid out_last out_data*}
}

proc bit_order {a b} {
  regexp {^([^\[]*)(?:\[(\d+)\])?$} $a -> name_a bit_a
  regexp {^([^\[]*)(?:\[(\d+)\])?$} $b -> name_b bit_b
  if {$name_a ne $name_b} {
    return 0
  }
  return [expr {($bit_a eq "" ? 0 : $bit_a) - ($bit_b eq "" ? 0 : $bit_b)}]
}

set ordered {}
set placed {}
foreach {group patterns} $groups {
  set members {}
  foreach pattern $patterns {
    set matches {}
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]] && [$bterm getName] ni $placed} {
        lappend matches [$bterm getName]
      }
    }
    if {![llength $matches]} {
      error "pin group $group: $pattern matches no port"
    }
    set matches [lsort -command bit_order $matches]
    lappend members {*}$matches
    lappend placed {*}$matches
  }
  lappend ordered $group $members
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [$bterm getName] ni $placed} {
    error "port [$bterm getName] belongs to no pin group"
  }
}

# Collect the free M5 tracks along the south edge
# Tracks under an M5 strap pair, or less than 0.15 um before it or 0.1 um
# after it, are left out. A pin 0.12 um before the pair broke M5 spacing to
# its VSS strap where the strap meets the die edge.
set pitch 0.048
set strap_start $::env(LANE_STRAP_OFFSET)
set strap_span [expr {2 * $::env(LANE_STRAP_WIDTH) + $::env(LANE_STRAP_SPACING)}]
set slots {}
for {set x [expr {0.012 + 10 * $pitch}]} {$x < $width - 10 * $pitch} {set x [expr {$x + $pitch}]} {
  set phase [expr {fmod($x - $strap_start + 100 * $::env(LANE_STRAP_PITCH), $::env(LANE_STRAP_PITCH))}]
  if {$phase > $::env(LANE_STRAP_PITCH) - 0.15 || $phase < $strap_span + 0.1} {
    continue
  }
  lappend slots $x
}

# Spread the pins evenly, every other track at least, with a gap between groups
set gap 8
set units [expr {$gap * ([llength $ordered] / 2 - 1)}]
foreach {group members} $ordered {
  incr units [llength $members]
}
set step [expr {double([llength $slots] - 1) / ($units - 1)}]
if {$step < 2.0} {
  error [format "south edge too short: %d free M5 tracks for %d pin slots" [llength $slots] $units]
}
set unit 0
foreach {group members} $ordered {
  set first [lindex $slots [expr {round($unit * $step)}]]
  foreach name $members {
    set x [lindex $slots [expr {round($unit * $step)}]]
    place_pin -pin_name $name -layer M5 -location [list $x 0.12] -pin_size {0.024 0.24}
    incr unit
  }
  puts [format "pins %-13s %3d on the south edge, x %.3f to %.3f um" $group [llength $members] $first $x]
  incr unit $gap
}

save_stage
