Top build on the signed-off lane
================================

``make top-gds`` at commit e34822d (flow files as at e21d416), 12 threads
pinned, on the hand-off views of the lane of commit e21d416, which gave
SIGNOFF PASS (run record "Lane route: access to the memories' pin edges").
Every stage ran from synthesis, since the lane's views had changed.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - floorplan, grid
     - 9 s, 60 s
   * - placement
     - 152 s
   * - scan
     - 32 s
   * - clock trees
     - 45 s
   * - tree repair (slew, setup, hold)
     - 287 s
   * - shift-mode hold repair
     - 32 s
   * - global route with its repair
     - 734 s
   * - fill
     - 27 s

Clock trees
-----------

The planned ``core_clk`` tree served 8 lane pins, 48 clock gates (37 of them
copies) and 2,286 free registers. Flat figures over every register of top and
lanes, from the stage logs (``report_clock_tree``):

.. list-table::
   :header-rows: 1

   * - Point
     - Parasitics
     - SS insertion, skew
     - FF insertion, skew
     - ``xfer_clk`` skew SS
   * - After the trees
     - placement
     - 573.1 ps, 60.0 ps
     - 385.7 ps, 64.4 ps
     - 2.0 ps
   * - After the tree repair
     - placement
     - 569.1 ps, 57.2 ps
     - 382.9 ps, 61.2 ps
     - 3.1 ps
   * - Global route, before its repair
     - global route
     - 554.4 ps, 60.6 ps
     - 371.2 ps, 63.2 ps
     - 3.5 ps
   * - Global route, after its repair
     - global route
     - 592.7 ps, 84.2 ps
     - 405.3 ps, 85.5 ps
     - 13.5 ps

The tree repair inserted 4,777 hold buffers (9,413 on the first top and about
8,600 on the planned tree of 2026-12-24), the shift-mode repair 4 and the
global-route stage 76.

The global-route stage's repair raised the top registers' mean arrival at SS
from 512.9 ps to 543.6 ps and their spread from 46.7 ps to 82.2 ps, and the
``xfer_clk`` skew from 3.5 ps to 13.5 ps. A comparison of the databases before
(6_3_shift.odb) and after (7_1_grt.odb) the stage finds no clock buffer, clock
gate or register added, resized or moved. The repair added 123 buffers (76 of
them for hold) and resized or swapped in Vt 249 cells, all on data nets, and
legalisation moved about 1,075 data cells. In 7_1_grt.odb 827 of the 1,135
clock nets have guides longer than a gcell on M2 to M4, although clocks are
given M5 to M7.

A scratch session read 7_1_grt.odb and routed it again from scratch with the
stage's layer settings, changing nothing else:

.. code-block:: text

   == clock trees (as stored)
   slow  core_clk flat: insertion  592.7 ps  skew  84.2 ps
   fast  core_clk flat: insertion  405.3 ps  skew  85.5 ps
   == clock trees (routed again from scratch)
   slow  core_clk flat: insertion  565.4 ps  skew  67.1 ps
   fast  core_clk flat: insertion  379.3 ps  skew  63.5 ps

The incremental global routes after the repair therefore lengthened the clock
nets. The stage now routes every net again from scratch after its repair and
stops on any overflow (commit 8ad34b8). The detailed route of the first build was stopped
at 90% of its first iteration (20,452 markers, 14 minutes) and the top is
rebuilt from the global-route stage.

Timing
------

.. code-block:: text

   == timing after repair (placement parasitics, propagated clocks)
   slow  setup WNS     1.1 ps  TNS       0.0 ps  hold WNS    24.9 ps
   fast  setup WNS   203.3 ps  TNS       0.0 ps  hold WNS    11.5 ps
   == timing at global route, repaired
   slow  setup WNS    -4.4 ps  TNS     -51.2 ps  hold WNS    18.4 ps
   fast  setup WNS   160.8 ps  TNS       0.0 ps  hold WNS     5.2 ps

The worst setup path after the global-route stage runs from ``m_axis_tready``
to ``u_output.u_skid.out_data[491]``, with the ECO revision's 455 ps outside
that the flow's constraints apply. The base revision's sign-off reads 364 ps on
that port.

Global route: 1,036,709 um of wire, overflow 0 after extra iterations.

Rebuild from the global-route stage (commit 8ad34b8)
-----------------------------------------------------

The stage took 557 s. Its first global route and repair gave the same figures
as before. The route from scratch after the repair ended without overflow
(1,040,998 um of wire against 1,036,709 um before the repair), and the stage
reported:

.. code-block:: text

   slow  core_clk flat: insertion  565.4 ps  skew  67.1 ps
   slow  xfer_clk registers: mean  517.4  earliest  514.5  insertion  520.2  skew   5.7 ps
   fast  core_clk flat: insertion  379.3 ps  skew  63.5 ps
   == timing at global route, repaired
   slow  setup WNS     3.0 ps  TNS       0.0 ps  hold WNS    14.7 ps  TNS       0.0 ps
   fast  setup WNS   167.2 ps  TNS       0.0 ps  hold WNS     1.2 ps  TNS       0.0 ps

The worst setup path is still ``m_axis_tready`` to the output skid (455 ps
outside). Flat insertion and skew at SS are within the closure aim of 575 ps
and 80 ps before the detailed route. Hold at FF keeps only 1.2 ps, so the
repair on the routed database is expected to add hold buffers.

Detailed route
--------------

The route stage of the rebuild started at 09:06 (12 threads). Markers at the
end of each iteration:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Markers
     - Ended
   * - 0
     - 26,922
     - about 09:38
   * - 1
     - 5,930
     - about 10:10
   * - 2
     - 4,092
     - about 10:18

The rerun of the same stage (session of 2026-12-25 afternoon, started 10:55,
same database and 12 threads) repeated these counts exactly, and went on:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Kind
     - Markers
   * - 3
     - optimization
     - 376
   * - 4
     - optimization
     - 41
   * - 5 to 7
     - guides tiles
     - 15, 14, 14
   * - 8
     - stubborn tiles
     - 0

The route stage took 5,975 s (99.6 minutes), peak memory 20.4 GB. The
14 markers of iterations 5 to 7 (report after iteration 5) lay at the west
edge (x 4 to 5 um), where the ingest and pass-through pins meet the M5 strap
pair 4.6 um from the edge and its via stacks to every row's rails, and beside
a strap pair in the central channel at (382.6, 179.2) among the collector's
registers and hold buffers; the stubborn-tiles pass cleared all of them. No
antenna violation; every supply pin connected.

Repair on the routed database (stage ``eco``)
---------------------------------------------

The stage extracted the routed top (OpenRCX) and timed it with the flow's
constraints, which give the streams the ECO revision's 455 ps outside:

.. code-block:: text

   slow  core_clk flat: insertion  597.8 ps  skew  89.9 ps
   slow  xfer_clk registers: mean  499.9  earliest  493.2  insertion  506.2  skew  13.0 ps
   fast  core_clk flat: insertion  393.3 ps  skew  75.9 ps
   == timing routed, before the repair (extracted parasitics)
   slow  setup WNS   -51.6 ps  TNS   -9193.3 ps  hold WNS    17.3 ps  TNS       0.0 ps
   fast  setup WNS   146.1 ps  TNS       0.0 ps  hold WNS    -5.7 ps  TNS     -17.6 ps

The route added 32.4 ps to the flat insertion at SS (565.4 ps at global
route) and 22.8 ps to the skew, and took 54.6 ps of setup at SS (+3.0 ps at
global route). Hold at FF lost 6.9 ps.

Where the setup went: the endpoints within 150 ps of failing were listed at
SS from the global-route estimate (``7_1_grt.odb``, ``estimate_parasitics
-global_routing``) and from the extraction (``7_3_route.odb`` with
``7_4_eco_before.spef``), both with the flow's constraints
(``build/scratch/endpoint_slacks.tcl``, not committed). Over the 3,847
endpoints in both lists, extraction took a median 19.3 ps (10th to 90th
percentile -2.9 to 56.1 ps). The 544 endpoints that fail once extracted
had a median of +16.6 ps at global route and lost a median 32.3 ps (90th
percentile 66.2 ps, worst 114.4 ps). By start point:

.. list-table::
   :header-rows: 1

   * - Start point
     - Failing endpoints
     - Median loss (ps)
   * - ``u_output.u_skid.spill_valid_q``
     - 294
     - 41.2
   * - ``m_axis_tready`` (455 ps outside)
     - 213
     - 23.5
   * - ``u_lane*/out_valid``
     - 32
     - 31.5 to 46.6
   * - ``s_axis_tdata[*]`` (455 ps outside)
     - 4
     - 15.4
   * - ``u_ingest.main_q[*]``
     - 1
     - 35.8

The worst path, ``spill_valid_q`` to ``spill_q[65]``, arrives 81.5 ps later
once extracted (1,388.3 against 1,306.8 ps; clocks within 1 ps). 50 ps of it
is one net: the spill register's multiplexer (``_21317_``, AO222x2) stands at
(449.9, 185.5) um, at the east end of the central channel with the 76 other
multiplexers on its select net, while its register stands at its pin's row in
the east strip, at (544.6, 211.7) um; the BUFx2 in front of the register
reads 130.7 ps at global route and 181.1 ps extracted. The placement puts the
output skid's registers at their pins, and leaves its multiplexers to the
placer, which keeps them near the collector's bus.

The repair then sized 207 cells for setup (from -46.6 to -35.3 ps in its
own estimate, changed nets without wires), added 22 hold buffers and 231 slew
buffers (``scan_en`` and ``test_mode`` still under case analysis), and
changed 428 cells and 864 nets. Its detailed route reworked the whole die
(426,317 guides; 12,192 markers after iteration 0, 1,184 after iteration 1)
and stopped at the start of iteration 2, about 40 minutes in, on a pin
without access point (DRT-1231, ``u_collect4.u_hop.spill_q[320]/SI``). The
stage moved that register two sites aside and routed again in the same
session: 31,001 markers after iteration 0, then 7,896, 5,868, 1,428, 977 and
948 from iteration 5 on, each later iteration taking 5 s; it ended with 947
markers (541 metal spacing, 178 shorts, 123 end-of-line keep-out, 71 cut
spacing), spread over the east strip and the central channel. After the
repair, extracted:

.. code-block:: text

   slow  core_clk flat: insertion  597.5 ps  skew  98.0 ps
   fast  core_clk flat: insertion  393.8 ps  skew  83.6 ps
   == timing routed, after the repair (extracted parasitics)
   slow  setup WNS   -55.1 ps  TNS   -7404.2 ps  hold WNS    19.4 ps  TNS       0.0 ps
   fast  setup WNS   140.9 ps  TNS       0.0 ps  hold WNS     1.4 ps  TNS       0.0 ps

The stage took 8,800 s. It fixed hold, left setup no better and raised skew
by 8 ps through the rerouted clock nets, and its markers make the database
unfit for sign-off. ``make top-gds`` then wrote the final database and GDS
from it; that database was not signed off. The stage now routes nothing when
the repair changes nothing and stops on DRT-1231 instead of retrying (R42).

Sign-off of the routed top before its repair (``build/top_pre``)
-----------------------------------------------------------------

Since the repair stage's route takes as long as the first route, the routed
database ``7_3_route.odb`` was copied as ``7_4_eco.odb`` into a folder of its
own, taken through the final stage (2 minutes) and the GDS, and given a full
``signoff run`` (its own configuration file under the build folder, paths to
that folder; ``-j 3``, ``--out build/signoff/dce_top_pre``; not recorded).
It shows every check of this revision's routed top except what the repair
changes:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, placement, structure, grid, design, macros, equiv,
       crossings, parasitics, corners, power, lvs, routing, coverage, bench,
       rtl, exceptions, constrained, sdc, gatesim (24 of 24), mutants, drc
       (392 of 1,960 windows, 5,953 s at -j 3), levels, goals
     - pass (25 checks)
   * - record
     - fail: the run was not recorded, so its figures (hold -6.6 ps,
       24,775 cells after synthesis, 967,310 um of wire) differ from those of
       a5264bd in ``runs/signoff.csv``
   * - ir
     - static drop 1.57% (VDD) and 1.70% (VSS) at SS, within the 2.0% share
       (3.14% and 2.86% on the top of a5264bd); it failed only because
       ``signoff/pending`` still held the row for the old miss
   * - electrical
     - 662 pins over the 320 ps slew limit at SS, worst 1,368 ps at the
       output skid's clock gate test enables; 562 of them are scan enable and
       test enable pins (``SE``)
   * - clocks
     - clock slew 61.5 ps at TT against 60 ps at one pin,
       ``u_output.u_skid.spill_valid_q``
   * - slack
     - setup -51.6 ps at SS (409 endpoints with the specification's 364 ps
       on the streams; ``spill_valid_q`` to ``spill_q[65]``); hold -6.6 ps at
       FF (10 endpoints, ``u_issue.row_data`` scan inputs)

Cause of the slew misses: every repair after the placement reads the design
with ``scan_en`` and ``test_mode`` under case analysis, where the timer gives
their nets no slew, so the scan enable and clock gate test enable nets that
the tree's gate copies and the scan stitching extended were never repaired
on their routed lengths (the class of R18 and R33). The latest core_clk
registers, 584 to 598 ps at SS, all hang on one gated branch,
``u_issue.u_row_gate.u_icg_copy_4`` (101 registers over 580 ps).

Next-run study (``build/top_next``)
-----------------------------------

Fixes for the next top run, judged at global route in a folder of their own
while the repair stage's route ran (12 threads as pinned, on three cores):

1. Move each skid register's input multiplexer, with the buffers the
   timing-driven placement had put behind it, beside its register after
   global placement (all 1,032 moved). Failed: the spill multiplexer is an
   AO222 that merges the last collector hop's two data sources and the lane's
   own ``north_data`` bit, so each bit then sent three long nets up the east
   strip in place of one; the tree's repair found 803 long wires (207
   before) and inserted 2,633 buffers (1,512), and the global route had not
   removed its overflow after 13 extra iterations (one before), when it was
   stopped. The change was taken out.
2. Free ``scan_en`` and ``test_mode`` in the slew repairs of the tree's
   repair, the global-route stage and the routed-database stage, and repair
   slew at global route with 30% margin.
3. Global-route stage margins from the measured loss: setup 40 ps (was 10),
   hold 10 ps (was 5; FF hold lost 6.9 ps in the route).

In that first study the tree's repair found 992 slew violations and 803 long
wires (636 and 207 on ``build/top``) and inserted 2,633 buffers (1,512).

Items 2 and 3 ran together from the tree's repair (the placement, scan and
tree of ``build/top`` copied, since their inputs were unchanged; global-route
stage 2,053 s on three cores). Its tree-repair log was overwritten by the
next study before its figures were noted; in that next study, which repeats
the same repair on a new netlist, the tree's repair inserted 1,519 buffers in
758 nets (1,512 in 757 on ``build/top``), so freeing the enables changes
little at placement parasitics. The global-route stage's slew repair, with
the enables freed and a 30% margin, found 342 violations and inserted 585
buffers in 328 nets (6 and 12 on ``build/top``). The setup repair with a
40 ps margin ended at -20.4 ps in its own estimate, and after the route from
scratch:

.. code-block:: text

   slow  core_clk flat: insertion  557.0 ps  skew  63.7 ps
   fast  core_clk flat: insertion  372.7 ps  skew  66.0 ps
   == timing at global route, repaired
   slow  setup WNS   -18.4 ps  TNS     -80.0 ps  hold WNS    17.4 ps  TNS       0.0 ps
   fast  setup WNS   184.9 ps  TNS       0.0 ps  hold WNS     6.8 ps  TNS       0.0 ps

Worst setup: ``u_lane6`` to ``u_collect4.u_hop.out_data[305]``. The larger
margin made setup worse than the stage of commit 8ad34b8 (+3.0 ps), so the
setup margin went back to 10 ps; hold at FF kept 6.8 ps with the 10 ps hold
margin (1.2 ps before), and that margin stays, with the freed enables.

Cause of the skid's setup misses, from the RTL: the last collector stage
selects its beat by AND-OR of its grants, and every grant holds
``down_space``, the output skid's ``in_space = ~spill_valid_q``. So the
skid's own state runs through the collector's arbitration into the 516
selects of the beat multiplexers (the AO222 cells) and on to every skid
register. The beat is now selected by the picks, which do not hold
``down_space`` (R40); ``down_valid`` is still the grant. The lanes'
``out_valid`` paths to the collector keep their depth: the lane view gives
``out_valid`` 395 ps after the lane's clock pin at SS, about 190 ps of it the
lane's own tree.

Next-run study on the changed RTL (R40)
---------------------------------------

The collector's beat selection by picks (commit e9079b4), with the enables
freed in the slew repairs and the hold margin of 10 ps at global route, all
stages from synthesis in ``build/top_next`` (12 threads as pinned, on six
cores; place 145 s, tree's repair 363 s, global-route stage 1,985 s). The
tree's repair ended at +21.6 ps of setup at SS with placement parasitics
(+1.1 ps on ``build/top``), after 1,519 buffers in 758 nets and 5,010 hold
buffers. The global-route stage:

.. code-block:: text

   == timing at global route, before repair
   slow  setup WNS   -54.6 ps  TNS   -2238.5 ps  hold WNS    22.7 ps  TNS       0.0 ps
   fast  setup WNS   184.7 ps  TNS       0.0 ps  hold WNS    -5.4 ps  TNS      -5.5 ps
   (slew repair: 622 violations, 1,112 buffers in 602 nets; setup repair:
    354 cells resized; hold repair: 318 buffers)
   slow  core_clk flat: insertion  571.2 ps  skew  74.5 ps
   fast  core_clk flat: insertion  385.0 ps  skew  75.8 ps
   == timing at global route, repaired
   slow  setup WNS    -5.6 ps  TNS     -18.4 ps  hold WNS    25.6 ps  TNS       0.0 ps
   fast  setup WNS   181.3 ps  TNS       0.0 ps  hold WNS    -6.0 ps  TNS     -48.9 ps

Before repair, setup TNS at SS is a ninth of ``build/top``'s (-2,239 against
-19,778 ps). After repair the worst setup is ``u_lane3`` to
``u_output.u_skid.out_data[455]`` (-5.6 ps; the streams at 455 ps), the
repair's last worst endpoint was the ingest clock gate enable from
``s_axis_tvalid``, and hold at FF misses by 6.0 ps after the route from
scratch, although the hold repair had reached its margin. This database was
not routed: a route takes about 100 minutes and would not end before this
session's landing. It is the next run's starting point, with the lanes'
``out_valid`` paths and the ingest gate enable still to be looked at.
