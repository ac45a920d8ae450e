Top: nets held to 16 loads, and the output hop kept in the central channel
==========================================================================

Top A (RTL of R45, flow of 44aaea8, record ``2026-12-26_rebuild.rst``) read
setup +61.5 ps at SS on its worst lane path at global route and -40.3 ps once
routed and extracted. This record measures why, and follows two flow changes
made for that cause, through global route.

Top B's detailed route (not finished)
-------------------------------------

Top B (RTL of cd3c2dd, flow of 44aaea8) was routed by ``make
build/top/7_3_route.odb`` on 14 threads. After about 2 h 45 min the router
was in its fourth iteration (markers after each iteration: 24,933, 5,309,
3,750; 2,375 at the last report read) when the machine was stopped, and no
routed database was written. The build folder was lost with the machine, so
top B has no routed figures.

Cause: global route underestimates the resistance of nets with many loads
-------------------------------------------------------------------------

On top A the parasitics of global route were written to a SPEF file by
``estimate_parasitics -global_routing -spef_file`` on the database that the
detailed route started from (``7_2_fill.odb``) and compared with the final
stage's extraction of the routed database by ``scripts/wire_path_ratio.py``.
The script reads both files, and for every net with over 300 ohm from its
driver to its farthest load in the estimate it divides the extracted path
resistance by the estimated one. It stops on a file whose resistance unit it
cannot read; it was seen to stop on a copy of the extracted file with its
``*R_UNIT`` line removed.

Per layer the two agree (ohm per um: M2 33.3, M3 33.7, M4 22.9, M5 21.0, M6
13.4 in both). By net, the ratio grows with the fanout:

.. list-table::
   :header-rows: 1

   * - Loads
     - Median ratio
     - 90th percentile
   * - 1
     - 1.02
     - 1.24
   * - 2 to 8
     - 1.12
     - 1.41
   * - 9 to 16
     - 1.19
     - 1.62
   * - 17 to 32
     - 1.32
     - 1.75
   * - more than 32
     - 1.68
     - 2.15

The estimate joins a net's pins in a Steiner tree, while the detailed route
threads a long net past its pins, so the last load of a large net sits behind
more wire than the estimate gives. Top A's worst path ran through three
select buffers of the last collector stage, with 52, 86 and 66 loads: their
wire delays went from 51.9, 37.2 and 16.1 ps at global route to 88.4, 81.4
and 31.0 ps extracted, on M2 and M3 in both, and the path went from +61.5 ps
to -40.3 ps. After the global-route stages top B had paths of the same class
at +38.4 ps (lane 3 to ``u_output.u_hop.entry0_q[303]``) and +36.8 ps (lane 6
to ``u_collect4.u_hop``), behind select nets of 38, 17, 51 and 27 loads.

Fix 1 (flow C): every net that a repair builds held to 16 loads
----------------------------------------------------------------

``flow/top/dce_top_flow.sdc`` sets ``set_max_fanout 16`` on the design,
which every repair of the flow reads; sign-off reads the functional
constraints without it (review case R49, commit 0e86866). Flow C was first
built in the session before on 4 threads, every stage from placement on, on
the lane routed in that session. On the machine of this session the lane was
rebuilt from the committed files (``make lane-gds lane-final-views``, 6
threads; its detailed route took 3,915 s and its final stage read setup
+32.9 ps at SS and hold +3.8 ps at FF, as before; ``signoff run
signoff/dce_lane.toml --record -j 1`` on it gave SIGNOFF PASS, 28 passed, with
the figures of ``runs/signoff.csv`` unchanged, excerpt
``runs/signoff/dce_lane.txt``), and flow C was built again
from synthesis at commit 8053438, whose stages up to the fill take 7 threads
(``make build/top/7_2_fill.odb``, build folder of its own). Both builds gave
the same figures at every point below, to the tenth of a picosecond.

.. list-table::
   :header-rows: 1

   * - Point
     - Top B (flow of 44aaea8, record ``2026-12-26_rebuild.rst``)
     - Flow C (commit 8053438, 7 threads)
   * - Stage times (s): placement, scan, trees, tree repair, shift repair, global route, repair on the routes from scratch, fill
     - 14 threads
     - 324, 82, 134, 547, 78, 1,845, 645, 60
   * - Hold buffers added by the tree repair
     - 5,308
     - 8,015
   * - Tree repair end: setup at SS, hold at FF
     - 
     - +7.6 ps, -7.6 ps
   * - Global route, before its repair: setup at SS, hold at FF
     - 
     - -41.7 ps, -5.5 ps
   * - After the global-route stage's repair: setup at SS
     - -7.4 ps, ``u_ingest.main_q`` to ``u_config``'s clock gate enables
     - -25.8 ps, the same class
   * - End of the global-route stages: setup at SS, hold at FF
     - +34.1 ps, +14.4 ps
     - +32.7 ps, +13.0 ps
   * - Overflow (extra iterations of the global router)
     - 0
     - 0 (3)
   * - Flat insertion and skew at SS (FF), global-route parasitics
     - 569.9 and 74.1 ps (383.2 and 70.8 ps)
     - 583.1 and 83.7 ps (394.4 and 80.1 ps)
   * - Signal nets over 32 loads after placement
     - 186 (up to 96 loads)
     - none over 16

Flow C's worst lane path at the end of the global-route stages (session
before) ran from ``u_lane7/out_valid`` through the pick logic and select nets
of 15, 13 and 10 loads to an AO222, then a BUFx3 driving a 71.9 ps two-pin
wire (slew 257 ps) to ``u_output.u_hop.entry1_q[160]``: +34.6 ps at SS. The
hop's registers sat in the east strip (median x 534 um), about 67 um east of
the beat multiplexers at x 467 um.

Fix 2 (flow C2): the output hop kept in the central channel during global placement
-----------------------------------------------------------------------------------

``flow/top/place.tcl`` puts the cells of ``u_output.u_hop`` in an inclusive
region for global placement only, in the central channel from 80 um west of
the east lane column's edge to that edge (x 451.2 to 531.2 um, y 155.0 to
189.0 um; the channel there was about 12% filled), and removes the region
before the detailed placement. In the session before, the hop's registers
were then placed between x 450 and 534 um (median 519 um); the build stopped
with the machine in its global route.

On this session's machine flow C2 was built beside flow C (commit caeb6e8,
flow C's commit with the region added, 7 threads each, same lane views). The
region held 1,038 cells of the hop. The tree repair ended at setup +18.8 ps at
SS and hold +11.2 ps at FF with 5,890 hold buffers (flow C: +7.6 ps, -7.6 ps,
8,015). Its global route, however, did not end without overflow where flow C's
did: the router was still in its extra iterations to remove overflow (29 of
50, against 3 for flow C) when flow C's detailed route had to start, since
the route takes about three hours on this machine; flow C2 was then stopped,
and its final overflow is not known. The hop's 516 output bits and 516 input bits then all pass the
channel's east end, which holds about 230 tracks a horizontal layer over its
34 um; left to the placer, the hop's registers sat in the east strip, where
the outputs turn north to the output skid without crossing the channel.

A study that did not decide anything
------------------------------------

Before the lane was routed, flows C and C2 were started on the placed lane's
views (4 threads each), to compare them while the lane's route ran. The tree
repair on those views met hold misses of up to 1,008 ps at the lanes' inputs
(``u_lane6/in_value[9]`` at FF) and setup misses of 593 ps at SS, since the
placed lane's views carry an ideal clock of 250 ps where the top's tree is
balanced against the routed lane's propagated latency. Both builds were
stopped in the tree repair, and the comparison was made on the routed lane's
views as above.
