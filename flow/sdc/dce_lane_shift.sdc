# Lane constraints, scan shift mode

# scan_clk, which the top's clock multiplexer passes to the core_clk port
set period 10000
create_clock -name scan_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup [expr {0.03 * $period}] [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The memories have a typical view only, so their delays carry 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32 */fakeregfile_128x64}]

# Every scan flop takes its scan input while shifting.
set_case_analysis 1 [get_ports scan_en]
# Test mode stays on for the whole scan test.
set_case_analysis 1 [get_ports test_mode]

# Port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
# Each output drives about 40 um of channel wire (7 fF) and one register of the top.
set_load 8 [all_outputs]

# Port budgets
# The registers of the top that face the lane also shift on scan_clk, so the
# functional split of 40% outside holds here too.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]
set budget [expr {0.40 * $period}]

# Scan chains
set_input_delay {*}$outside -max $budget [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Functional inputs, which reach the D side of the scan multiplexers
set_input_delay {*}$outside -max $budget [get_ports {in_value* in_valid in_last lane_id* cfg_* core_rst_n out_take}]
set_input_delay {*}$outside -min 0 [get_ports {in_value* in_valid in_last lane_id* cfg_* core_rst_n out_take}]

# Functional outputs, which still change while the chains shift
set_output_delay {*}$outside -max $budget [get_ports {in_room in_page_free out_data* out_valid out_last}]
set_output_delay {*}$outside -min 0 [get_ports {in_room in_page_free out_data* out_valid out_last}]
