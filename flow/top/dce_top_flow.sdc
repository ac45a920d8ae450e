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

# Hold every net the repairs build to 16 loads
# On the routed top A (RTL of R45, flow of 44aaea8) extraction raised the
# resistance from each driver to its farthest load above the global-route
# estimate by a median factor of 1.02 on nets of one load, 1.12 on 2 to 8,
# 1.19 on 9 to 16, 1.32 on 17 to 32 and 1.68 on nets of more than 32 loads
# (nets of over 300 ohm on that path, scripts/wire_path_ratio.py), since the
# detailed route threads a long net past many pins where the estimate joins
# them in a tree. The worst path ran through a chain of three select buffers
# of 52, 86 and 66 loads, whose wire delays grew from 52 and 37 ps to 88 and
# 81 ps, and missed by 40.3 ps at SS after +61.5 ps at global route. The limit
# binds only the repairs in the flow: sign-off reads the functional
# constraints without it.
set_max_fanout 16 [current_design]
