Runs
====

Every run that decided something has a record in this folder. The table lists them in order.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - 2026-12-23 first synthesis at depth 8, 16, 24
     - lane
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 8,930 (depth 8, with macros)
     - ``2026-12-23_lane_first_synthesis.rst``
   * - 2026-12-23 lane floorplan and placement
     - lane
     - detailed placement
     - +54.2
     - 0
     - -6.7 (ideal clocks)
     - 
     - 
     - 18,283 (core)
     - ``2026-12-23_lane_placement.rst``
   * - 2026-12-23 top placement on the placed lane's views
     - top
     - detailed placement
     - +54.1
     - 0
     - -2.9 (ideal clocks)
     - 
     - 
     - 189,613 (die)
     - ``dce_top_place.rst``
   * - 2026-12-23 lane scan chains, clock tree and global routing
     - lane
     - global route (stopped at 6,625 overflows)
     - +12.4 (after the tree, placement parasitics)
     - 0
     - +7.7
     - 6,625
     - 
     - 18,283 (core)
     - ``2026-12-23_lane_route.rst``
   * - 2026-12-23 lane floorplan for routing (full-width macro row, blocked channels)
     - lane
     - global route (fill stopped at DPL-0050)
     - -4.0 (global route, repaired)
     - -72.8
     - +10.0
     - 0
     - 
     - 18,283 (core)
     - ``2026-12-23_lane_route.rst``
   * - 2026-12-23 top scan chains, clock trees and global routing
     - top
     - global route (overflow 0)
     - -33.7
     - -55.6
     - -136.0 (hold not repaired)
     - 0
     - 
     - 189,613 (die)
     - ``2026-12-23_top_route.rst``
   * - 2026-12-23 lane detailed route, first attempt (pins 0.12 um from a strap pair)
     - lane
     - detailed route (stopped at 9 markers)
     - +0.5 (global route)
     - 0
     - +10.0 (global route)
     - 0
     - 9
     - 18,283 (core)
     - ``2026-12-23_lane_final.rst``
   * - 2026-12-23 lane routed, slew repair, first full sign-off
     - lane
     - GDS, hand-off views, ``signoff run`` in full
     - +9.4 (extracted)
     - 0
     - +6.0 (FF, extracted)
     - 0
     - 0
     - 18,283 (core)
     - ``2026-12-23_lane_final.rst``
   * - 2026-12-23 top clock tree rework (three attempts)
     - top
     - clock tree
     - 
     - 
     - 
     - 
     - 
     - 189,613 (die)
     - ``2026-12-23_top_clock.rst``
   * - 2026-12-23 top on the routed lane's views (tree, repair, global route, first detailed route stopped)
     - top
     - detailed route, stopped unfinished
     - -25.9 (global route, repaired)
     - -79.3
     - -25.7 (FF)
     - 0
     - 23,852 after the first iteration
     - 189,613 (die)
     - ``2026-12-23_top_final.rst``
   * - 2026-12-24 top rebuild on the lane's final views
     - top
     - global route, stopped in its hold repair
     - -97.8 (global route, before repair)
     - -7,310.4
     - -48.7 (FF, during repair)
     - 0
     - 
     - 189,613 (die)
     - ``2026-12-24_top_route.rst``
   * - 2026-12-24 top detailed route, final stage, GDS, first full top sign-off
     - top
     - GDS, ``signoff run`` in full (SIGNOFF FAIL)
     - -45.0 (extracted)
     - -252.0
     - -23.8 (FF, extracted)
     - 0
     - 0
     - 189,613 (die)
     - ``2026-12-24_top_route.rst``
   * - 2026-12-24 top repair on the routed database (three runs)
     - top
     - detailed route of the repair, stopped (DRT-1231)
     - -35.9 (after sizing, before routing)
     - -958.5
     - +3.0 (FF, before routing)
     - 
     - 4,808 at 90% of the first iteration
     - 189,613 (die)
     - ``2026-12-24_top_route.rst``
   * - 2026-12-24 wire estimate fitted to the extraction of the routed top
     - top
     - study on the routed database
     - 
     - 
     - 
     - 
     - 
     - 
     - ``2026-12-24_wire_rc.rst``
   * - 2026-12-24 top rebuild with the planned trees (four tree builds, two global routes)
     - top
     - tree and its repair; global route stopped (not converged)
     - +17.0 (SS, placement parasitics)
     - 0.0
     - +7.7 (FF, placement parasitics)
     - not ended
     - 
     - 189,613 (die)
     - ``2026-12-24_top_rebuild.rst``
   * - 2026-12-24 top global route study (runs A to V4, three extra iterations each)
     - top
     - global route with congestion report (study build on the earlier lane views)
     - -23.2 (SS, after the tree's repair, 455 ps port budgets)
     - -1,963.8
     - +12.2 (FF); shift +15.0
     - 3,193 (A) to 334 (D, kept); not converged
     - 
     - 189,613 (die)
     - ``2026-12-24_top_global_route.rst``
   * - 2026-12-24 lane repair on the routed database, runs 3 to 8
     - lane
     - repair stage (stopped on DRT-1231 or one marker)
     - 
     - 
     - 
     - 
     - 1 marker (run 3)
     - 18,412 (die)
     - ``2026-12-24_lane_rebuild.rst``
   * - 2026-12-25 top global route study, skid registers in their pins' rows (S1, S2)
     - top
     - global route stage (study build on the earlier lane views)
     - +16.4 (SS, after the tree's repair); -11.7 (SS, after the global-route stage's repair)
     - -130.5 (global route)
     - +4.4 (FF, global route)
     - 164 (S1, three extra iterations); 0 (S2, kept)
     - 
     - 189,613 (die)
     - ``2026-12-24_top_global_route.rst``
   * - 2026-12-25 lane with slew repaired before the route, full ``signoff run``
     - lane
     - sign-off (SIGNOFF FAIL: slack, record)
     - -124.5 (SS, extracted)
     - 
     - 
     - 0
     - 0 markers after one marker round
     - 18,412 (die)
     - ``2026-12-24_lane_rebuild.rst``
   * - 2026-12-25 top of the flow on the lane of 895ad1a (superseded views)
     - top
     - global route stage; detailed route stopped after its first pass
     - -6.8 (SS, global route, repaired)
     - -66.2
     - +5.3 (FF)
     - 0
     - 27,373 violations after the first pass (stopped)
     - 189,613 (die)
     - ``2026-12-24_top_global_route.rst``
   * - 2026-12-25 lane rebuild with the M5 straps moved (1a70c8f)
     - lane
     - detailed route with marker rounds (stopped in round 2)
     - +19.6 (SS, global route)
     - 0
     - +9.8 (FF, global route)
     - 0
     - 1 (short at u_page_even1's pin edge)
     - 18,412 (die)
     - ``2026-12-24_lane_rebuild.rst``
   * - 2026-12-25 lane with the pin-edge blockages
     - lane
     - sign-off (SIGNOFF PASS)
     - +32.9 (SS)
     - 0
     - +3.9 (FF)
     - 0
     - 0
     - 18,412 (die)
     - ``2026-12-25_lane_pin_access.rst``
   * - 2026-12-25 top on the signed-off lane (make top-gds, flow of 8ad34b8)
     - top
     - detailed route (99.6 min, 12 threads)
     - +3.0 (SS, global route, 455 ps on the streams)
     - 0
     - +1.2 (FF, global route)
     - 0
     - 0 markers
     - 189,613 (die)
     - ``2026-12-25_top_build.rst``
   * - 2026-12-25 that top, full sign-off before the repair stage
     - top
     - sign-off (SIGNOFF FAIL: slack, electrical, clocks; stale ir row; record)
     - -51.6 (SS)
     - -7,055 (SS)
     - -6.6 (FF)
     - 0
     - 0 markers; drc pass
     - 189,613 (die)
     - ``2026-12-25_top_build.rst``
   * - 2026-12-25 that top, repair stage on the routed database
     - top
     - repair and detailed route (2 h 27 min, DRT-1231 once)
     - -55.1 (SS)
     - -7,404 (SS)
     - +1.4 (FF)
     - 0
     - 947 markers
     - 189,613 (die)
     - ``2026-12-25_top_build.rst``
   * - 2026-12-25 study: skid multiplexers beside their registers
     - top
     - global route (stopped, overflow after 13 extra iterations)
     - 
     - 
     - 
     - not removed
     - 
     - 189,613 (die)
     - ``2026-12-25_top_build.rst``
   * - 2026-12-25 study: enables freed in slew repairs, margins 40/10 ps at global route
     - top
     - global route
     - -18.4 (SS)
     - -80.0 (SS)
     - +6.8 (FF)
     - 0
     - 
     - 189,613 (die)
     - ``2026-12-25_top_build.rst``
   * - 2026-12-25 ECO revision move stage on that top
     - top (ECO)
     - move (0.80% of cells moved)
     - +10.6 (SS, placement parasitics on moved nets)
     - 0
     - -1.6 (FF)
     - 
     - 
     - 189,613 (die)
     - ``2026-12-25_top_eco_rev.rst``
   * - 2026-12-25 study: collector beat by picks (R40), enables freed, hold margin 10 ps
     - top
     - global route
     - -5.6 (SS, 455 ps on the streams)
     - -18.4 (SS)
     - -6.0 (FF)
     - 0
     - 
     - 189,613 (die)
     - ``2026-12-25_top_build.rst``
   * - 2026-12-25 repair on the routes from scratch, versions 1 and 2 (setup margin 10 ps)
     - top
     - global route (version 2 routed 20 minutes, then stopped)
     - +11.6 (SS)
     - 0
     - +14.5 (FF)
     - 0
     - 
     - 189,613 (die)
     - ``2026-12-25_top_pick_select.rst``
   * - 2026-12-25 repair on the routes from scratch, version 3 (setup margin 35 ps)
     - top
     - global route
     - +26.4 (SS)
     - 0
     - +13.4 (FF)
     - 0
     - 
     - 189,613 (die)
     - ``2026-12-25_top_pick_select.rst``
   * - 2026-12-25 top of commit 5da2041's flow, routed, signed off before its repair stage
     - top
     - detailed route, final, ``signoff run`` (not recorded): SIGNOFF FAIL, 26 pass
     - -55.8 (SS)
     - -1,531 (SS)
     - +7.0 (FF)
     - 
     - 0 markers; drc 0
     - 189,613 (die)
     - ``2026-12-25_top_pick_select.rst``
   * - 2026-12-25 repair stage on that routed top
     - top
     - repair on the routed database (stopped on DRT-1231 in its route)
     - -55.8 (SS, before repair)
     - -1,534 (SS)
     - +5.4 (FF)
     - 
     - 
     - 189,613 (die)
     - ``2026-12-25_top_pick_select.rst``
   * - 2026-12-25 study: output hop (R44), flow of 5da2041
     - top
     - global route with the repair on the routes from scratch
     - -9.4 (SS, ``m_axis_tready`` with 455 ps outside)
     - -440.2 (SS)
     - +14.6 (FF)
     - 0
     - 
     - 189,613 (die)
     - ``2026-12-25_top_pick_select.rst``
   * - 2026-12-25 study: skid multiplexers beside their registers, with the output hop
     - top
     - global route (stopped before the repair on the routes from scratch)
     - -45.1 (SS, lanes' ``out_valid`` to the hop, which followed the multiplexers out of the channel)
     - -479.3 (SS)
     - +3.5 (FF)
     - 0
     - 
     - 189,613 (die)
     - ``2026-12-25_top_pick_select.rst``
   * - 2026-12-26 lane rebuilt on a new machine (commit 99c5e58)
     - lane
     - final, full ``signoff run --record``: SIGNOFF PASS
     - +32.9 (SS)
     - 0
     - +3.9 (FF)
     - 0
     - 0 markers; drc pass
     - 18,412 (die)
     - ``2026-12-26_rebuild.rst``
   * - 2026-12-26 top A: output skid by pointer (R45), leaf buffers (R46), scan enable split (R47), flow of 44aaea8
     - top
     - global route with the repair on the routes from scratch
     - +19.4 (SS; -17.7 before that stage, lanes' ``out_valid`` to a hop's clock gate enable)
     - 0
     - +14.3 (FF)
     - 0
     - 
     - 189,613 (die)
     - ``2026-12-26_rebuild.rst``
   * - 2026-12-26 top B: two-entry buffers clocked by their write pointer (R48), commit cd3c2dd
     - top
     - global route with the repair on the routes from scratch, fill
     - +34.1 (SS)
     - 0
     - +14.4 (FF)
     - 0
     - 
     - 189,613 (die)
     - ``2026-12-26_rebuild.rst``
   * - 2026-12-26 top A routed and extracted (study, no repair stage, no sign-off run)
     - top
     - detailed route, final stage
     - -40.3 (SS, flow's constraints, lanes' ``out_valid`` to the output hop)
     - -960.7 (SS)
     - -4.0 (FF)
     - 0
     - 0 markers
     - 189,613 (die)
     - ``2026-12-26_rebuild.rst``
   * - 2026-12-26 top B detailed route (machine stopped in its fourth iteration)
     - top
     - detailed route, not ended
     - 
     - 
     - 
     - 0
     - 2,375 markers at the last report
     - 189,613 (die)
     - ``2026-12-26_fanout_hop.rst``
   * - 2026-12-26 top A: extracted against estimated driver-to-load resistance by fanout (``scripts/wire_path_ratio.py``)
     - top
     - analysis of the routed database
     - 
     - 
     - 
     - 
     - 
     - 
     - ``2026-12-26_fanout_hop.rst``
   * - 2026-12-26 flows C and C2 on the placed lane's views (stopped in the tree repair: hold -1,008 ps at the lanes' inputs from the views' ideal clock)
     - top
     - tree repair, stopped
     - -592.6 (SS, before repair)
     - 
     - -1,007.9 (FF)
     - 
     - 
     - 
     - ``2026-12-26_fanout_hop.rst``
   * - 2026-12-26 top C: nets held to 16 loads (R49), commit 8053438, 7 threads
     - top
     - global route with the repair on the routes from scratch, fill
     - +32.7 (SS)
     - 0
     - +13.0 (FF)
     - 0
     - 
     - 189,613 (die)
     - ``2026-12-26_fanout_hop.rst``
   * - 2026-12-26 flow C2: output hop held in the central channel during global placement, commit caeb6e8 (not taken)
     - top
     - global route, still removing overflow after 29 extra iterations
     - +18.8 (SS, tree repair)
     - 
     - +11.2 (FF, tree repair)
     - not ended
     - 
     - 189,613 (die)
     - ``2026-12-26_fanout_hop.rst``
   * - 2026-12-26 lane rebuilt on the machine of this session, commit 8053438, full ``signoff run`` (SIGNOFF PASS)
     - lane
     - sign-off
     - +32.9 (SS)
     - 0
     - +3.9 (FF)
     - 0
     - 0 markers
     - 18,412 (die)
     - ``2026-12-26_fanout_hop.rst``
   * - 2026-12-26 lane rebuilt on a new machine, commit 050441e, full ``signoff run`` (SIGNOFF PASS); its views committed
     - lane
     - sign-off
     - +32.9 (SS)
     - 0
     - +3.9 (FF)
     - 0
     - 0 markers
     - 18,412 (die)
     - ``2026-12-26_spine_layers.rst``
   * - 2026-12-26 flow E: east strip clock spine, M2 and M3 held back in global route (not taken)
     - top
     - global route with the repair on the routes from scratch, fill
     - +34.5 (SS)
     - 0
     - +13.7 (FF)
     - 0
     - 
     - 189,613 (die)
     - ``2026-12-26_spine_layers.rst``
   * - 2026-12-26 flow D (flow of 050441e) routed, extracted in the repair stage; final stage without the repair stage
     - top
     - detailed route (0 markers), final; repair stage's route stopped on DRT-1231
     - -5.6 (SS, extracted)
     - -21.3
     - -6.9 (FF, sign-off)
     - 0
     - 0 markers
     - 189,613 (die)
     - ``2026-12-26_spine_layers.rst``
   * - 2026-12-26 lane rebuilt on a new machine, commit 343e515, full ``signoff run`` (SIGNOFF PASS)
     - lane
     - sign-off
     - +32.9 (SS)
     - 0
     - +3.9 (FF)
     - 0
     - 0 markers
     - 18,412 (die)
     - ``2026-12-26_flow_f.rst``
   * - 2026-12-26 flow F: trunk at double spacing, output hop one stage late, repair by threshold swaps in place; full ``signoff run`` (commit a908253)
     - top
     - sign-off
     - +11.9 (SS)
     - 0
     - -2.3 (FF, shift mode); +4.8 (FF, func)
     - 0
     - 0 markers
     - 189,613 (die)
     - ``2026-12-26_flow_f.rst``
   * - 2026-12-27 top F, repair stage with the xfer_clk multiplexer in LVT (no route), full ``signoff run``
     - top
     - sign-off: SIGNOFF PASS
     - +11.9 (SS)
     - 0
     - +4.7 (FF, shift mode); +4.8 (FF, func)
     - 0
     - 0 markers
     - 189,613 (die)
     - ``2026-12-27_top_signoff.rst``
   * - 2026-12-27 ECO revision on the signed-off base: pins packed at the east end, threshold swaps, whole top routed from its guides, full ``signoff run``
     - top (ECO revision)
     - sign-off: SIGNOFF PASS
     - +14.8 (SS, 455 ps on the streams)
     - 0
     - +4.0 (FF, shift mode); +5.6 (FF, func)
     - 0
     - 0 markers
     - 189,613 (die)
     - ``2026-12-27_top_eco_rev.rst``
   * - 2026-12-27 ``make signoff`` from a clean checkout of cf8d2d4
     - lane, top, ECO revision
     - sign-off: lane and top SIGNOFF PASS; ECO revision SIGNOFF FAIL on the sign-off command's mutants fault only
     - +11.9 (SS, top)
     - 0
     - +4.7 (FF, top, shift)
     - 0
     - 0 markers
     - 
     - ``2026-12-27_make_signoff.rst``
   * - 2026-12-27 lane assertions armed by an assertion's action block, lane bench with resets and scan shifts
     - lane, top
     - RTL benches, coverage, mutants, faults; synthesis of the lane compared
     - 
     - 
     - 
     - 
     - 
     - 
     - ``2026-12-27_lane_assertions.rst``
   * - 2026-12-27 stream handshakes while core_rst_n takes effect: RTL, bench and faults
     - top
     - RTL benches, coverage, mutants, faults; placement timing of the reset path
     - +9.0 (core_rst_n path, placement, before the pin move)
     - 
     - 
     - 
     - 
     - 
     - ``2026-12-27_stream_reset.rst``
   * - 2026-12-27 lane and top rebuilt for the stream reset: reset pin in the east strip, repair with slew buffers halfway, hold swaps in the final stage
     - lane, top
     - lane SIGNOFF PASS; top SIGNOFF PASS (30 items) after slew buffers on far loads only and the final stage's extraction in a session of its own
     - +8.5 (SS, top)
     - 0
     - +1.2 (FF, top, shift)
     - 0
     - 0 markers
     - 
     - ``2026-12-27_reset_rebuild.rst``
   * - 2026-12-27 ECO revision rebuilt on the signed-off base
     - ECO revision
     - b608ecb: sign-off fails on setup at one output port (-13.6 ps) and slew at one buffer input; 5445995: routed (0 markers), equivalence proved, SIGNOFF PASS (31 items)
     - +2.8 (SS, 5445995)
     - 0
     - +2.1 (FF, shift)
     - 0
     - 0 markers
     - 
     - ``2026-12-27_top_eco_rebuild.rst``
