--- a/flow/sdc/dce_top_func.sdc
+++ b/flow/sdc/dce_top_func.sdc
@@ -38,17 +38,19 @@
 set xfer_outside [at_mean_arrival xfer_clk]
 
 # Ingest stream
+# The ECO revision gives both streams 455 ps outside, for the page
+# writer's longer wires north of the block.
 set ingest_inputs [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast s_axis_tuser}]
-set_input_delay {*}$core_outside -max 364 $ingest_inputs
+set_input_delay {*}$core_outside -max 455 $ingest_inputs
 set_input_delay {*}$core_outside -min 0 $ingest_inputs
-set_output_delay {*}$core_outside -max 364 [get_ports s_axis_tready]
+set_output_delay {*}$core_outside -max 455 [get_ports s_axis_tready]
 set_output_delay {*}$core_outside -min 0 [get_ports s_axis_tready]
 
 # Output stream
 set output_beats [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast m_axis_tid*}]
-set_output_delay {*}$core_outside -max 364 $output_beats
+set_output_delay {*}$core_outside -max 455 $output_beats
 set_output_delay {*}$core_outside -min 0 $output_beats
-set_input_delay {*}$core_outside -max 364 [get_ports m_axis_tready]
+set_input_delay {*}$core_outside -max 455 [get_ports m_axis_tready]
 set_input_delay {*}$core_outside -min 0 [get_ports m_axis_tready]
 
 # Reset and error flag
