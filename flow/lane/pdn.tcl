# Lane taps and power grid

source $::env(PROJECT_ROOT)/flow/lane/open.tcl
open_stage
set block [ord::get_db_block]

# Insert taps and endcaps, and cut the rows around the macros
lassign $::env(LANE_MACRO_HALO) halo_x halo_y
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo_x -halo_width_y $halo_y

# Connect every supply pin
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the lane grid: M1 and M2 rails, M5 straps that are also the supply pins
define_pdn_grid -name lane -voltage_domains CORE -pins M5
add_pdn_stripe -grid lane -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M5 -width $::env(LANE_STRAP_WIDTH) -spacing $::env(LANE_STRAP_SPACING) \
  -pitch $::env(LANE_STRAP_PITCH) -offset $::env(LANE_STRAP_OFFSET) -extend_to_boundary
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}

# Join the memories' M4 supply pins to the M5 straps that cross them
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram_256x64 fakeram7_256x32 fakeregfile_128x64} \
  -halo [list $halo_x $halo_y $halo_x $halo_y]
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

# Check the grid and every supply pin
check_supplies
foreach net {VDD VSS} {
  utl::teeStringBegin
  set status [catch {check_power_grid -net $net} message]
  set report [utl::teeStringEnd]
  if {$status || [regexp -line {^.*(WARNING|ERROR) PSM.*$} $report line]} {
    error "power grid $net: [expr {$status ? $message : $line}]"
  }
  puts "power grid $net connected"
}

save_stage
