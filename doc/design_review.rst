Design review
=============

The plan was reviewed before design work by readers who had no part in it, each working concrete cases through one kind of fault. The table keeps every finding with its fix and the test or run that covers it. Test names are runs of the lane bench (``lane:``) and the top bench (``top:``).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Forwarding keyed on the set alone gives wrong hits and counts. Values A and B share a set, page 0 leaves B in way 0, and page 1 starts with A, B: B's read returns the stale B and hits falsely. A column alternating 0 and 0x81 lets each value take the other's forwarded count. A constant column across a page end carries count 512 into the next page and wraps at 1024. After reset a first value of 0 hits a zeroed forwarding register.
     - serious
     - Forwarding is per way (set and way). The match with the forwarded way comes from L1's compare with the previous value, and that way counts as occupied otherwise. Valid flags are read in L2 and cleared, with the forwarding register, at the edge that moves a page's first value into L2 (winning over the last allocation) and at reset.
     - ``lane:r1`` (cases a to d, 0/0x81 alternation, constant column across a page end), ``lane:collide`` and ``top:random`` (forced set collisions), decoded against the reference model. RTL assertion that no count exceeds 512.
   * - R2
     - One frequency snapshot per lane copied at every page end. With ``m_axis_tready`` low for 600 cycles, or eight incompressible frequency-form lanes, page N+1's end overwrites the snapshot that page N's drain still reads.
     - serious
     - A page is handed to the drain only when the drain is free. Snapshot, sizes, n, W, K, mask and sequence are latched at the hand-off, and the lane withdraws ``in_room`` 16 values before the page's end while the drain is busy.
     - ``top:backpressure`` and ``lane:backpressure`` (output held off across two page ends on frequency-form pages). RTL assertion that no hand-off is given while the drain is busy.
   * - R3
     - Short pages. Page N is draining, page N+1 ends after 100 rows, and the rows in flight for page N+2 find no free page buffer, slot RAM or table. One-row pages back to back fail the same way.
     - serious
     - Lanes drive a registered ``in_page_free``. After a row with ``tlast`` the top holds the next row for the 10-cycle round trip and then until every lane's ``in_page_free`` is high.
     - ``top:short_pages`` and ``lane:short_pages`` (a full page, a 100-row page, full pages; 20 one-row pages; ``tlast`` on every row for 64 rows with the output held off for 1000 cycles). RTL assertion that the writer never touches a pair or slot RAM that the drain owns.
   * - R4
     - The plan made pass-through bit 528 a valid strobe. With bit 528 low and bit 0 toggling, ``xfer_out[0]`` holds stale data, and the requirements define no bit of the bus.
     - serious
     - Plain two-stage pipeline on ``xfer_clk`` that loads every cycle, with no reset and no gating.
     - Every top run checks ``xfer_out`` against ``xfer_in`` two ``xfer_clk`` cycles earlier with every bit random, also while ``core_rst_n`` is low (``top:reset``).
   * - R5
     - Eleven lane macros in one row need 125 um of edge (155 um with pin channels) on a 110 um lane, and widening the lane breaks the 1.6:1 outline.
     - serious
     - The macros form an L: page buffers and slot RAMs along the edge away from the central channel, register files in two facing columns along a side edge.
     - The floorplan check in CI (macros inside the outline, keep-outs, orientation, pin sides) and ``signoff run --early`` on the placed lane.
   * - R6
     - A 110 x 144 um lane at 53% leaves 0.083 um2 a cell, below an AO22x1. Realistic cells give 54 to 55%, and 58 to 59% at depth 24.
     - serious
     - The lane area comes from the first synthesis at 53% utilization, and width and height from the 1.6:1 outline formula.
     - First-synthesis area record in runs/, utilization in the CI floorplan check, the top's aspect ratio in the same check.
   * - R7
     - The locked cell ceilings of 52,000 and 32,000 let synthesis reach 78,000 and 48,000 under the size check's factor of 1.5.
     - serious (not taken)
     - Not taken. The cell counts of the requirements are estimates, and synthesis settings alone move them by half, so the ceilings sit at twice each estimate. ``FREQ_DEPTH`` sets the size at the first synthesis, and the placed-cell count is reported against 26,000 and 16,000.
     - First synthesis at depths 8, 16 and 24 in runs/, placed-cell figures in the README.
   * - R8
     - With the delta form disabled a page reaches 66 beats (33,344 bits dictionary alone, 33,464 bits frequency alone at depth 24), so eight lanes offer 528 beats a page and the page interval is about 540 cycles.
     - minor
     - Figures corrected. The header's payload field and the beat counters cover 33,464 bits.
     - ``top:incompressible`` (eight incompressible lanes with each form alone), printing ``page_interval_cycles`` against 640; ``lane:forms`` for the 66-beat pages.
   * - R9
     - ``in_room`` of the far lanes, ``cfg_*`` and the splitter's fields cross up to 480 um to and from the west strip, and the registers added to cover that change the in-flight count k.
     - minor
     - Registered in the central channel at every column. k = 2c + 1 at column c, 9 at most, and the lane withdraws room 16 values ahead.
     - Flat timing after the top's global placement, ``top:room`` (one lane withdraws room mid-page while the others run) and ``lane:room`` (top emulated with exactly k values in flight), checking that no value is lost or repeated.
   * - R10
     - Page A is in the drain behind a low ``m_axis_tready`` when page B ends at row 100 with ``tlast``. Every ``in_page_free`` is still high from A's hand-off, so a stale level could release page C's first row into a lane whose two page buffers are both taken.
     - none (the design holds)
     - No change. The issue stage waits 10 cycles, the round trip to column 4, before it reads the combined ``in_page_free``. Each column also lowers its own level for at least three cycles after the last value, one column after the other, so the combined level is low from the fourth cycle on. A wait of 4 to 9 cycles passes the same test, and a wait of 3 fails it.
     - ``top:corners`` (only lanes 3 and 7 keep a busy drain, lane 3 frees it at each cycle from 3 before to 10 after B's last value arrives and once far later, and C's rows wait in the ingest buffer). The lane assertion that the writer never touches a pair owned by the drain fires in lane 3 when the wait is cut to 3.
   * - R11
     - A one-cycle ``core_rst_n`` in mid-traffic while the collector holds beats. A collector column reset one cycle before its upstream neighbour would take a beat from it and send a fragment of a discarded page after the reset, and ``s_axis_tready`` could rise while a lane or collector stage is still in reset.
     - none (the design holds)
     - No change. Every unit and lane has exactly one reset register of its own behind the pin and distribution registers, so every core register is reset and released at the same edge.
     - ``top:corners`` (one-cycle pulses with the output released from 12 cycles before the pin falls to 4 cycles after it, and once held well past it), which checks that no beat from before a reset leaves after it and that ``s_axis_tready`` and ``m_axis_tvalid`` stay low while the core is in reset. A collector stage with one reset register more, or the output or ingest stage with one fewer, fails it.
   * - R12
     - A form mask or sequence base beat arrives after row 300 of page P, or after P's last row while P waits for a busy drain. P must keep the settings it took with its first value.
     - none (the design holds)
     - No change. The lane keeps the mask and sequence number that travel with a page's first value and hands them to the drain unchanged.
     - ``top:corners`` (both timings for mask and base, with pages in which the dictionary form is less than half the delta size, each followed by a delta-only page with the new base), decoded against the reference model. A lane that takes the mask at the hand-off, or lets a base load reach the page already finished, fails it.
   * - R13
     - A configuration beat in error: a form mask beat with an empty mask for lane 3 and new masks for the other seven, and each opcode with its lowest or highest reserved bit set. Only ``error_flag`` may change.
     - none (the design holds)
     - No change. The mask and base registers load only from a beat that passes the whole check.
     - ``top:corners`` (pages after every such beat keep the old masks and numbering, and ``error_flag`` is checked after each beat). Loading the settings on the opcode alone fails it.
   * - R14
     - The top's ``core_clk`` tree of the first routed top hung every top register about 500 ps deep behind a clock gate copy or the free tree, with launch and capture parting near the root. The 5% derates then cost about 50 ps on every path between branches and to the lanes: 9,413 hold buffers after the tree, 2,110 at global route, 602.5 ps flat insertion at SS, and a sub-picosecond change in the lane views moved skew by 25 ps.
     - serious
     - Planned tree (specification, Clock distribution): trunk, central-channel tree with one tap a lane column, regions fed from the taps, branch delays set to the lane's internal latency, far register groups and wide clock gates split.
     - Flat insertion and skew after the tree (570.7 ps and 60.7 ps at SS) and hold buffers at each stage (runs/2026-12-24_top_rebuild.rst); ``make flat-timing`` on the final netlists, not yet run.
   * - R15
     - The first pass-through stage missed hold at FF by 23.8 ps over 608 endpoints, and in scan shift ``scan_out[39]`` missed hold by 53.1 ps, because the ``xfer_clk`` tree led ``core_clk``'s registers, whose mean sets the scan ports' budget.
     - serious
     - Binary tree of equal arms along each stage column (registers within a few picoseconds), and delay on the ``xfer_clk`` trunk up to ``core_clk``'s mean latency. A flow stage (``shift_repair``) repairs hold with the shift constraints alone before the global route.
     - ``xfer_clk`` skew 3.1 ps after the tree (runs/2026-12-24_top_rebuild.rst); shift hold at FF +12.9 ps before and +15.0 ps after the shift stage's repair, placement parasitics (runs/2026-12-24_top_global_route.rst); ``signoff run`` slack and clocks of the routed rebuilt top, not yet run.
   * - R16
     - ``m_axis_tready`` reached the output skid's clock gate enables, whose 92 ps setup time and clock 190 ps ahead of the registers left the 364 ps budget 45 ps short at SS, and the ECO revision's 455 ps budget shorter still.
     - serious
     - RTL: the output skid's main register holds by a multiplexer, and its spill register loads on every write, so no clock gate depends on the port.
     - ``top:backpressure`` and the other top runs, and mutants, pass on the new RTL. The flow's constraints time ``s_axis_*`` and ``m_axis_*`` with 455 ps outside: after the tree's repair ``m_axis_tready`` into the skid's registers misses by 23.2 ps at SS with placement parasitics (its fanout of over 1,000 multiplexer selects, and the skid's clock about 90 ps ahead of the budget's reference), so the ECO budget is not met yet (runs/2026-12-24_top_global_route.rst). Setup on the routed rebuilt top, not yet run.
   * - R17
     - The output skid sat north of the middle of the east strip, out of reach of the ECO revision's pins on the east half of the north edge.
     - minor
     - Each bit's output register and spill register stand by script in the east strip's row of the bit's pin, the output register nearest the edge; the output pins lie five M4 tracks apart from 196 to 320 um, in the north half.
     - A placement region (earlier revision of the flow) put the skid's registers at x 532 to 549 um, y 172 to 282 um, crowded where the collector's bus leaves the channel (runs/2026-12-24_top_rebuild.rst, R21). With the registers in their pins' rows, the study top's global route ends without overflow (run S2, runs/2026-12-24_top_global_route.rst).
   * - R18
     - 233 pins broke the 320 ps slew limit once extracted (worst 996 ps on 226 um of the clock gates' test enable net), under the limit with global-route parasitics: nets edited after the last repair were never buffered, and long channel nets come out 1.3 times slower than estimated because of their neighbours.
     - serious
     - Slew, capacitance and long wires repaired after the clock tree with margins, and a wire estimate fitted to the extraction (runs/2026-12-24_wire_rc.rst).
     - ``signoff run`` electrical of the routed rebuilt top, not yet run.
   * - R19
     - Static IR drop 3.14% (VDD) and 2.86% (VSS) at SS against the top's 2.0% share, with M7 straps 20 um apart.
     - serious
     - M7 straps every 5.12 um, M6 straps centred between the pass-through bits (Top power grid document).
     - Own estimate 1.77% (VDD) and 1.73% (VSS) on the routed placement (Top power grid document); ``signoff run`` ir of the routed rebuilt top, not yet run.
   * - R20
     - Every gate-level run of the top stopped at time 0 on the lane drain's ``in_flight_bound`` assertion: the top's reset synchronizer starts random, so a lane could see ``rst_n`` high before any reset.
     - minor
     - Lane assertions check only after the first reset.
     - ``signoff run`` gatesim: 24 of 24 runs pass on the routed top of 2026-12-24 with the corrected lane RTL.
   * - R21
     - The rebuilt top's global route did not converge (stopped after 19 to 31 extra iterations). Its congestion reports show two causes: routing cells over the lanes that hold an M6 strap keep three tracks, and rows of them across all four lane columns overflowed by one, since each pass-through bit runs straight across; and the output skid's cells packed at 69 to 76% in the east strip where the collector's bus turns north.
     - serious
     - M6 at its full capacity in the global route (overflow after three extra iterations 3,193, then 530); the skid's registers in their pins' rows (R17), which left 164 in one column beside the rows holding four registers, and the output pins five M4 tracks apart instead of three: 0. Regions that moved the skid north or into the channel had made it 16 to 50 times worse.
     - Global route runs A to V3, S1 and S2 with their congestion reports (runs/2026-12-24_top_global_route.rst); the study top's global route stage (S2 placement, earlier lane views) ended without overflow, with setup -11.7 ps at SS on ``m_axis_tready`` (R16) after its repair.
