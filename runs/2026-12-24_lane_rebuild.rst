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
