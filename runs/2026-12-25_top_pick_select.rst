Top of the pick-selected collector: repair on the routes from scratch
=====================================================================

``make top-gds`` at commit e9079b4 and after (RTL with the collector's beat
selected by its picks, review R40; flow with the slew repairs that free
``scan_en`` and ``test_mode``, R41), 12 threads pinned, on the hand-off views
of the lane of commit e21d416. Every stage ran from synthesis, since the top's
RTL had changed. Build folder ``build/top``.

Stages through the global route
-------------------------------

Clock trees, flat over every register of top and lanes, from the stage logs
(``report_clock_tree``); timing from ``report_corners``.

.. list-table::
   :header-rows: 1

   * - Point
     - Parasitics
     - SS insertion, skew
     - FF insertion, skew
     - Setup WNS SS
     - Hold WNS FF
     - Hold buffers added
   * - After the trees
     - placement
     - 573.4 ps, 59.1 ps
     - 385.9 ps, 62.6 ps
     -
     -
     -
   * - After the tree repair
     - placement
     - 569.4 ps, 59.1 ps
     - 383.0 ps, 62.4 ps
     - +21.6 ps
     - +11.8 ps
     - 5,010
   * - Shift-mode hold repair
     - placement, shift constraints
     -
     -
     -
     - +14.9 ps (shift)
     - 13
   * - Global route, before its repair
     - global route
     - 562.5 ps, 67.4 ps
     - 377.8 ps, 70.1 ps
     - -54.6 ps (TNS -2,238.5)
     - -5.4 ps
     -
   * - Global route, repaired and routed again from scratch
     - global route
     - 571.2 ps, 74.5 ps
     - 385.0 ps, 75.8 ps
     - -5.6 ps (TNS -18.4)
     - -6.0 ps (TNS -48.9)
     - 318

The global-route stage's hold repair ended at +10.0 ps (its margin), and its
route from scratch, which shortens the clock nets, left -6.0 ps at FF on the
splitter to ``u_issue.row_data`` scan-input paths: their capture branch
(behind ``u_issue.u_row_gate.u_icg_copy_2``) lies about 70 ps behind the
launch branch, and the reroute moved that difference. The sign-off of the
earlier top missed hold on the same class by 6.6 ps. The worst setup path ran
from ``u_lane3/out_valid`` (391.7 ps after the lane's clock pin) through the
collector to ``u_output.u_skid.out_data[455]``.

New stage: repair on the routes from scratch
--------------------------------------------

``flow/top/grt_repair.tcl`` (stage ``grt_repair``, ``7_1_grt_repair.odb``,
read by the fill stage) times the routes that the detailed route follows,
repairs slew (30% margin, enables freed), setup and hold (15 ps margin),
routes every net again from scratch with an overflow check, and repairs once
more on incremental routes, which leave the clock nets' routes as they are.

.. list-table::
   :header-rows: 1

   * - Version
     - After the route from scratch
     - At the end of the stage
     - Flat SS insertion, skew
     - Time
   * - 1: setup margin 10 ps, hold 15 ps, one repair
     - setup -17.4 ps, hold +11.7 ps
     - the same (no second repair); the worst path held the hold buffer
       ``hold22782`` on ``u_ingest.main_q[173]``, which also feeds
       ``u_config``'s clock gate enable
     - 569.5 ps, 70.9 ps
     - 137 s
   * - 2: setup repaired again after hold, second repair on incremental routes
     - setup -17.4 ps, hold +11.7 ps
     - setup +11.6 ps, hold +14.5 ps
     - 569.5 ps, 70.9 ps
     - 196 s
   * - 3: setup margin 35 ps (commit of this record)
     - setup +14.4 ps, hold +8.3 ps
     - setup +26.4 ps, hold +13.4 ps
     - 574.7 ps, 74.4 ps
     - 573 s

Reason for the 35 ps margin: on the top of commit 8ad34b8 extraction took a
median 19.3 ps (90th percentile 56.1 ps) from the global-route estimate over
the endpoints within 150 ps of failing. A 40 ps margin at global route failed
on that top, whose collector select tree (R40) had nothing left to size. A
scratch session on version 2's ``7_1_grt_repair.odb`` (3 threads) repaired
setup with a 35 ps margin to +32.0 ps with 107 cells resized and 8 buffers;
with Vt swaps alone and a 40 ps margin it reached only +14.7 ps (246 swaps),
so the critical paths are mostly low-Vt already.

The detailed route of version 2 was stopped after 20 minutes, in its first
iteration, to route version 3 instead.

Endpoints within 60 ps of failing at SS after version 2, by class: the lanes'
``out_valid`` to the collector hops and the output skid (about 400
endpoints, worst +11.6 ps), ``s_axis_tdata`` to the ingest registers (198,
+18.0 ps, with the ECO revision's 455 ps outside), ``m_axis_tready`` to the
output skid (353, +34.5 ps), and ``u_ingest`` to ``u_config``'s clock gate
enable (1, +15.6 ps).

Detailed route
--------------

Version 3's database (flow of commit 5da2041) routed with **0 markers** and no
antenna violation in 4,921 s on 12 threads (first iteration 25,735 markers).

Repair stage on the routed database
-----------------------------------

Extraction of the routed top (stage log, ``report_clock_tree`` and
``report_corners``):

.. code-block:: text

   slow  core_clk top registers: mean  537.9  earliest  509.7  latest  574.8  skew  65.1 ps
   slow  core_clk lane pins:  334.8 to  363.4 ps, lane registers  509.6 to  590.3 ps
   slow  core_clk flat: insertion  590.3 ps  skew  80.7 ps
   fast  core_clk flat: insertion  395.7 ps  skew  81.3 ps
   slow  setup WNS   -55.8 ps  TNS   -1534.0 ps  hold WNS    31.3 ps
   fast  setup WNS   167.1 ps  TNS       0.0 ps  hold WNS     5.4 ps

The repair found 155 nets with a pin within 10% of the slew limit and
buffered them, resized 219 cells for setup (148 up, 71 Vt) without reaching
it, and found no hold violation: 239 cells changed, 481 nets to reroute. Its
detailed route stopped with DRT-1231 (``u_collect3.u_hop.out_data[197]``'s
scan enable pin, a net that the repair had not touched) in its third
iteration, 76 minutes into the stage. The stage now unroutes every net of the
named cell and of the cells within 2 um of it and routes again, at most
twice (``unroute_around`` in ``flow/top/eco.tcl``; on the stopped database it
named the cell and unrouted 195 nets, and it stops on a log that names no
pin). Whether that retry routes clean was not known when this record was
written.

Sign-off of the routed database before the repair stage
-------------------------------------------------------

``7_3_route.odb`` taken through the final stage alone (``build/top_pre2``), then
``signoff run`` with the top's configuration pointed at it, 4 jobs, not
recorded (excerpt in ``signoff/dce_top.txt`` under this folder):
**SIGNOFF FAIL**, 26 checks passing, among them drc (0), lvs, routing,
gate-level simulation (24 of 24), equivalence, power (710.2 mW at SS, an
estimate, since the memories' views are typical only), IR drop (1.57% VDD,
1.70% VSS against 2.0%), levels and goals. Open:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Earlier top (8ad34b8 flow)
   * - slack
     - setup -55.8 ps at SS (77 endpoints, TNS -1,531 ps); hold +7.0 ps at FF,
       +17.5 ps at TT, +31.3 ps at SS
     - setup -51.6 ps (409 endpoints); hold -6.6 ps
   * - electrical
     - 176 slew pins at SS (135 scan enable), 142 at TT, 186 at FF
     - 662 at SS (562 scan enable and test enable)
   * - clocks
     - clock slew 80.7 ps at TT at ``u_config.seq_base[16]``, 31 of 8,619 pins
     - 61.5 ps at one pin

``record`` failed, as the run was not recorded. ``make flat-timing`` on its
final netlist and SPEF (``CHECK_BUILD=build/checks_pre2``): SS setup -39.3 ps,
insertion 583.3 ps, skew 73.6 ps; FF hold +5.7 ps, insertion 390.2 ps, skew
65.9 ps; the lane's internal hold +5.7 ps at FF. Insertion and skew meet the
specification's 595 ps and 100 ps (597.8 ps and 89.9 ps on the earlier top).

Causes of the open items
------------------------

Setup. The worst path at sign-off runs from ``u_lane3/out_valid`` (389 ps after
the lane's clock pin, from ``u_drain.u_out_queue.out_valid`` through an
inverter and the lane's BUFx2 output buffer) through the last collector
stage's pick logic, ``_19324_`` (36 loads) and ``place5791`` (87 loads), an
AO222 beat multiplexer in the channel at about (534, 190) and ``place5568``,
over about 100 um north to ``u_output.u_skid.out_data[500]`` at (547, 315).
Global route put it at +46.2 ps and the extraction at -55.8 ps. Per stage, the
wire delay to the next input went from 52.3 to 70.7 ps, 39.8 to 63.7 ps and
29.9 to 59.7 ps, and the input slews from 130 to 195 ps, while the nets'
capacitance stayed about the same (60.6 and 60.3 fF on ``net5791``) or rose by
a third (17.7 to 23.7 fF of wire on ``net5568``, 106.6 um estimated, 113.1 um
routed): the routed wires of these long high-fanout nets are more resistive
than their estimate. The other failing endpoints are of the same class (the
lanes' ``out_valid`` to the collector hops and the output skid). Sizing on the
routed database cannot reach it; the path needs fewer long wires between the
lane's valid and a register, in the RTL or the floorplan.

Slew. Scan enable nets: the global-route repair freed ``scan_en`` with a 30%
margin, and 135 scan enable pins still read over 320 ps at SS once extracted
(up to 363 ps at FF).

Clock slew. ``clknet_1_0__leaf_u_config.u_base_gate.u_icg_copy_2_gclk``:
its BUFx16f leaf buffer stands at (67, 171), about 30 um from its 15 registers
at x 34 to 40 um, and the wire alone takes 26.8 ps and raises the slew from
21.9 to 82.4 ps at SS.

Study: the output hop at global route (``build/top_hop``)
---------------------------------------------------------

The RTL of commit 3dae52c (output hop, review R44) built by ``make
top-grt-repair TOP_BUILD=build/top_hop`` with the flow of commit 5da2041,
12 threads; global-route stage 1,846 s, repair on the routes from scratch
1,125 s.

.. code-block:: text

   tree's repair (placement):   setup +15.4 ps SS, hold +11.1 ps FF; flat 569.2 ps, skew 60.1 ps
   global route, before repair: setup -54.3 ps SS (TNS -9,288.6), hold -2.0 ps FF
   global route, repaired:      setup -21.0 ps SS (TNS -1,402.1), hold +4.6 ps FF
   end of grt_repair:           setup  -9.4 ps SS (TNS   -440.2), hold +14.6 ps FF
                                flat 564.6 ps, skew 69.0 ps SS; 378.9 ps, 69.7 ps FF

Endpoints within 20 ps of failing at the end, by class (a scratch session on
``7_1_grt_repair.odb``): ``m_axis_tready`` to the output skid's main registers
476 (worst -12.1 ps), ``s_axis_tdata`` to the ingest registers 5 (+2.7 ps), the
lanes' ``out_valid`` to the hop and its clock gate 4 (+11.3 ps). The lanes'
``out_valid`` to the output skid, 76 of the 78 failing endpoints of the routed
top, is gone; the class that now binds is the port ``m_axis_tready`` with the
ECO revision's 455 ps outside (the specification's 364 ps leaves it about
90 ps). Its worst path carries a hold buffer on the port (``hold22072``,
23.4 ps) and then the select net to the skid's 516 multiplexers, which global
placement put between the hop's registers in the channel and the skid's
registers at the pins. The repair on the routes from scratch ended at -9.4 ps
against its 35 ps margin.

Study: the skid's multiplexers pulled beside their registers, with the hop (``build/top_hop_mux``)
-------------------------------------------------------------------------------------------------

Same RTL and flow, with one change to the placement stage (in a separate
worktree, not committed): after global placement, each skid main register's
input cone (two levels of single-fanout drivers, 1,548 cells) was moved onto
its register before repair and legalisation, and the placement padding was
limited to ``u_output.u_skid``'s cells. With the hop, such a multiplexer has
one long input a bit (the hop's bit) in place of three on the top before the
hop, and indeed the tree's repair found 691 slew violations and 88 long wires
(693 and 88 without the move). Setup after the tree's repair read +20.1 ps
(+15.4 ps without). At global route, however:

.. code-block:: text

   global route, before repair: setup -58.8 ps SS (TNS -7,745.2), hold -1.0 ps FF
   global route, repaired:      setup -45.1 ps SS (TNS   -479.3), hold +3.5 ps FF

The worst path now ends at the hop's own registers
(``u_output.u_hop.out_data[166]``), clocked from the east strip's tree: with
the skid's multiplexers at the pins, the hop's registers followed them out of
the channel, and the lanes' ``out_valid`` path to the hop got a 151.5 ps wire
(``place4535``). The change was dropped and its stage stopped before the
repair on the routes from scratch. Pulling the multiplexers is only worth it
with the hop held in the channel beside the last collector stage.
