# Top timing repair after the clock trees

# Port budgets now count from the trees' mean arrival (see the SDC).
set ::clock_tree_built 1
source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
open_stage 6_1_cts.odb
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Read the constraints again, so that the port delays refer to the built trees
read_sdc $::env(PROJECT_ROOT)/flow/top/dce_top_flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_tree "before repair"
report_corners "before repair"

# Repair slew, capacitance and long wires after the netlist edits
# The clock gate copies and the scan stitching came after the placement's
# repair. Once extracted, nets of 100 to 180 um in the channels came out 1.3
# times slower than estimated, because their neighbours add capacitance that
# no layer value holds, so long wires are buffered here, before any route.
# scan_en and test_mode are freed meanwhile, as in placement: under case
# analysis the timer gives their nets no slew, and the routed top of commit
# 8ad34b8 had 562 scan enable and clock gate test enable pins over the slew
# limit at sign-off (worst 1,368 ps at the output skid's clock gates).
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 30 -cap_margin 20 -max_wire_length 150
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Repair setup, then hold, at both corners
# The lane views hold the lane's own tree at each corner, so lane pins need no
# margin of their own. The hold margin covers what the global route and the
# extraction take back. The default limit on inserted buffers stopped an
# earlier repair (RSZ-0060), so the limit is raised.
repair_timing -setup -setup_margin 20 -skip_pin_swap -verbose
repair_timing -hold -setup_margin 20 -hold_margin 15 -max_buffer_percent 60 -skip_pin_swap -verbose

# Legalise
detailed_placement
optimize_mirroring
check_legal

# Report the repaired top
estimate_parasitics -placement
report_clock_tree "after repair"
report_corners "after repair (placement parasitics, propagated clocks)"
report_checks -path_delay max -scenes slow -format full_clock_expanded -digits 1
report_checks -path_delay min -scenes fast -format full_clock_expanded -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
check_supplies
save_stage 6_2_repaired.odb
