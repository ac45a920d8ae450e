# Flat timing of the top with its lanes

# Read the settings and stop on a missing one
foreach name {FLAT_CORNER FLAT_LIBS FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_LANE_NETLIST FLAT_LANE_SPEF FLAT_SDC FLAT_OUTPUT} {
  if {![info exists ::env($name)]} {
    puts "flat_timing: FAIL $name is not set"
    exit 1
  }
}
foreach file [list {*}$::env(FLAT_LIBS) $::env(FLAT_TOP_NETLIST) $::env(FLAT_TOP_SPEF) \
                $::env(FLAT_LANE_NETLIST) $::env(FLAT_LANE_SPEF) $::env(FLAT_SDC)] {
  if {![file readable $file]} {
    puts "flat_timing: FAIL $file is missing"
    exit 1
  }
}
set corner $::env(FLAT_CORNER)
set max_insertion [expr {[info exists ::env(FLAT_MAX_INSERTION)] ? $::env(FLAT_MAX_INSERTION) : 595}]
set max_skew [expr {[info exists ::env(FLAT_MAX_SKEW)] ? $::env(FLAT_MAX_SKEW) : 100}]

# Link both levels as one design
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_LANE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design dce_top

# Annotate the top and each lane copy
read_spef $::env(FLAT_TOP_SPEF)
set lanes [lsort [lmap cell [get_cells -filter "ref_name == dce_lane" *] {get_full_name $cell}]]
if {[llength $lanes] != 8} {
  puts "flat_timing: FAIL expected 8 lanes, found [llength $lanes]"
  exit 1
}
foreach lane $lanes {
  puts "annotating $lane"
  read_spef -path $lane $::env(FLAT_LANE_SPEF)
}
# The port budgets count from each clock's mean arrival at its registers
# (at_mean_arrival), so the constraints are read a second time once the
# clocks are propagated.
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# Report annotation, setup and hold
report_parasitic_annotation
set setup [expr {1e12 * [sta::worst_slack_cmd max]}]
set hold [expr {1e12 * [sta::worst_slack_cmd min]}]
set failures {}
if {$setup < 0} {
  lappend failures [format "setup WNS %.1f ps" $setup]
}
if {$hold < 0} {
  lappend failures [format "hold WNS %.1f ps" $hold]
}

# Take core_clk's arrival at every register of the top and the lanes
# Clock gates and the pass-through registers on xfer_clk are left out. The
# figures count from the clock source and include the port's driving cell.
set arrivals {}
set top_count 0
foreach pin [sta::all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {![regexp {^(SDF|DFF)} [get_property $cell ref_name]]} continue
  set name [get_full_name $pin]
  if {[string match u_xfer_stage* $name]} continue
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || abs($arrival) > 1e6} {
    puts "flat_timing: FAIL no core_clk arrival at $name"
    exit 1
  }
  if {![string match u_lane* $name]} {
    incr top_count
  }
  lappend arrivals [list $name $arrival]
}
set sorted [lsort -real -index 1 $arrivals]
lassign [lindex $sorted 0] early_pin early
lassign [lindex $sorted end] late_pin late
set insertion $late
set skew [expr {$late - $early}]
if {$insertion > $max_insertion} {
  lappend failures [format "insertion %.1f ps over %s ps" $insertion $max_insertion]
}
if {$skew > $max_skew} {
  lappend failures [format "skew %.1f ps over %s ps" $skew $max_skew]
}

# Worst hold inside one lane, launch and capture both in the same lane
# A block's internal hold has read 4 to 6 ps worse in flat timing than in the
# block alone, so the lane's own figure is checked here.
set lane_hold ""
set lane_hold_path ""
foreach path [find_timing_paths -path_delay min -slack_max 20 -group_path_count 200000 -endpoint_path_count 1] {
  set from [get_full_name [get_property $path startpoint]]
  set to [get_full_name [get_property $path endpoint]]
  if {[regexp {^(u_lane\d+)/} $from -> from_lane] && [regexp {^(u_lane\d+)/} $to -> to_lane] && $from_lane eq $to_lane} {
    set slack [get_property $path slack]
    if {$lane_hold eq "" || $slack < $lane_hold} {
      set lane_hold $slack
      set lane_hold_path "$from to $to"
    }
  }
}

# Write the summary
set lines [list \
  [format "corner %s: %d registers (%d in the top, %d in the lanes)" $corner [llength $arrivals] $top_count [expr {[llength $arrivals] - $top_count}]] \
  [format "setup WNS %.1f ps, hold WNS %.1f ps" $setup $hold] \
  [format "core_clk insertion %.1f ps (latest %s), earliest %.1f ps (%s), skew %.1f ps" $insertion $late_pin $early $early_pin $skew] \
  [expr {$lane_hold eq "" ? "lane internal hold: no path within 20 ps" : [format "lane internal hold WNS %.1f ps (%s)" $lane_hold $lane_hold_path]}]]
set channel [open $::env(FLAT_OUTPUT) w]
foreach line $lines {
  puts $line
  puts $channel $line
}
close $channel
report_checks -path_delay max -format full_clock_expanded -digits 1 >> $::env(FLAT_OUTPUT)
report_checks -path_delay min -format full_clock_expanded -digits 1 >> $::env(FLAT_OUTPUT)
if {[llength $failures]} {
  puts "flat_timing: FAIL [join $failures {, }]"
  exit 1
}
puts "flat_timing: PASS"
exit 0
