# Lane clock tree report

# Clock pins of every register and memory on core_clk
proc clock_sinks {} {
  set sinks {}
  foreach pin [sta::all_registers -clock_pins] {
    lappend sinks [get_full_name $pin]
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {clk wclk rclk}} {
        set name [get_full_name [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]]
        if {$name ni $sinks} {
          lappend sinks $name
        }
      }
    }
  }
  return $sinks
}

# Return {pin seconds} of the late rising arrival of core_clk at each pin
proc clock_arrivals {corner sinks} {
  sta::worst_slack_cmd max
  set arrivals {}
  foreach name $sinks {
    set pin [sta::find_pin $name]
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ core_clk \^} [$path tag] -> scene] && $scene eq $corner} {
        dict set arrivals $name [$path arrival]
      }
    }
    $paths finish
  }
  return $arrivals
}

# Print insertion, skew and the memories' offset at each corner
# Insertion counts from the input of the cell that the core_clk pin drives, so
# it leaves out the driving cell that stands for the top's trunk. Skew is the
# spread of late arrivals over every sink.
proc report_clock_tree {label} {
  set sinks [clock_sinks]
  set macros [lmap name $sinks {expr {[string match *u_macro/* $name] ? $name : [continue]}}]
  puts "== clock tree ($label): [llength $sinks] sinks, [llength $macros] of them memory clock pins"
  foreach corner {slow fast} {
    set arrivals [clock_arrivals $corner $sinks]
    set root_iterm [lindex [[[[ord::get_db_block] findBTerm core_clk] getNet] getITerms] 0]
    set root [get_full_name [get_pins "[[$root_iterm getInst] getName]/[[$root_iterm getMTerm] getName]"]]
    set port [dict get [clock_arrivals $corner $root] $root]
    if {[dict size $arrivals] != [llength $sinks]} {
      error "clock tree: [expr {[llength $sinks] - [dict size $arrivals]}] sinks without a core_clk arrival at $corner"
    }
    set sorted [lsort -real -stride 2 -index 1 $arrivals]
    lassign [lrange $sorted 0 1] early_pin early
    lassign [lrange $sorted end-1 end] late_pin late
    set sum 0.0
    set register_count 0
    dict for {name time} $arrivals {
      if {$name ni $macros} {
        set sum [expr {$sum + $time}]
        incr register_count
      }
    }
    set mean [expr {$sum / $register_count}]
    puts [format "%-5s insertion %6.1f ps  earliest %6.1f ps  skew %5.1f ps  register mean %6.1f ps  (driving cell %.1f ps)" \
      $corner [expr {1e12 * ($late - $port)}] [expr {1e12 * ($early - $port)}] [expr {1e12 * ($late - $early)}] \
      [expr {1e12 * ($mean - $port)}] [expr {1e12 * $port}]]
    puts "      latest $late_pin, earliest $early_pin"
    foreach name $macros {
      set time [dict get $arrivals $name]
      puts [format "      %-44s %6.1f ps (%+5.1f from the register mean)" $name [expr {1e12 * ($time - $port)}] \
        [expr {1e12 * ($time - $mean)}]]
    }
    set ::clock_tree_figures($corner) [list [expr {1e12 * ($late - $port)}] [expr {1e12 * ($late - $early)}]]
  }
}
