# Top power grid

set build_dir $::env(TOP_BUILD)
read_db $build_dir/2_floorplan.odb
set block [ord::get_db_block]

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Find the pass-through tracks
# The M6 straps go between the pass-through bits, a VDD strap after every
# eighth bit and a VSS strap four bits later, so that every bit keeps its own
# straight M6 track.
set bit_pitch 0.576
set strap_width 0.288
set first_bit [[lindex [[$block findBTerm {xfer_in[0]}] getBPins] 0] getBBox]
set first_bit_y [ord::dbu_to_microns [expr {([$first_bit yMin] + [$first_bit yMax]) / 2}]]
set m6_pitch [expr {8 * $bit_pitch}]
set m6_offset [expr {fmod($first_bit_y + ($bit_pitch - $strap_width) / 2.0, $m6_pitch)}]
set m6_spacing [expr {4 * $bit_pitch - $strap_width}]
puts [format "M6 straps every %.3f um from %.3f um" $m6_pitch $m6_offset]

# Build the top grid
# Rails on M1 and M2 feed the top's cells, M5 straps stand in the strips and
# channels, and M6 and M7 straps cross the whole die. The supply pins are the
# M7 straps.
define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width $strap_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 9.456 -pitch 20.0 -offset 5.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Space the V6 cuts 78 nm apart: the default arrays put them 34 nm apart, which
# breaks the kit's via spacing rule.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}

# Join the lanes' M5 straps from the top's M6 straps
define_pdn_grid -name lanes -macro -cells dce_lane -voltage_domains CORE -halo {2 2 2 2}
add_pdn_connect -grid lanes -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/3_pdn.odb
