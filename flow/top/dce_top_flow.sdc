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
