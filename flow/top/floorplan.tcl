# Top floorplan

source [file join [file dirname [info script]] libraries.tcl]
set build_dir $::env(TOP_BUILD)

# Read the synthesized netlist
read_verilog $::env(TOP_NETLIST)
link_design dce_top

# Derive the outline from the lane
# Four lane columns with 12 um channels between strips of 20 um in the west and
# east, and two lane rows with a 34 um central channel between them
set lane_master [[ord::get_db] findMaster dce_lane]
set lane_width [ord::dbu_to_microns [$lane_master getWidth]]
set lane_height [ord::dbu_to_microns [$lane_master getHeight]]
set strip 20.0
set channel 12.0
set central 34.0
set site [[[ord::get_db] findMaster TAPCELL_ASAP7_75t_L] getSite]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

# Put the lanes on the M5 track pitch, so that their pin stubs stay on the
# top's tracks, and round the column pitch down, so that no channel grows
# beyond its width. The die is rounded up to whole sites and rows, and the east
# strip and the central channel take the few nm over.
set track_pitch 0.048
set first_column [expr {ceil($strip / $track_pitch - 1e-6) * $track_pitch}]
set column_pitch [expr {floor(($lane_width + $channel) / $track_pitch + 1e-6) * $track_pitch}]
set die_width [expr {$first_column + 3 * $column_pitch + $lane_width + $strip}]
set die_width [expr {ceil($die_width / $site_width - 1e-6) * $site_width}]
set die_height [expr {ceil((2 * $lane_height + $central) / $row_height - 1e-6) * $row_height}]
puts [format "Lane %.3f x %.3f um, columns %.3f um apart, die %.3f x %.3f um, aspect %.3f" \
  $lane_width $lane_height $column_pitch $die_width $die_height [expr {$die_width / $die_height}]]

# Leave the outer row at the north and south edges without cells, so that the
# outer rails and their vias lie inside the die. Rows also end 1.08 um short of
# the west and east edges: the router's last markers were spacing errors
# between edge pins and the rails' via stacks beside them.
set edge_margin [expr {20 * $site_width}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $edge_margin $row_height [expr {$die_width - $edge_margin}] [expr {$die_height - $row_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Place the lanes
# Column c holds lane c in the north row (R0, pins on its south edge) and lane
# c + 4 in the south row (MX, pins on its north edge), so all pins face the
# central channel. The lanes stand flush with the die's north and south edges,
# beyond the rows.
set block [ord::get_db_block]
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dce_lane"} {
    lappend lanes $inst
  }
}
if {[llength $lanes] != 8} {
  error "expected 8 lanes, found [llength $lanes]"
}
foreach inst $lanes {
  if {![regexp {u_lane(\d)$} [$inst getName] -> lane]} {
    error "lane instance [$inst getName] has no lane number"
  }
  set column [expr {$lane % 4}]
  set x [expr {$first_column + $column * $column_pitch}]
  if {$lane < 4} {
    $inst setOrient R0
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu [expr {$die_height - $lane_height}]]
  } else {
    $inst setOrient MX
    $inst setLocation [ord::microns_to_dbu $x] 0
  }
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "Placed %s %s in column %d at (%.3f %.3f) (%.3f %.3f)" [$inst getName] [$inst getOrient] [expr {$column + 1}] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

# Check the channels and note the centre of every gap between lane columns
# (0 is the west strip, 1 to 3 the channels, 4 the east strip).
set columns {}
foreach inst $lanes {
  if {[$inst getOrient] eq "R0"} {
    lappend columns [list [ord::dbu_to_microns [[$inst getBBox] xMin]] [ord::dbu_to_microns [[$inst getBBox] xMax]]]
  }
}
set edges [concat 0 {*}[lsort -real -index 0 $columns] $die_width]
set gap_centre {}
foreach {west east} $edges {
  if {$west > 0 && $east < $die_width && $east - $west > $channel + 1e-6} {
    error [format "channel from %.3f to %.3f um is wider than %.1f um" $west $east $channel]
  }
  lappend gap_centre [expr {($west + $east) / 2.0}]
}
puts [format "Gap centres %s um" [lmap x $gap_centre {format %.3f $x}]]

# Block M1 to M5 over the lanes
# The lanes route on M1 to M5, and the top keeps only a 1 um strip on M5 along
# each lane's pin edge for the pin stubs.
set tech [ord::get_db_tech]
foreach inst $lanes {
  set box [$inst getBBox]
  set x1 [$box xMin]
  set y1 [$box yMin]
  set x2 [$box xMax]
  set y2 [$box yMax]
  foreach layer {M1 M2 M3 M4} {
    odb::dbObstruction_create $block [$tech findLayer $layer] $x1 $y1 $x2 $y2
  }
  set stub [ord::microns_to_dbu 1.0]
  if {[$inst getOrient] eq "R0"} {
    odb::dbObstruction_create $block [$tech findLayer M5] $x1 [expr {$y1 + $stub}] $x2 $y2
  } else {
    odb::dbObstruction_create $block [$tech findLayer M5] $x1 $y1 $x2 [expr {$y2 - $stub}]
  }
}

# Insert well taps
# Rows next to a lane end 2 um from its edge. Taps go in before any cell is
# placed, since a row that holds a placed cell is not cut at the lanes.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 -halo_width_y 2

# Find the nearest routing track of a layer to a coordinate (in um)
proc nearest_track {layer coordinate} {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid [[ord::get_db_block] findTrackGrid $tech_layer]
  if {[$tech_layer getDirection] eq "HORIZONTAL"} {
    set lines [$grid getGridY]
  } else {
    set lines [$grid getGridX]
  }
  set origin [lindex $lines 0]
  set step [expr {[lindex $lines 1] - $origin}]
  set index [expr {round(([ord::microns_to_dbu $coordinate] - $origin) / double($step))}]
  return [ord::dbu_to_microns [expr {$origin + $index * $step}]]
}

# Place a pin at a track, inside the die and touching its edge
# A pin 0.2 um long cut the M5 straps in the south channels short of the
# bottom row's VSS rail, so pins are 0.12 um long.
proc edge_pin {name edge layer coordinate} {
  global die_width
  set position [nearest_track $layer $coordinate]
  set width [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
  switch $edge {
    west {
      place_pin -pin_name $name -layer $layer -location [list 0.06 $position] -pin_size [list 0.12 $width]
    }
    east {
      place_pin -pin_name $name -layer $layer -location [list [expr {$die_width - 0.06}] $position] -pin_size [list 0.12 $width]
    }
    south {
      place_pin -pin_name $name -layer $layer -location [list $position 0.06] -pin_size [list $width 0.12]
    }
  }
}

# List a bus's ports from bit 0
proc bus_bits {pattern} {
  return [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
}

# Place ingest pins on the west edge
# They are centred on the central channel, where the ingest skid buffer and the
# row splitter's first registers stand, three M4 tracks apart.
set ingest_pins [concat [bus_bits s_axis_tdata*] s_axis_tvalid s_axis_tready s_axis_tlast s_axis_tuser]
set pitch 0.144
set y [expr {$die_height / 2.0 - ([llength $ingest_pins] - 1) * $pitch / 2.0}]
foreach pin $ingest_pins {
  edge_pin $pin west M4 $y
  set y [expr {$y + $pitch}]
}

# Place output stream pins on the east edge, north half
# They are centred on the north half, next to the output skid buffer in the
# north-east corner, five M4 tracks apart. The skid's two registers a bit
# stand in the row of the bit's pin (placement stage); three tracks apart, the
# wires around them overflowed global routing by 164 in the column where the
# rows hold four registers (capacity 14 to 21 tracks a routing cell, usage 15
# to 24).
set output_pins [concat [bus_bits m_axis_tdata*] m_axis_tvalid m_axis_tready m_axis_tlast [bus_bits m_axis_tid*]]
set output_pitch 0.24
set y [expr {0.75 * $die_height - ([llength $output_pins] - 1) * $output_pitch / 2.0}]
foreach pin $output_pins {
  edge_pin $pin east M4 $y
  set y [expr {$y + $output_pitch}]
}

# Place pass-through pins on M6 at matching heights
# Bit i of xfer_in and xfer_out share one height, nine M6 tracks from the next
# bit, so each bit runs straight across on its own track. The power grid puts
# its M6 straps between bits.
set xfer_inputs [bus_bits xfer_in*]
set xfer_outputs [bus_bits xfer_out*]
set xfer_pitch 0.576
set xfer_base [nearest_track M6 [expr {$die_height / 2.0 - ([llength $xfer_inputs] - 1) * $xfer_pitch / 2.0}]]
set xfer_height {}
foreach input $xfer_inputs output $xfer_outputs {
  set y [expr {$xfer_base + [llength $xfer_height] * $xfer_pitch}]
  lappend xfer_height $y
  edge_pin $input west M6 $y
  edge_pin $output east M6 $y
}
puts [format "Pass-through pins from %.3f to %.3f um" [lindex $xfer_height 0] [lindex $xfer_height end]]

# Place clock, reset, scan and error pins on the south edge
# The south lanes cover most of the edge, so these pins sit in the strips and
# channels (gap 0 is the west strip, 1 to 3 the channels, 4 the east strip).
# Clocks and the top's own core chains go to the middle channel under the
# clock multiplexers, the error flag to the west strip under the configuration
# decoder, and the pass-through chains to the channels of their stages. The
# reset goes to the east strip: besides the reset register it clears the
# output skid's first count register within the cycle, and the strip leads
# straight north to the skid. Each lane chain takes the gap nearest to its
# scan input pin on the lane.
set south_pins [dict create 0 error_flag 1 {} 2 {core_clk xfer_clk scan_clk scan_en test_mode} 3 {} 4 core_rst_n]
proc add_chain {gap chain} {
  global south_pins
  dict lappend south_pins $gap scan_in\[$chain\] scan_out\[$chain\]
}
foreach chain {32 33 34 35 36 37} {
  add_chain 2 $chain
}
add_chain 1 38
add_chain 3 39
for {set chain 0} {$chain < 32} {incr chain} {
  set iterm [[$block findInst u_lane[expr {$chain / 4}]] findITerm scan_in\[[expr {$chain % 4}]\]]
  set box [$iterm getBBox]
  set pin_x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set nearest 0
  foreach gap {1 2 3 4} {
    if {abs([lindex $gap_centre $gap] - $pin_x) < abs([lindex $gap_centre $nearest] - $pin_x)} {
      set nearest $gap
    }
  }
  add_chain $nearest $chain
}
dict for {gap pins} $south_pins {
  set x [expr {[lindex $gap_centre $gap] - ([llength $pins] - 1) * $pitch / 2.0}]
  foreach pin $pins {
    edge_pin $pin south M5 $x
    set x [expr {$x + $pitch}]
  }
  puts "South gap $gap: [llength $pins] pins"
}

# Follow a net to the registers it feeds, through buffers and inverters
proc registers_after {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential]} {
      lappend found $inst
    } elseif {[llength [$inst getITerms]] <= 4} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[registers_after [$output getNet]]
        }
      }
    }
  }
  return $found
}

# Follow a net back to the register that drives it, through buffers and inverters
proc register_before {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential]} {
      return $inst
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        return [register_before [$input getNet]]
      }
    }
  }
  return ""
}

# Place the pass-through registers
# Stage 1 is the register that xfer_in[i] feeds, and stage 2 the register that
# drives xfer_out[i]. Each stands at the height of its bit's pins, stage 1 in
# the channel between columns 1 and 2 and stage 2 between columns 3 and 4, and
# stays there through placement.
set stage_x [dict create 1 [lindex $gap_centre 1] 2 [lindex $gap_centre 3]]
set row_orient [dict create]
foreach row [$block getRows] {
  dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}
set placed 0
foreach input $xfer_inputs output $xfer_outputs y $xfer_height {
  set first [registers_after [[$block findBTerm $input] getNet]]
  set second [register_before [[$block findBTerm $output] getNet]]
  if {[llength $first] != 1 || $second eq ""} {
    error "no single stage register found for $input and $output"
  }
  set row_y [ord::microns_to_dbu [expr {floor($y / $row_height) * $row_height}]]
  foreach stage {1 2} inst [list [lindex $first 0] $second] {
    set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
    set x [expr {round(([dict get $stage_x $stage] - $width / 2.0) / $site_width) * $site_width}]
    $inst setOrient [dict get $row_orient $row_y]
    $inst setLocation [ord::microns_to_dbu $x] $row_y
    $inst setPlacementStatus FIRM
    incr placed
  }
}
puts "Placed $placed pass-through registers"

# Report and save
report_design_area
write_db $build_dir/2_floorplan.odb
