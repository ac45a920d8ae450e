# Top clock tree report

# Read the lanes' register clock arrivals from their clock pin at each corner
# The lane views come with them: the tree budget as ideal latency for the
# placed lane, the extracted tree for the routed one.
proc lane_latency {corner} {
  set file $::env(LANE_VIEWS)/dce_lane_$corner.clock
  set channel [open $file]
  set line [read $channel]
  close $channel
  if {![regexp {earliest ([-0-9.]+) mean ([-0-9.]+) latest ([-0-9.]+)} $line -> early mean late]} {
    error "clock tree: no lane arrivals in $file"
  }
  return [list [expr {$early * 1e-12}] [expr {$mean * 1e-12}] [expr {$late * 1e-12}]]
}

# Return {pin seconds} of the late rising arrival of a clock at each pin
proc clock_arrivals {clock corner pins} {
  sta::worst_slack_cmd max
  set arrivals {}
  foreach name $pins {
    set vertex [lindex [[sta::find_pin $name] vertices] 0]
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ (\S+) \^} [$path tag] -> scene path_clock] && $scene eq $corner && $path_clock eq $clock} {
        dict set arrivals $name [$path arrival]
      }
    }
    $paths finish
  }
  if {[dict size $arrivals] != [llength $pins]} {
    error "clock tree: [expr {[llength $pins] - [dict size $arrivals]}] pins without a $clock arrival at $corner"
  }
  return $arrivals
}

# Clock pins of the top's registers on each tree, and the lanes' clock pins
proc clock_sinks {} {
  set sinks [dict create core_clk {} xfer_clk {} lanes {}]
  foreach pin [sta::all_registers -clock_pins] {
    set name [get_full_name $pin]
    if {[string match u_xfer_stage* $name]} {
      dict lappend sinks xfer_clk $name
    } elseif {![string match *u_icg* $name] && ![string match u_lane* $name]} {
      dict lappend sinks core_clk $name
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict lappend sinks lanes [get_full_name [get_pins [$inst getName]/core_clk]]
    }
  }
  return $sinks
}

# Mean, earliest and latest of a list of arrivals
proc spread {arrivals} {
  set values [dict values $arrivals]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  set sorted [lsort -real $values]
  return [list [expr {$sum / [llength $values]}] [lindex $sorted 0] [lindex $sorted end]]
}

# Print insertion and skew of each tree at each corner, counted from the clock port
# A lane's registers count at its clock pin plus the arrivals that its views give.
proc report_clock_tree {label} {
  set sinks [clock_sinks]
  puts "== clock trees ($label): [llength [dict get $sinks core_clk]] core_clk registers, [llength [dict get $sinks lanes]] lane clock pins, [llength [dict get $sinks xfer_clk]] xfer_clk registers"
  foreach corner {slow fast} {
    lassign [spread [clock_arrivals core_clk $corner [dict get $sinks core_clk]]] mean early late
    lassign [spread [clock_arrivals core_clk $corner [dict get $sinks lanes]]] pin_mean pin_early pin_late
    set view_corner [dict get {slow slow fast fast} $corner]
    lassign [lane_latency $view_corner] lane_latency_early lane_latency_mean lane_latency_late
    set lane_mean [expr {$pin_mean + $lane_latency_mean}]
    set lane_early [expr {$pin_early + $lane_latency_early}]
    set lane_late [expr {$pin_late + $lane_latency_late}]
    set flat_late [expr {max($late, $lane_late)}]
    set flat_early [expr {min($early, $lane_early)}]
    puts [format "%-5s core_clk top registers: mean %6.1f  earliest %6.1f  latest %6.1f  skew %5.1f ps" $corner \
      [expr {1e12 * $mean}] [expr {1e12 * $early}] [expr {1e12 * $late}] [expr {1e12 * ($late - $early)}]]
    puts [format "%-5s core_clk lane pins: %6.1f to %6.1f ps, lane registers %6.1f to %6.1f ps, mean %6.1f ps, %+5.1f ps from the top's mean" $corner \
      [expr {1e12 * $pin_early}] [expr {1e12 * $pin_late}] [expr {1e12 * $lane_early}] [expr {1e12 * $lane_late}] \
      [expr {1e12 * $lane_mean}] [expr {1e12 * ($lane_mean - $mean)}]]
    puts [format "%-5s core_clk flat: insertion %6.1f ps  skew %5.1f ps" $corner \
      [expr {1e12 * $flat_late}] [expr {1e12 * ($flat_late - $flat_early)}]]
    set ::clock_tree_figures($corner) [list $mean [expr {$lane_mean - $mean}] $flat_late [expr {$flat_late - $flat_early}]]
    lassign [spread [clock_arrivals xfer_clk $corner [dict get $sinks xfer_clk]]] mean early late
    puts [format "%-5s xfer_clk registers: mean %6.1f  earliest %6.1f  insertion %6.1f  skew %5.1f ps" $corner \
      [expr {1e12 * $mean}] [expr {1e12 * $early}] [expr {1e12 * $late}] [expr {1e12 * ($late - $early)}]]
  }
}
