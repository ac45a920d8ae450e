# Top placement

source [file join [file dirname [info script]] libraries.tcl]
set build_dir $::env(TOP_BUILD)
read_db $build_dir/3_pdn.odb
read_sdc $::env(PROJECT_ROOT)/flow/top/dce_top_flow.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(PROJECT_ROOT)/flow/top/wire_rc.tcl
set_dont_use $::env(TOP_DONT_USE)

# Keep the output skid buffer in the north-east corner
# Its registers stand between the collector's last stage and the output pins.
# The pins are on the east edge, north half, and move to the east half of the
# north edge in the ECO revision, so the corner serves both. The region takes
# the east strip from the middle of the central channel up to the lane row's
# top third. It holds for global placement only: the detailed placer keeps
# every other cell out of a region, which left 466 cells without a place.
set block [ord::get_db_block]
set core [$block getCoreArea]
set east_lane [lindex [lsort -integer -decreasing [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? [[$inst getBBox] xMax] : [continue]}
}]] 0]
set channel_middle [expr {([$core yMin] + [$core yMax]) / 2}]
set region [odb::dbRegion_create $block output_corner]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {$east_lane + [ord::microns_to_dbu 1.0]}] $channel_middle [$core xMax] \
  [expr {$channel_middle + [ord::microns_to_dbu 110.0]}]
set group [odb::dbGroup_create $region output_corner]
set members {}
foreach inst [$block getInsts] {
  if {[string match u_output.* [$inst getName]]} {
    $group addInst $inst
    lappend members [$inst getName]
  }
}
puts "output skid: [llength $members] cells in the north-east corner"

# Spread the skid's cells two sites apart on each side
# Packed at the placement density, the skid's registers and multiplexers left
# too few tracks where the collector's bus enters the east strip: global
# routing overflowed there (530 after two extra iterations, every one of them
# within 30 um of the central channel's east end; 334 with the padding). A
# region along the output pins instead, 50 um further north, drew the bus up
# the strip and over the east lane column and overflowed by 18,147, and one
# from the north lane row's south edge up by 8,669: the skid stays where the
# bus leaves the channel.
set_placement_padding -instances [get_cells $members] -left 2 -right 2

# Place globally, timing driven
# The lanes and the pass-through registers are fixed, so the rest gathers in
# the central channel, the strips and the channels.
global_placement -density 0.60 -timing_driven -pad_left 1 -pad_right 1
estimate_parasitics -placement
odb::dbGroup_destroy $group
odb::dbRegion_destroy $region

# Buffer the ports, give every tied pin its own tie cell, and repair slew,
# capacitance and fanout
# Free scan_en and test_mode meanwhile: the resizer leaves a net under case
# analysis alone, yet both cross the die to every lane and clock gate. Then
# hold them again as the functional constraints do.
unset_case_analysis [get_ports {scan_en test_mode}]
buffer_ports
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_L/H
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Repair setup at the slow and fast corners
# The margins here and above cover what legalization takes back.
repair_timing -setup -skip_pin_swap -setup_margin 25

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

write_db $build_dir/4_place.odb
