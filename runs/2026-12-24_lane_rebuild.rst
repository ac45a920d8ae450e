Lane rebuild on the corrected assertions
========================================

The lane's assertions now wait for the first reset (commit a8a04c7), because
every top gate-level run stopped at time 0 on the drain's ``in_flight_bound``
assertion. With the corrected lane RTL, all 24 gate-level runs of the routed
top of 2026-12-24 pass (``signoff run --only gatesim``; the only miss was the
pending row that no longer fails).

Synthesis
---------

Assertions are not synthesized, yet the netlist changed. Synthesis of the old
RTL in a scratch folder gave the cached netlist byte for byte; the new RTL
gave 27,195 cells against 27,496, with another mapping of the same logic. A
first version of the guard (a register set at reset) gave 27,381. The lane
was therefore rebuilt from synthesis (``make lane-gds lane-final-views`` in a
build folder of its own, 6 threads).

Repair on the routed database
-----------------------------

The detailed route of the repair stopped three times on the same pin::

    [ERROR DRT-1231] Pin cfg_seq_base_q\[1\]$_DFF_P_/SE does not have access point

The register was not changed by the repair. Its scan enable net was. Neither
refilling before the route, nor locking the unchanged cells with a site of
padding around the new ones, nor rerouting the nets of every cell within
1.5 um of the changed nets (897 nets) gave the router an access point. The
stage now catches the error, moves the named cell two sites aside into room
freed from fill, routes its nets globally again and repeats the route::

    moved cfg_seq_base_q\[1\]$_DFF_P_ from (27.702 18.36) to (27.81 18.36)
    router markers: 0

That run left two pins over the 320 ps slew limit once extracted
(``place2519/A`` 332.1 ps, ``_52803_/Y`` 324.0 ps), on slot address nets
that had been just under the limit before the neighbours' nets were
rerouted. A full ``signoff run`` of that lane failed only in electrical
(SIGNOFF FAIL, every other check passing). The stage then lost the
neighbour rerouting, and a second run listed every pin within 5% of the
limit through a design limit of 304 ps during the report. That limit also
reached the tie nets of the memories' write masks, which Liberty leaves
without a limit, and the buffer put on one of them left 64 mask pins of
``g_dict_way[3]`` at 5,969 ps once extracted (its route ended with 0
markers after 37 minutes). The design limit was taken out again, and the
run's lane was stopped before its final stage. The two slot address pins
are still open: the next run of the stage buffers the violators only,
without the neighbour reroute that pushed them over.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (6 threads)
   * - Global placement and placement
     - 285 s
   * - Tree and its repair
     - 108 s
   * - Global route, fill, detailed route
     - 410 s, 35 s, 1,951 s (0 markers)
   * - Repair on the routed database (with the reroute of 897 neighbour nets)
     - 2,228 s

Repair runs after that (later the same day)
-------------------------------------------

Each run below started the repair stage from the same routed lane
(``5_3_route.odb``). In runs 1 and 3 to 8 the first detailed route stopped
on the same pin without access (DRT-1231 on ``cfg_seq_base_q[1]``'s scan
enable); run 2's log was overwritten, and its 37 minutes fit the same course.
The stage moved that register two sites aside, and the route that followed
reworked the whole lane (10,550, 1,416, 902 violations in its first
optimisation iterations in each run whose log shows them). Its end differed:

.. list-table::
   :header-rows: 1

   * - Run
     - Pins listed for a buffer
     - Fill and neighbours
     - Outcome
   * - 1 (15:46)
     - 3 over 320 ps
     - all fill removed, refilled with fillers; 897 neighbour nets rerouted
     - 0 markers; sign-off: 2 pins at 324.0 and 332.1 ps (FAIL, electrical)
   * - 2 (16:38)
     - 5% under the limit, tie nets included
     - as 1, no neighbour nets
     - 0 markers; tie nets broken (5,969 ps); stopped
   * - 3
     - 10% under, tie nets left out (4 nets, one of them a scan enable net)
     - as 2
     - 1 M2 spacing marker between ``net2954`` (write data of three page
       buffers) and ``u_page_odd0``'s edge, 13 nm apart; the same marker
       after rerouting that net in three rounds; stopped
   * - 4
     - as 3
     - fill removed only within 3 um of the new cells
     - two new buffers found no room (DPL-0036)
   * - 5 and 6
     - as 3
     - fill removed within 10 um (30 um where needed); refilled everywhere,
       then only there
     - the same DRT-1231; stopped, since the route that follows is the same
   * - 7
     - as 3
     - as 1, with 914 neighbour nets
     - the same DRT-1231 and the same route sequence; stopped
   * - 8
     - 5% under, tie nets left out (3 nets)
     - as 2
     - the same DRT-1231; stopped

The access failure does not come from the listed nets or from the
neighbours' wires. ``pin_access`` on the routed lane as it stands, with the
fill and decaps of its fill stage, found an access point for every cell pin
(``#stdCellPinNoAp = 0``, 13 minutes on one thread). A ninth run that kept the
lane's fill but for the room around the new cells, and refilled that room
with the fill stage's own list (decaps included), stopped on the same pin, and
so did a tenth that held every scan enable net out of ``repair_design`` and
rerouted only the six nets of its three buffers. Those buffers stand at
y = 137 to 143 um, and the register at (27.7, 18.4) um on scan enable net
``net3679``, which neither run touched. So the incremental route fails on
that pin whatever the change, on a net it was not asked to reroute. The move and full reroute that follow the failure end clean or with
one marker depending on small differences in the netlist. The lane on the
current RTL is therefore not signed off. An eleventh run unrouted the
register's nets after the failure instead of moving it; the route that
followed again assigned tracks to all 154,363 vertical and 112,714 horizontal
guide wires, as every repair route of these runs did from its first attempt,
and it was stopped before it ended. Every repair route
thus works on the whole lane rather than on the changed nets, which is the
next thing to find out.

Slew repaired before the route (2026-12-25)
-------------------------------------------

The repair on the routed database is no longer asked to add cells. The
global-route estimate was compared with the extraction of the routed lane
(``5_3_route.odb`` against ``5_4_eco_before.spef``): over 1,377 pins above
150 ps the extracted slew was 0.83 to 1.43 times the estimate (median 1.05,
95th percentile 1.21; the scan enable nets highest), and sign-off's own
extraction had read 3 to 6% above the flow's on the two pins that failed. The
global-route stage now repairs slew with a 35% margin (208 ps), and the
repair stage keeps a lane that lists no pin within 5% of the limit as it was
routed (commit 85c171b).

.. list-table::
   :header-rows: 1

   * - Step
     - What the log says
     - Follow-up
   * - Global route, 35% margin
     - 66 slew violations at 208 ps, 102 buffers in 64 nets; legalization
       stopped on one BUFx16f put between two page buffers (DPL-0036), whose
       nearest free site was 36 um south
     - legalizer reach raised to 200 rows; then overflow 0, setup at SS
       -152.2 ps with global-route parasitics (-123.1 ps before the stage's
       repair; +10.8 ps with placement parasitics after the tree), hold at
       FF +6.3 ps
   * - Detailed route (seeds 1 and 2, 6 threads each)
     - 10,174 violations after the first pass, 1 from the eighth iteration
       to the end in both: an M4 to M5 via 84 nm outside ``u_page_odd0``'s
       pin edge, whose M4 enclosure lay 61 nm from the memory's obstruction
       (net ``_20257_``)
     - a run with cut blockages on V2 to V4 from 120 to 24 nm outside every
       memory edge stood at 65 markers (cuts at the memories' pin access)
       after ten iterations and was stopped
   * - Marker net routed again (route stage, round 1)
     - the net's wire destroyed and routed globally again; the detailed
       route that followed ended with 0 markers after about 20 minutes
     - kept in the route stage (commit e6c2713)
   * - Repair on the routed database
     - ``pins within 5% of the slew limit: 0 nets to buffer``; the lane is
       kept as routed (49 s)
     - final database, GDS and hand-off views written

The route stage's database in the build folder is the seed-1 run followed by
a scratch run of the stage's marker round on its result (the same commands as
``route.tcl`` of commit e6c2713, which keeps seed 1); the stage's stamp was
renewed rather than the 33-minute route run a third time.

Sign-off of that lane, and a second repair round
------------------------------------------------

A full ``signoff run signoff/dce_lane.toml`` of the lane above (commit
e6c2713, 4 jobs) passed electrical (no slew miss) and routing (no marker) and
failed only slack and record (the figures moved from ``runs/signoff.csv``)::

    fail setup/func/SS: -0.12454 ns (at least 0), g_dict_way[3].u_dict_way.u_macro/rdata_out[63] to u_dict_count.u_macro/wmask_in[57]; 97 of 13751 endpoints miss, by 8.298 ns in all

The global-route stage's repair had ended at +10.9 ps (its own figure); the
legalisation after it moved four cells over 5 um, among them ``_28956_``
(AND5x2, upsized by the repair) 10.7 um east across dictionary way 3's
register file, the only cell on the failing paths that moved. The stage's
timing after it read -152.2 ps. The stage now repeats the repair on the legal
placement while legalisation moves a cell over 5 um (commit 895ad1a): round 1
moved ``_28956_`` and three clones of it by about 10.5 um, round 2 moved none,
and the stage ended at -8.6 ps at SS with global-route parasitics, hold
+10.0 ps at FF. The AND5x2 still stands across the register file.

The memories' pin edges and the M5 straps
-----------------------------------------

The route of commit 895ad1a ended its first pass with 4 markers, all beside
``u_page_odd0``'s pin edge (x = 54.432 um): the via of ``_20257_`` as before,
and ``_20236_`` at 127.25 um against the memory and a VDD shape. Three marker
rounds rerouting both nets left 4 markers each. The lane's M5 straps
(offset 2.16 um, pitch 4.32 um) put a VSS and VDD pair at 53.94 to 54.25 um,
0.18 um west of that edge, and another pair as close to ``u_page_odd1``'s
(101.952 um); the three M5 tracks between the pair and the edge are the only
vertical way down there, and vias on them reach the memory's obstruction.
The offset is now 0.54 um, which keeps every pair at least 0.75 um from each
memory's pin edge (1.8 um at both odd page buffers), and the lane is rebuilt
from its floorplan (the pin slots along the south edge follow the straps).

The rebuild with the straps moved (commit 1a70c8f, stopped)
-----------------------------------------------------------

The lane was rebuilt from its floorplan in a build folder of its own
(synthesis reused, 6 threads). Global route: overflow 0, no cell moved over
5 um by legalisation, setup +19.6 ps at SS and hold +9.8 ps at FF with
global-route parasitics. The detailed route's first pass went 10,646, 1,470,
1,046, 31, 9 and held 4 markers for 16 iterations, then 1 to its end: no
marker beside the odd page buffers any more, but one short where net
``net6704``'s M4 wire enters ``u_page_even1``'s obstruction by 24 nm at the
memory's pin edge (x = 87.973 um, y = 142.08 um). The route stage's marker
round 1 on that net ended with 2 markers (the same short twice); round 2 was
running at the session's stop. The lane on the current RTL is therefore still
not routed clean, and its pin access at the page buffers' pin edges is the
open cause.
