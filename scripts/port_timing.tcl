# Worst setup at SS and hold at FF of each port group of the final top
# A report for the integration notes, not a check: it reads the final
# database and SPEF of the folder in TOP_BUILD with the constraints in
# PORT_TIMING_SDC and the mode's name in PORT_TIMING_MODE, and writes one
# line a group to PORT_TIMING_OUTPUT. It stops on a group without a path.
set ::clock_tree_built 1
source $::env(PROJECT_ROOT)/flow/top/open.tcl
open_stage 8_final.odb $::env(PORT_TIMING_SDC)
read_spef $::env(TOP_BUILD)/8_final.spef
read_sdc $::env(PORT_TIMING_SDC)
set_propagated_clock [all_clocks]
set groups [list \
  "s_axis_tdata, s_axis_tvalid, s_axis_tlast, s_axis_tuser (in)" [list -from [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast s_axis_tuser}]] \
  "s_axis_tready (out)" [list -to [get_ports s_axis_tready]] \
  "m_axis_tdata, m_axis_tvalid, m_axis_tlast, m_axis_tid (out)" [list -to [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast m_axis_tid*}]] \
  "m_axis_tready (in)" [list -from [get_ports m_axis_tready]] \
  "xfer_in (in)" [list -from [get_ports xfer_in*]] \
  "xfer_out (out)" [list -to [get_ports xfer_out*]]]
set out [open $::env(PORT_TIMING_OUTPUT) w]
foreach {label selection} $groups {
  foreach {scene delay check} {slow max setup fast min hold} {
    set path [find_timing_paths {*}$selection -path_delay $delay -scenes $scene]
    if {$path eq ""} {
      error "port timing: no $check path for $label"
    }
    set line [format "%s | %s | %s | %+.1f ps | %s to %s" $::env(PORT_TIMING_MODE) $label $check \
      [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
    puts $line
    puts $out $line
  }
}
close $out
