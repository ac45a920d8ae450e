Top F: double spacing on the core_clk trunk, and the output hop clocked one stage late
====================================================================================

Machine of this record: a new one again (the build folder was lost). The
lane was rebuilt from the committed files by ``make lane-gds
lane-final-views`` (6 threads) beside the top, and its final stage read
setup +32.9 ps at SS and hold +3.8 ps at FF, the signed-off lane's figures;
``make lane-views-compare`` passed on it.

The causes taken from routed top D
----------------------------------

Routed top D (flow of commit 050441e, record
``2026-12-26_spine_layers.rst``) was extracted with three misses:

- the flat core_clk insertion at SS, 601.3 ps over the specification's
  595 ps (``make flat-timing``): extraction put every lane clock pin 25 to
  34 ps later than global route had, and the west lanes about 20 ps behind
  the east;
- setup -5.6 ps at SS into ``u_output.u_hop.entry1_q[146]`` (from
  ``u_collect4.u_hop.read_q``), and hold -6.9 ps at FF from
  ``u_output.u_hop.entry0_q[407]`` to ``u_output.u_skid.entry0_q[407]``;
- 21 pins over the 320 ps slew limit at SS, on the output ports' buffers
  and the output hop's inputs in the east strip.

Probe: what extraction gives a clock wire beside a bus
------------------------------------------------------

The trunk runs along the central channel on M6, beside the collector's
buses, at the layer's minimum width and spacing, and its delay is mostly
wire. A probe in a scratch folder outside the project (ORFS's gcd design
on asap7, routed, and 20 um wires drawn in an empty block, all extracted by
OpenRCX with the kit's ``rcx_patterns.rules``, ``-coupling_threshold 0``)
read, per um, for the middle one of three parallel wires:

.. list-table::
   :header-rows: 1

   * - Layer
     - Width / spacing (nm)
     - R (ohm/um)
     - C to ground (fF/um)
     - Coupling C (fF/um)
     - Total C (fF/um)
   * - M5
     - 24 / 24
     - 19.02
     - 0.023
     - 0.227
     - 0.250
   * - M5
     - 48 / 48
     - 19.04
     - 0.025
     - 0.134
     - 0.159
   * - M5
     - 48 / 24
     - 19.04
     - 0.023
     - 0.227
     - 0.250
   * - M6
     - 32 / 32
     - 11.90
     - 0.022
     - 0.246
     - 0.268
   * - M6
     - 64 / 64
     - 11.92
     - 0.025
     - 0.134
     - 0.159
   * - M7
     - 32 / 32
     - 12.53
     - 0.021
     - 0.247
     - 0.267
   * - M7
     - 64 / 64
     - 12.55
     - 0.025
     - 0.136
     - 0.160

The rules hold one width a layer, so a wider wire has the same resistance
and capacitance in extraction; twice the spacing takes about 40% of the
capacitance off. The flow's estimate (``flow/top/wire_rc.tcl``, fitted to
the average routed net) takes 0.144 fF/um on M6 and 0.189 fF/um on M5; the
global-route estimate halves the resistance of a wider wire and does not
see spacing at all. A routed probe with double width and spacing on M5 to
M7 ended with 0 router markers. The kit's technology LEF lists no 48 nm
width for M5 in its width table, which is a further reason to keep the
width.

Changes (flow F, commits 7c58b86 and 343e515)
---------------------------------------------

- ``flow/top/global_route.tcl``: the 14 nets of the repeated core_clk trunk
  from the source buffer to the lane columns and the strips get a
  non-default rule of twice the spacing on M5 to M7 (``create_ndr -spacing
  {M5:M7 *2}``, ``assign_ndr``); the nets that reach the lanes' clock pins
  (minimum-width M5 stubs beside other pins) keep the default rule.
- ``flow/top/cts.tcl``: the balance gives the output hop's entry branches
  (``u_output.u_hop.*``) one BUFx16f stage (24 ps) more than the target,
  so that the select-tree paths into the hop get that much more setup and
  the hop-to-skid paths that much more hold. The stage now reports the
  worst paths into and out of the hop's entries.
- ``flow/top/grt_repair.tcl``: slew margin 40% (30% before). A hold margin
  of 25 ps and then of 20 ps were tried and stopped (below); the margin
  stays at 15 ps.

Hold margin at global route
---------------------------

With 25 ps, the repair on the routes from scratch found 7,861 endpoints
below the margin, nearly every scan input (the tree repair leaves them at
its own 15 ps margin), and had placed 2,094 buffers in 1,990 iterations,
each slower than the last, when it was stopped. With 20 ps it found 5,334
and placed about one buffer each, towards the repair's limit of 10% of the
cells (which also counts the 1,239 buffers of the slew repair before it);
it was stopped too. With 15 ps it found 304, as on flow D.

Flows D and F through global route
----------------------------------

Both built from synthesis on 7 threads on the committed lane views (D on
the machine before; its figures repeated flow C's to the tenth of a ps).

.. list-table::
   :header-rows: 1

   * - Point
     - Flow D
     - Flow F
   * - After the trees: flat insertion, skew at SS
     - 584.9 ps, 67.2 ps
     - 584.5 ps, 66.8 ps
   * - After the tree repair: setup at SS, hold at FF, hold buffers
     - +7.6 ps, -7.6 ps, 8,015
     - +17.5 ps, +9.1 ps, 8,255
   * - After the tree repair: flat insertion, skew at SS
     -
     - 578.2 ps, 64.4 ps
   * - Global-route stage, first route: lane clock pins at SS
     -
     - 331.8 to 338.0 ps
   * - End of the global-route stages: setup at SS, hold at FF
     - +32.7 ps, +13.0 ps
     - +31.7 ps, +14.3 ps
   * - End of the global-route stages: lane clock pins at SS
     - 327.4 to 356.2 ps
     - 330.7 to 337.0 ps
   * - End of the global-route stages: flat insertion, skew at SS
     - 583.1 ps, 83.7 ps
     - 565.3 ps, 65.2 ps
   * - End of the global-route stages: flat insertion, skew at FF
     - 394.4 ps, 80.1 ps
     - 379.2 ps, 64.3 ps
   * - Repair on the routes from scratch: slew buffers, hold buffers
     -
     - 1,239 in 659 nets; 299 and 70
   * - Overflow
     - 0
     - 0
   * - Stage times (place, scan, cts, cts_repair, shift, global route, repair on the routes from scratch, fill)
     - 197, 60, 69, 293, 62, about 1,020, 468, 39 s
     - 166, 42, 70, 228, 54, 962, 365, 31 s

The global-route estimate does not see the trunk's spacing, so the trunk's
own delay reads as on D there; what changed at global route is the spread
of the lane pins (6.3 ps against 28.8 ps). The guides of the fill stage's
database (``build/top/7_2_fill.odb``, length of the guide boxes by layer)
show why: ``clknet_core_west_1`` now has 10 um of M5 beside its 67 um of
M6, where D's had 54 um of M5 beside 70 um of M6, and
``clknet_core_east_1`` has 15 um of M5 beside 65 um of M6.

Flow F: detailed route
----------------------

``make build/top/7_3_route.odb`` (14 threads, beside the lane's sign-off
run on 2 and a CI run on 3) ended with **0 markers** in 4,626 s. Markers
after each iteration: 24,365, 4,851, 3,336, 159, 27, 4, 4, 0 (D: 24,220,
4,909, 3,403, 128, 52, 23, 23, 0); the first iteration took 27.8 minutes.

Flow F: routed and extracted, before the repair stage
-----------------------------------------------------

The repair stage (``flow/top/eco.tcl``) extracts the routed top and times it
with the flow's constraints first:

.. code-block:: text

   slow  core_clk top registers: mean  509.6  earliest  477.1  latest  557.8  skew  80.7 ps
   slow  core_clk lane pins:  315.3 to  321.6 ps, lane registers  490.0 to  548.5 ps
   slow  core_clk flat: insertion  557.8 ps  skew  80.7 ps
   fast  core_clk flat: insertion  364.9 ps  skew  73.4 ps
   slow  setup WNS    -1.7 ps  TNS      -2.7 ps  hold WNS    21.8 ps
   fast  setup WNS   199.3 ps  TNS       0.0 ps  hold WNS     4.8 ps

The lane clock pins came out 15 ps earlier than global route had put them
(D: 25 to 34 ps later), 45 to 60 ps earlier than on D, and within 6.3 ps of
each other: the flat insertion at SS went from 608.2 ps (D, same point) to
557.8 ps, the skew from 100.5 ps to 80.7 ps. The worst setup path still runs
from ``u_collect4.u_hop.read_q`` to the output hop
(``u_output.u_hop.entry0_q[240]``, -1.7 ps), at the hop's branch
``u_entry0_gate.u_icg_copy_1``, whose mean already lay 20 ps past the
target after the trees and which so got no stage. The worst hold path
(+4.8 ps at FF) is a scan path between two of the hop's entry branches, of
which only one got the stage. Eight pins were over the 320 ps slew limit at
SS (worst 345.1 ps at ``output14569/A``), 36 nets had a pin within 10% of
it.

The repair stage as it stood
----------------------------

It put a BUFx4f at the driver of each of the 36 nets, resized one cell for
setup, found no hold violation, and rerouted 79 nets. Its detailed route
reworked the whole die again: 2,145 markers after its first iteration
(20.6 minutes), 643 after its second (21.3 minutes), then DRT-1231 at
``u_collect2.u_hop.entry0_q[317]/SI`` as its third began. The retry unrouted
171 nets around that pin and started over; it was stopped 9 minutes into
its first iteration (log kept outside the project).

The repair stage now: threshold swaps in place first
----------------------------------------------------

The kit's LVT and RVT cells share outline and pin shapes (their LEFs differ
only in the threshold layer of the obstruction, read by a comparison of
the two LEFs' macros), so a swap from RVT to LVT keeps every routed wire.
``flow/top/eco.tcl`` now swaps the driver of each net near the slew limit
to LVT first and buffers only the nets that still have a pin within 5% of
the limit; then it swaps the RVT cells on every path within 5 ps of
failing setup, up to five rounds, before its sizing repair. A cell whose
master changed only in its threshold, at the same place, stays locked in
the legalisation and keeps its wires, so that with nothing else changed no
route runs.

(to be completed)
