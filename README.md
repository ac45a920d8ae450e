# Majalengka-DCE

Majalengka-DCE is an eight-lane adaptive dictionary column encoder for a time-series database appliance, in ASAP7 at 1.1 GHz. Rows of eight 64-bit fields arrive on a 512-bit AXI4-Stream. Each field goes to its own lane, which collects a page of up to 512 values, builds a 4-way, 128-set hash dictionary with counts, keeps the most referenced entries in count order and tracks zigzag deltas. Three exact estimators size the page in delta, dictionary and frequency form, and the cheapest enabled form leaves through the lane's bit packer. The top merges the eight lane streams onto one 512-bit output stream and carries a 529-bit pass-through bus across the block. The lane (`dce_lane`, eleven SRAMs) is hardened once and placed eight times under the top (`dce_top`).

<img src="runs/dce_top_routed.png" width="440" alt="Routed top: eight lanes (blue), the central channel's collector and ingest logic, the output skid in the east strip and the pass-through spines"> <img src="runs/dce_lane_routed.png" width="110" alt="Routed lane">

The top picture is the signed-off top rebuilt on the current RTL (`flow/top/image.py` on its final database, flow of be20505): the collector and ingest logic fill the central channel, the output skid climbs the east strip to the output pins, the pass-through stages stand in the middle columns' channels, and the reset pin sits at the east end of the south edge. The ECO revision's picture, `runs/dce_top_eco_routed.png`, is of the signed-off revision rebuilt on that base with the flow of 5445995, with the output stream's pins along the east part of the north edge. The lane picture is the signed-off lane of e21d416, which the rebuilds since have repeated.

The specification is [doc/specification.rst](doc/specification.rst), the ports and stream rules are in [doc/interface.rst](doc/interface.rst), and the review of the plan is in [doc/design_review.rst](doc/design_review.rst).

## Status

Figures on this page name the commit of the run that made them.

- Both stream handshakes act as soon as a reset is sampled (review row R54): `m_axis_tvalid` is low from the cycle after the first edge that samples `core_rst_n` low, and `s_axis_tready` is low before every edge that resets the ingest. The top bench checks both reset windows in every run and ends each run with a reset drill (record `runs/2026-12-27_stream_reset.rst`).
- The lane's 19 assertions are armed in every sign-off build, idle in scan shift until a reset, and hold through one-cycle resets in mid-traffic (R53, record `runs/2026-12-27_lane_assertions.rst`). Sign-off's faults check plants a broken lane assertion and the two old stream forms (`tests/cases/faults`) in every run of lane, top and ECO revision.
- The lane synthesizes to the same netlist as before its assertion change. Rebuilt from synthesis at 70884d5, its views equal the committed copy, and its full `signoff run` gave **SIGNOFF PASS** with 30 items passed (`runs/signoff/dce_lane.txt`).
- The top was rebuilt from synthesis on the new RTL, with the reset pin moved to the east strip's gap of the south edge, and is **signed off**: its full `signoff run` gave **SIGNOFF PASS** with 30 items passed on the database of the be20505 flow (`runs/signoff/dce_top.txt`, record `runs/2026-12-27_reset_rebuild.rst`). Two runs before it failed: the first on slew and FF hold, the second on setup (-2.5 ps, a slew buffer that also fed its net's near load) and on the router's patches that the final stage lost; the repair stage's slew buffers now drive only the loads beyond them, and the final stage extracts in a session of its own.
- The ECO revision was rebuilt on the signed-off base and is **signed off**: its full `signoff run` gave **SIGNOFF PASS** at 5445995's flow (`runs/signoff/dce_top_eco.txt`, record `runs/2026-12-27_top_eco_rebuild.rst`). Its first build on this base (b608ecb) failed `slack` (-13.6 ps at `m_axis_tdata[70]`) and `electrical` (344.5 ps at `xfer_out[335]`'s buffer): the move stage now sizes the output skid's read-pointer fanout on a wire estimate that the route measured and sizes the drivers of thin-slew nets, and the final stage swaps cells of thin setup paths and drivers of slow nets to LVT in place. A full pass of `make signoff` on the current commit is open.

| Item | State |
|---|---|
| Specification, interface, integration notes for both revisions, design review table (R1 to R54) | done |
| Reference model (encoder and decoder) and generated vectors | done |
| RTL of lane and top | changed after freeze with reasons: lane assertions (R20, armed in every build R53), output skid (R16), collector beat selection (R40, routed), output hop (R44), output skid read by pointer (R45), two-entry buffers clocked by their write pointer (R48), both streams in reset (R54) |
| Top and lane benches, coverage, mutants, faults | pass on the current RTL: lane at 70884d5 and top at c1e2e30 (full sign-off runs); both levels in CI |
| Lane layout, hand-off views, full `signoff run` | **SIGNOFF PASS** on the current RTL, rebuilt from synthesis at 70884d5 (same netlist and views as every rebuild since e21d416) |
| Top floorplan, grid, placement, scan, clock trees, repair | rebuilt from synthesis on the current RTL with the reset pin in the east strip (`runs/2026-12-27_reset_rebuild.rst`) |
| Top global and detailed route, GDS, full `signoff run` | routed with 0 markers (6,081 s), repaired on the routed database (0 markers, 3,098 s); **SIGNOFF PASS**, 30 items, at c1e2e30 on the database of the be20505 flow (`runs/signoff/dce_top.txt`) |
| Top repair on the routed database | threshold swaps in place; LVT buffers halfway along the nets still near the slew limit, driving only the loads beyond them, with a route of the whole die (0 markers); launching registers of thin hold paths to RVT in the final stage |
| ECO revision | rebuilt on the signed-off base (move 204 s, route of the whole die 4,589 s, 0 markers, equivalence proved): **SIGNOFF PASS** on the revision of 5445995 (`runs/signoff/dce_top_eco.txt`); the first build on this base (b608ecb) failed setup and slew (`runs/2026-12-27_top_eco_rebuild.rst`) |

## RTL freeze

The RTL is frozen at commit acb139e: the review cases R10 to R13 and the layout runs of this revision called for no RTL change. From here an RTL change needs a reason from a report, a review or a failing test. The outlines that 53% utilisation of the lane's core gives, and the top built around eight lanes:

| Block | Width | Height | Area |
|---|---|---|---|
| `dce_lane` | 118.800 um | 154.980 um | 18,411.6 um2 |
| `dce_top` | 551.232 um | 343.980 um | 189,612.8 um2 |

## Targets and results

| Target | Goal | Result | Run | Commit |
|---|---|---|---|---|
| Ingest stall, sustained workload (512-row pages without `tlast`) | 0 cycles | 0 (lane and top); with `tlast` on every 512th row, which the interface allows, `s_axis_tready` is low 13 cycles a page and a page takes 525 cycles (probe simulation of 76b41da, not a sign-off figure) | `signoff run` (bench) | e21d416 (lane), acb139e (top) |
| Page interval | at most 640 cycles | 516 lane, 517 top workload; 528 top incompressible | `signoff run` (bench) | e21d416 (lane), acb139e (top) |
| Coverage, lines and branches | 90% | 100% at both levels | `signoff run` (coverage) | e21d416 (lane), 2f03a08 (top) |
| Mutants caught | 85% all, 70% control | lane 93.3% all, 100% control (survivors 18 and 20, proved equivalent by `make mutant-proofs`); top 30/30, 20/20 | `signoff run` (mutants) | e21d416 (lane), acb139e (top) |
| Lane cells | about 26,000 | 27,968 logic cells (33,567 placed with buffers, ties and taps), lane of the earlier RTL; 31,413 cells after synthesis by sign-off's count at e21d416 | `signoff run signoff/dce_lane.toml` | ef5ebf1 |
| Lane utilisation | 53% | 52.9% after placement (2e1f0ff); 54.5% routed (cells, taps and memories over the core) | same | ef5ebf1 |
| Lane setup and hold, extracted, 5% OCV | met | setup +32.9 ps (SS), hold +3.9 ps (FF) | `signoff run signoff/dce_lane.toml` | e21d416 |
| Lane clock, signoff's registers | | latency 190.5 ps at SS, skew 35.7 ps, clock slew 44.1 ps | same | e21d416 |
| Lane static IR drop | at most 1.0% | 0.93% (5.85 mV), an estimate since the memories' power is Liberty's | same | e21d416 |
| Lane power at SS | | 86.2 mW, an estimate | same | e21d416 |
| Top outline | 1.6:1 from the lane | 551.232 x 343.980 um (1.603:1) | runs/dce_top_place.rst | 8f33ab1 |
| Top cells | about 16,000 | 25,944 after synthesis (sign-off's count; ceiling 32,000), 24,647 logic cells | full `signoff run` of the rebuilt top (`runs/signoff/dce_top.txt`), `make cell-report` | c1e2e30 |
| SLVT share | at most 35% | lane 7.3%, top 0.0%, 6.1% over all logic cells | `make cell-report` on the final databases | c1e2e30 |
| Placed cells in total | about 224,000 | 247,439 (8 x 27,849 + 24,647, no buffers, ties or taps); top 24,647 against 16,000 | `make cell-report` on the final databases | c1e2e30 |
| Top setup and hold, extracted, 5% OCV | met | met: setup +8.5 ps (SS, func); hold +1.9 ps (FF, func), +1.2 ps (FF, shift) | full `signoff run` of the rebuilt top | c1e2e30 |
| Top slew, extracted | 320 ps | met: no pin over at any corner; clock slew 42.8 ps, port skew 44.5 ps against 45.45 ps (`clocks` 13 of 13) | same | c1e2e30 |
| core_clk insertion and skew, flat | 595 ps, 100 ps | met, routed and extracted: 549.2 ps and 69.5 ps at SS, 372.7 ps and 72.4 ps at FF (lanes' figures from their views, which rest on the memories' typical-only timing: estimates) | `make flat-timing` on the final netlists | c1e2e30 |
| Static IR drop | 1.0% lane, 2.0% top | lane 0.93%; top 1.70% (VSS; VDD 1.57%) | `signoff run` (ir) | e21d416 (lane), c1e2e30 (top) |
| Top power at SS | | 716.2 mW with the eight lanes, an estimate | full `signoff run` of the rebuilt top | c1e2e30 |
| ECO revision: output stream on the north edge's east half, same order | every `m_axis_*` port | 518 pins on M7 from 451.1 to 549.7 um, west to east in the base's south-to-north order (checked by the final stage) | `make top-eco-rev-views` | 5445995 |
| ECO revision: instances moved | at most 5% of the top's | 399 (0.78% by the move stage's count; sign-off's goal 0.784%); 0 added, 0 removed | full `signoff run signoff/dce_top_eco.toml` (goals, frozen) | 5445995 |
| ECO revision: setup and hold, extracted, 5% OCV, 455 ps on the streams | met | setup +2.8 ps (SS); hold +4.8 ps (FF, func), +2.1 ps (FF, shift) | same | 5445995 |
| ECO revision: equivalent to the base, lanes and clock trees frozen | equivalent | proved (314,908 points, `scripts/eco_equiv.py`); sign-off's frozen check 4 of 4 | `make top-eco-rev` and the same run | 5445995 |
| ECO revision: IR drop, power at SS | 2.0% top | 1.70% (VSS; VDD 1.57%); 716.4 mW, an estimate | same | 5445995 |

 The lane's rows hold for the current RTL, whose lane netlist is unchanged.

Paths through the SRAMs rest on their typical-only views, so every timing figure that involves them is an estimate.

## Layout

| Path | Content |
|---|---|
| `rtl/common` | SRAM, clock gate and clock multiplexer wrappers |
| `rtl/lane`, `rtl/top` | Lane and top RTL, one module a file |
| `tb` | Top and lane benches, behavioural models of the three SRAMs |
| `model` | Reference model and vector generator |
| `tests/cases` | Generated vectors (regenerate with `python3 model/gen_cases.py --depth 8 --out tests/cases`), and in `tests/cases/faults` the patches that sign-off's faults check plants (written here, not generated) |
| `flow/sdc` | Sign-off constraints by level and mode |
| `flow/lane`, `flow/top` | Synthesis settings and the layout stages of each level |
| `signoff` | Sign-off configurations, the specification's limits and `pending`, the list of open misses with their figures |
| `scripts` | The project's own checks: floorplan and scan targets, cell report, channel check, four-state and scan shift simulations, flat timing |
| `runs` | Run table, run records and layout pictures |

## Tools

The project needs the tools of the `chip` machine, used where they are installed: the `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD, OpenROAD-flow-scripts in `$FLOW_HOME` with its asap7 platform, Yosys with `read_slang`, Verilator, Python 3 and GNU make.

## Test command

```
make ci
```

`.ci/run` calls it. It runs the model's self-test, regenerates the vectors and compares them with the committed ones, runs `signoff run --only lock,design,bench,coverage,mutants` at both levels, takes the lane from RTL through detailed placement with the floorplan check, runs early sign-off on the placed lane, writes the placed lane's views and runs early sign-off on the top's synthesized netlist with them. It passed in a clean clone of commit b608ecb in 17 minutes on 3 cores beside the ECO revision's sign-off, in a clean clone of 70884d5 in about 23 minutes on 3 cores beside the top's detailed route, and in a clean clone of b44e1f7 in 17 minutes on 6 cores. In a clean clone of commit 3889ec1 it passed at its second try: the first stopped in the sign-off command's mutants step, which could not start a bench script that it had just written ("Text file busy"), a transient of the command itself (see Known weaknesses).

Other targets: `make mutant-proofs` (the proofs of the two surviving lane mutants, from the RTL alone, about 7 minutes on 2 cores), `make lane` (lane through placement, report and picture), `make lane-route` and `make lane-gds` (lane to its final database and GDS, with the slew repair on the routed database), `make lane-final-views` (the lane's hand-off views), `make top` (top through placement on those views, with early sign-off), `make top-route` and `make top-gds` (top to its final database and GDS), `make top-eco` (the top's repair on its routed and extracted database, which the final stage reads), `make top-port-timing` (worst setup and hold of each port group of the final top in each mode, for the integration notes), `make top-eco-rev` (the ECO revision on the routed base: database, GDS, equivalence proof and picture) and `make top-eco-rev-views` (its hand-off views).

`make views` builds every hand-off view (lane, base top and ECO revision: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and the SDC of each mode), and `make signoff` rebuilds both levels and the ECO revision, runs `signoff run` on each and then the project's own checks. The top's `signoff run` finds the lane's result in `build/signoff/dce_lane`.

`make checks` runs the project's own checks on what is built, and fails when a file they read is missing:

| Check | What it holds | Last result |
|---|---|---|
| `make four-state-sim` | Icarus four-state simulation of top (RTL, lane from its synthesized netlist) and lane: no control output unknown after a one-cycle `core_rst_n` | PASS at 751b592 (top RTL of ec1804a, lane netlist unchanged) |
| `make cell-report` | placed cells per level and in total against 26,000, 16,000 and 224,000, utilisation, SLVT at most 35% | PASS on the final databases of c1e2e30: lane 27,849, top 24,647, total 247,439, SLVT 6.1% |
| `make channel-check` | the top against its floorplan: lane rows, channels, aspect ratio, pin edges | PASS on the signed-off top (c1e2e30) |
| `make flat-timing` | both levels flat in sta from the final netlists and SPEFs, every register of top and lanes, at SS and FF; prints the worst hold inside one lane | PASS on the signed-off top (c1e2e30): SS setup +8.5 ps, insertion 549.2 ps, skew 69.5 ps; FF hold +1.9 ps, insertion 372.7 ps, skew 72.4 ps; worst hold inside a lane +5.7 ps at FF (u_lane2, packer), so the lane's +3.9 ps alone holds in the top |
| `make lane-scan-sim` | shift through the lane's 4 chains, and detection of a broken chain | PASS on the lane rebuilt at 70884d5 (same netlist as every rebuild since 343e515) |
| `make top-scan-sim` | shift through the top's 40 chains (32 of them through the lanes) | PASS on the signed-off top (c1e2e30) and lane netlists: all 40 chains shift, broken chains are detected |


## Known weaknesses

- Global route still underestimates the top's long high-fanout nets: on routed top F the worst setup path (the last collector stage's read pointer through its 516-load select tree to the output hop) read +31.7 ps at the end of the global-route stages and -1.7 ps extracted; threshold swaps on the routed database recovered it (+11.9 ps). The estimate itself is not corrected (R49).
- Some core_clk leaf nets have their buffer about 30 um from their registers (`u_config.u_base_gate.u_icg_copy_2`'s leaf at (67, 171) for registers at x 34 to 40 um), and their clock slew reads 80.7 ps at TT against 60 ps once extracted. The tree's stage now moves or splits such leaves (R46), and on the routed top A clock slew read 30.9 ps at TT.
- Two lane mutants survive the benches, since neither changes an output: the read enable of dictionary way 0 forced on (extra reads in idle cycles, whose data every user ignores because it is qualified by a valid bit), and word 2 of the packer's merge mask `below` forced on (it only reaches bits that are already zero at a page's last push). `make mutant-proofs` proves both. The first is equivalent to the lane, with way 0 as its model and the drain and the other ten memories cut out at their pins, from a start of zeros. The second holds by induction over the drain, with scan enable low as the lane's sign-off configuration holds it and every zigzag code assumed to fit the page's width W: that is the fill side's maximum width, which the benches check through the decoded pages but no proof covers. Each proof fails on a neighbouring mutant (way 0 never read, word 6 of the mask forced on).
- The four-state simulation runs the lane from its synthesized netlist, because Icarus rejects the output queue's vector that is driven partly by an assign and partly by a register.
- Cell counts exceed the plan's estimates (lane about 28,000, top about 23,000, about 247,000 in all against 224,000). The specification's Size section gives the corrected sizes and their causes.
- The lane's `test_mode` input is read by nothing inside the lane, since the top selects the scan clock ahead of it. It is listed under `[[allow]]` in the lane's sign-off configuration and should leave the lane's port list at the next lane RTL change.
- The 10-cycle hold after a short page's last row has 6 cycles of margin: with a hold of 3, the lane assertion `writer_keeps_out` stops `top:corners` in lane 0, and `top:short_pages`, `top:config` and both `top:random` runs too, because every column lowers its own `in_page_free` for at least three cycles; a hold of 4 passes every top run. Holds of 5 to 9 were not run again since the lane assertions were armed (run record "Lane assertions armed in every sign-off build").
- `top:corners` places its timing windows by lengths measured on the current pipelines. A change of lane or collector latency keeps every check but may move a case out of its intended window. The top bench is at the sign-off command's limit of 12 runs.
- The lane's repair on the routed database stopped on a scan register's scan enable pin (DRT-1231) in every run that added cells, and its route then reworked the whole lane. The flow now leaves it nothing to do (slew repaired before the route), so that path is not exercised; it is untested whether it would end clean (`runs/2026-12-24_lane_rebuild.rst`).
- The lane's hold at FF is +3.9 ps alone. Flat timing of the routed top (8ad34b8 flow) reads its worst hold inside a lane at +5.7 ps at FF, so it holds in the top; the margin is thin.
- The planned top tree still leaves about 8,600 hold buffers after the tree (margin 15 ps): 1,020 ingest inputs, whose minimum budget counts from the mean arrival, and paths between a clock gate's branch and the free branch of one region, which part at the region buffer. A shared region delay ahead of the branches is applied only where every branch needs it.
- The output skid's registers stand in their pins' rows, so the output pins keep five M4 tracks between them (196 to 320 um); at three tracks the global route overflowed beside the rows holding four registers. The global-route estimate puts the skid's clock about 42 ps earlier than the placement estimate that balanced it, and `m_axis_tready` missed by 11.7 ps at SS after the global-route stage's repair on the study top.
- The ECO revision's route reworks the whole die: a route on the moved database with the base's wires stopped with DRT-1231 at `u_collect2.u_hop.entry0_q[317]`'s scan input in its third iteration, far from every change, so the stage unroutes every signal net and routes the whole top from its guides (4,087 s on 14 threads). Its clock wires are therefore routed anew; the frozen check compares the tree's cells and connections, and its figures moved by at most 1.2 ps (`runs/2026-12-27_top_eco_rev.rst`).
- The ECO revision's stream paths keep +16.8 ps (`s_axis_*` inputs) and +28.3 ps (`m_axis_*` outputs) at SS with 455 ps outside; the low output bits run about 250 um from the skid's south rows to their pins, which the pin order itself sets.
- Long channel nets came out about 1.3 times slower once extracted than any per-layer estimate gives (`runs/2026-12-24_wire_rc.rst`). On the routed top of the 8ad34b8 flow, 100 pins other than scan and test enables still broke the slew limit, and extraction took a median 19.3 ps of setup from the global-route estimate on near-critical endpoints (`runs/2026-12-25_top_build.rst`).
- The top grid's static drop is 1.57% (VDD) and 1.70% (VSS) at SS in sign-off on the routed top of the 8ad34b8 flow, with ideal supplies at the M7 pins; the lane's 0.93% comes on top at the lane's own level.
- The top's detailed route is most of a top build: 4,626 s on 14 threads for top F (first iteration 27.8 minutes, 24,365 markers). Any detailed route on the routed database reworks the whole die, and every such route of the repair stage stopped on DRT-1231 (top F: at `u_collect2.u_hop.entry0_q[317]/SI` after 45 minutes). The stage now repairs by threshold swaps in place first and routed nothing on top F; its buffering path stays untested to its end.
- A rebuild from scratch (lane, top to its fill, the top's route, both sign-off runs) fits one session on a machine as fast as this landing's (lane 55 minutes to its views on 6 threads, top about 45 minutes to its fill on 7 threads), but not on the slower one before. The top now reads a committed copy of the lane's views (`flow/top/lane_views`), so it can start at once while the lane is rebuilt beside it; the copy is held against the rebuilt lane by `make lane-views-compare`.
- The lane's detailed route repeats marker for marker at 6 threads on this kind of machine (10,643 markers after its first iteration on two machines in a row); an earlier machine gave 7,136, with the same global route and sign-off figures.
- Every two-entry buffer of the collector and the output now clocks the entry under its write pointer in every cycle in which it is not full, so one entry of each idle buffer is clocked (R48). That clock power has not been measured.
- On top B the tree repair left hold at +6.2 ps at FF against its 15 ps margin: scan paths between a collector hop's two entries, whose clock gate copies hang on the region buffers of two lane columns, 73 ps apart at FF. The global-route stages took hold to +14.4 ps.
- `u_ingest.main_q` to `u_config`'s clock gate enables (the configuration beat's AND tree, then about 195 ps of repeated wire from the west strip to the gate copies) missed by 7.4 ps at global route on top B before the repair on the routes from scratch, which met it.
- `flow/top/final.tcl` still writes the picture's boxes with its own copy of the listing that `flow/top/boxes.tcl` now holds for the ECO revision; the base's final stage was left as it is so that its signed-off database is not written again.
- The sign-off command's mutants step sometimes fails to start its own bench script ("prlimit: failed to execute ... figures.sh: Text file busy"): once in a CI run of commit 3889ec1, and once in the ECO revision's run inside `make signoff` from a clean checkout of cf8d2d4. Each time the same step passed when run again. The project does not work round it.
- Shift-mode hold is repaired before the global route only (stage `shift_repair`); the repair on the routed database works in functional mode and fixed the one shift-mode miss of top F (-2.3 ps at FF on `xfer_in` paths) by a clock swap chosen from a probe, not by a shift-mode repair of its own. The shift-mode input budget counts from the register that sign-off picks nearest the mean of all registers, so any clock change can move that reference by a few picoseconds; the xfer_in paths keep +4.7 ps at FF.
- The port registers' clock spread at FF sits near sign-off's 45.5 ps limit: the output skid's upper rows of the east strip are the latest registers of the tree (46.2 ps after the mean before the repair stage's clock swaps). On the signed-off top sign-off read 44.5 ps against 45.45 ps.
- The lane's assertions are armed in the pass action of an assertion that always holds (`arm_checks`), which reads the lane's `scan_en` by the upward name `dce_lane.scan_en`. Synthesis ignores it with every other assertion, so the lane synthesizes to the same netlist as before; a register guard with `test_enable` ports changed the netlist and moved the lane's outline by one grid step (run record "Lane assertions armed in every sign-off build"). A simulator that runs no assertions runs no guard either.
- The lane's own gate-level runs hold no assertion, since the netlist has none; the lane assertions run in the lane and top RTL benches and in the top's gate-level runs, whose lanes run as RTL. No top run shifts (`no run toggles the clock scan_clk`), so the assertions through scan shift are checked in the lane bench alone, at the functional clock period.
- `core_rst_n` reaches the output skid's first count register within the cycle, with 410 ps outside, so the reset pin stands in the east strip's gap of the south edge and its wire runs north along the strip. At global route of the rebuilt base the path had +92.0 ps at SS (probe on `7_1_grt_repair.odb`).
- The top bench times its reset windows from tick 1 at power-on, while `core_rst_n` is already sampled low at the edge before, so the first window is one cycle looser than every later one.
- Sign-off reads hold a few picoseconds below the flow's own timing: on the signed-off top the flow read +5.7 ps at FF and sign-off +1.9 ps (func, output hop to skid) and +1.2 ps (shift, `xfer_in[134]`). The final stage swaps the launching registers of paths within 5 ps at FF to RVT; the flow's margin is that guess, not a measured bound, and the shift-mode margin is thin.
- The repair stage's slew buffers need a detailed route of the whole die (44 to 57 minutes on 14 threads); on the rebuilt top it ended with 0 markers, unlike the buffering routes of top F, which stopped on DRT-1231.
- The ECO revision's output ports are marginal on the rebuilt base: sign-off reads +2.8 ps at SS at `m_axis_tdata[321]`. Its move stage sizes the output skid's read-pointer fanout and multiplexers on a wire estimate with 1.5 times M6's resistance, measured on one routed revision only, and adds no repeater on the ports' 200 um nets; the revision's route of the whole die moves long paths by tens of picoseconds (the reset path to `s_axis_tready` lost 25 ps in the first build), which the final stage's swaps to LVT then take back in place.
- The ECO revision's move stage clears fill 10 um and forty rows around each changed cell (183,548 fill cells, placed again after the legalisation), so the legaliser may take a changed cell up to about 10 um from where it stood (`output14434` went 7.7 um west in the first build).
