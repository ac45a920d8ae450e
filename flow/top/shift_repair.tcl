# Top hold repair in scan shift

# In shift mode scan_clk drives both clock trees through the multiplexers, so
# links of a chain between clock branches, the scan inputs and the scan
# outputs get hold checks that the functional constraints do not make. The
# first full sign-off of the top missed hold in shift by 53.1 ps at
# scan_out[39]. This session reads the shift constraints alone and repairs
# hold with the same margin as the functional repair. Shift paths end on scan
# inputs and scan outputs, which the functional mode holds off or times with
# 40% of the period, so the buffers cost no functional path.
set ::clock_tree_built 1
source [file join [file dirname [info script]] open.tcl]
set shift_sdc $::env(PROJECT_ROOT)/flow/sdc/dce_top_shift.sdc
open_stage 6_2_repaired.odb $shift_sdc
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Read the constraints again, so that the port delays refer to the built trees
read_sdc $shift_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_corners "in shift, before hold repair"
report_checks -path_delay min -scenes fast -format full_clock_expanded -digits 1

repair_timing -hold -setup_margin 0 -hold_margin 15 -max_buffer_percent 10 -skip_pin_swap -verbose
detailed_placement
optimize_mirroring
check_legal

estimate_parasitics -placement
report_corners "in shift, after hold repair"
report_checks -path_delay min -scenes fast -format full_clock_expanded -digits 1
check_supplies
save_stage 6_3_shift.odb
