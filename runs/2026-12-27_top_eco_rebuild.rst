ECO revision rebuilt on the rebuilt base
=======================================

Base: the top rebuilt from synthesis for the stream reset, repaired with
the flow of be20505 and signed off in full at c1e2e30 (run record "Lane and
top rebuilt for the stream reset and the armed lane checks").
``make top-eco-rev-views`` copied its ``8_final.odb`` and ``8_final.spef``
to ``build/top_eco_rev`` and ran the revision's stages on 14 threads.

Move stage
----------

The move stage of b44e1f7 stopped in its legalisation (DPL-0036) on 39 of
its 333 changed cells, all port drivers near x = 544 um. On the new base the
east strip's rows of y = 200 to 260 um east of x = 500 um are 83% cells and
17% fill; a 17 by 12 um box around the drivers at y = 225 to 229 um holds
160.7 um2 of cells (445 BUFx2 port drivers among them) and 27.8 um2 of
fill (probe on ``0_base.odb``). With fill cleared 5 um and twelve rows
around each changed cell, 7 drivers still found no room; with 10 um and
forty rows (6d59334) the stage legalised, 322 cells moved (0.63% of the
base's top cells, limit 5%), 184 s. Its estimate at SS, placement
parasitics with M6's resistance and capacitance on the moved nets::

   slow  setup WNS     1.4 ps  TNS       0.0 ps  hold WNS    13.3 ps  TNS       0.0 ps

against +30.8 ps for the same stage on top F. The hold figure at FF
(-23.0 ps) is that of the placement estimate over the whole top, as on
top F, not the revision's.

Route and final stage
---------------------

The route of the whole die from its guides took 4,642 s (beside the top's
sign-off run) and ended with 0 markers. The final stage of 6d59334 read::

   slow  setup WNS   -17.3 ps  TNS     -31.1 ps  hold WNS    20.2 ps  TNS       0.0 ps
   fast  setup WNS   151.6 ps  TNS       0.0 ps  hold WNS     6.5 ps  TNS       0.0 ps

The worst path is the base's worst, ``u_reset.reset_n`` across the die to
``u_ingest.s_axis_tready``, +8.5 ps on the base: the new route added 25 ps,
13.7 ps of it in the wire of the inverter ``_34705_``. The final stage of
b608ecb swaps RVT cells on paths within 10 ps of failing setup at SS to
LVT in place (7 buffers, all on that path) and then read -13.8 ps, now at
``m_axis_tdata[70]``, the only failing endpoint::

   u_output.u_skid.read_q  QN      68.9 ps
   read pointer fanout     five buffers, 197.6 ps
   NAND2x1 and OA21x2      57.2 ps
   output14434 BUFx12f     32.0 ps
   wire to the pin         85.1 ps (driver at (537.2, 217.9) um, pin at x = 465.0 um on the north edge)

The next ports read +1.6 ps (``m_axis_tdata[64]``) and +4.0 ps
(``m_axis_tdata[32]``), with 60 to 85 ps in their wires. The move stage had
estimated 51.4 ps for the wire to ``m_axis_tdata[32]``, which came out at
78.3 ps: the estimate was 1.5 times fast.

The equivalence proof against the base passed (314,908 points), and the
GDS, picture and hand-off views were written.

Sign-off of that revision
-------------------------

``signoff run signoff/dce_top_eco.toml -j 8 --out
build/signoff/dce_top_eco_try1`` (without ``--record``) on the revision of
b608ecb:

- FAIL ``slack``: ``output_setup/func/SS: -0.013606 ns (at least 0),
  u_output.u_skid.read_q$_SDFF_PN0_/QN to m_axis_tdata[70]; 1 of 1088
  endpoints miss``.
- FAIL ``electrical``: ``slew/func/SS: 1 pins over; worst output14766/A
  0.3445 ns (at most 0.32)``, the same in shift mode. ``output14766`` is
  ``xfer_out[335]``'s output buffer at the east edge, driven by the RVT
  INVx2 ``_19060_`` at x = 408.4 um, 137 um west, through the rows where
  the moved ports' nets now run west on M6. In the base its slew was under
  272 ps.
- PASS: lock, size, structure, bench (17 of 17), equiv, crossings, design,
  coverage, frozen (4 of 4), gatesim (24 of 24), rtl, placement, mutants,
  grid, macros, power, parasitics, corners, lvs, exceptions, constrained,
  clocks (13 of 13), sdc, ir, routing (6 of 6), drc (3 of 3, 2,462 s),
  levels, goals (4 of 4) and faults (3 of 3).
- FAIL ``record``: three figures moved from those recorded for the
  revision of b44e1f7 on the earlier base (cells moved 0.633% against
  0.615%, setup, and 25,944 cells after synthesis against 25,424, the new
  RTL's). The run was made without ``--record``; a passing run with it
  writes the new figures.
- Verdict: ``SIGNOFF FAIL dce_top_eco (not signed off): 29 passed; failed:
  slack, electrical, record``. Hold +1.168 ps at FF, power 716.45 mW (an
  estimate), 1.0634e6 um of wire.

Changes for the next revision build (5445995)
---------------------------------------------

- The move stage estimates the moved nets with M6's capacitance and 1.5
  times its resistance, as the route above measured.
- The cells on paths to the output stream within 40 ps (the read
  pointer's fanout buffers and the multiplexers) are opened to the sizing,
  besides the ports' drivers. A probe of the stage with both changes read
  +5.9 ps at SS on the new estimate, against -17.0 ps (TNS -394.6 ps) with
  the estimate alone; 382 cells moved (0.75%).
- The move stage sizes one step up every buffer or inverter that drives a
  net with a pin at 272 ps or more in the base's extraction (67 of 69
  drivers; two AO222 gates are left as they are). ``_19060_`` is not among
  them.
- The final stage swaps the driver of every net with a pin within 10% of
  the slew limit to LVT in place. Run on the routed revision of b608ecb in
  a scratch folder it swapped 12 drivers, ``_19060_`` among them, and the
  final extraction's slew check (limit 320 ps, scan_en and test_mode at 0)
  then listed no pin.

Revision of 5445995
-------------------

``make top-eco-rev-views`` on the same base with the stages of 5445995:

- Move stage (204 s): 69 drivers of nets with a pin at 272 ps or more in
  the base, 67 sized one step up; 485 cells on the output stream's paths
  opened to the sizing; 470 cells new or resized and 775 swapped in
  threshold in place; 399 cells moved (0.78%, limit 5%). The wider fill
  window around so many cells cleared 183,548 fill cells, which the stage
  placed again. Its estimate: setup +5.9 ps at SS (the pessimistic
  estimate), as in the probe.
- Route of the whole die (4,589 s): 0 markers, 0 antenna violations, one
  attempt.
- Final stage (164 s): setup -4.3 ps at SS before the swaps; 62 cells on
  paths within 10 ps swapped to LVT, and 6 drivers of nets within 10% of
  the slew limit (the worst 305.1 ps at ``output14751/A``, under the
  limit); then::

     slow  setup WNS     3.1 ps  TNS       0.0 ps  hold WNS    19.0 ps  TNS       0.0 ps
     fast  setup WNS   153.8 ps  TNS       0.0 ps  hold WNS     6.6 ps  TNS       0.0 ps

  The worst setup path is ``u_output.u_skid.read_q`` to
  ``m_axis_tdata[321]``. Stream ports: ``m_axis_*`` outputs +3.1 ps at SS
  and +74.7 ps at FF, ``m_axis_tready`` +51.4 and +38.0 ps, ``s_axis_*``
  inputs +30.4 and +18.3 ps, ``s_axis_tready`` +242.3 and +68.0 ps.

The two rows for this revision were taken out of ``signoff/pending`` and
``signoff run signoff/dce_top_eco.toml --record -j 14`` was started at
22:59 UTC on this revision.

The run ended with **SIGNOFF PASS** (31 items passed; not applicable:
antenna, rebuilt, record; ``runs/signoff/dce_top_eco.txt``), 29 minutes on
14 jobs. Its figures, which ``--record`` wrote to ``runs/signoff.csv``:
setup +2.838 ps at SS (``u_output.u_skid.read_q`` to
``m_axis_tdata[321]``), hold +4.835 ps at FF in functional mode and
+2.085 ps in scan shift mode, cells moved 0.784% (goal at most 5%), IR drop
1.70% (VSS) and 1.57% (VDD), 716.44 mW at SS (an estimate), 1.063e6 um of
wire, ``drc`` on 392 of 1,960 windows in 1,566 s.
