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
set m6_width 0.288
set first_bit [[lindex [[$block findBTerm {xfer_in[0]}] getBPins] 0] getBBox]
set first_bit_y [ord::dbu_to_microns [expr {([$first_bit yMin] + [$first_bit yMax]) / 2}]]
set m6_pitch [expr {8 * $bit_pitch}]
# Measure the offset to the strap centre from the core's lower edge, which is
# how pdngen places a strap. A strap centred between two bits keeps 128 nm to
# each bit track.
set core_y [lindex [ord::get_core_area] 1]
set m6_offset [expr {fmod($first_bit_y + $bit_pitch / 2.0 - $core_y, $m6_pitch)}]
set m6_spacing [expr {4 * $bit_pitch - $m6_width}]
puts [format "M6 straps every %.3f um from %.3f um" $m6_pitch $m6_offset]

# Size the straps
# See the Top power grid document for the derivation. M6 stays at 0.288 um,
# because the next width in the kit's table leaves 64 nm to the bit tracks
# where 72 nm is needed. M7 is the widest width in the table, and its pitch
# sets the M6 span between feeds, which limits the static drop at SS.
set m7_width 0.544
set m7_pitch 5.12
set m7_offset 2.576
set m7_spacing [expr {$m7_pitch / 2.0 - $m7_width}]

# Keep the edges clear
# Block M3 to M7 along the west and east edges while the grid is built, so
# that no strap or via stack comes within 1.5 um of the edge pins. Remove the
# blockages right after pdngen, since the router needs that room to reach the
# pins.
set edge_keepout 1.5
set die [ord::get_die_area]
set die_width [lindex $die 2]
set die_height [lindex $die 3]
set edge_blockages {}
foreach layer {M3 M4 M5 M6 M7} {
  lappend edge_blockages [create_obstruction -layer $layer -region [list 0 0 $edge_keepout $die_height]]
  lappend edge_blockages [create_obstruction -layer $layer -region [list [expr {$die_width - $edge_keepout}] 0 $die_width $die_height]]
}

# Build the top grid
# Rails on M1 and M2 feed the top's cells, M5 straps stand in the strips and
# channels, and M6 and M7 straps cross the whole die. The supply pins are the
# M7 straps.
define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 3.6
add_pdn_stripe -grid top -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset -snap_to_grid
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

# Remove the edge blockages
foreach blockage $edge_blockages { odb::dbObstruction_destroy $blockage }

check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/3_pdn.odb
