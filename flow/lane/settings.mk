# Lane settings shared by synthesis and the layout stages

LANE_MACROS = fakeram_256x64 fakeram7_256x32 fakeregfile_128x64

# Vt flavours, the first one for flops and clock buffers
LANE_VT = LVT RVT SLVT

# Cells kept out of synthesis and repair
# DFFHQx4 has no scan twin, so every flop must map to DFFHQN*.
LANE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Floorplan
# Macros are ordered by instance name. The row along the north edge takes the
# slot pair and the two page pairs from west to east across the full width,
# and the register files fill the west column from the top, then the east
# one. Macros that match no pattern follow in name order.
LANE_ROW_ORDER = *slot0* *slot1* *page_even0* *page_odd0* *page_even1* *page_odd1*
LANE_COLUMN_ORDER = *dict_way*0* *dict_way*1* *dict_way*2* *dict_way*3* *dict_count*
LANE_UTILIZATION = 0.53
LANE_MACRO_HALO = 0.864 0.54
# Pair channels west to east (slot pair, page pairs): a vertical track on M3
# or M5 at the router's adjustment of 0.25 for each net on the pins that face
# the channel, the halos, and a strip for hold buffers
LANE_PAIR_CHANNEL = 6.48,13.824,13.824
LANE_REGFILE_CHANNEL = 14.904

# Power grid (M5 straps, which are also the supply pins)
# The offset keeps every strap pair at least 0.75 um from each memory's pin
# edge. At 2.16 um a pair stood 0.18 um west of both odd page buffers' pin
# edges, so vertical routes on M5 took the three tracks next to the edge, and
# their M4 to M5 vias came within 61 nm of the memory's obstruction: every
# route of the lane since the slew margin ended with one to four such
# markers beside u_page_odd0, and rerouting those nets did not clear them.
LANE_STRAP_WIDTH = 0.12
LANE_STRAP_SPACING = 0.072
LANE_STRAP_PITCH = 4.32
LANE_STRAP_OFFSET = 0.54

# Placement and repair
LANE_PLACE_DENSITY = 0.62
LANE_SETUP_MARGIN = 10
