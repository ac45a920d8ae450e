Top detailed route, final views and the first full top sign-off run
====================================================================

Two top runs were made. The first rebuilt the top from synthesis on the routed
lane's final views and was stopped in its global route. The second took the
global-routed and filled top of the run before (``2026-12-23_top_final.rst``,
flow of commit 3f33361) through detailed route, the final stage and the GDS,
and the sign-off command ran on it in full. Every top figure of the README
comes from the second run.

Rebuild on the final views (stopped)
------------------------------------

``make top-route`` on 8 threads. The lane's views changed in the slew repair of
the routed lane (the LEF is byte for byte the same; Liberty arcs moved in the
fourth significant digit, the latest SS register arrival from 228.4 ps to
228.5 ps), so every top stage ran again from synthesis.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
     - This rebuild
     - Run of 2026-12-23
   * - Tree, SS
     - flat core_clk insertion / skew
     - 607.0 / 100.8 ps
     - 595.2 / 75.8 ps
   * - Repair after the tree
     - hold buffers
     - 8,903
     - 9,413
   * - Global route, before repair
     - flat insertion / skew, SS
     - 626.1 / 121.8 ps
     - 632.2 / 102.3 ps
   * - Global route, before repair
     - setup SS; hold FF (WNS / TNS)
     - -97.8 / -7,310.4 ps; -52.0 / -9,145.2 ps
     - -109.0 / -6,516.8 ps; -19.9 / -3,504.2 ps

The branch balancing ended with its latest branch mean at 542.6 ps, but one
register 64 ps behind it (607.0 ps), so the tree's skew came out 25 ps worse
than on the earlier views. Hold repair at global route then worked through
about 3,500 iterations in 2 h 50 min, 1,800 of them stuck at -74.65 ps on
``u_collect2.u_hop.spill_q[265]$_DFF_P_/SI``; it stood at -48.7 ps and
-2,104.7 ps in total when the run was stopped to free the cores and 3 GB for
the route below. Cause: the branch balancing (``flow/top/cts.tcl``) evens out
branch means and does not bound a branch's own spread, so a change far below
a picosecond in the views moved the worst register by 12 ps and the skew by
25 ps. The tree needs a bound on each branch's latest register before the top
is rebuilt.

Detailed route of the 2026-12-23 top
------------------------------------

``flow/top/route.tcl`` on ``7_2_fill.odb`` of the run before, 7 threads
(cores 8 to 14), with the lane views of that run. The stage now keeps its
database whatever the router leaves, writes the marker and antenna counts to
``reports/7_3_route_markers.txt``, and stops only on an unrouted net.

.. list-table::
   :header-rows: 1

   * - Iteration
     - Markers
   * - 0 (40 min)
     - 23,852
   * - 1 (45 min)
     - 5,684
   * - 2 (17 min)
     - 4,403
   * - 3
     - 857
   * - 4 to 9
     - 555, 532, 351, 336, 336, 333
   * - 10 to 15
     - 228, 146, 121, 114, 106, 56
   * - 16 to 21
     - 55, 107, 46, 34, 25, 25
   * - 22 to 26
     - 10, 5, 5, 38, 0

The router's own lines at the end::

    [INFO DRT-0267] cpu time = 16:47:46, elapsed time = 02:50:19, memory = 15704.87 (MB), peak = 18968.56 (MB)
    Total wire length = 993900 um.
    Total number of vias = 516563.
    [INFO ANT-0002] Found 0 net violations.
    router markers: 0

The last markers before iteration 20 were metal spacing and end-of-line
keep-out between VSS and the pins of ``xfer_in`` and ``s_axis_tdata`` at the
west edge (x = 0.17 to 0.35 um, on M3, M4 and M6): the pins touch the die edge
beside the grid's edge shapes. The router cleared them, but they cost about
20 minutes of late iterations.

Final stage, extracted
----------------------

``flow/top/final.tcl`` (95 s) and the GDS (18 s) on the routed top, with the
routed lane's final views. Extracted with OpenRCX, propagated clocks:

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - Top registers, mean and spread
     - 559.9 ps, 513.2 to 602.5 ps
     - 350.1 ps, 315.7 to 393.0 ps
   * - Lane clock pins
     - 328.0 to 343.1 ps
     - 206.5 to 213.4 ps
   * - Flat core_clk insertion / skew (top registers and lane views)
     - 602.5 / 102.5 ps
     - 393.0 / 77.3 ps
   * - Setup WNS / TNS
     - -45.0 / -252.0 ps
     - +160.8 ps
   * - Hold WNS / TNS
     - -14.1 / -432.2 ps
     - -21.4 / -2,777.2 ps
   * - Pins over the 320 ps slew limit
     - 233
     -

The worst slew is 996 ps on the test enable net of the output skid's and the
fourth collector's clock gates (``net12786``: a BUFx16f drives 18 pins over
226 um, with 85 fF of wire). The 2-pin nets from the west input buffers of
``xfer_in`` to the first pass-through stage (145 um, 35 fF behind a BUFx2)
reach 427 ps. Global-route parasitics put all of them under the limit, so the
repair at global route left them.

Sign-off run
------------

``signoff run signoff/dce_top.toml -j 7`` on the final top, twice. The first
run (51 min, most of it in drc) found nothing failing under the pending rows
that were written before the top was routed (placement, grid, routing,
antenna, drc, lvs, equiv, macros, power, parasitics, corners, levels); those
rows were removed, and the misses were written as rows with their figures.
The second run, with ``--record`` (47 min), ended::

    SIGNOFF OPEN dce_top (not signed off): 24 passed; open: gatesim, ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause
   * - slack
     - setup -45.0 ps (SS, 13 endpoints); hold -12.9 / -17.0 / -23.8 ps at SS / TT / FF in func (608 endpoints at FF), -53.1 ps in shift at scan_out[39], -23.1 ps at FF between lane outputs and the collector (452 endpoints)
     - Setup: the output skid's clock gate enables (above). Hold: short paths from xfer_in to the first pass-through stage, whose budgets count from the tree's mean arrival; and paths between clock branches, such as a lane output into the collector's gated branch, clocked 402 ps from the port at FF while the lane's pin is reached at 188 ps and its output changes at 364 ps.
   * - electrical
     - 233 pins over 320 ps at SS (134 at FF), worst 996 ps
     - Long channel nets whose global-route parasitics stayed under the limit.
   * - clocks
     - clock slew 119.75 ps at TT against 60 ps, 5 of 8,619 pins (``u_collect4.south_hold_q`` and its neighbours)
     - A lightly loaded leaf of the free tree far from its buffer; not yet traced.
   * - ir
     - 3.14% (VDD), 2.86% (VSS) against 2.0%
     - M7 straps 0.544 um every 20 um feed eight lanes of 86 mW each.
   * - gatesim
     - 0 of 24 runs, every one stopped at time 0
     - The lane drain's ``in_flight_bound`` assertion, whose ``disable iff (!rst_n)`` is off while the top's reset synchronizer starts high.

Passing checks include placement, grid, routing, parasitics, corners,
equivalence (scan held off), LVS (metal traced to the cells' and lanes'
pins), DRC (392 of 1,960 windows; 155,984 markers in the 16 rules that stock
blocks break too are not judged), power (709.3 mW with the lanes, an
estimate) and the bench, coverage and mutants. The excerpt is
``runs/signoff/dce_top.txt``; the recorded figures are the ``dce_top`` rows of
``runs/signoff.csv``.

Project checks on the final top
-------------------------------

- ``make cell-report`` on the final top: 22,502 logic cells (16,000 planned,
  +40.6%), 20,399 buffers, SLVT 0.0%; 246,246 logic cells in total
  (224,000 planned, +9.9%). PASS (the check bounds the total at its ceiling).
- ``make channel-check`` on the final top: PASS (four lanes a row, 12.0 um
  channels, 34.02 um central channel, 2,179 signal pins on their edges).
- Scan shift simulation of the final top netlist with the routed lane's
  netlist (``scripts/scan_shift_sim.py``, Verilator): all 40 chains shift
  (32 through the lanes, 1,621 or 1,622 flops; 8 in the top, 529 to 1,261
  flops), and the broken chains are detected. The top's chain report was
  traced from the final database by ``scripts/trace_scan_chains.tcl``, since
  the scan stage's own report had been overwritten by the rebuild above; the
  tracer stops with an error on a database without chains
  (``build/top/4_place.odb``: "scan_in[32] reaches 0 scan loads").
- ``make flat-timing`` (``FLAT_TOP_NETLIST`` and ``FLAT_TOP_SPEF`` set to this
  run's final netlist and SPEF): FAIL. Its first run stopped on an error of
  its own (``get_full_name`` on a list of lanes); its second read the port
  budgets before the clocks were propagated, so every port path counted from
  the ideal edge (setup -524.1 ps); the script now reads the constraints
  again once the clocks are propagated, as the flow stages do. The third run:

  .. list-table::
     :header-rows: 1

     * - Corner
       - Registers
       - Setup WNS
       - Hold WNS
       - core_clk insertion
       - Skew
     * - SS
       - 59,441 (7,561 top, 51,880 lanes)
       - -17.0 ps (xfer_stage2 to xfer_out[339])
       - -12.9 ps
       - 602.5 ps (over 595 ps)
       - 98.5 ps
     * - FF
       - 59,441
       - +165.0 ps
       - -38.6 ps (xfer_in[128] to the first pass-through stage)
       - 406.9 ps
       - 80.5 ps

  The flat figures count the port budgets from the register nearest the mean
  arrival over top and lanes, where the sign-off command counts from the
  top's own registers and the lanes' views, hence the different worst ports.

Repair on the routed database
-----------------------------

``flow/top/eco.tcl`` (``make top-eco``) reads the routed top, extracts it in a
session of its own, repairs on the extracted wires and routes only what it
changed. Three runs on the routed top of this record:

1. Setup by sizing and Vt, hold by buffers (margin 3 ps): before the repair
   setup -45.0 ps and hold -21.4 ps (FF, 2,777.2 ps in all). The OR3x1 and
   INVx5 ahead of the output skid's spill gates were merged into one NOR3x2
   (``merge_or_inverter``). Setup sizing reached -35.9 ps (the main gates'
   enables come through an OA21 and two buffers from the same port), and 904
   hold buffers fixed all 585 hold endpoints. The run was stopped in its
   detailed route so that the next run could start.
2. The same with ``repair_design -slew_margin 30 -cap_margin 20`` first: 1,110
   slew violations, 1,346 buffers in 1,070 nets and 141 resized cells. The
   incremental global route of those nets was still in its maze stage after
   30 minutes (``FastRouteCore::mazeRouteMSMD`` under
   ``GlobalRouter::endIncremental``), and the run was stopped.
3. Setup and hold as in the first run, without the slew repair (the stage as
   committed): the same repair (setup -35.9 ps after sizing, 904 hold
   buffers, 909 cells new or changed, 1,741 nets unrouted), then the detailed
   route's first iteration reached 4,808 markers at 90% after 37 minutes and
   stopped::

       [ERROR DRT-1231] Pin u_collect3.u_hop.out_data\[182\]$_DFF_P_/SE does not have access point

   The pin belongs to a register that the repair did not touch: new hold
   buffers legalised beside it took its access. The next run of the stage
   must destroy the wires of such nets too and route again, or keep the
   repair's buffers out of the rows of pins it blocks. Until then the top's
   setup and hold stand at the routed figures above.
