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

On top F this stage swapped 34 drivers for slew and 11 cells on the two
setup paths, found nothing to buffer, move or resize, and routed nothing:
setup +11.9 ps at SS, hold +4.8 ps at FF, no pin over the slew limit (its
timing after the swaps, extracted parasitics). A first version made the
swaps after ``global_route -start_incremental`` and left 92 nets of the 45
swapped cells without wires at ``-end_incremental``; a session that read
the same database and SPEF showed a swap made before ``-start_incremental``
keeping its wires and one made after it losing them, so every swap is now
made before.

Full sign-off, first run
------------------------

``signoff run signoff/dce_top.toml --record -j 12`` on that database
(commit 3695dc7, 32 minutes): 26 items passed, among them drc (392
windows), lvs, ir (1.57% VDD, 1.70% VSS), power (716.6 mW with the lanes),
gatesim, equiv and electrical; slack passed too (setup +11.9 ps at SS,
hold +2.2 ps at FF in func mode, +0.8 ps in shift mode). It failed on
three items: slack and electrical only because their pending rows from
top D no longer had anything to cover (removed), and clocks on the port
skew at FF:

.. code-block:: text

   fail port_skew/func/FF/core_clk: 0.046223 ns (at most 0.045455),
        u_output.u_skid.entry0_q[503]$_DFF_P_/CLK at 0.3508, mean 0.3045;
        20 of 2077 port registers over

Its clock arrivals at FF: the skid's first entry 302.9 to 350.8 ps (mean
326.6 ps), its second 301.8 to 347.8 ps, the ingest's main and spill
registers means 289.6 ps and 285.9 ps.

Clock swaps for the port skew, and the second run
-------------------------------------------------

The repair stage now also swaps the four clock gates of the output skid's
first entry to LVT (its registers' latest arrival at FF went from 358.1 ps
to 356.4 ps in the flow's timing) and the 102 clock buffers of the
ingest's subtrees to RVT (their registers' mean about 4 ps later at FF), in
place, before the other swaps (commit a908253). The flow's figures after
the stage: flat insertion 553.5 ps and skew 76.4 ps at SS, setup +11.9 ps,
hold +4.8 ps at FF.

The second full run on that database (commit a908253, pending file empty):

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  clocks       13 of 13 items passed
   PASS  drc          3 of 3 items passed, 1907 s (392 windows)
   FAIL  slack        29 of 30 items passed
         fail hold/shift/FF: -0.002331 ns (at least 0), xfer_in[134] to
              u_xfer_stage1.data_out[134]$_DFF_P_/D; 12 of 20120 endpoints
              miss, by 0.009522 ns in all
   SIGNOFF FAIL dce_top (not signed off): 28 passed; failed: slack

Setup +11.9 ps at SS and hold +4.8 ps at FF in func mode (the hop-to-skid
class, whose capture registers the first-entry gates' swap moved earlier);
power 716.5 mW with the lanes (an estimate); IR drop 1.57% (VDD) and 1.70%
(VSS). The port skew now passes. The shift-mode miss is on the path from
``xfer_in[134]`` through four RVT buffers (69 ps) to the first pass-through
stage. Its input budget counts from the scan_clk arrival of one register,
which sign-off names as its reference (``u_output.u_skid.entry1_q[2]``,
0.2897 ns early and 0.3170 ns late at FF); the run before the clock swaps
read +0.8 ps on the same path. The miss stands in
``signoff/pending``. A cause-level fix is hold margin for the ``xfer_in``
paths in shift mode before the route (stage ``shift_repair``), which needs
a rebuild from that stage; it was not started, as it would not have ended
inside this session.

``make checks`` on the same final databases: PASS (flat timing: SS setup
+11.1 ps, insertion 553.5 ps, skew 76.4 ps; FF hold +4.8 ps, insertion
377.9 ps, skew 73.4 ps; worst hold inside a lane +5.7 ps at FF;
cell report: top 24,127, total 246,919, SLVT 6.2%; channel check; four-state
simulation; lane views against the committed copy). ``make top-scan-sim``
and ``make lane-scan-sim``: PASS.
