# Lane global placement

source $::env(PROJECT_ROOT)/flow/lane/open.tcl
open_stage
check_macros

# Buffer the ports, so that every input and output has a cell to size
buffer_ports

# Place globally, timing driven
global_placement -density $::env(LANE_PLACE_DENSITY) -timing_driven -pad_left 1 -pad_right 1
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

check_macros
check_supplies
check_constraints
save_stage
