# Top libraries and corners

set platform_dir $::env(PLATFORM_DIR)
set lane_views $::env(LANE_VIEWS)

# Silence the kit's known Liberty warnings
source $platform_dir/liberty_suppressions.tcl

# Read technology, cells and the lane abstract
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $lane_views/dce_lane.lef

# Read timing at the slow and fast corners
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt {LVT RVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
      read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt $tag]
    }
  }
  read_liberty -corner $corner $lane_views/dce_lane_$corner.lib
}

