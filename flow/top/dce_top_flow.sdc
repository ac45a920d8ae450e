# Top constraints for placement and repair

# Read the functional constraints. The flow copies this file away from the
# project, so the path comes from the environment.
source $::env(PROJECT_ROOT)/flow/sdc/dce_top_func.sdc

# Model the lanes' own clock trees before the top's tree is built
# The lane's Liberty times its ports from its clock pin, and the top's tree will
# reach the lane pins this much earlier than the top's registers, balanced to
# the lane's tree budget of 250 ps. Without it, ideal clocks put a whole lane
# tree into every lane output path and none into the lane inputs. Views written
# from the lane before its own tree carry the same 250 ps as ideal latency, so
# the two cancel. Signoff reads the functional SDC with the built tree instead.
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
  set_clock_latency -250 [get_pins u_lane*/core_clk]
}

# Time the stream ports with the ECO revision's budgets
# The ECO revision gives s_axis_* and m_axis_* 455 ps outside and may only
# resize and buffer, so placement and repair meet the larger budget in the base
# already. Sign-off reads the specification's 364 ps from the functional SDC.
set_input_delay {*}$core_outside -max 455 $ingest_inputs
set_output_delay {*}$core_outside -max 455 [get_ports s_axis_tready]
set_output_delay {*}$core_outside -max 455 $output_beats
set_input_delay {*}$core_outside -max 455 [get_ports m_axis_tready]
