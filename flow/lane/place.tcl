# Lane timing repair and detailed placement

source $::env(PROJECT_ROOT)/flow/lane/open.tcl
open_stage
estimate_parasitics -placement

# Repair slew, capacitance and fanout, then setup at the slow corner
repair_design
estimate_parasitics -placement
report_worst_slack -max -digits 1
repair_timing -setup -setup_margin $::env(LANE_SETUP_MARGIN)

# Legalise
detailed_placement
optimize_mirroring
utl::teeStringBegin
check_placement -verbose
set report [utl::teeStringEnd]
if {[regexp -line {^.*(ERROR|violation).*$} $report line]} {
  error "placement: $line"
}

check_macros
check_supplies
check_constraints
save_stage
