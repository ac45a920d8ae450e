# Top scan flops and chains

source [file join [file dirname [info script]] open.tcl]
open_stage 4_place.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Find the buffered scan enable
# The port feeds one input buffer, whose output already reaches the lanes and
# the clock gates.
set port_loads [[[$block findBTerm scan_en] getNet] getITerms]
if {[llength $port_loads] != 1} {
  error "scan_en feeds [llength $port_loads] pins, expected its input buffer alone"
}
set scan_enable [[[[lindex $port_loads 0] getInst] findITerm Y] getNet]
puts "scan enable net: [$scan_enable getName]"

# Replace every flop with its scan twin of the same drive and Vt
# odb swaps masters only between equal pin lists, so each flop is rebuilt
# under its own name, place and orientation, with its nets.
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
    continue
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  $scan_flop setOrient $orient
  $scan_flop setLocation {*}$location
  $scan_flop setPlacementStatus [expr {$status eq "FIRM" ? "FIRM" : "PLACED"}]
  foreach {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "swapped $swapped flops for scan flops"
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master] || [string match DH* $master] || [string match DL* $master]} {
    error "[$inst getName] is a $master, which has no scan twin"
  }
}

# Sort the scan flops by clock tree
# The pass-through stages are the only registers on xfer_clk.
set core_flops {}
set stage_flops [dict create 1 {} 2 {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set member [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {[regexp {^u_xfer_stage(\d)\.} [$inst getName] -> stage]} {
    dict lappend stage_flops $stage $member
  } else {
    lappend core_flops $member
  }
}
puts "core_clk scan flops: [llength $core_flops], pass-through: [llength [dict get $stage_flops 1]] + [llength [dict get $stage_flops 2]]"

# Order a group in bands of four rows, alternating direction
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

# Cut the core flops into six vertical stripes of equal count, west to east,
# and order each as a U: north through its west half, south through its east half
set orders [dict create]
set core_flops [lsort -integer -index 1 $core_flops]
set count [llength $core_flops]
for {set index 0} {$index < 6} {incr index} {
  set stripe [lrange $core_flops [expr {$index * $count / 6}] [expr {($index + 1) * $count / 6 - 1}]]
  set half [expr {[llength $stripe] / 2}]
  set west [serpentine [lrange [lsort -integer -index 1 $stripe] 0 [expr {$half - 1}]] 1]
  set east [serpentine [lrange [lsort -integer -index 1 $stripe] $half end] 0]
  dict set orders [expr {32 + $index}] [concat $west $east]
}

# Order each pass-through stage up its column through every other bit and back
# down through the rest, so both ends of the chain lie at the south edge
foreach stage {1 2} chain {38 39} {
  set column [lsort -integer -index 2 [dict get $stage_flops $stage]]
  set up {}
  set down {}
  foreach {first second} $column {
    lappend up $first
    if {$second ne ""} {
      lappend down $second
    }
  }
  dict set orders $chain [concat $up [lreverse $down]]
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

# Stitch each chain from an input buffer at its pin through its flops to its output buffer
# SDFH has only QN, so each flop inverts: a chain of odd length delivers the
# complement of what was shifted in.
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set core_y [[$block getCoreArea] yMin]
file mkdir $::env(TOP_BUILD)/reports
set report [open $::env(TOP_BUILD)/reports/scan_chains.txt w]
dict for {chain members} $orders {
  set order [lmap member $members {lindex $member 0}]

  # Buffer scan_in at its pin
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {[llength [[$port getNet] getITerms]]} {
    error "scan_in\[$chain\] already has a load"
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
  [$buffer findITerm A] connect [$port getNet]
  set net [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$buffer findITerm Y] connect $net
  set pin_box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
  $buffer setLocation [$pin_box xMin] $core_y
  $buffer setPlacementStatus PLACED

  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [output_net $inst]
  }

  # Drive scan_out from the last flop through its output buffer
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
  set last [lindex $order end]
  puts [format "chain %d: %d flops, %s to %s, scan_out is %s" $chain $length \
    [[lindex $order 0] getName] [$last getName] [expr {$length % 2 ? "inverted" : "upright"}]]
  puts $report "chain $chain $length [expr {$length % 2}]"
  foreach inst $order {
    puts $report "  [$inst getName]"
  }
}
close $report

# Check every SI and SE, and that no chain mixes the clock trees
set missing 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  foreach pin {SI SE} {
    if {[[$inst findITerm $pin] getNet] eq "NULL"} {
      puts "[$inst getName]/$pin is open"
      incr missing
    }
  }
}
if {$missing} {
  error "$missing scan pins are not connected"
}
dict for {chain members} $orders {
  set trees [lsort -unique [lmap member $members {string match u_xfer_stage* [[lindex $member 0] getName]}]]
  if {[llength $trees] != 1 || ($chain >= 38) != [lindex $trees 0]} {
    error "chain $chain mixes the clock trees or holds the wrong tree"
  }
}
puts "scan: every SI and SE connected, chains 32 to 37 on core_clk, 38 and 39 on xfer_clk"

# Buffer scan_en and the long chain wires
# Free scan_en and test_mode meanwhile, as in placement, then hold them again.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Legalise the wider scan flops and the new buffers
detailed_placement
optimize_mirroring
check_legal

estimate_parasitics -placement
report_corners "after scan insertion (placement parasitics, ideal clocks)"
check_supplies
save_stage 5_scan.odb
