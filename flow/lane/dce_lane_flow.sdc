# Lane constraints for placement and repair

# Read the functional constraints, then free scan_en and test_mode, so that the
# shift paths (register to scan input) get hold repair at core_clk.
source $::env(PROJECT_ROOT)/flow/sdc/dce_lane_func.sdc
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
