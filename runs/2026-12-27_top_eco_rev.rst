ECO revision on the signed-off base
===================================

Base: routed top F with the repair stage of commit ec4b878, signed off in
full (run record "Top F signed off: shift-mode hold on the xfer_in paths").
``make top-eco-rev-views`` copies its ``8_final.odb`` and ``8_final.spef``
to ``build/top_eco_rev`` and runs the revision's stages there on 14
threads, as pinned.

Move stage
----------

The move stage as it stood (pins spread over the east half at every fifth
free M7 track) took the output stream to 159 failing ports at SS with the
ECO budgets (placement parasitics on the moved nets, M6 resistance and
capacitance):

.. code-block:: text

   m_axis_tdata[3]   pin x 291.4 um   driver output13875 at (548.9, 193.1) um   slack -75.5 ps
     126.8 ps of wire from the driver to the pin

``m_axis_tdata[0]`` stood 259 um west and 151 um north of its driver. The
skid's low bits lie at its south end and go to the westernmost pins, so the
order itself puts the longest wires on them. The failing ports all had
their pins between 280 and 380 um. Three changes went into the stage, each
judged on the move stage's own timing:

.. list-table::
   :header-rows: 1

   * - Move stage
     - Worst setup at SS
     - Cells moved
     - Note
   * - Pins at every fifth free track, centred (first version)
     - -75.5 ps, ``m_axis_tdata[3]``
     - 377 (0.76%)
     - wire to the pin 126.8 ps
   * - Pins at every other free track from the east end (451.1 to 549.7 um)
     - +3.4 ps, ``m_axis_tdata[3]``
     - 209 (0.42%)
     - wire 53.1 ps. The rest of the path is the read pointer's fanout (four buffers), a NAND2 and an OA21, dont_touch in this stage, some of them RVT
   * - Then RVT to LVT in place on the output paths within 25 ps, after the sizing
     - +10.9 ps, ``m_axis_tdata[24]``
     - 199 (0.40%)
     - 697 cells swapped. The sizing's 10 ps margin was met, so it left a BUFx4 driver alone
   * - Swaps before the only sizing
     - -10.6 ps, ``m_axis_tdata[3]``
     - 176 (0.36%)
     - the sizing stopped after 4 resizes with a BUFx3 driver (RSZ-0062)
   * - Sizing, swaps, then sizing again with a 40 ps margin (the stage now)
     - +30.8 ps
     - 304 (0.61%)
     - 697 swapped, 1,049 resized in all, 0 added

The stage now reports:

.. code-block:: text

   M7 tracks in the east half: 2892 free beside 214 straps; every 2 free track from 451.088 um
   base top cells: 49469
   pins moved: 518
   cells added: 0
   cells resized: 1049
   cells moved: 304 (0.61% of the base's top cells, limit 5%)
   cells removed: 0
   fill cells cleared: 8780
   nets rerouted: 847
   == timing pins moved, repaired (placement parasitics)
   slow  setup WNS    30.8 ps  TNS       0.0 ps  hold WNS    16.7 ps  TNS       0.0 ps
   fast  setup WNS   163.2 ps  TNS       0.0 ps  hold WNS   -22.3 ps  TNS   -1201.2 ps

The hold figure at FF is not the revision's. With the base's extraction
alone the moved database reads +4.8 ps at FF, the base's figure. The
placement estimate of every net, clock nets included, puts the output
skid's internal paths at -22 ps. The extraction after the route judges
hold.

Route stage
-----------

The route stage as it stood kept the base's wires and routed on the moved
database. The router still reworked the whole die: track assignment of
every wire, then 2,275 markers after the first iteration (25.5 minutes)
and 622 after the second. At the start of the third iteration it stopped:

.. code-block:: text

   [ERROR DRT-1231] Pin u_collect2.u_hop.entry0_q\[317\]$_DFF_P_/SI does not have access point

That register lies in the central channel, far from every change. The
base's own repair route stopped on the same pin in an earlier session. The
stage unrouted that net and started again, as written. That attempt would
have met the same conditions, so it was stopped in its first iteration.
The stage now unroutes every signal net and routes the whole top from its
guides, as the base's route stage did (0 markers).

That route, on 14 threads, took 4,087 s and ended clean:

.. code-block:: text

   nets to route: 847
   signal nets unrouted before the route: 53873
   router markers: 0
   antenna violations: 0
   route attempts: 1

Its iterations read 23,864, then 3,288 after the third (the base's route:
24,365 and 3,336), and 0 at the end.

Final stage
-----------

The final stage (102 s) checked the pin order (``pin order: 518 output
stream pins on M7 in the north edge's east half, west to east in the
base's order``), wrote the netlist and extracted the revision. Timed with
the revision's constraints (455 ps outside on both streams):

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (its final stage, 455 ps in the flow's constraints)
     - ECO revision, routed and extracted
   * - Setup at SS, whole top
     - +11.9 ps
     - +14.8 ps
   * - Hold at FF, whole top
     - +4.8 ps
     - +6.5 ps
   * - ``m_axis_*`` outputs, setup at SS and hold at FF
     - 
     - +28.3 ps, +75.8 ps
   * - ``m_axis_tready``, setup at SS and hold at FF
     - 
     - +63.7 ps, +25.5 ps
   * - ``s_axis_*`` inputs, setup at SS and hold at FF
     - 
     - +16.8 ps, +27.5 ps
   * - ``s_axis_tready``, setup at SS and hold at FF
     - 
     - +238.4 ps, +69.2 ps
   * - core_clk at the top's registers, SS: mean, earliest, latest
     - 510.9, 477.1, 553.5 ps
     - 510.5, 477.2, 552.3 ps
   * - core_clk at the lane pins, SS
     - 315.3 to 321.6 ps
     - 315.3 to 321.9 ps
   * - xfer_clk insertion and skew, SS
     - 505.0 ps, 23.9 ps
     - 504.8 ps, 23.9 ps

The stage's port summary (``reports/8_final_ports.txt``) printed each
slack 1e12 times too large in this run, since the script scaled a value
that the session already gives in picoseconds; the figures above are the
printed values divided by 1e12, and the script is corrected. The final
stage then ran again with the corrected script: its database, netlist and
DEF came out byte for byte the same, and its SPEF the same but for the date
line, so the sign-off below stands for both. The summary now reads:

.. code-block:: text

   m_axis outputs  slow  setup slack    28.3 ps
   m_axis outputs  fast  hold slack    75.8 ps
   m_axis_tready   slow  setup slack    63.7 ps
   m_axis_tready   fast  hold slack    25.5 ps
   s_axis inputs   slow  setup slack    16.8 ps
   s_axis inputs   fast  hold slack    27.5 ps
   s_axis_tready   slow  setup slack   238.4 ps
   s_axis_tready   fast  hold slack    69.2 ps

Equivalence and views
---------------------

``scripts/eco_equiv.py`` on the revision's netlist against the base's
``8_final.v``: ``Found 311646 $equiv cells in equiv``, all proved
(``result: equivalent``). The hand-off views (LEF, Liberty at SS, TT and FF
in sessions of their own, SDC of both modes) were written to
``build/top_eco_rev/final_views``, and the picture
``runs/dce_top_eco_routed.png`` from the final database.

Sign-off
--------

``signoff run signoff/dce_top_eco.toml --record -j 12``, 1,994 s:
**SIGNOFF PASS**, 30 passed; not applicable: antenna, rebuilt, faults,
record (``runs/signoff/dce_top_eco.txt``). The frozen check held ports,
clock tree, logic and outline to the base database (4 of 4), and the goal
on moved cells passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (sign-off at ec4b878)
     - ECO revision
   * - setup, func, SS
     - +11.9 ps (364 ps outside)
     - +14.8 ps (455 ps outside)
   * - hold, func, FF / shift, FF
     - +4.8 / +4.7 ps
     - +5.6 / +4.0 ps
   * - clock skew, port skew, clock slew
     - 69.2, 43.97, 32.8 ps
     - 68.1, 42.82, 33.3 ps
   * - static IR drop, power at SS (estimate)
     - 1.70%, 716.5 mW
     - 1.70%, 716.8 mW
   * - DRC, router markers
     - 0, 0
     - 0, 0
   * - wire length
     - 1,001,886 um
     - 1,064,135 um
   * - cells moved, added, resized, removed
     - 
     - 304 (0.61% of 49,469), 0, 1,049, 0

What went unchecked: the revision was built once, so whether its route
repeats marker for marker is not known; its margins in shift mode (+4.0 ps
at FF) are thinner than the base's.
