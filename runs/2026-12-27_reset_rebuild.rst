Lane and top rebuilt for the stream reset and the armed lane checks
==================================================================

The build folder did not survive from the landing before, so both levels
were built again from the committed files on this machine: the lane on 6
threads, the top on 7 threads up to its fill and 14 for the routes.

Lane
----

The lane's RTL of commit 1e9eeb8 differs from 6fb6f96 only in its
assertions, and synthesizes to the same netlist (md5 ``0ead0dbd...`` of
``1_synth.v``; run record "Lane assertions armed in every sign-off
build"). Its rebuild repeated the committed views exactly (``make
lane-views-compare``: no difference in any file), and its full ``signoff
run`` gave SIGNOFF PASS with 30 items passed, the same figures as
``runs/signoff.csv`` (``runs/signoff/dce_lane.txt``). ``make lane-scan-sim``
and ``make four-state-sim`` passed.

Top: the reset path
-------------------

``core_rst_n`` now clears the output skid's first count register within the
cycle (run record "Stream handshakes while core_rst_n takes effect"). Three
builds of the top took it to the tree's repair:

.. list-table::
   :header-rows: 1

   * - Build
     - Reset logic at the skid
     - Reset pin
     - ``core_rst_n`` path at SS after the tree's repair
   * - 76b41da
     - four skid registers reset by the port, pin and distribution terms
     - middle channel
     - -25.2 ps (stopped at global route)
   * - ec1804a
     - port on the count register alone
     - middle channel
     - +9.0 ps (stopped after the tree's repair)
   * - 4800932
     - port on the count register alone
     - east strip's gap
     - not the worst path; +92.0 ps at global route after its repair

Top: routes and repair
----------------------

.. list-table::
   :header-rows: 1

   * - Point (flow's own timing, 455 ps on the streams)
     - Setup at SS
     - Hold at FF
   * - After the tree's repair, placement parasitics
     - -0.3 ps (``s_axis_tdata[142]``)
     - +3.2 ps
   * - End of the global-route stages
     - +18.9 ps
     - +14.5 ps
   * - Routed, extracted, before the repair
     - +8.9 ps (``u_reset.reset_n`` to ``u_ingest.s_axis_tready``)
     - +2.9 ps
   * - Final database
     - +8.6 ps
     - +1.7 ps

Global route ended with overflow 0 (1,328 s, and 645 s for the repair on
the routes from scratch). Detailed route: 26,573 markers after the first
iteration, 0 at the end, 6,081 s on 14 threads (the first 30 minutes shared
the machine with a second copy of the same stage, started by mistake and
stopped, which also mixed both copies' lines in the first part of
``route.log``).

The worst setup path is new: the reset unit's distribution register now
stands by the reset pin in the south-east corner, and the ingest's ready
register in the west strip reads it (R54), about 720 ps of repeated wire.

The repair on the routed database swapped 162 cells in threshold and found
8 nets within 5% of the slew limit, single wires of 120 to 140 um along the
central channel. It put an RVT BUFx4f at each driver and routed them (0
markers, 3,436 s with the whole die's detailed route), but two pins still
read 344.6 and 338.1 ps at SS against 320 ps, since the wire's own
resistance sets the far pin's slew. With those buffers in LVT a probe read
328.3 and 322.9 ps. The stage now puts an LVT BUFx4f halfway to each net's
farthest load.

Sign-off of that top
--------------------

``signoff run signoff/dce_top.toml --record -j 12`` on the top of 4800932
was stopped after 26 minutes, once its misses were known, to give the
repair's new route the machine; drc, goals, faults, levels and record had
not reported. Every other check passed (clocks 13 of 13 with the port skew,
ir, lvs, routing, bench 17 of 17, gatesim 24 of 24, mutants, coverage,
equiv, crossings) except two:

- ``electrical``: ``slew/func/SS`` and ``slew/shift/SS``, 2 pins over,
  ``place10648/A`` 0.3446 ns and ``_31470_/B1`` 0.3381 ns (at most 0.32),
  the same figures as the flow's own timing.
- ``slack``: hold -1.3 ps at FF in both modes over 4 endpoints,
``u_output.u_hop.entry1_q[506]`` and ``entry0_q[504]`` to both output skid
entries, where the flow read +1.7 ps; the data path between them holds an
RVT inverter and an RVT OA21 already. The final stage now swaps the
launching register of every path within 5 ps of failing hold at FF from
LVT to RVT in place, unless its setup slack at SS would fall under 50 ps.
On the same database the flow then read +5.7 ps (4 registers swapped),
with setup unchanged.

Sign-off of the repaired top
----------------------------

The repair and final stages of b61ba9b ran on the routed database of
4800932 (the eco stage 57 minutes, its route of the whole die ending with
0 markers), and ``signoff run signoff/dce_top.toml --record -j 15`` started
at once on the result. By the time this record was written, 35 minutes
before the landing, it had reported:

- PASS: lock, size, structure, bench (17 of 17), equiv, design, crossings,
  coverage, placement, gatesim (24 of 24), rtl, mutants, grid, parasitics,
  corners, and ``electrical`` 13 of 13: both slew misses are gone.
- ``slack``: hold is met in both modes (the four registers in RVT), and one
  setup endpoint misses::

     fail setup/func/SS: -0.002515 ns (at least 0), u_ingest.main_q[456]$_DFF_P_/QN to u_config.u_base_gate.u_icg_copy_4/ENA; 1 of 20120 endpoints miss

  The slew buffer of ``net10649`` stands halfway to that net's far load
  (``place10648`` near x = 151 um), so the near load, the configuration
  beat's AND tree at x = 17 um, now reaches its clock gates through 66 um of
  wire out and back and one more buffer (+74.7 ps). The flow's own timing
  of the final stage read the same -2.5 ps. The buffer should take the far
  loads alone and leave the near ones on the driver.
- ``lvs``: 6 of 7, ``gds/wires``: 7 wires, vias or pins of the database are
  missing from the GDS, on M2 at (361.956, 162.693), (224.574, 170.487),
  (74.676, 175.347), (344.274, 176.427), (122.556, 179.667) um and 2 more,
  in the central channel near the new buffers. Cause: the final stage of
  b61ba9b extracted in the session that then wrote the DEF, netlist and
  database after that, but ``extract_parasitics`` drops the router's
  patches from the database in memory (the reason ``flow/top/extract.tcl``
  exists). The DEF of that final stage held 2,224 ``RECT`` entries against
  80,273 in the final stage before it. The final stage now extracts in a
  session of its own, as the repair stage does; run on the same repaired
  database in a scratch folder it wrote a DEF with 80,289 ``RECT`` entries
  and the same timing and swaps. It has not yet been through sign-off.

Later in the same run: power, macros, exceptions, clocks (13 of 13, the
port skew among them), constrained, sdc, ir, levels, goals and faults (3 of
3) passed. ``routing`` (5 of 21) and ``drc`` (2 of 9) failed on the marks
that the lost patches leave, for example::

   fail rules/Corner_Spacing/M3: 4109 in .../routing/violations.txt
   fail rule/V1.M2.EN.2: 33416 of 'enclosure of V1 by M2 on one side : 5nm'

with the same seven missing wires as ``lvs``. The run had not printed its
verdict (record check) when the session landed. The top is not signed off
on the current RTL; routing, drc and lvs need the final stage of d51c5bd
and a new run.

Third repair and sign-off
-------------------------

Commit be20505 lets each slew buffer drive only the loads nearer to its
place than to the driver; the others stay on the driver. A probe on the
routed database of 4800932 with its extraction timed the path of the
previous miss at +96.6 ps with ``_29189_`` back on ``place10649``, and the
repair stage then wrote, for all eight buffered nets::

   net net10649 (349.2 ps): BUFx4f at (83.1, 188.6), halfway from its driver place10649 to its farthest load, takes 1 loads, 1 stay on the driver

The other seven nets have a single load. The stage ran in 3,098 s (its
route of the whole die ended with 0 markers and 0 antenna violations),
the final stage in 91 s, and the final DEF holds 80,298 ``RECT`` entries.
The flow's own timing on the extracted result::

   slow  setup WNS     8.5 ps  TNS       0.0 ps  hold WNS    18.9 ps  TNS       0.0 ps
   fast  setup WNS   175.9 ps  TNS       0.0 ps  hold WNS     5.7 ps  TNS       0.0 ps

(hold at FF after the final stage's 4 swaps to RVT).

``signoff run signoff/dce_top.toml --record -j 6`` on that top passed every
check but four, and those four failed only because their rows in
``signoff/pending`` no longer had anything under them ("nothing fails under
the pending row ...: remove the row"): slack, lvs, routing and drc. Its
figures: setup +8.469 ps at SS, hold +1.246 ps at FF (``u_output.u_hop``
to ``u_output.u_skid`` and the shift mode's equivalent), 25,944 cells after
synthesis, 716.19 mW at SS (an estimate), 1.0009e6 um of wire. ``drc`` ran
its deck on 392 of the die's 1,960 windows in 2,843 s. The rows were
removed and the run repeated (next section).

Sign-off of the rebuilt top
---------------------------

With ``signoff/pending`` empty, ``signoff run signoff/dce_top.toml --record
-j 6`` on the same database gave **SIGNOFF PASS** with 30 items passed
(``runs/signoff/dce_top.txt``; 54 minutes beside the ECO revision's route)
and the same figures as the run before, which ``--record`` wrote to
``runs/signoff.csv``. ``drc`` ran on 392 of 1,960 windows (2,906 s).

``make cell-report`` on the final databases: lane 27,849 logic cells, top
24,647 (24,127 on top F; the difference was not broken down), 247,439 in
all, SLVT 6.1%: PASS.
``make channel-check`` on the final top: PASS.

Not run
-------

- The ECO revision on the rebuilt base (its build was started once and
  stopped, since its base changed with the repair).
- ``make flat-timing`` and ``make top-scan-sim`` on the rebuilt top (see
  below if run later in this record).
- A full pass of ``make signoff``.
