# Lane macro placement

source $::env(PROJECT_ROOT)/flow/lane/open.tcl
open_stage
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set width [expr {double([$core xMax]) / $dbu}]

# Find the macros by master and order them by name pattern
proc in_order {instances patterns} {
  set ordered {}
  foreach pattern $patterns {
    set matches [lmap inst $instances {expr {[string match $pattern [$inst getName]] ? $inst : [continue]}}]
    if {[llength $matches] > 1} {
      error "macro pattern $pattern matches [llength $matches] instances"
    }
    if {[llength $matches] && [lindex $matches 0] ni $ordered} {
      lappend ordered [lindex $matches 0]
    }
  }
  foreach inst $instances {
    if {$inst ni $ordered} {
      lappend ordered $inst
    }
  }
  return $ordered
}
set row [in_order [instances_of {fakeram7_256x32 fakeram_256x64}] $::env(LANE_ROW_ORDER)]
set regfiles [in_order [instances_of fakeregfile_128x64] $::env(LANE_COLUMN_ORDER)]
if {[llength $row] != 6 || [llength $regfiles] != 5} {
  error "expected 4 page buffers and 2 slot RAMs in the row, and 5 register files"
}

# Macro origins sit on the site and M5 grid in x (0.432 um) and on the M4
# tracks in y (0.048 um), so that every M4 pin lies on a track. The macro row
# and the column tops also sit on a row boundary (2.16 um).
proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid + 0.0}]
}
proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid + 0.0}]
}
proc size_of {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}
proc place {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  lassign [size_of $inst] width height
  puts [format "%-32s %-20s %2s  x %7.3f to %7.3f  y %7.3f to %7.3f" [$inst getName] \
    [[$inst getMaster] getName] $orientation $x [expr {$x + $width}] $y [expr {$y + $height}]]
}

# Place the slot RAMs and page buffers in a row along the north edge
# Each pair stands back to back with its neighbours, and its two pin edges
# (MY on the west, R0 on the east) face a channel that opens to the south.
# Every net of a pair leaves its channel south on M3 and M5, so the channel
# width follows the pins: the page pairs (276 pins) take most of the row.
set channels [split $::env(LANE_PAIR_CHANNEL) ,]
if {[llength $channels] != 3} {
  error "LANE_PAIR_CHANNEL needs three widths (slot pair, page pairs), got $::env(LANE_PAIR_CHANNEL)"
}
lassign [size_of [lindex $row 0]] row_width row_height
set row_y [snap_down [expr {$core_top - $row_height}] 2.16]
set cursor 0.0
set pairs [list [lrange $row 0 1] [lrange $row 2 3] [lrange $row 4 5]]
set mouths {}
foreach pair $pairs channel $channels {
  lassign $pair west east
  lassign [size_of $west] west_width
  lassign [size_of $east] east_width
  set west_x [snap_up $cursor 0.432]
  set east_x [snap_up [expr {$west_x + $west_width + $channel}] 0.432]
  place $west $west_x $row_y MY
  place $east $east_x $row_y R0
  lappend mouths [list [expr {$west_x + $west_width}] $east_x]
  puts [format "pair channel x %7.3f to %7.3f (%.3f um)" [expr {$west_x + $west_width}] $east_x \
    [expr {$east_x - $west_x - $west_width}]]
  set cursor [expr {$east_x + $east_width}]
}
if {$cursor > $width} {
  error [format "macro row is %.3f um long, the lane %.3f um wide" $cursor $width]
}

# Block placement in the middle of each wide pair channel
# The placer otherwise fills a channel with logic whose nets compete with the
# macro pins for the vertical tracks at its mouth. A strip along each pin
# edge, outside the halo, stays open for the hold buffers of the inputs.
lassign $::env(LANE_MACRO_HALO) halo_x
set strip 1.08
foreach mouth $mouths {
  lassign $mouth pin_west pin_east
  set x1 [expr {$pin_west + $halo_x + $strip}]
  set x2 [expr {$pin_east - $halo_x - $strip}]
  if {$x2 - $x1 < 1.0} continue
  set blockage [odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($row_y * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round(($row_y + $row_height) * $dbu)}]]
  puts [format "placement blockage x %7.3f to %7.3f, y %7.3f to %7.3f" $x1 $x2 $row_y [expr {$row_y + $row_height}]]
}

# Place the register files in two facing columns along the west edge
# The west column (three high, MY) and the east column (two high, R0) face a
# channel under the slot pair's own, which opens east below the short column.
# The east column also stands 8.64 um below the macro row, so that nets from
# the channel and the slot pair can pass east above it on M2 and M4, which
# the register files block.
lassign [size_of [lindex $regfiles 0]] regfile_width regfile_height
set column_top [snap_down [expr {$row_y - 2.16}] 2.16]
set east_column_top [snap_down [expr {$row_y - 8.64}] 2.16]
set east_column_x [snap_up [expr {$regfile_width + $::env(LANE_REGFILE_CHANNEL)}] 0.432]
set columns [list [list 0.0 MY $column_top [lrange $regfiles 0 2]] \
  [list $east_column_x R0 $east_column_top [lrange $regfiles 3 4]]]
foreach column $columns {
  lassign $column x orientation top members
  foreach inst $members {
    set y [expr {$top - $regfile_height}]
    if {$y < $core_bottom} {
      error [format "register file column does not fit under the macro row (%.3f um short)" [expr {$core_bottom - $y}]]
    }
    place $inst $x $y $orientation
    set top $y
  }
}

# Block placement in the middle of the register file channel beside the east column
set x1 [expr {$regfile_width + $halo_x + $strip}]
set x2 [expr {$east_column_x - $halo_x - $strip}]
set y1 [expr {$top}]
set y2 [expr {$east_column_top}]
odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
  [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
puts [format "placement blockage x %7.3f to %7.3f, y %7.3f to %7.3f" $x1 $x2 $y1 $y2]

# Fix the macros and check them
foreach inst [concat $row $regfiles] {
  $inst setPlacementStatus FIRM
}
check_macros

save_stage
