# Top hand-off views

set corner $::env(TOP_VIEW_CORNER)
set views $::env(TOP_VIEWS)
set platform_dir $::env(PLATFORM_DIR)
set lane_views $::env(LANE_VIEWS)
set_thread_count $::env(TOP_THREADS)
source $platform_dir/liberty_suppressions.tcl
suppress_message STA 1140

# Load one corner only
# With several corners in the session, write_timing_model gives every view the
# slow corner's clock-to-output, which hides hold misses at the chip level.
read_db $::env(TOP_VIEW_INPUT)
set tag [dict get {slow SS typ TT fast FF} $corner]
foreach vt {LVT RVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt $tag]
  }
}
read_liberty $lane_views/dce_lane_$corner.lib

# Copy each mode's constraints with no driving cell on the clock ports
# write_timing_model counts a clock port's driver into every arc.
set driver_line {set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]}
set view_line {set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]}
# The ECO revision gives its own functional constraints in TOP_VIEW_FUNC_SDC.
foreach mode {func shift} {
  set source $::env(PROJECT_ROOT)/flow/sdc/dce_top_$mode.sdc
  set variable TOP_VIEW_[string toupper $mode]_SDC
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    set source $::env($variable)
  }
  puts "views: $mode constraints from $source"
  set channel [open $source]
  set constraints [read $channel]
  close $channel
  if {[string first $driver_line $constraints] < 0} {
    error "views: no line '$driver_line' in the $mode constraints"
  }
  set channel [open $views/dce_top_$mode.sdc w]
  puts -nonewline $channel [string map [list $driver_line $view_line] $constraints]
  close $channel
}

# Time the routed top in the functional mode
# scan_en and test_mode are freed, so that the view keeps the scan arcs that
# the chip times in both of its modes.
read_spef $::env(TOP_VIEW_SPEF)
read_sdc $views/dce_top_func.sdc
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set_propagated_clock [all_clocks]

# Write the Liberty view
write_timing_model -library_name dce_top_$corner -cell_name dce_top $views/dce_top_$corner.lib.tmp
file rename -force $views/dce_top_$corner.lib.tmp $views/dce_top_$corner.lib
puts "wrote $views/dce_top_$corner.lib"

# Write the abstract once, from the slow session
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/dce_top.lef.tmp
  file rename -force $views/dce_top.lef.tmp $views/dce_top.lef
  puts "wrote $views/dce_top.lef"
}
