# Top constraints, functional mode

# core_clk
set core_period 909.09
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 27.3 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# xfer_clk
set xfer_period 1000
create_clock -name xfer_clk -period $xfer_period [get_ports xfer_clk]
set_clock_uncertainty -setup 30 [get_clocks xfer_clk]
set_clock_uncertainty -hold 8 [get_clocks xfer_clk]

# xfer_clk is asynchronous to core_clk. No path joins the two, so no clock
# group is set: it would cover nothing, and would hide a crossing added later.

# Both clock multiplexers pass the functional clocks outside test mode.
set_case_analysis 0 [get_ports test_mode]
# Scan shift is off in functional mode and during capture.
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The lane abstract has views at every corner and the top holds no memory, so
# no instance here takes the 10% derate of a typical-only view.

# Port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set xfer_outside [at_mean_arrival xfer_clk]

# Ingest stream
set ingest_inputs [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast s_axis_tuser}]
set_input_delay {*}$core_outside -max 364 $ingest_inputs
set_input_delay {*}$core_outside -min 0 $ingest_inputs
set_output_delay {*}$core_outside -max 364 [get_ports s_axis_tready]
set_output_delay {*}$core_outside -min 0 [get_ports s_axis_tready]

# Output stream
set output_beats [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast m_axis_tid*}]
set_output_delay {*}$core_outside -max 364 $output_beats
set_output_delay {*}$core_outside -min 0 $output_beats
set_input_delay {*}$core_outside -max 364 [get_ports m_axis_tready]
set_input_delay {*}$core_outside -min 0 [get_ports m_axis_tready]

# Reset and error flag
set_input_delay {*}$core_outside -max 410 [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]
set_output_delay {*}$core_outside -max 410 [get_ports error_flag]
set_output_delay {*}$core_outside -min 0 [get_ports error_flag]

# Pass-through bus
set_input_delay {*}$xfer_outside -max 450 [get_ports xfer_in*]
set_input_delay {*}$xfer_outside -min 0 [get_ports xfer_in*]
set_output_delay {*}$xfer_outside -max 450 [get_ports xfer_out*]
set_output_delay {*}$xfer_outside -min 0 [get_ports xfer_out*]

# Scan enable
# It is held low above, yet keeps a budget like the scan inputs, so that it
# stays constrained wherever a flow step frees it.
set_input_delay {*}$core_outside -max [expr {0.40 * $core_period}] [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]

# Scan chains
# The chains hold still in capture, yet their ends are timed on the clock of
# their own registers (chains 38 and 39 hold the pass-through), with 40% of the
# period outside, as at the lane's scan ports.
set core_chains {}
for {set chain 0} {$chain < 38} {incr chain} {
  lappend core_chains $chain
}
set core_scan_in [get_ports [lmap chain $core_chains {string cat scan_in\[$chain\]}]]
set core_scan_out [get_ports [lmap chain $core_chains {string cat scan_out\[$chain\]}]]
set_input_delay {*}$core_outside -max [expr {0.40 * $core_period}] $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max [expr {0.40 * $core_period}] $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out

set xfer_scan_in [get_ports {scan_in[38] scan_in[39]}]
set xfer_scan_out [get_ports {scan_out[38] scan_out[39]}]
set_input_delay {*}$xfer_outside -max [expr {0.40 * $xfer_period}] $xfer_scan_in
set_input_delay {*}$xfer_outside -min 0 $xfer_scan_in
set_output_delay {*}$xfer_outside -max [expr {0.40 * $xfer_period}] $xfer_scan_out
set_output_delay {*}$xfer_outside -min 0 $xfer_scan_out
