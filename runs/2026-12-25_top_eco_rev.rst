ECO revision on the earlier routed top
=======================================

These runs tried the ECO revision's flow (``flow/top_eco``) on the routed top of
the earlier build (``top_hedge``: 8_final.odb, 8_final.v and 8_final.spef of
commit a5264bd's flow, lane views and GDS of the lane of 2026-12-24), while the
base of the current flow was being rebuilt. The move stage ran to its end and
was judged by a partial ``signoff run``; the route stage stopped on a pin
without access point after 75 minutes and was not repeated, so no routed ECO
revision, extraction, GDS or full sign-off exists yet.

Every session ran on 3 threads, pinned to cores 12 to 14::

    make build/top_eco_rev_dev/1_move.odb TOP_ECO_BUILD=build/top_eco_rev_dev \
      TOP_ECO_BASE=build/top_hedge TOP_ECO_LANE_VIEWS=build/lane_views_prev \
      TOP_ECO_LANE_GDS=build/lane_prev/6_final.gds TOP_ECO_THREADS=3

Move stage
----------

The stage took 131 s. It moved the 518 output stream pins to every seventh free
M7 track of the north edge's east half (3,959 free tracks beside 55 M7 straps),
from ``m_axis_tdata[0]`` at 287.248 um to ``m_axis_tid[2]`` at 538.064 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Base top cells (no lanes, taps, decaps or fill)
     - 42,925
   * - Cells added, removed
     - 0, 0
   * - Cells resized
     - 363, all BUFx2 port drivers: 155 to BUFx4, 150 to BUFx3, 24 to BUFx4f, 17 to BUFx6f, 15 to BUFx5, one to BUFx12f, one to another Vt
   * - Cells moved
     - 354 (0.82% against the limit of 5%), by at most 3.8 um
   * - Fill cells cleared, fillers added
     - 343, 816
   * - Nets to route
     - 881 (518 port nets, 363 driver inputs)

Four rounds of sizing brought every port driver's slew under 224 ps (320 ps
less 30%) on placement parasitics with M6's resistance and capacitance. Timing
with the ECO budgets (455 ps outside on both streams):

.. list-table::
   :header-rows: 1

   * - Path, SS setup
     - Base, its extraction
     - After the move, placement parasitics
   * - ``m_axis_*`` outputs
     - -56.1 ps (``m_axis_tvalid``)
     - +10.1 ps (``m_axis_tdata[73]``)
   * - ``m_axis_tready`` to the output skid's clock gates
     - -136.0 ps
     - -87.4 ps
   * - ``s_axis_*`` inputs to the ingest skid's clock gate
     - -104.7 ps
     - not changed by the ECO
   * - ``s_axis_tready``
     - +196.0 ps
     - not changed by the ECO
   * - Hold, FF (whole top)
     - -21.4 ps
     - not judged (placement parasitics)

The clock gates on ``m_axis_tready`` and ``s_axis_tvalid`` belong to the earlier
RTL (review case R16); the current RTL has none, so these misses say nothing
about the ECO revision of the current base.

The incremental global route of the 518 moved nets was stopped in maze
routing after about 12 minutes, and after 13 minutes with ``-allow_congestion``
and three congestion rounds, so the stage writes the nets' guides itself (an L along the
driver's row on M6 and up its pin's column on M7).

Route stage
-----------

The detailed route's first iteration visited the whole top in 10% steps of
about 9.5 minutes, with 574 markers at 20%, 3,234 at 30% and 9,794 at 80%.
Between 80% and 90% it stopped with DRT-1231 on
``u_collect3.u_hop.out_data[182]$_DFF_P_/SE`` (net ``net12865``), the pin on
which the repair stage of 2026-12-24 had stopped as well. The stage unrouted
that net and started the route again, and the second attempt was stopped,
since it could not end in the time left. A standalone ``pin_access`` on the
move stage's database found an access point for that pin, so the fault shows
only inside the route.

Checks
------

``signoff run signoff/dce_top_eco.toml --only
lock,size,structure,frozen,placement,macros,grid,equiv,goals,levels,sdc`` on
the move stage's database (through a folder whose ``8_final.odb`` is
``1_move.odb``), with the base, lane views and lane GDS of the earlier build:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, structure, placement, macros, grid, sdc
     - pass
   * - equiv
     - pass (8,619 registers, 1,048 outputs, 800 macro inputs)
   * - frozen (ports, clock_tree, logic, outline)
     - pass, 0 changes each
   * - goals, ``cells_moved_pct``
     - 0.82 (at most 5)
   * - goals, bench figures
     - error: the bench was left out
   * - levels
     - fail: no run of the earlier lane's GDS under ``build/signoff``

Figures: cells_added 0, cells_removed 0, cells_resized 363, cells_moved 354,
nets_rerouted 881, placed_cells 42,925.

``scripts/eco_equiv.py`` proved the move stage's netlist equivalent to the
base's ``8_final.v`` (273,216 matched points, all proved), and failed on a copy
of the base netlist whose ``m_axis_tdata[5]`` buffer was an inverter (2 points
unproved: that buffer's output and the port). Each run took about 17 minutes on
one core.

Move stage on this revision's routed top (2026-12-25, afternoon)
-----------------------------------------------------------------

Base: the routed top of the flow of commit 8ad34b8, taken through the final
stage without its repair (``build/top_pre``, see the top build record), with
``TOP_ECO_BASE=build/top_pre TOP_ECO_BUILD=build/top_eco_rev_pre``; six
cores, 12 threads as pinned.

The first run stopped in the legalisation of the changed cells (DPL-0036):
with the output skid's registers now in their pins' rows in the north half of
the east strip, fill cleared three cell widths along the row left the 341
sized-up port drivers no room. The stage now clears fill for 3 um or twice the
cell's width on each side, in the cell's row and four rows above and below
(2,256 fill cells), and refills afterwards. The second run ended in 103 s:

.. code-block:: text

   M7 tracks in the east half: 2892 free beside 214 straps; every 5 free track from 289.616 um
   pins moved: 518
   cells added: 0
   cells resized: 341
   cells moved: 325 (0.80% of the base's top cells, limit 5%)
   == timing pins moved, repaired (placement parasitics)
   slow  setup WNS    10.6 ps  TNS       0.0 ps  hold WNS    31.6 ps  TNS       0.0 ps
   fast  setup WNS   192.8 ps  TNS       0.0 ps  hold WNS    -1.6 ps  TNS      -1.6 ps

These figures use placement parasitics on the moved nets and the base's
extraction elsewhere; the base itself misses setup (-51.6 ps at SS, R40). The
route, final stage, equivalence proof and sign-off of the revision were not
run on this base: a detailed route of this top takes about 100 minutes.
