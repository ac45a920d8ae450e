Top global route: where the overflow was, and what cleared it
==============================================================

The rebuild of the top with the planned clock trees (record
``2026-12-24_top_rebuild.rst``) stopped twice in global route before its
overflow cleared. These runs read the congestion report to find the cause.
Each ran on the study build of the top (placed on the routed lane's views of
commit ef5ebf1, ``TOP_LANE_VIEWS=build/lane_views_prev``, 8 threads) with the
flow of this revision up to ``6_3_shift.odb``, then a global route with three
extra iterations and its congestion report, binned by 10 um. Figures are from
those reports and the stage logs; none of these runs went on to detailed
route.

.. list-table::
   :header-rows: 1

   * - Run
     - Placement and routing settings
     - Overflow after the extra iterations
     - Where
   * - A
     - flow of b0d3f3b (adjustment 0.15 on M2 to M7; skid region from the
       central channel's middle 110 um north)
     - 3,193 (2 iterations)
     - 3 rows of routing cells across all four lane columns (y = 34.8, 53.0
       and 271.9 um), each at capacity 3 and usage 4; 598 in the east strip at
       the channel's east end
   * - B
     - as A, M6 without adjustment
     - 530 (2 iterations)
     - every one within x 520 to 540 um, y 170 to 200 um: the channel's east
       end, where the collector's bus turns north into the output skid
   * - C
     - as B, skid region along the output pins' span (219 to 297 um)
     - 18,147 (3 iterations); the full route was stopped at its 23rd extra
       iteration
     - x 510 to 550 um, y 200 to 260 um: horizontal over lane 3 on M6
       (capacity 4) and vertical in the strip
   * - D
     - as B, skid cells padded 2 sites on each side
     - 334 (3 iterations); two full routes were stopped at their 31st and
       29th extra iterations, not converged
     - x 525 to 545 um, y 165 to 195 um; 694 of the skid's 1,036 cells stand
       in that corner (1,002 different nets in the overflowing cells)
   * - D4
     - as D, padded 4 sites a side
     - 328 (3 iterations)
     - the same corner: the padding does not spread the cells further
   * - V4
     - as D, region also over the strip's part south of the channel's middle
       (from 155 um)
     - 403 (3 iterations)
     - the same column of squares (x 530 to 540 um), now from y 150 to 190 um
   * - V1
     - as D, skid region from the north lane row's south edge (189 um) up
     - 8,669 (3 iterations)
     - the strip and lane 3's east part north of the channel
   * - D2
     - as D, ``set_global_routing_region_adjustment`` of 0.0 on M2 to M5 over
       the east strip
     - 1,273 (3 iterations)
     - the command raised the M3 and M5 resources of the whole die from about
       1.6 and 1.2 million to 37.1 and 36.7 million, so its region was not
       read as meant; left out
   * - V3
     - as D, the skid's region also over the central channel's last 40 um
     - 8,821 (3 iterations; 4,644 of it on M6)
     - over the east lane column: skid cells in the channel reach their pins
       over lane 3

Causes
------

Over the lanes M6 is the only horizontal layer. Each pass-through bit runs
straight across the die on its own M6 track, 0.576 um from the next, and the
grid's M6 straps lie between bits. A routing cell (0.57 um) that holds a
strap keeps three free tracks after the 15% adjustment, so wherever two bits'
cells fall into one strap row the whole row across four lane columns
overflows by one (run A). M6 now has no adjustment (run B).

The rest is the output skid. Its 1,036 cells take the collector's 517-bit bus
where it leaves the central channel. Moved north (runs C and V1), the bus
climbs the 20 um strip or crosses lane 3 on M6, and the overflow grows 16 to
50 times. Left at the channel's end, its cells are packed, and padding them
(run D) cut the overflow there by a third. The flow keeps the skid's region
from the channel's middle with the padding (run D). A region adjustment in
the strip (run D2) did not act as meant and is left out.

Run D still does not converge. Its cell area per 10 x 10 um square (from
``6_3_shift.odb``) is 69 to 76 um2 in the four squares of the strip at the
channel's end and 3 to 33 um2 along the channel west of it, with the channel's
south half nearly empty: the skid and the collector's last stage crowd the
20 um strip where every route into the skid starts. Every variant that moved
skid cells elsewhere (C, V1, V3) sent routes over lane 3 (V4, the strip's
south part added to the region, moved the overflow south with it), where M6 is the only
horizontal layer, and did worse. What remains open is the density in that
corner itself: the strip's width, the output pins' span (0.144 um apart on M4,
centred at three quarters of the die's height) and the skid's two registers a
bit are the candidates, none of them tried yet. Until then the global route stage stops on its
overflow, and no top of this revision's flow has been routed.

Other figures of run D (placement parasitics, stage logs): after the tree's
repair, setup -23.2 ps at SS (TNS -1,963.8 ps) on ``m_axis_tready`` into the
skid's registers with the ECO revision's 455 ps outside, which the flow's
constraints now apply to ``s_axis_*`` and ``m_axis_*`` (sign-off reads
364 ps); hold +22.8 ps at SS and +12.2 ps at FF. In shift mode, timed by the
new ``shift_repair`` stage with the shift constraints alone, hold was
+12.9 ps at FF before its repair and +15.0 ps after.

The skid's registers in their pins' rows (2026-12-25)
-----------------------------------------------------

Two further runs on the same study build, each from the floorplan or the
placement on, with the same three extra iterations:

.. list-table::
   :header-rows: 1

   * - Run
     - Placement and routing settings
     - Overflow after the extra iterations
     - Where
   * - S1
     - as D without the region: each bit's output register and spill
       register placed by script in the east strip's row of its pin, the
       output register nearest the edge (``place.tcl``), fixed for global
       placement and free after it; pins 0.144 um apart as before
     - 164 (3 iterations, all horizontal)
     - one column of routing cells (x 544.35 to 544.92 um, y 220 to 290 um),
       the west edge of the rows that hold two bits' four registers:
       capacity 14 to 21 tracks, usage 15 to 24
   * - S2
     - as S1, output pins 0.24 um apart (five M4 tracks; 196 to 320 um)
     - 0
     - 

With the registers in rows, the collector's bus climbs the strip and each bit
turns east at its own height, as the pass-through does; what was left was the
horizontal demand of four registers' wires in a row, which the wider pin pitch
halves in most rows. S2's placement also met the output port's setup with the
ECO revision's 455 ps outside (after the tree's repair, placement parasitics:
setup +16.4 ps at SS, hold +1.2 ps at FF; flat ``core_clk`` insertion
570.8 ps, skew 60.9 ps at SS; 1,285 hold buffers in the tree's repair). The
flow keeps S2.

The flow's own top on the rebuilt lane (2026-12-25)
---------------------------------------------------

``make top-gds`` (12 threads) then rebuilt the top from synthesis on the
views of the lane routed at commit 895ad1a (whose route was later found to
end with markers, so those views are superseded). Stage times: placement
209 s, scan 36 s, tree 57 s, tree repair 418 s, shift repair 49 s, global
route with its repair 734 s. Global route ended without overflow. With
global-route parasitics, before the stage's repair: setup -35.5 ps at SS,
hold -5.7 ps at FF, flat ``core_clk`` insertion 557.4 ps and skew 65.7 ps at
SS; after it (87 setup buffers, 10 hold buffers): setup -6.8 ps at SS (TNS
-66.2 ps), hold +5.3 ps at FF, insertion 578.2 ps and skew 81.1 ps at SS,
389.0 ps and 66.2 ps at FF. Its detailed route had 27,373 violations after
the first pass (55 minutes, beside the lane's route on the same cores) and
was stopped, since the lane's views were to change again.
