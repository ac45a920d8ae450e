# Top placement

source [file join [file dirname [info script]] libraries.tcl]
set build_dir $::env(TOP_BUILD)
read_db $build_dir/3_pdn.odb
read_sdc $::env(PROJECT_ROOT)/flow/top/dce_top_flow.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(PROJECT_ROOT)/flow/top/wire_rc.tcl
set_dont_use $::env(TOP_DONT_USE)

# Place the output skid's registers at their pins
# Each bit's two entry registers (entry0_q, entry1_q) stand in the east strip
# in the row of its m_axis_* pin, the first entry nearest the edge, so that
# the collector's bus climbs the strip and every bit ends at its own height,
# as the pass-through does. The pins are on the east edge, north half, and
# move to the east half of the north edge in the ECO revision, so these rows
# serve both. Left to the placer, the skid's cells gathered where the bus
# leaves the central channel (69 to 76 um2 per 100 um2 there) and global
# routing overflowed in that corner (334 after three extra iterations); a
# placement region along the pins drew the bus over the east lane column on
# M6 (18,147). Each register gets room for the scan flop that replaces it
# (SDFH, 1.35 um) and is free again after global placement.
set block [ord::get_db_block]
set beat_pins {}
for {set bit 0} {$bit < 512} {incr bit} {
  lappend beat_pins "m_axis_tdata\[$bit\]"
}
lappend beat_pins m_axis_tlast {m_axis_tid[0]} {m_axis_tid[1]} {m_axis_tid[2]}
set skid_registers [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^u_output\.u_skid\.(entry0_q|entry1_q)\\?\[(\d+)\\?\]\$} [$inst getName] -> kind bit]} {
    dict set skid_registers $kind $bit $inst
  }
}
foreach kind {entry0_q entry1_q} {
  if {![dict exists $skid_registers $kind] || [dict size [dict get $skid_registers $kind]] != [llength $beat_pins]} {
    error "output skid: expected [llength $beat_pins] $kind registers"
  }
}

# Strip rows east of the east lane column, and the spans that taps take in them
set east_lane [[[$block findInst u_lane3] getBBox] xMax]
set strip_rows [dict create]
set taken [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] >= $east_lane} {
    dict set strip_rows [$box yMin] $row
    dict set taken [$box yMin] {}
  }
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$inst isPlaced] && [$box xMin] >= $east_lane && [dict exists $taken [$box yMin]]} {
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

# Put a register in the free spot nearest the east end of its row
set skid_width [ord::microns_to_dbu 1.35]
set skid_gap [ord::microns_to_dbu 0.108]
proc place_east {inst row} {
  global skid_width skid_gap taken
  set box [$row getBBox]
  set y [$box yMin]
  set site [[$row getSite] getWidth]
  set x [$box xMax]
  while {1} {
    set x1 [expr {[$box xMin] + (($x - $skid_width - [$box xMin]) / $site) * $site}]
    if {$x1 < [$box xMin]} {
      error "output skid: no room for [$inst getName] in the row at [ord::dbu_to_microns $y] um"
    }
    set clash ""
    foreach span [dict get $taken $y] {
      lassign $span a b
      if {$x1 < $b + $skid_gap && $x1 + $skid_width + $skid_gap > $a} {
        set clash $a
        break
      }
    }
    if {$clash eq ""} {
      break
    }
    set x [expr {$clash - $skid_gap}]
  }
  dict lappend taken $y [list $x1 [expr {$x1 + $skid_width}]]
  $inst setOrient [$row getOrient]
  $inst setLocation $x1 $y
  $inst setPlacementStatus FIRM
}
set skid_insts {}
foreach kind {entry0_q entry1_q} {
  set bit 0
  foreach pin $beat_pins {
    set box [[lindex [[$block findBTerm $pin] getBPins] 0] getBBox]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set row ""
    dict for {y candidate} $strip_rows {
      if {$y <= $pin_y && $pin_y < [[$candidate getBBox] yMax]} {
        set row $candidate
      }
    }
    if {$row eq ""} {
      error "output skid: no strip row at $pin"
    }
    set inst [dict get $skid_registers $kind $bit]
    place_east $inst $row
    lappend skid_insts $inst
    incr bit
  }
}
puts "output skid: [llength $skid_insts] registers placed at their pins' rows"

# Spread the skid's other cells two sites apart on each side
# Packed at the placement density, the skid's multiplexers left too few
# tracks beside the registers.
set skid_logic [lmap inst [$block getInsts] {
  expr {[string match u_output.* [$inst getName]] && [$inst getPlacementStatus] ne "FIRM" ? [$inst getName] : [continue]}
}]
set_placement_padding -instances [get_cells $skid_logic] -left 2 -right 2

# Place globally, timing driven
# The lanes and the pass-through registers are fixed, so the rest gathers in
# the central channel, the strips and the channels.
global_placement -density 0.60 -timing_driven -pad_left 1 -pad_right 1
estimate_parasitics -placement
foreach inst $skid_insts {
  $inst setPlacementStatus PLACED
}

# Buffer the ports, give every tied pin its own tie cell, and repair slew,
# capacitance and fanout
# Free scan_en and test_mode meanwhile: the resizer leaves a net under case
# analysis alone, yet both cross the die to every lane and clock gate. Then
# hold them again as the functional constraints do.
unset_case_analysis [get_ports {scan_en test_mode}]
buffer_ports
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_L/H
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Repair setup at the slow and fast corners
# The margins here and above cover what legalization takes back.
repair_timing -setup -skip_pin_swap -setup_margin 25

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

write_db $build_dir/4_place.odb
