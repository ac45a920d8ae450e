Design review
=============

The plan was checked against concrete cases, one kind of fault at a time, and rows R1 to R13 keep those findings. Rows R14 and later keep the findings of the layout runs and sign-off. Every row gives the fix and the test or run that covers it, and a row whose cover is still open says so. Test names are runs of the lane bench (``lane:``) and the top bench (``top:``).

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
     - ``lane:r1`` (cases a to d, 0/0x81 alternation, constant column across a page end), ``lane:collide`` and ``top:random`` (forced set collisions), decoded against the reference model. The RTL assertion that no count exceeds 512 (``count_limit``) checks every lane and top run from a reset on (R53).
   * - R2
     - One frequency snapshot per lane copied at every page end. With ``m_axis_tready`` low for 600 cycles, or eight incompressible frequency-form lanes, page N+1's end overwrites the snapshot that page N's drain still reads.
     - serious
     - A page is handed to the drain only when the drain is free. Snapshot, sizes, n, W, K, mask and sequence are latched at the hand-off, and while the drain is busy the lane withdraws ``in_room`` with 14 of the page's values still to come.
     - ``top:backpressure`` and ``lane:lane_backpressure`` (output held off across two page ends on frequency-form pages). The RTL assertion that no hand-off is given while the drain is busy (``handoff_when_free``) checks every lane and top run from a reset on (R53).
   * - R3
     - Short pages. Page N is draining, page N+1 ends after 100 rows, and the rows in flight for page N+2 find no free page buffer, slot RAM or table. One-row pages back to back fail the same way.
     - serious
     - Lanes drive a registered ``in_page_free``. After a row with ``tlast`` the top holds the next row for the 10-cycle round trip and then until every lane's ``in_page_free`` is high.
     - ``top:short_pages`` and ``lane:lane_short_pages`` (a full page, a 100-row page, full pages; 20 one-row pages; ``tlast`` on every row for 64 rows with the output held off for 1000 cycles). The RTL assertion that the writer never touches a pair or slot RAM that the drain owns (``writer_keeps_out``) checks every lane and top run from a reset on (R53).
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
     - First-synthesis area record (run record "Lane first synthesis and frequency table depth"), utilization in the CI floorplan check, the top's aspect ratio in the same check.
   * - R7
     - The locked cell ceilings of 52,000 and 32,000 let synthesis reach 78,000 and 48,000 under the size check's factor of 1.5.
     - serious (not taken)
     - Not taken. The cell counts of the requirements are estimates, and synthesis settings alone move them by half, so the ceilings sit at twice each estimate. ``FREQ_DEPTH`` sets the size at the first synthesis, and the placed-cell count is reported against 26,000 and 16,000.
     - First synthesis at depths 8, 16 and 24 (the same record), placed-cell figures in the README.
   * - R8
     - With the delta form disabled a page reaches 66 beats (33,344 bits dictionary alone, 33,464 bits frequency alone at depth 24), so eight lanes offer 528 beats a page and the page interval is about 540 cycles.
     - minor
     - Figures corrected. The header's payload field and the beat counters cover 33,464 bits.
     - ``top:incompressible`` (eight incompressible lanes with each form alone), printing ``page_interval_cycles`` against 640; ``lane:forms`` for the 66-beat pages.
   * - R9
     - ``in_room`` of the far lanes, ``cfg_*`` and the splitter's fields cross up to 480 um to and from the west strip, and the registers added to cover that change the in-flight count k.
     - minor
     - Registered in the central channel at every column. k = 2c + 1 at column c, 9 at most, and the lane withdraws room with 14 values still to come.
     - Flat timing after the top's global placement, ``top:room`` (one lane withdraws room mid-page while the others run) and ``lane:lane_room`` (top emulated with exactly k values in flight), checking that no value is lost or repeated.
   * - R10
     - Page A is in the drain behind a low ``m_axis_tready`` when page B ends at row 100 with ``tlast``. Every ``in_page_free`` is still high from A's hand-off, so a stale level could release page C's first row into a lane whose two page buffers are both taken.
     - none (the design holds)
     - No change. The issue stage waits 10 cycles, the round trip to column 4, before it reads the combined ``in_page_free``. Each column also lowers its own level for at least three cycles after the last value, one column after the other, so the combined level is low from the fourth cycle on. A wait of 4 to 9 cycles passes the same test, and a wait of 3 fails it.
     - ``top:corners`` (only lanes 3 and 7 keep a busy drain, lane 3 frees it at each cycle from 3 before to 10 after B's last value arrives and once far later, and C's rows wait in the ingest buffer). With the wait cut to 3, the lane assertion that the writer never touches a pair owned by the drain (``writer_keeps_out``) stops ``top:corners`` in lane 0, as well as ``top:short_pages``, ``top:config`` and both ``top:random`` runs. With a wait of 4 every top run passes (run record "Lane assertions armed in every sign-off build").
   * - R11
     - A one-cycle ``core_rst_n`` in mid-traffic while the collector holds beats. A collector column reset one cycle before its upstream neighbour would take a beat from it and send a fragment of a discarded page after the reset, and ``s_axis_tready`` could rise while a lane or collector stage is still in reset.
     - none (the design holds)
     - No change. Every unit and lane has exactly one reset register of its own behind the pin and distribution registers, so every core register is reset and released at the same edge. The two stream handshakes act earlier (R54).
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
     - Flat insertion and skew after the tree (570.7 ps and 60.7 ps at SS) and hold buffers at each stage (run record "Top rebuild: planned clock tree, grid and repairs (through the tree's repair)"). After the global-route stage's repair on the flow's top of the lane of commit 895ad1a, 578.2 ps and 81.1 ps at SS (run record "Top global route: where the overflow was, and what cleared it"). ``make flat-timing`` on the final netlists, not yet run.
   * - R15
     - The first pass-through stage missed hold at FF by 23.8 ps over 608 endpoints, and in scan shift ``scan_out[39]`` missed hold by 53.1 ps, because the ``xfer_clk`` tree led ``core_clk``'s registers, whose mean sets the scan ports' budget.
     - serious
     - Binary tree of equal arms along each stage column (registers within a few picoseconds), and delay on the ``xfer_clk`` trunk up to ``core_clk``'s mean latency. A flow stage (``shift_repair``) repairs hold with the shift constraints alone before the global route.
     - ``xfer_clk`` skew 3.1 ps after the tree (run record "Top rebuild: planned clock tree, grid and repairs (through the tree's repair)"); shift hold at FF +12.9 ps before and +15.0 ps after the shift stage's repair, placement parasitics (run record "Top global route: where the overflow was, and what cleared it"); ``signoff run`` slack and clocks of the routed rebuilt top, not yet run.
   * - R16
     - ``m_axis_tready`` reached the output skid's clock gate enables, whose 92 ps setup time and clock 190 ps ahead of the registers left the 364 ps budget 45 ps short at SS, and the ECO revision's 455 ps budget shorter still.
     - serious
     - RTL: the output skid's main register holds by a multiplexer, and its spill register loads on every write, so no clock gate depends on the port.
     - ``top:backpressure`` and the other top runs, and mutants, pass on the new RTL. The flow's constraints time ``s_axis_*`` and ``m_axis_*`` with 455 ps outside. In run D of the run record "Top global route: where the overflow was, and what cleared it", ``m_axis_tready`` into the skid's registers missed by 23.2 ps at SS after the tree's repair (placement parasitics), with a fanout of over 1,000 multiplexer selects and the skid's clock about 90 ps ahead of the budget's reference. With the skid's registers in their pins' rows (R17, run S2) it met setup after the tree's repair (+16.4 ps at SS) and missed by 11.7 ps after the global-route stage's repair (run table, runs S1 and S2), so the ECO budget is not met yet. Setup on the routed rebuilt top, not yet run.
   * - R17
     - The output skid sat north of the middle of the east strip, out of reach of the ECO revision's pins on the east half of the north edge.
     - minor
     - Each bit's output register and spill register stand by script in the east strip's row of the bit's pin, the output register nearest the edge; the output pins lie five M4 tracks apart from 196 to 320 um, in the north half.
     - A placement region (earlier revision of the flow) put the skid's registers at x 532 to 549 um, y 172 to 282 um, crowded where the collector's bus leaves the channel (run record "Top rebuild: planned clock tree, grid and repairs (through the tree's repair)", R21). With the registers in their pins' rows, the study top's global route ends without overflow (run S2 of the run record "Top global route: where the overflow was, and what cleared it").
   * - R18
     - 233 pins broke the 320 ps slew limit once extracted (worst 996 ps on 226 um of the clock gates' test enable net), under the limit with global-route parasitics: nets edited after the last repair were never buffered, and long channel nets come out 1.3 times slower than estimated because of their neighbours.
     - serious
     - Slew, capacitance and long wires repaired after the clock tree with margins, and a wire estimate fitted to the extraction (run record "Wire estimate calibrated against extraction").
     - ``signoff run`` electrical of the routed rebuilt top, not yet run.
   * - R19
     - Static IR drop 3.14% (VDD) and 2.86% (VSS) at SS against the top's 2.0% share, with M7 straps 20 um apart.
     - serious
     - M7 straps every 5.12 um, M6 straps centred between the pass-through bits (Top power grid document).
     - Own estimate 1.77% (VDD) and 1.73% (VSS) on the routed placement (Top power grid document); ``signoff run`` ir of the routed rebuilt top, not yet run.
   * - R20
     - Every gate-level run of the top stopped at time 0 on the lane drain's ``in_flight_bound`` assertion: the top's reset synchronizer starts random, so a lane could see ``rst_n`` high before any reset.
     - minor
     - Lane assertions check from a reset on (R53).
     - ``signoff run`` gatesim of the top, whose lanes run as RTL with their assertions: 12 of 12 runs pass on the synthesized top of commit ec1804a from three random starts and from all ones (run record "Lane assertions armed in every sign-off build"). The final netlist is not yet run.
   * - R21
     - The rebuilt top's global route did not converge (stopped after 19 to 31 extra iterations). Its congestion reports show two causes: routing cells over the lanes that hold an M6 strap keep three tracks, and rows of them across all four lane columns overflowed by one, since each pass-through bit runs straight across; and the output skid's cells packed at 69 to 76% in the east strip where the collector's bus turns north.
     - serious
     - M6 at its full capacity in the global route (overflow after three extra iterations 3,193, then 530); the skid's registers in their pins' rows (R17), which left 164 in one column beside the rows holding four registers, and the output pins five M4 tracks apart instead of three: 0. Regions that moved the skid north or into the channel had made it 16 to 50 times worse.
     - Global route runs A to V4, S1 and S2 with their congestion reports (run record "Top global route: where the overflow was, and what cleared it"); the study top's global route stage (S2 placement, earlier lane views) ended without overflow, with setup -11.7 ps at SS on ``m_axis_tready`` (R16) after its repair.
   * - R22
     - The lane's first floorplan shared a 6.6 um channel between the pin edges of each page buffer pair, closed for the row's full 42 um, and the placer filled the channels with logic. Global routing stopped at 6,625 overflows, 6,153 of them over the memory row: the 276 signal pins of a pair had to leave the channel's mouth on M3 and M5, which holds 163 tracks after the router's adjustment.
     - serious
     - Memory row across the full lane width, page pair channels of 13.952 um and a slot pair channel of 6.760 um, placement blocked in the middle of each channel but for a 1.08 um strip along each pin edge, and the east column of register files 8.64 um below the row. The floorplan check holds every channel to its distinct nets over 24.6 tracks a micrometre plus the halos (specification, Floorplan).
     - Global route without overflow on the revised floorplan (run record "Lane scan chains, clock tree and global routing", section Floorplan for routing). The floorplan check in CI, which fails on the first floorplan. The lane's SIGNOFF PASS at commit ef5ebf1.
   * - R23
     - The lane's first detailed route held 9 markers. Eight lay between a signal pin on the track 0.12 um before an M5 strap pair and the pair's VSS strap at the die edge.
     - minor
     - Pins keep 0.15 um before and 0.1 um after every strap pair.
     - Second detailed route with no marker (run record "Lane detailed routing, slew repair and first full sign-off").
   * - R24
     - Fill stopped at once with DPL-0050 on the lane's revised floorplan, because its list named only LVT decaps and fillers while the lane also uses RVT and SLVT cells.
     - minor
     - Fill lists the decaps and fillers of all three Vt flavours.
     - The routed lane and its SIGNOFF PASS at commit ef5ebf1 (run record "Lane detailed routing, slew repair and first full sign-off").
   * - R25
     - The lane's tree with LVT buffers put the register mean at 292 ps at SS, over the plan's lane budget of 250 ps. A memory clock pin on a leaf net slowed that leaf's registers, and the slot RAMs were clocked 130 ps after the register mean.
     - serious
     - SLVT clock buffers, a BUFx16f at the lane's clock pin, the tree builder's repeaters ahead of the root and the clock gates removed, and a BUFx12 of its own for each memory, fed from one level above the nearest leaf.
     - Tree after its repair 243.7 ps and 34.2 ps at SS (run record "Lane scan chains, clock tree and global routing"). Lane sign-off at commit ef5ebf1: latency 188.7 ps and skew 32.3 ps at SS over the registers. Over every sink, memories included, the routed lane's skew is 56.5 ps against the plan's 40 ps.
   * - R26
     - Once routed and extracted, 13 lane pins broke the 320 ps slew limit (worst 360.8 ps), although global-route parasitics put them under it. On the lane rebuilt for R20, the repair on the routed database left two pins over the limit, pushed over by its reroute of neighbour nets.
     - serious
     - First a slew repair on the routed database with a 15% margin. Since commit 85c171b slew is repaired in the global-route stage with a 35% margin, and the repair on the routed database keeps a lane that lists no pin within 5% of the limit as it was routed.
     - SIGNOFF PASS of the lane at commit ef5ebf1 (first fix). Electrical passed in the full sign-off of the lane at commit e6c2713 (current fix, run record "Lane rebuild on the corrected assertions").
   * - R27
     - The full sign-off of the rebuilt lane at commit e6c2713 failed setup by 124.5 ps at SS on the count file's write mask. Legalisation after the global-route stage's repair had moved an upsized AND5x2 10.7 um east across dictionary way 3's register file.
     - serious
     - The global-route stage repairs again while legalisation moves a cell more than 5 um (commit 895ad1a).
     - The stage ended at -8.6 ps at SS with global-route parasitics, and the rebuild of commit 1a70c8f at +19.6 ps with no cell moved over 5 um (run record "Lane rebuild on the corrected assertions"). The lane of commit e21d416 signed off with setup +32.9 ps at SS, routed and extracted (run record "Lane route: access to the memories' pin edges").
   * - R28
     - Routes of the rebuilt lane ended with one to four markers beside the page buffers' pin edges, M4 wires or vias against the memories' whole-area M4 obstruction. An M5 strap pair stood 0.18 um from the pin edge of both odd page buffers and left three tracks there to reach down.
     - serious
     - Nets at a leftover marker are routed again, up to three rounds (commit e6c2713), and the M5 straps are offset 0.54 um, at least 0.75 um from every memory's pin edge (commit 1a70c8f).
     - The rebuild of commit 1a70c8f has no marker beside the odd page buffers, but one short into ``u_page_even1`` at its pin edge (run record "Lane rebuild on the corrected assertions"), whose cause and fix are R39.
   * - R29
     - The lane's repair on the routed database stopped on a scan register's scan enable pin without an access point (DRT-1231) in every run that added cells, whatever fill or nets it changed, and the route that followed reworked the whole lane.
     - minor
     - The stage moves the named register two sites aside and routes its nets again. Since R26 the stage adds no cell on a lane that meets the slew limit.
     - Not yet covered. The path is no longer exercised, and whether it ends clean is untested (run record "Lane rebuild on the corrected assertions").
   * - R30
     - Sign-off found the lane's ``test_mode`` input read by nothing, because the top's clock multiplexers select the scan clock ahead of the lane.
     - minor
     - Listed under ``[[allow]]`` in the lane's sign-off configuration. The port should leave the lane's port list at the next lane RTL change.
     - Lane sign-off structure check at commit ef5ebf1. The port change is not yet made.
   * - R31
     - Synthesis merged the units' own reset registers, the third stage of the reset pipeline (R11), into one register that drove the reset of every unit across about 300 um.
     - serious
     - A synthesis hook keeps one reset register for each unit and each splitter column, 11 flip-flops more, each beside its unit.
     - Top placement with each unit's reset register beside its unit, its first net inside 12 um (run record "Top placement on the placed lane's views"). The gate-level runs of ``signoff run``, ``top:corners`` among them (R20).
   * - R32
     - The lane views as ``write_timing_model`` wrote them put the delay of the lane's clock gates into the clock pin's clock tree path, and the timer subtracted that path from every clock-to-output arc. Lane outputs arrived about 1 ns before the clock edge, and the first top placement's timing was void.
     - serious
     - The views set the clock tree path to zero, since the lane's own tree latency stands inside the arcs.
     - Top placement on the corrected views, with ``out_valid`` 187.6 ps after the lane's clock at SS (run record "Top placement on the placed lane's views").
   * - R33
     - The resizer left ``scan_en`` unbuffered while it was under case analysis, with 2.8 ns of slew at every clock gate's test enable, and the tied ``scan_out[39:32]`` shared one tie cell across the die (1,268 ps of slew).
     - minor
     - Placement frees ``scan_en`` and ``test_mode`` while ports are buffered and long nets repaired, and every tied pin gets its own tie cell.
     - Top placement with no slew violation (run record "Top placement on the placed lane's views"). Once routed, the test enable net of the output skid's and fourth collector's clock gates still reached 996 ps (R18).
   * - R34
     - Pins centred on the die edge lay partly outside the die (GRT-0036), pins 0.2 um long cut the south channels' M5 straps short of the bottom row's rail (PSM-0069), and the top's last router markers were spacing errors between west-edge pins and the grid's edge shapes.
     - minor
     - Pins lie inside the die, touching the edge, 0.12 um long. Rows end 1.08 um short of the west and east edges, and the grid keeps M3 to M7 clear within 1.5 um of them.
     - Routed top of commit a5264bd with no marker, routing and LVS passing (pins inside the die). Grid script with the edge keep-out runs with both nets connected (Top power grid, Checks). Not yet covered: detailed route of a top with the rows and keep-out of this revision.
   * - R35
     - The top's repair on its routed and extracted database stopped in its detailed route on a scan enable pin without an access point (DRT-1231), after hold buffers legalised beside an untouched register took its access. A run with slew repair first stalled in the incremental global route.
     - serious
     - Slew and long wires are repaired after the tree with margins (R18), and the repair on the routed database is a build stage (``make top-eco``) that the final stage reads.
     - Not yet covered. The stage has not run on a routed top of this flow (run record "Top detailed route, final views and the first full top sign-off run", section Repair on the routed database).
   * - R36
     - Sign-off of the routed top of commit a5264bd found a clock slew of 119.75 ps at TT against 60 ps at 5 register clock pins (``u_collect4.south_hold_q`` and its neighbours), on a lightly loaded leaf of the free tree far from its buffer.
     - serious
     - None of its own. The cause was not traced, and the planned tree (R14) rebuilds every branch.
     - Not yet covered: ``signoff run`` clocks of a routed top of this flow.
   * - R37
     - Placed logic cells exceed the plan: 27,968 a lane and 22,502 in the top, 246,246 in all, against 26,000, 16,000 and 224,000.
     - minor
     - The specification states the corrected sizes and their causes (Size). Nothing was padded or cut.
     - ``make cell-report`` on the final databases of commit a5264bd. Not yet covered: the lane and top on the current RTL.
   * - R38
     - The lane drain's code stage missed setup at SS (-95 ps in a quick placed estimate, commit acb139e), and the first synthesis ran while its retiming was in progress.
     - serious
     - Drain retimed before the RTL freeze: the delta subtract in 16-bit blocks, the coder's word selects decoded a cycle early, one more join stage in the packer, and an entry count in the output queue.
     - Lane placement at +54.2 ps at SS (run record "Lane floorplan and placement"). Lane sign-off at commit ef5ebf1, setup +9.1 ps at SS, benches, coverage and mutants.
   * - R39
     - Every route of the lane of commit 1a70c8f ended with a short or spacing marker where ``net6704`` reached ``u_page_even1``'s pin ``wd_in[37]`` from an M5 track over the memory: the global route ran the net up M5 in a gcell that straddles the pin edge, the tracks outside were taken by the memory's read data near its lower corner, and over the memory the wire could not step out, so its via to M4 landed in the obstruction. Blocking only the pin column, and widening the net's guides, moved the via but kept it inside.
     - serious
     - The global-route stage places V4 and M5 blockages over a strip one gcell (0.57 um) wide inside every memory's pin edge, for both routers (commit e21d416).
     - Lane route without a marker and SIGNOFF PASS of the lane at commit e21d416 (run record "Lane route: access to the memories' pin edges").
   * - R40
     - The routed top of this revision (flow of commit 8ad34b8) missed setup by 51.6 ps at SS on 294 paths from the output skid's ``spill_valid_q`` to every bit of its spill and main registers. The last collector stage selected its outgoing beat by the grants, and every grant holds ``down_space``, the output skid's ``in_space``, so the skid's own state ran through an inverter, a NOR3, an AND2 and a buffer tree to the 516 select inputs of the collector's beat multiplexers, and then over about 95 um to the registers. Extraction took a median 41 ps from the global-route estimate on these paths; sizing on the routed database and a 40 ps setup margin at global route did not win it back, and placing the multiplexers beside the registers sent three long nets a bit up the east strip, where global routing no longer converged.
     - serious
     - The collector stage selects its beat by the picks, which do not hold ``down_space``; ``down_valid`` is still the grant. The downstream skid reads the beat only when ``down_valid`` is high, when grant and pick agree, so the stream is unchanged (RTL change after freeze, reason this row).
     - ``signoff run signoff/dce_top.toml --only lock,design,bench,coverage,mutants`` on the changed RTL: bench 17 of 17, coverage 100%, mutants 30 of 30 (control 20 of 20); CI runs the same. The layout effect is not yet measured: the top has not been routed on this RTL.
   * - R41
     - The same routed top had 662 pins over the 320 ps slew limit at sign-off, 562 of them scan enable and clock gate test enable pins (worst 1,368 ps at the output skid's clock gates): every repair after placement read ``scan_en`` and ``test_mode`` under case analysis, where the timer gives their nets no slew, so the nets that the gate copies and the scan stitching extended were never repaired on their routed lengths (the class of R18 and R33).
     - serious
     - The tree's repair, the global-route stage and the repair on the routed database free ``scan_en`` and ``test_mode`` for their slew repair and hold them again afterwards; the global-route stage keeps a 30% slew margin.
     - Partly: on the routed top of the 5da2041 flow the slew pins at SS fell from 662 to 176 and the scan enable and test enable pins among them from 562 to 135 (sign-off before the repair stage, run record "Top of the pick-selected collector: repair on the routes from scratch"); the extracted scan enable nets still exceed the limit, so the row stays open.
   * - R42
     - The repair stage on the routed top's database reworked the whole die in its detailed route (about 100 minutes), stopped once on a pin without access point (DRT-1231) beside new hold buffers, and its retry in the same session, after moving that register aside, started from the broken route's wires and ended with 947 markers; sizing did not improve setup (-51.6 to -55.1 ps) and the rerouted clock nets raised skew from 89.9 to 98.0 ps at SS.
     - moderate
     - The stage routes nothing when the repair changes nothing, and stops on DRT-1231 with its database saved instead of retrying in the same session. Misses are to be met before the route (R40, R41, hold margin 10 ps at global route).
     - Run record of the top build (``runs/2026-12-25_top_build.rst``); the next routed top.
   * - R43
     - The global-route stage repairs on incremental routes and then routes every net again from scratch, which shortens the clock nets (run record "Top build on the signed-off lane"). On the top of commit e9079b4 that last route moved hold at FF from the repair's +10.0 ps to -6.0 ps (splitter to ``u_issue.row_data`` scan inputs, whose capture branch lies about 70 ps behind the launch) and setup at SS to -5.6 ps, so the routes that the detailed router follows were never repaired.
     - moderate
     - A stage after the global route (``grt_repair``) repairs slew, setup (35 ps margin) and hold (15 ps margin) on the routes from scratch, routes from scratch again with an overflow check, and repairs once more on incremental routes, which keep the clock nets' routes.
     - Run record "Top of the pick-selected collector: repair on the routes from scratch": setup +26.4 ps at SS and hold +13.4 ps at FF at the end of the stage; after the detailed route and extraction hold +5.4 ps at FF, and setup -55.8 ps at SS (see R44).
   * - R44
     - The routed top of the flow of commit 5da2041 misses setup by 55.8 ps at SS, 76 of its 78 failing endpoints on paths from the lanes' ``out_valid`` through the last collector stage's pick logic, two select nets of 36 and 87 loads and the beat multiplexers in the channel to the output skid's registers about 100 um north of it. The lane shows ``out_valid`` 389 ps after its clock pin, so the top had about 490 ps for three long wires in series; global route estimated the worst path at +46.2 ps, and extraction doubled its wire delays. Sizing on the routed database did not reach it.
     - serious
     - A two-entry hop of 516 bits (``u_output.u_hop``, the collector stages' own buffer) between the last collector stage and the output skid, placed freely, so the lanes' ``out_valid`` meets a register in the channel and the skid is fed register to register. The beat leaves one cycle later; the stream rules and rates are unchanged (RTL change after freeze, reason this row).
     - ``signoff run signoff/dce_top.toml --only lock,design,bench,coverage,mutants``: bench 17 of 17, coverage 100%, mutants 100% (control 100%), page interval 517 cycles. Layout: judged at global route on a study build (run record "Top of the pick-selected collector: repair on the routes from scratch"); not yet routed.
   * - R45
     - With the output hop in place (R44), the binding class at global route on a study build was ``m_axis_tready`` into the output skid's main registers with the ECO revision's 455 ps outside: -9.4 ps at SS over 476 endpoints. The port selected hold or load on each of the 516 main registers through a buffer tree of over 1,000 multiplexer selects, and the skid's clock leads the budget's reference, which takes from an input path what it gives an output path. Pulling the multiplexers beside their registers lost 45 ps elsewhere (the hop's registers followed them out of the channel).
     - serious
     - RTL: the output skid writes its two entry registers in turn from the hop, each behind its own clock gate enabled by the write pointer, and reads them in turn. ``m_axis_tready`` reaches only the read pointer and the two count registers, and the beat leaves through a 2:1 multiplexer selected by the read pointer. Counts, ``in_space`` and ``m_axis_tvalid`` are those of the main and spill registers, so the stream is unchanged cycle for cycle. The interface description no longer says that every output comes straight from a flip-flop (RTL change after freeze, reason this row).
     - ``signoff run signoff/dce_top.toml --only lock,design,bench,coverage,mutants``: bench 17 of 17, coverage 100%, mutants pass, page interval 517 cycles. Layout: see the run table of the top.
   * - R46
     - The routed top of the flow of commit 5da2041 had 31 register clock pins over the 60 ps clock slew limit at TT (worst 80.7 ps). 26 of them sat on two leaves of ``u_config.u_base_gate``'s second copy, whose 26 registers spread over 120 um. The tree builder left each leaf buffer where its branch ends, up to 44 um from its registers.
     - moderate
     - After the tree builder, every leaf with a load more than 25 um from its buffer gets the buffer at the middle of its loads' box, or is split in two leaves along the box's longer side where the box is wider than that allows.
     - ``signoff run --only electrical,clocks`` on top A, routed (run record "Rebuild of both levels on a new machine"): clock slew 30.9 ps at TT, 0 of 9,655 clock pins over 60 ps (80.7 ps and 31 pins before).
   * - R47
     - The same routed top had 135 scan enable pins over the 320 ps slew limit at SS (worst 346 ps). Global-route parasitics read those nets at about half the extracted slew (170 ps against 346 ps on a BUFx24 net of 81 loads over 39 um), so the repair's 30% margin did not reach them.
     - moderate
     - Before the repair on the routes from scratch, every net of the ``scan_en`` and ``test_mode`` distribution with more than 24 loads is split by location into groups of at most 24, each behind a BUFx12f at its middle.
     - ``signoff run --only electrical,clocks`` on top A, routed (same record): no scan enable pin over the slew limit (135 before); 23 other pins over at SS remain open.
   * - R48
     - On the top rebuilt at commit 44aaea8 (RTL of R45), the worst setup path after the global-route stage's repair ran from ``u_lane5/out_valid`` (375 ps after the lane's clock pin) through the collector's pick logic and the hop's ``out_ready`` (the stage's upstream grant, an AND2x4 of 93 ps) to the enable of ``u_collect3.u_hop``'s main clock gate: -17.7 ps at SS. The gate's clock arrives about 150 ps before its registers' and its setup is 71.8 ps, so a lane's valid had about 220 ps less than it has to a register. Every collector stage's hop and the output hop enabled their clock gates from ``in_valid`` and ``out_ready``.
     - serious
     - RTL: every two-entry buffer (the collector stages' hops, the output hop and the output skid) writes its two entries in turn and reads them in turn. The entry under the write pointer is clocked in every cycle in which the buffer is not full and takes the input whether a beat is offered or not; the write pointer moves on only with a beat. Both clock gates are therefore enabled by registers alone (the write pointer and the full flag), and ``in_valid`` and ``out_ready`` reach only the two count registers and the pointers. The read pointer selects the entry that drives the output. Counts, ``in_space`` and ``out_valid`` are unchanged, so every stream sees the same beats in the same cycles. The output skid of R45 had its gates enabled by ``in_valid`` and the write pointer; it is now the same module as the hops (RTL change after freeze, reason this row).
     - ``signoff run signoff/dce_top.toml --only lock,design,bench,coverage,mutants`` (run record "Rebuild of both levels on a new machine"); layout: the run table of the top.
   * - R49
     - Routed and extracted, top A (RTL of R45, flow of 44aaea8) missed setup by 40.3 ps at SS on a path that global route had put at +61.5 ps: the lanes' ``out_valid`` through the last collector stage's select buffers of 52, 86 and 66 loads, whose wire delays went from 51.9, 37.2 and 16.1 ps to 88.4, 81.4 and 31.0 ps at the same layers and per-layer resistance. Over the whole top, the extracted resistance from a driver to its farthest load exceeded the global-route estimate by a median factor of 1.02 on one-load nets and 1.68 on nets of more than 32 loads (the detailed route threads a long net past its pins, where the estimate joins them in a tree). Top B had 186 signal nets of over 32 loads after placement.
     - serious
     - The flow's constraints hold every net that a repair builds to 16 loads (``set_max_fanout 16``; sign-off's constraints do not carry it), so that no net falls in the classes whose estimate is furthest off. ``scripts/wire_path_ratio.py`` measures the factor on a routed top.
     - Run record "Top: nets held to 16 loads, and the output hop kept in the central channel": no signal net over 16 loads after placement; extracted figures: the run table of the top.
   * - R50
     - Routed and extracted, top D (flow of commit 050441e) read a flat core_clk insertion of 601.3 ps at SS against the specification's 595 ps (``make flat-timing``): every lane clock pin arrived 25 to 34 ps later than at global route, and the west lanes about 20 ps behind the east. The trunk runs on M6 along the central channel beside the collector's buses at minimum spacing; OpenRCX with the kit's rules gives such a wire 0.27 fF/um on M6 (middle of three parallel wires), where the flow's estimate takes 0.14 fF/um, and a wider wire gets the same resistance, since the rules hold one width a layer.
     - serious
     - The 14 nets of the repeated core_clk trunk from the source buffer to the lane columns and the strips get a non-default rule of twice the spacing on M5 to M7 (0.16 fF/um in the same probe); the nets that reach the lanes' minimum-width M5 pin stubs keep the default rule.
     - Run record "Top F": routed and extracted, lane clock pins 315.3 to 321.6 ps at SS (361.2 to 381.3 ps on D), flat insertion 557.8 ps and skew 80.7 ps at SS in the repair stage's timing before its repair; the final figures of ``make flat-timing``: the run table of the top.
   * - R51
     - On the same top the worst setup path at SS ended at the output hop's entries (-5.6 ps, from ``u_collect4.u_hop.read_q`` through its 516-load select tree) and the worst hold path at FF started at them (-6.9 ps, ``u_output.u_hop.entry0_q[407]`` to ``u_output.u_skid.entry0_q[407]``).
     - moderate
     - The clock tree's balance gives the output hop's entry branches one BUFx16f stage (24 ps) more than the target (useful skew), where their mean lies below the target plus that stage. The opposite checks are the hop-to-skid setup paths (+466 ps at SS after the trees) and the lanes' and collector's hold paths into the hop, which the hold repair holds to its margin.
     - Run record "Top F": the worst paths into and out of the hop's entries after the trees (cts stage report); routed and extracted (repair stage's timing before its repair), the worst hold path at FF is +4.8 ps, a scan path between two of the hop's entry branches of which only one got the stage, and the worst setup path still ends at the hop (-1.7 ps, at a branch whose mean already lay 20 ps past the target and got no stage).
   * - R52
     - In shift mode scan_clk drives both trees, and the input budgets count from the register nearest the mean of all the top's registers, which nearly all hang on the core_clk tree. The first pass-through stage sat 58 ps after that register at FF, and routed top F missed hold by 2.3 ps from ``xfer_in`` into it once the repair stage's clock swaps for the port skew had moved the reference.
     - minor
     - The repair on the routed database swaps the xfer_clk tree's root multiplexer (``u_xfer_clock_mux.u_mux``) to LVT in place, which moves the whole xfer_clk tree a few picoseconds earlier; the functional xfer_clk ports count from that tree's own mean, and no path joins the two functional clocks.
     - Run record "Top F signed off": sign-off's constraints on its own database and parasitics, with and without the swap, at FF, TT and SS in both modes (shift FF hold -2.33 to +4.70 ps, every other worst path unchanged or positive); the full ``signoff run`` after the change gives SIGNOFF PASS with shift-mode hold +4.7 ps at FF.
   * - R53
     - The lane assertions were armed by the action block of a cover property, which Verilator drops unless it counts user coverage, and sign-off builds its bench, coverage and gate-level runs without it, so none of the 19 lane assertions checked any run. Armed by a register instead, ``keep_on_push`` fired at the first edge after a reset of one cycle that met the packer pushing a beat, because the packer's merge masks have no reset, and ``no_underflow`` and ``marks_match_count`` fired in scan shift, which runs the logic with every clock gate open. The lane's outputs were correct in both.
     - moderate
     - Each lane module with assertions arms them in the pass action of an assertion that always holds. It sets the guard when ``rst_n`` is sampled low and clears it while the lane's ``scan_en`` is sampled high, so nothing is checked in scan shift or after it until a reset. ``keep_on_push`` holds from the second edge after a reset (``$past(rst_n)``). Synthesis ignores assertions, so the guard adds nothing to the netlist.
     - The lane bench's start sequence, in every run but the one that gives the figures: one-row pages cut by a reset of one cycle 1 to 6 cycles before the beat shows, and four scan shifts with every input random, each followed by a reset of one cycle. Without the wait of one edge, ``keep_on_push`` stops 11 of the 12 lane runs, and without the clear in shift, ``no_underflow`` does. With ``no_underflow`` made to fail at every take, every lane and top run stops on it, and so does every gate-level run of the top, whose lanes run as RTL. The lane's own gate-level runs hold no assertion (run record "Lane assertions armed in every sign-off build").
   * - R54
     - A beat waits at the output with ``m_axis_tready`` low when ``core_rst_n`` falls for one cycle. The output skid was reset by the output unit's own register, the third stage behind the pin, so ``m_axis_tvalid`` stayed high after the first three edges that followed the low sample, and a sink with ``m_axis_tready`` high took up to three beats while the reset was asserted (AMBA 4 AXI4-Stream Protocol Specification, Reset: TVALID low during reset). Likewise ``s_axis_tready`` was still high in the cycle before the edge that resets the ingest buffer, so a row moved at that edge and was lost.
     - serious
     - The ``core_rst_n`` port clears the skid's first count register (``m_axis_tvalid``) at the edge that samples it low, and the reset unit's pin and distribution registers reset the whole skid at the next two edges, ahead of the unit's own register. The ingest's ready register reads the distribution register, so it falls at the second edge and no row moves at an edge that resets the ingest. Release is as for every core register. The reset pin moves to the east strip's gap of the south edge, from which the wire runs north to the skid.
     - A monitor in every top run: ``m_axis_tvalid`` low after every edge from the first low sample to the second edge after the last, ``s_axis_tready`` low before every edge that resets the ingest and high again at exactly the third edge after release. A drill at the end of every run: beats held at the output with ``m_axis_tready`` then high through resets of 1 to 4 cycles, and rows offered back to back through resets of 1 and 2 cycles. The bench fails on the RTL before the fix in every run, and sign-off's faults check plants each of the two old forms (``tvalid_in_reset``, ``tready_in_reset``) in every run of the top and of the ECO revision (run record "Stream handshakes while core_rst_n takes effect").
