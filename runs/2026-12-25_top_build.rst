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

Iteration 3 ended at 376 markers, iteration 4 at 41, and from about 10:35
the later iterations held 14 to 15 markers, each in a minute or less. The route, the repair
on the routed database, the final views, the GDS and the sign-off of this top
had not run at this record's last update, so no routed or extracted figure of
this revision's top exists yet.
