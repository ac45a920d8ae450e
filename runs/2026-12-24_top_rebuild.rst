Top rebuild: planned clock tree, grid and repairs (through the tree's repair)
============================================================================

These runs rebuilt the top from synthesis with the changes of this revision:
the output skid without a port-driven clock gate, the core area 1.08 um in
from the west and east edges, the output skid's region in the north-east
corner, the new power grid, the fitted wire estimate, and the planned
``core_clk`` and ``xfer_clk`` trees of ``flow/top/cts.tcl``. They ran in a
build folder of their own on the routed lane's views of 2026-12-24
(commit ef5ebf1), because the lane was being rebuilt at the same time for
its corrected assertions. Every figure here is from placement parasitics.
None of these runs reached detailed route, so the README's sign-off figures
still come from the routed top of 2026-12-24 (a5264bd).

Clock tree
----------

The first tree builds showed three causes of late branches, each fixed in
the script before the next build:

.. list-table::
   :header-rows: 1

   * - Build
     - Cause seen
     - Fix
   * - 1 (repeaters 55 um apart)
     - lane pins at 403 to 410 ps at SS: 12 BUFx16f stages of about 30 ps
       between the port and the lanes
     - repeaters 100 um apart (a stage with 100 um of M5 takes about 45 ps),
       trunk straight to the tree node, lane pins on the column taps
   * - 2
     - configuration gate's 128 registers over 260 um at 664 ps; strip feed
       on the outer columns' wire put lanes 0, 3, 4 and 7 7 ps late
     - clock gates split by span (60 um) as well as by count (130); strip
       feeds start with a buffer at the pair node
   * - 3 (first build with the new RTL)
     - the reset pin register at the south edge (y = 1 um) in a column's free
       branch stretched that branch's tree to 595 to 645 ps; the output
       skid's rows reach 110 um north of the channel
     - registers more than 40 um from the channel's middle line form branches
       of their own; the east strip is fed from the trunk one stage before
       the centre

Build 4, with all fixes, after the tree and after its repair (``flow/top/cts.tcl`` log, then ``cts_repair.tcl``):

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - Lane clock pins
     - 340.6 to 342.2 ps
     - 222.1 to 223.1 ps
   * - Top registers, earliest to latest
     - 510.0 to 565.7 ps (mean 530.1)
     - 322.1 to 366.2 ps (mean 338.2)
   * - Lane registers (pins plus the lane views' arrivals)
     - 512.6 to 570.7 ps
     - 338.4 to 381.8 ps
   * - Flat ``core_clk`` insertion / skew
     - 570.7 / 60.7 ps
     - 381.8 / 59.7 ps
   * - ``xfer_clk`` registers, insertion / skew
     - 500.7 / 3.1 ps
     - 321.0 / 2.8 ps

Against the first routed top's 595.2 / 75.8 ps after its tree (607.0 / 100.8 ps on the current views), the flat insertion at SS is 24 to 36 ps lower and the skew 15 to 40 ps lower, and FF is close to SS in skew. The aim for this stage was 575 ps and 80 ps.

Repair after the tree
---------------------

.. list-table::
   :header-rows: 1

   * - Step
     - This rebuild
     - Rebuild on the same views, old tree (2026-12-24)
   * - Before repair, setup SS / hold FF (WNS)
     - -177.6 / -70.6 ps
     - -242.1 / -73.9 ps
   * - Long-wire and slew buffers
     - 6,298 at 80 um (first build), 2,542 at 150 um
     - none
   * - Hold buffers
     - 8,683 (margin 15 ps), 8,636 on the second build
     - 8,903 (margin 5 ps)
   * - After repair, setup SS / hold SS / hold FF
     - +17.0 / +26.6 / +7.7 ps
     - -20.8 / +4.4 / +3.4 ps

The hold buffers did not fall as planned. At FF before repair, 1,020 of the
hold misses are ``s_axis_tdata`` into the ingest registers (worst -41.3 ps),
since the input budget's minimum of 0 counts from the mean arrival, and
about 900 are inside a collector stage between a clock gate branch and the
free branch of one region (up to -30 ps), which part at the region buffer
with about 190 ps of unshared tree each. Those paths need a shared region
delay ahead of the branches, which the script applies only when every branch
of a region needs it.

Global route (stopped)
----------------------

The first build's global route (M7 straps every 2.56 um, 6,298 long-wire
buffers) had not cleared its overflow after 15 extra iterations in 45
minutes and was stopped. The second (M7 straps every 5.12 um, 2,542 buffers)
was stopped at its 19th extra iteration after about 45 minutes, to free the
cores for the landing checks. The earlier top needed 10 extra iterations.
The resources at the second build's start::

    M6         Horizontal    2289434       1728360          24.51%
    M7         Vertical      3968384       3052140          23.09%

The congestion report of an ended run was not seen, so the cause of the
slower convergence is not known yet: the hold and long-wire buffers in the
central channel and the grid's share of M6 and M7 are the candidates.

Not done
--------

The top was not rebuilt on the rebuilt lane's views, not globally routed to
the end, not detail routed, and had no sign-off run in this revision.
