# Lane constraints, functional mode

# core_clk
set period 909.09
create_clock -name core_clk -period $period [get_ports core_clk]
# Setup uncertainty is 3% of the period, rounded up to the specification's 27.3 ps.
set_clock_uncertainty -setup 27.3 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The memories have a typical view only, so their delays carry 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32 */fakeregfile_128x64}]

# Scan shift is off in functional mode and during capture.
set_case_analysis 0 [get_ports scan_en]
# The top selects core_clk on every lane tree outside test mode.
set_case_analysis 0 [get_ports test_mode]

# Port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
# Each output drives about 40 um of channel wire (7 fF) and one register of the top.
set_load 8 [all_outputs]

# Port budgets
# Every port faces a register of the top in the central channel, at most about
# 40 um away, and is registered on this side too. The outside gets 40% of the
# period, well above a register's clock-to-output plus 40 um of wire, and the
# rest stays with the lane for its port buffers and hold repair.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set budget [expr {0.40 * $period}]

# Ingest
set_input_delay {*}$outside -max $budget [get_ports {in_value* in_valid in_last}]
set_input_delay {*}$outside -min 0 [get_ports {in_value* in_valid in_last}]

# Configuration and reset
set_input_delay {*}$outside -max $budget [get_ports {lane_id* cfg_* core_rst_n}]
set_input_delay {*}$outside -min 0 [get_ports {lane_id* cfg_* core_rst_n}]

# Flow control
set_output_delay {*}$outside -max $budget [get_ports {in_room in_page_free}]
set_output_delay {*}$outside -min 0 [get_ports {in_room in_page_free}]
set_input_delay {*}$outside -max $budget [get_ports out_take]
set_input_delay {*}$outside -min 0 [get_ports out_take]

# Output beats
set_output_delay {*}$outside -max $budget [get_ports {out_data* out_valid out_last}]
set_output_delay {*}$outside -min 0 [get_ports {out_data* out_valid out_last}]

# Scan
set_input_delay {*}$outside -max $budget [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode scan_in*}]
set_output_delay {*}$outside -max $budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
