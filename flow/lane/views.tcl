# Lane abstract and timing views

set corner $::env(LANE_VIEW_CORNER)
set views $::env(LANE_VIEWS)
set_thread_count $::env(NUM_CORES)
read_db $::env(LANE_INPUT)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# Load one corner only
# With several corners in the session, write_timing_model gives every view the
# slow corner's clock-to-output.
foreach lib $::env(LANE_VIEW_LIBS) {
  read_liberty $lib
}

# Copy the functional constraints with no driving cell on the clock port
# write_timing_model counts the clock port's driver into every arc (about 25 ps,
# and a whole unbuffered clock net before the tree), so only the data inputs
# keep the buffer.
set channel [open $::env(PROJECT_ROOT)/flow/sdc/dce_lane_func.sdc]
set constraints [read $channel]
close $channel
set driver_line {set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]}
set view_line {set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]}
if {[string first $driver_line $constraints] < 0} {
  error "views: no line '$driver_line' in the functional constraints"
}
set constraints [string map [list $driver_line $view_line] $constraints]
set view_sdc $views/dce_lane_views.sdc
set channel [open $view_sdc w]
puts -nonewline $channel $constraints
close $channel
read_sdc $view_sdc

# Free scan_en and test_mode, so that the views keep the scan and clock gate
# arcs that the top times in both of its modes
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# Time the lane's clock tree
# The routed lane is read with its extracted parasitics and a propagated clock,
# so every arc holds the lane's own tree latency at this corner. The placed lane
# has ideal clocks, and its views carry the tree budget as ideal latency
# instead: the top's flow constraints move the lane clock pins early by the same
# amount before the top's tree is built.
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(LANE_VIEW_SPEF)]} {
  read_spef $::env(LANE_VIEW_SPEF)
  set_propagated_clock [all_clocks]
} else {
  set_clock_latency $::env(LANE_TREE_LATENCY) [get_clocks core_clk]
  estimate_parasitics -placement
}

# Record the registers' clock arrivals from the clock pin
# The top's clock tree and its flat insertion and skew figures read them. The
# placed lane's ideal clock gives the tree budget to every register.
set arrivals {}
if {[info exists ::env(LANE_VIEW_SPEF)]} {
  foreach pin [sta::all_registers -clock_pins] {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    lappend arrivals [get_property $pin arrival_max_rise]
  }
} else {
  lappend arrivals $::env(LANE_TREE_LATENCY)
}
if {[llength $arrivals] == 0} {
  error "views: no register clock pin has an arrival"
}
set sorted [lsort -real $arrivals]
set sum 0.0
foreach arrival $arrivals {
  set sum [expr {$sum + $arrival}]
}
set channel [open $views/dce_lane_$corner.clock w]
puts $channel [format "registers %d earliest %.2f mean %.2f latest %.2f" [llength $arrivals] \
  [lindex $sorted 0] [expr {$sum / [llength $arrivals]}] [lindex $sorted end]]
close $channel
puts "clock arrivals at $corner: [string trim [exec cat $views/dce_lane_$corner.clock]]"

# Write the Liberty view
set lib_file $views/dce_lane_$corner.lib
write_timing_model -library_name dce_lane_$corner -cell_name dce_lane $lib_file.tmp

# Zero the clock tree path of the clock pin
# write_timing_model takes it from the clock gates' delay into their loads, and
# OpenSTA subtracts that path from the lane's arcs wherever the top's clocks are
# ideal, although the arcs already hold the tree latency. It must be zero so
# that the top times the arcs as written, before and after its own tree.
set channel [open $lib_file.tmp]
set liberty [read $channel]
close $channel
set tree_path {(timing_type : m(?:in|ax)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")[-0-9.]+("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")[-0-9.]+}
if {[regsub -all $tree_path $liberty {\10.00000\20.00000} liberty] != 2} {
  error "views: expected a min and a max clock tree path in $lib_file.tmp"
}
set channel [open $lib_file.tmp w]
puts -nonewline $channel $liberty
close $channel
file rename -force $lib_file.tmp $lib_file
puts "wrote $lib_file"

# Write the abstract once, from the slow session
# Every signal pin must lie on M5 at the south edge, and the abstract must
# block M1 to M5 over the whole lane.
if {$corner eq "slow"} {
  set block [ord::get_db_block]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M5" || [$box yMin] != [[$block getDieArea] yMin]} {
          error "views: pin [$bterm getName] is not on M5 at the south edge"
        }
      }
    }
  }
  set lef_file $views/dce_lane.lef
  write_abstract_lef -bloat_occupied_layers $lef_file.tmp
  set channel [open $lef_file.tmp]
  set abstract [read $channel]
  close $channel
  set obstructions [string range $abstract [string first "\n  OBS" $abstract] end]
  foreach layer {M1 M2 M3 M4 M5} {
    if {![regexp "LAYER $layer ;" $obstructions]} {
      error "views: the abstract does not block $layer"
    }
  }
  file rename -force $lef_file.tmp $lef_file
  puts "wrote $lef_file"
}
