# Top constraints, scan shift mode

# scan_clk
set period 10000
create_clock -name scan_clk -period $period [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Both clock multiplexers pass scan_clk to every register in test mode.
set_case_analysis 1 [get_ports test_mode]
# Every scan flop takes its scan input while shifting.
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets
# The tester drives and samples every port on scan_clk and gets 40% of the
# period outside, as at the lane's ports.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]
set budget [expr {0.40 * $period}]

# Scan chains
set_input_delay {*}$outside -max $budget [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Functional inputs, captured only through the scan multiplexers' D side
set functional_inputs [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast s_axis_tuser m_axis_tready core_rst_n xfer_in*}]
set_input_delay {*}$outside -max $budget $functional_inputs
set_input_delay {*}$outside -min 0 $functional_inputs

# Functional outputs, which still change while the chains shift
set functional_outputs [get_ports {s_axis_tready m_axis_tdata* m_axis_tvalid m_axis_tlast m_axis_tid* error_flag xfer_out*}]
set_output_delay {*}$outside -max $budget $functional_outputs
set_output_delay {*}$outside -min 0 $functional_outputs
