Top E: a clock spine for the output skid, and M2 and M3 held back in global route
===============================================================================

Machine of this record: a new one (the build folder was lost again). The
lane was rebuilt from the committed files by ``make lane-gds
lane-final-views`` (6 threads): its detailed route took 2,046 s, with
10,643 markers after the first iteration as on the machine before (the
route repeats marker for marker at 6 threads), and its final stage read
setup +32.9 ps at SS and hold +3.8 ps at FF, the signed-off lane's figures.
Its views were copied to ``flow/top/lane_views`` (commit 050441e), which the
top now reads, so that a later rebuild of the top need not wait for the
lane's.

Study: where the skid's clock is late
-------------------------------------

Flow C's tree ended at a flat core_clk insertion of 584.9 ps at SS after
the trees, set by the output skid's upper clock gate copies, against a
balance target of about 536 ps (the lanes' pins plus the lane tree's mean).
To read the cause while the lane was routed, a study top was built to its
tree on the placed lane's views (``build_s``, 7 threads; its geometry is the
same, its lane timing is not) and the path to the latest register was read
(``report_checks -format full_clock_expanded``). Clock of
``u_output.u_skid.entry0_q[503]`` (571.3 ps at SS on that build), capture
side:

.. code-block:: text

   clkbuf_core_trunk_2/Y       1040.9   (272, 139)
   clkbuf_core_strip_east_1..4 1202.2   along the channel to (540, 172);
                                        the last one drives 14 branch wires,
                                        39 to 48 fF, 80 to 99 ps of slew next
   clkbuf_core_gate_56_1/A     1230.2   (546, 235): 28 ps of wire
   clkbuf_core_gate_56_2/Y     1300.0   (546, 304)
   u_icg_copy_3/CLK            1300.2   then three subtree levels, 94 ps

So the skid's upper gates took the strip's tap at the channel, with its
heavy fan-out, and then a second repeated wire of two stages up the strip:
about one stage and 20 ps of slew more than their distance from the trunk
needs.

Fix: the east strip's spine
---------------------------

``flow/top/cts.tcl`` (flow E) adds one repeated wire from the east strip
feed's first repeater along the channel and up the strip to the middle of
the clock gates that stand more than 60 um north of the channel's middle
(``clock_route``: repeaters evenly spaced along a polyline). Gates within
3 um of each other (the two entries' copies of a row group) share one feed
buffer from the spine's end, and the balancer gives a shared entry the
stages that the earliest of its branches needs, once. The strip's tap keeps
the other branches (8 instead of 14).

On the study build the latest skid gate went from 566.7 ps to 540.2 ps
(mean at SS), the flat insertion from 571.3 ps to 561.3 ps and the skew
from 58.4 ps to 47.1 ps after the trees; the latest register was then
``u_issue.row_data`` behind ``u_issue.u_row_gate.u_icg_copy_4`` (column 1).
A first version, which fed every east strip branch more than 20 um north
from the spine repeater nearest to it, gave one of the two upper gates
570.1 ps (a heavier fan-out at one repeater, and one stage more for the
other): it was replaced by the version above.

Study: global route with M2 and M3 held back
--------------------------------------------

The top's detailed route is most of a top build (three hours on 14 threads
on the machine before, 23,423, 5,346 and 3,509 markers in its first three
iterations on top A). ``global_route`` alone on the study build's tree
database (``pin_access``, then a route with its congestion report, 4
threads; no hold buffers yet) with three sets of capacity adjustments:

.. list-table::
   :header-rows: 1

   * - Adjustment
     - M2 demand
     - M3 demand
     - M4 demand
     - Overflow
   * - 0.15 on M2 to M7, M6 0.0 (flow C)
     - 292,068 (22.5%)
     - 225,000 (14.0%)
     - 348,820 (27.8%)
     - 0 after 2 extra iterations
   * - as C, M2 0.40, M3 0.30 (flow E)
     - 230,655 (25.9%)
     - 218,276 (16.1%)
     - 372,589 (29.7%)
     - 0 after 4 extra iterations
   * - as C, M2 0.55, M3 0.40
     - 180,341 (28.6%)
     - 210,321 (18.6%)
     - 392,633 (31.3%)
     - 0 after 9 extra iterations

Flow E takes the middle set (``flow/top/routing_layers.tcl``, read by both
global-route stages), which moves about a fifth of M2's demand to M4 and M6
and leaves the router the room to converge.

Flows D and E side by side
--------------------------

Flow D is flow C (commit 050441e, the current flow on the committed lane
views); flow E is flow D with both changes above (``2026-12-26_flow_e.patch`` in this folder, on commit 050441e).
Both were built from synthesis on 7 threads each, beside the lane's sign-off
run (1 job) and a CI run (3 cores).

.. list-table::
   :header-rows: 1

   * - Point
     - Flow D
     - Flow E
   * - After the trees: flat insertion, skew at SS
     - 584.9 ps, 67.2 ps
     - 573.3 ps, 62.5 ps (top registers' latest 561.4 ps; the lanes' latest
       registers set the insertion)
   * - After the trees: flat insertion, skew at FF
     - 395.2 ps, 68.1 ps
     - 385.8 ps, 58.7 ps
   * - Tree repair: setup at SS, hold at FF, hold buffers
     - +7.6 ps, -7.6 ps, 8,015
     - -1.5 ps, +9.1 ps, 8,410
   * - End of the global-route stages: setup at SS, hold at FF
     - +32.7 ps, +13.0 ps
     - +34.5 ps, +13.7 ps
   * - End of the global-route stages: flat insertion, skew at SS
     - 583.1 ps, 83.7 ps
     - 585.6 ps, 97.7 ps
   * - End of the global-route stages: flat insertion, skew at FF
     - 394.4 ps, 80.1 ps
     - 396.8 ps, 81.3 ps
   * - Global route overflow (extra iterations in the first route)
     - 0 (3)
     - 0 (4)
   * - Stage times (place, scan, cts, cts_repair, shift, global route, repair on the routes from scratch, fill)
     - 197, 60, 69, 293, 62, about 1,020, 468, 39 s
     - 210, 46, 74, 302, 57, about 1,190, 400, 41 s

Flow D repeated flow C's figures of the machine before at every point, to
the tenth of a picosecond (C: +32.7 ps, +13.0 ps, 583.1 ps and 83.7 ps).

The spine did what it was for after the trees (the top registers' latest
561.4 ps against 584.9 ps), but at the end of the global-route stages both
flows read about the same flat insertion, and flow E a wider skew. With
global-route parasitics the insertion of both is set by the lanes, not by a
top register: the lanes' clock pins spread from 327.4 ps (lanes 3 and 7) to
356.2 ps (lanes 1 and 5) on flow D, and the latest pin plus the lane's
latest register (226.9 ps at SS from the lane's views) gives the 583.1 ps.
After the trees the pins had read 342.1 to 345.2 ps with placement
parasitics. The west half of the tree is the slow one
(``build/top/7_2_fill.odb``, guides of the tree's nets): ``clknet_core_west_1``
runs 54 um of M5 besides its 70 um of M6 between buffers 66 um apart on the
channel's middle line, where ``clknet_core_east_1`` needs 10 um of M5 for the
same distance, and ``clknet_core_west_2`` carries the west strip's feed as a
third load. The clocks may use M5 to M7, so M6 is their only horizontal
layer, and along the channel it carries the collector's buses and a
pass-through bit every ninth track: the router took the west wires round by
M5. Flow E's top registers spread further at global route (487.8 ps to
581.4 ps; latest ``u_issue.row_data`` in the west): with less of M2 and M3 to
the router, the clock wires' ends took longer ways as well.

Flow E is therefore not taken; its database stays in its own build folder
(``build_e``) for a later detailed-route time trial of the layer
adjustments. Flow D (the current flow) was routed.

Flow D: detailed route
----------------------

``make build/top/7_3_route.odb`` (14 threads, alone but for one sign-off job
of the lane) ended with **0 markers** in 4,940 s. Markers after each
iteration: 24,220, 4,909, 3,403, 128, 52, 23, 23, 0. The first iteration took
26 minutes (about 58 on the machine before, with the same 24,220 markers).
Its markers by layer:

.. code-block:: text

   Viol/Layer     M1     M2   V2     M3   V3     M4   V4    M5   V5     M6  V6   M7
   CutSpcTbl       0      0    0      0  279      0  304     0  813      0  41    0
   EOL             0    747    0    275    0    292    0   122    0     76   0   13
   Metal Spacing   0    558    0   1372    0    636    0   254    0    513   0   20
   Recheck        18   2366    0   1420    0    490    0   341    0    170   0    3
   Short           0   2183   77    617    8    785   69   236   82   1782  12    8
   eolKeepOut      0   3798    0    954    0   1302    0   578    0    561   0   45

M2 holds 9,652 of them, beside the cells' pins in the channels and strips,
and M6 3,102 (1,782 shorts), the only horizontal layer over the lanes.

Flow D: routed and extracted
----------------------------

The repair stage on the routed database (``flow/top/eco.tcl``, 14 threads)
extracts the routed top and times it with the flow's constraints before it
repairs anything:

.. code-block:: text

   slow  core_clk top registers: mean  557.6  earliest  507.7  latest  599.4  skew  91.7 ps
   slow  core_clk lane pins:  361.2 to  381.3 ps, lane registers  535.9 to  608.2 ps
   slow  core_clk flat: insertion  608.2 ps  skew 100.5 ps
   fast  core_clk flat: insertion  409.5 ps  skew  85.6 ps
   slow  setup WNS    -5.6 ps  TNS     -21.3 ps  hold WNS    10.3 ps
   fast  setup WNS   212.1 ps  TNS       0.0 ps  hold WNS    -1.6 ps  TNS  -2.6 ps

Extraction moved every lane pin about 25 to 34 ps later than global route
had put it, and the west half stayed about 20 ps behind the east: the flat
insertion misses the specification's 595 ps by 13.2 ps, and the skew sits at
its 100 ps limit. The stage then buffered 52 nets with a pin within 10% of
the slew limit at their drivers, resized 2 cells for setup and added 4 hold
buffers (58 cells new, moved or resized, 121 nets unrouted), and routed
again. Its route reworked the whole die (3,214 markers after its first
iteration, then 640, 618 and 9) and, after 80 minutes, stopped in its fourth
guide-tile iteration on DRT-1231 at ``u_collect4.u_hop.entry1_q[436]/D``, a
pin that the repair had not touched. The stage's retry unrouted the 142 nets
around that pin as planned and routed again, but that route too started
over the whole die (560 markers at 40% of its first iteration after 11
minutes). It was stopped there, since it would have taken the rest of the
session; the repair stage is still not seen to end on a routed top.

The worst setup path at that point ran from ``u_collect4.u_hop.read_q`` (the
last collector stage's read pointer, which selects its 516-bit output) to
``u_output.u_hop.entry1_q[146]``: -5.6 ps at SS, the select-net class whose
extracted wire delay exceeds the estimate most (R49). The route took 38.3 ps
of setup and 14.6 ps of hold from the end of the global-route stages, where
the repair's margins are 35 ps and 15 ps.

The final stage was then run on the routed database as it stood, without the
repair (``7_3_route.odb`` copied to ``7_4_eco.odb``, ``make -o
build/top/7_4_eco.odb build/top/8_final.odb build/top/8_final.gds``), and the
full ``signoff run`` on that.
