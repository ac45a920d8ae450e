# Lane scan stitching

source $::env(PROJECT_ROOT)/flow/lane/open.tcl
open_stage
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chains 4

# Collect the scan flops with their centres
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set count [llength $flops]
puts "scan flops: $count"

# Cut the flops into vertical stripes of equal count, west to east
set flops [lsort -integer -index 1 $flops]
set stripes {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]
  lappend stripes [lrange $flops $first $last]
}

# Order a half stripe in bands of four rows, alternating direction
proc serpentine {members upward} {
  set band [expr {round(4 * 0.27 * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set rows {}
  foreach member $members {
    dict lappend rows [expr {[lindex $member 2] / $band}] $member
  }
  set ordered {}
  set bands [lsort -integer [dict keys $rows]]
  if {!$upward} {
    set bands [lreverse $bands]
  }
  set eastward 1
  foreach key $bands {
    set members [lsort -integer -index 1 [dict get $rows $key]]
    lappend ordered {*}[expr {$eastward ? $members : [lreverse $members]}]
    set eastward [expr {!$eastward}]
  }
  return $ordered
}

# Order each stripe as a U: north through its west half, back south through its east half
# Both ends of a chain then lie near the south edge, where the scan ports are.
set orders {}
foreach stripe $stripes {
  set half [expr {[llength $stripe] / 2}]
  set west [serpentine [lrange $stripe 0 [expr {$half - 1}]] 1]
  set east [serpentine [lrange $stripe $half end] 0]
  lappend orders [concat $west $east]
}

# Free the scan inputs from the tie cell
set tie [$block findInst scan_tie_low]
set tie_net [$block findNet scan_tie_low]
foreach iterm [$tie_net getITerms] {
  if {[$iterm getInst] ne $tie} {
    $iterm disconnect
  }
}

# Return the output net of a flop, creating one for an unused QN
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  if {[$iterm getNet] eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return [$iterm getNet]
}

# Stitch each chain from its input buffer through its flops to its output buffer
# SDFH has only QN, so each flop inverts: a chain of odd length delivers the
# complement of what was shifted in.
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
file mkdir $::env(LANE_BUILD)/reports
set report [open $::env(LANE_BUILD)/reports/scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set order [lmap member [lindex $orders $chain] {lindex $member 0}]

  # Buffer scan_in at its pin
  set port [$block findBTerm "scan_in\[$chain\]"]
  set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
  [$buffer findITerm A] connect [$port getNet]
  set net [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$buffer findITerm Y] connect $net
  set pin_box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
  $buffer setLocation [$pin_box xMin] [[$block getCoreArea] yMin]
  $buffer setPlacementStatus PLACED

  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [output_net $inst]
  }

  # Drive scan_out from the last flop through the output buffer
  set port [$block findBTerm "scan_out\[$chain\]"]
  set driver {}
  foreach iterm [[$port getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    error "scan_out\[$chain\] has no output buffer"
  }
  set old [[$driver findITerm A] getNet]
  [$driver findITerm A] connect $net

  # Remove the tie cell that held the output low, once nothing else reads it
  if {$old ne "NULL" && [llength [$old getITerms]] == 1} {
    set old_driver [[lindex [$old getITerms] 0] getInst]
    if {[string match TIE* [[$old_driver getMaster] getName]]} {
      odb::dbInst_destroy $old_driver
    }
    odb::dbNet_destroy $old
  }

  set length [llength $order]
  set first [lindex $order 0]
  set last [lindex $order end]
  puts [format "chain %d: %d flops, %s to %s, scan_out is %s" $chain $length \
    [$first getName] [$last getName] [expr {$length % 2 ? "inverted" : "upright"}]]
  puts $report "chain $chain $length [expr {$length % 2}]"
  foreach inst $order {
    puts $report "  [$inst getName]"
  }
}
close $report
odb::dbInst_destroy $tie
odb::dbNet_destroy $tie_net

# Check every SI, and that scan_en reaches every SE and test enable through buffers alone
proc fanout_through_buffers {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      } else {
        lappend found [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  return $found
}
set enabled [fanout_through_buffers [[$block findBTerm scan_en] getNet]]
set enabled_pins [dict create]
foreach pin $enabled {
  dict set enabled_pins $pin 1
}
set missing 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master] || [string match ICG* $master]} {
    if {![dict exists $enabled_pins [$inst getName]/SE]} {
      puts "[$inst getName]/SE is not driven by scan_en"
      incr missing
    }
  }
  if {[string match SDFH* $master] && [[$inst findITerm SI] getNet] eq "NULL"} {
    puts "[$inst getName]/SI is open"
    incr missing
  }
}
if {$missing} {
  error "$missing scan pins are not stitched"
}
puts "scan_en reaches [llength $enabled] pins, every SE among them"

# Legalise the scan input buffers
detailed_placement
utl::teeStringBegin
check_placement -verbose
set placement [utl::teeStringEnd]
if {[regexp -line {^.*(ERROR|violation).*$} $placement line]} {
  error "placement: $line"
}

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

check_supplies
check_constraints
write_verilog $::env(LANE_BUILD)/3_3_stitched.v
save_stage
