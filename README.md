# Majalengka-DCE

Majalengka-DCE is an eight-lane adaptive dictionary column encoder for a time-series database appliance, in ASAP7 at 1.1 GHz. Rows of eight 64-bit fields arrive on a 512-bit AXI4-Stream. Each field goes to its own lane, which collects a page of up to 512 values, builds a 4-way, 128-set hash dictionary with counts, keeps the most referenced entries in count order and tracks zigzag deltas. Three exact estimators size the page in delta, dictionary and frequency form, and the cheapest enabled form leaves through the lane's bit packer. The top merges the eight lane streams onto one 512-bit output stream and carries a 529-bit pass-through bus across the block. The lane (`dce_lane`, eleven SRAMs) is hardened once and placed eight times under the top (`dce_top`).

<img src="runs/dce_top_routed.png" width="440" alt="Routed top: eight lanes (blue), the central channel's collector and ingest logic, the output skid in the east strip and the pass-through spines"> <img src="runs/dce_lane_routed.png" width="110" alt="Routed lane">

The top picture is the routed top of the 5da2041 flow (`flow/top/image.py` on its final database, taken through the final stage before the repair stage), the lane picture the signed-off lane of e21d416.

The specification is [doc/specification.rst](doc/specification.rst), the ports and stream rules are in [doc/interface.rst](doc/interface.rst), and the review of the plan is in [doc/design_review.rst](doc/design_review.rst).

## Status

The design is **not signed off**.

- The build folder was lost with the machine twice. On the machine of this landing, `make lane-gds lane-final-views` rebuilt the lane from the committed files (lane inputs unchanged since 99c5e58), with the same figures as the signed-off lane of e21d416: setup +32.9 ps at SS, hold +3.8 ps at FF in the flow's final report (record `runs/2026-12-26_fanout_hop.rst`). `signoff run signoff/dce_lane.toml --record -j 1` on it gave **SIGNOFF PASS** (28 passed) at commit 8053438 with the same figures (`runs/signoff.csv` unchanged; excerpt `runs/signoff/dce_lane.txt`). Its detailed route took 65 minutes on 6 threads.
- The last top that was routed and given a full `signoff run` is the RTL of e9079b4 with the flow of 5da2041 (`runs/2026-12-25_top_pick_select.rst`, excerpt `runs/signoff/dce_top.txt`): **SIGNOFF FAIL**, 26 checks passing (drc, lvs, routing, gate-level simulation 24 of 24, power 710 mW at SS and IR drop 1.57% VDD and 1.70% VSS, both estimates), open: setup -55.8 ps at SS (lanes' `out_valid` to the output skid), 176 slew pins (135 scan enable), clock slew 80.7 ps at TT at 31 register clock pins. Its database was lost with the machine.
- Changes since, each at its cause: the output hop (R44), the output skid read by pointer so that `m_axis_tready` reaches no clock gate (R45), leaf clock buffers moved onto their registers or split (R46), scan enable and test enable nets split in groups of 24 before the global-route repair (R47), and every two-entry buffer clocked by its write pointer and full flag alone, so that no lane's `out_valid` reaches a clock gate enable (R48, commit cd3c2dd). Top bench 17 of 17, coverage 100%, mutants 30 of 30, page interval 517 cycles on the RTL of cd3c2dd.
- Top A (RTL of R45, flow of 44aaea8) rebuilt through the repair on the routes from scratch: setup +19.4 ps at SS, hold +14.3 ps at FF, overflow 0, flat insertion 562.9 ps and skew 63.7 ps at SS; before that stage's repair the lanes' `out_valid` to a collector hop's clock gate enable missed by 17.7 ps (R48). As a study, top A was routed (0 markers, 167 minutes on 14 threads beside other runs) and extracted by the final stage without the repair stage: setup -40.3 ps at SS (the lanes' `out_valid` through the last collector stage's select nets, repeated by BUFx6f stages of 164 and 159 ps once extracted, to the output hop), hold -4.0 ps at FF, flat insertion 594.3 ps and skew 91.2 ps at SS, and `signoff run --only electrical,clocks` on it: clock slew 30.9 ps at TT (80.7 ps before, R46 met), 23 slew pins at SS and none of them a scan enable pin (176 and 135 before, R47); no full `signoff run` was made on it.
- Top B (RTL of cd3c2dd, flow of 44aaea8) was rebuilt through the fill (setup +34.1 ps at SS, hold +14.4 ps at FF, overflow 0) and its detailed route ran for about 2 h 45 min without ending (2,375 markers in its fourth iteration) before that machine was stopped; nothing of it was kept.
- Measured on routed top A: extraction raised the resistance from a driver to its farthest load over the global-route estimate by a median factor of 1.02 on one-load nets and 1.68 on nets of more than 32 loads, which is why the lanes' `out_valid` paths through the select nets missed once extracted. The flow now holds every net that a repair builds to 16 loads (R49, commit 0e86866; `scripts/wire_path_ratio.py`).
- Top C (RTL of cd3c2dd, flow of commit 8053438, the current commit's flow) was built through the fill on 7 threads: setup +32.7 ps at SS and hold +13.0 ps at FF at the end of the global-route stages, overflow 0, no signal net over 16 loads, flat insertion 583.1 ps and skew 83.7 ps at SS with global-route parasitics. Its detailed route (`make build/top/7_3_route.odb`, 14 threads) was running at the time of this landing. Keeping the output hop in the central channel during global placement (flow C2) improved the tree repair's hold but left the global router still removing overflow after 29 extra iterations (flow C: 3), so it was not taken.
- `make top-gds` has not yet been run to its final database on the current flow, so no routed top figure below comes from the current commit. The repair stage on the routed database (`flow/top/eco.tcl`) stopped on DRT-1231 on both routed tops before; its retry after unrouting around the pin has not yet run in a route.
- ECO revision: its move stage ran on the routed top of the 8ad34b8 flow (0.80% of the top's cells moved, 518 pins on north-edge M7 in order); not routed or signed off on this revision.

| Item | State |
|---|---|
| Specification, interface, integration notes for both revisions, design review table (R1 to R49) | done |
| Reference model (encoder and decoder) and generated vectors | done |
| RTL of lane and top | changed after freeze with reasons: lane assertions (R20), output skid (R16), collector beat selection (R40, routed), output hop (R44), output skid read by pointer (R45), two-entry buffers clocked by their write pointer (R48); R45 routed as top A (study), R48 not yet routed |
| Top and lane benches, coverage, mutants | pass on the current RTL (lane: full sign-off at e21d416 and on the rebuild of 99c5e58; top: `--only lock,design,bench,coverage,mutants` at cd3c2dd; both levels: CI); the two lane survivors are proved equivalent by `make mutant-proofs` |
| Lane layout, hand-off views, full `signoff run` | **SIGNOFF PASS** on the current RTL at e21d416, and again on the rebuild of 99c5e58 on the machine of 2026-12-26 (same figures) |
| Top floorplan, grid, placement, scan, clock trees, repair | last routed: flow of 5da2041, RTL of e9079b4 (`runs/2026-12-25_top_pick_select.rst`); rebuilt through the repair on the routes from scratch for the RTL of R45 (top A) and of R48 (top B) (`runs/2026-12-26_rebuild.rst`); on the current flow (R49) for the RTL of R48 (top C, `runs/2026-12-26_fanout_hop.rst`) |
| Top global and detailed route, GDS, full `signoff run` | last full `signoff run`: the routed top of the 5da2041 flow before its repair stage, SIGNOFF FAIL (open: setup, slew, clock slew; failed: record, since the run was not recorded), 26 checks passing (`runs/signoff/dce_top.txt`); top A (RTL of R45) routed with 0 markers as a study, extracted setup -40.3 ps and hold -4.0 ps in the flow's final report; top C (current RTL and flow) in its detailed route |
| Top repair on the routed database | stopped on DRT-1231 on both routed tops; routes nothing when nothing changed; now retries after unrouting around the pin, untried in a route |
| ECO revision | flow written (`flow/top_eco`, `eco/`, `signoff/dce_top_eco.toml`, `doc/eco_revision.rst`), hand-off views added to `make views`; its move stage ran on the routed top of the 8ad34b8 flow (0.80% of the top's cells moved, `runs/2026-12-25_top_eco_rev.rst`); not routed or signed off on this revision |

## RTL freeze

The RTL is frozen at commit acb139e: the review cases R10 to R13 and the layout runs of this revision called for no RTL change. From here an RTL change needs a reason from a report, a review or a failing test. The outlines that 53% utilisation of the lane's core gives, and the top built around eight lanes:

| Block | Width | Height | Area |
|---|---|---|---|
| `dce_lane` | 118.800 um | 154.980 um | 18,411.6 um2 |
| `dce_top` | 551.232 um | 343.980 um | 189,612.8 um2 |

## Targets and results

| Target | Goal | Result | Run | Commit |
|---|---|---|---|---|
| Ingest stall, sustained workload | 0 cycles | 0 (lane and top) | `signoff run` (bench) | e21d416 (lane), acb139e (top) |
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
| Top cells | about 16,000 | 24,273 after synthesis (sign-off's count; ceiling 32,000), 22,992 logic cells, 8,619 registers | full `signoff run` of the routed top before its repair stage (`runs/signoff/dce_top.txt`) | 5da2041 (flow), e9079b4 (RTL) |
| SLVT share | at most 35% | lane 6.8%, top 0.0% (routed) | `make cell-report` on the final databases | a5264bd |
| Placed cells in total | about 224,000 | 246,246 (8 x 27,968 + 22,502, no buffers, ties or taps); top 22,502 against 16,000 | same | a5264bd |
| Top setup and hold, extracted, 5% OCV | met | setup missed: -55.8 ps (SS, 77 endpoints, 76 of them from the lanes' `out_valid` to the output skid); hold met: +7.0 ps (FF) | full `signoff run` of the routed top before its repair stage (`runs/signoff/dce_top.txt`) | 5da2041 (flow), e9079b4 (RTL) |
| Top slew, extracted | 320 ps | missed: 176 pins over at SS, 135 of them scan enable pins, worst 398.7 ps; clock slew 80.7 ps at TT against 60 ps at 31 of 8,619 register clock pins | same | 5da2041 (flow) |
| core_clk insertion and skew, flat | 595 ps, 100 ps | met, routed and extracted: 583.3 ps and 73.6 ps at SS, 390.2 ps and 65.9 ps at FF (lanes' figures from their views, which rest on the memories' typical-only timing: estimates) | `make flat-timing` on the same database | 5da2041 (flow) |
| Static IR drop | 1.0% lane, 2.0% top | lane 0.93%; top 1.57% (VDD) and 1.70% (VSS) | `signoff run` (ir) | e21d416 (lane), 5da2041 (flow, top) |
| Top power at SS | | 710.2 mW with the eight lanes, an estimate | full `signoff run` of the routed top before its repair stage (`runs/signoff/dce_top.txt`) | 5da2041 (flow) |

Paths through the SRAMs rest on their typical-only views, so every timing figure that involves them is an estimate.

## Layout

| Path | Content |
|---|---|
| `rtl/common` | SRAM, clock gate and clock multiplexer wrappers |
| `rtl/lane`, `rtl/top` | Lane and top RTL, one module a file |
| `tb` | Top and lane benches, behavioural models of the three SRAMs |
| `model` | Reference model and vector generator |
| `tests/cases` | Generated vectors (regenerate with `python3 model/gen_cases.py --depth 8 --out tests/cases`) |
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

`.ci/run` calls it. It runs the model's self-test, regenerates the vectors and compares them with the committed ones, runs `signoff run --only lock,design,bench,coverage,mutants` at both levels, takes the lane from RTL through detailed placement with the floorplan check, runs early sign-off on the placed lane, writes the placed lane's views and runs early sign-off on the top's synthesized netlist with them. It took about 19 minutes on 3 cores in a clean clone of commit 6344d94, and passed in a clean clone of commit 7d1317f in 32 minutes on 3 cores shared with a detailed route.

Other targets: `make mutant-proofs` (the proofs of the two surviving lane mutants, from the RTL alone, about 7 minutes on 2 cores), `make lane` (lane through placement, report and picture), `make lane-route` and `make lane-gds` (lane to its final database and GDS, with the slew repair on the routed database), `make lane-final-views` (the lane's hand-off views), `make top` (top through placement on those views, with early sign-off), `make top-route` and `make top-gds` (top to its final database and GDS), `make top-eco` (the top's repair on its routed and extracted database, which the final stage reads).

`make views` builds every hand-off view (lane GDS, LEF, Liberty at each corner, netlist, SPEF; top GDS, netlist, SPEF), and `make signoff` rebuilds both levels, runs `signoff run` on each and then the project's own checks. The top's `signoff run` finds the lane's result in `build/signoff/dce_lane`.

`make checks` runs the project's own checks on what is built, and fails when a file they read is missing:

| Check | What it holds | Last result |
|---|---|---|
| `make four-state-sim` | Icarus four-state simulation of top (RTL, lane from its synthesized netlist) and lane: no control output unknown after a one-cycle `core_rst_n` | PASS (this landing) |
| `make cell-report` | placed cells per level and in total against 26,000, 16,000 and 224,000, utilisation, SLVT at most 35% | PASS on the final databases: lane 27,968, top 22,502, total 246,246, SLVT 5.9% |
| `make channel-check` | the top against its floorplan: lane rows, channels, aspect ratio, pin edges | PASS on the final top |
| `make flat-timing` | both levels flat in sta from the final netlists and SPEFs, every register of top and lanes, at SS and FF; prints the worst hold inside one lane | FAIL on setup alone (listed in `signoff/pending`) on the routed top of the 5da2041 flow before its repair stage: SS setup -39.3 ps, insertion 583.3 ps, skew 73.6 ps; FF hold +5.7 ps, insertion 390.2 ps, skew 65.9 ps; worst hold inside a lane +5.7 ps at FF (u_lane1, packer), so the lane's +3.9 ps alone holds in the top |
| `make lane-scan-sim` | shift through the lane's 4 chains, and detection of a broken chain | PASS on the routed lane's netlist (e21d416) |
| `make top-scan-sim` | shift through the top's 40 chains (32 of them through the lanes) | PASS on the final top and lane netlists: all 40 chains shift, broken chains are detected (chain report traced from the final database by `scripts/trace_scan_chains.tcl`) |


## Known weaknesses

- Global route keeps underestimating the top's long high-fanout nets: on the routed top of the 5da2041 flow the worst path read +46.2 ps at global route and -55.8 ps extracted, its wire delays doubled at about the same capacitance, and 135 scan enable pins went over the slew limit after a repair with a 30% margin. The output hop (R44) removes the worst path class. The estimate itself is not corrected: the flow holds every net to 16 loads (R49), where extraction still read a median 1.19 times the estimated driver-to-load resistance on top A (1.62 at the 90th percentile); whether that leaves the lane paths positive once extracted is measured on the routed top C.
- Some core_clk leaf nets have their buffer about 30 um from their registers (`u_config.u_base_gate.u_icg_copy_2`'s leaf at (67, 171) for registers at x 34 to 40 um), and their clock slew reads 80.7 ps at TT against 60 ps once extracted. The tree's stage now moves or splits such leaves (R46), and on the routed top A clock slew read 30.9 ps at TT.
- Two lane mutants survive the benches, since neither changes an output: the read enable of dictionary way 0 forced on (extra reads in idle cycles, whose data every user ignores because it is qualified by a valid bit), and word 2 of the packer's merge mask `below` forced on (it only reaches bits that are already zero at a page's last push). `make mutant-proofs` proves both. The first is equivalent to the lane, with way 0 as its model and the drain and the other ten memories cut out at their pins, from a start of zeros. The second holds by induction over the drain, with scan enable low as the lane's sign-off configuration holds it and every zigzag code assumed to fit the page's width W: that is the fill side's maximum width, which the benches check through the decoded pages but no proof covers. Each proof fails on a neighbouring mutant (way 0 never read, word 6 of the mask forced on).
- The four-state simulation runs the lane from its synthesized netlist, because Icarus rejects the output queue's vector that is driven partly by an assign and partly by a register.
- Cell counts exceed the plan's estimates (lane about 28,000, top about 23,000, about 247,000 in all against 224,000). The specification's Size section gives the corrected sizes and their causes.
- The lane's `test_mode` input is read by nothing inside the lane, since the top selects the scan clock ahead of it. It is listed under `[[allow]]` in the lane's sign-off configuration and should leave the lane's port list at the next lane RTL change.
- The 10-cycle hold after a short page's last row has 6 cycles of margin: `top:corners` first fails with a hold of 3, because every column lowers its own `in_page_free` for at least three cycles.
- `top:corners` places its timing windows by lengths measured on the current pipelines. A change of lane or collector latency keeps every check but may move a case out of its intended window. The top bench is at the sign-off command's limit of 12 runs.
- The lane's repair on the routed database stopped on a scan register's scan enable pin (DRT-1231) in every run that added cells, and its route then reworked the whole lane. The flow now leaves it nothing to do (slew repaired before the route), so that path is not exercised; it is untested whether it would end clean (`runs/2026-12-24_lane_rebuild.rst`).
- The lane's hold at FF is +3.9 ps alone. Flat timing of the routed top (8ad34b8 flow) reads its worst hold inside a lane at +5.7 ps at FF, so it holds in the top; the margin is thin.
- The planned top tree still leaves about 8,600 hold buffers after the tree (margin 15 ps): 1,020 ingest inputs, whose minimum budget counts from the mean arrival, and paths between a clock gate's branch and the free branch of one region, which part at the region buffer. A shared region delay ahead of the branches is applied only where every branch needs it.
- The output skid's registers stand in their pins' rows, so the output pins keep five M4 tracks between them (196 to 320 um); at three tracks the global route overflowed beside the rows holding four registers. The global-route estimate puts the skid's clock about 42 ps earlier than the placement estimate that balanced it, and `m_axis_tready` missed by 11.7 ps at SS after the global-route stage's repair on the study top.
- With the ECO revision's 455 ps outside, `m_axis_tready` paths missed setup at SS on the routed and extracted top of the 8ad34b8 flow (213 endpoints, worst -35.4 ps); the specification's 364 ps leaves them positive. The ECO revision may only resize and buffer, so these paths still need room in the base.
- Long channel nets came out about 1.3 times slower once extracted than any per-layer estimate gives (`runs/2026-12-24_wire_rc.rst`). On the routed top of the 8ad34b8 flow, 100 pins other than scan and test enables still broke the slew limit, and extraction took a median 19.3 ps of setup from the global-route estimate on near-critical endpoints (`runs/2026-12-25_top_build.rst`).
- The top grid's static drop is 1.57% (VDD) and 1.70% (VSS) at SS in sign-off on the routed top of the 8ad34b8 flow, with ideal supplies at the M7 pins; the lane's 0.93% comes on top at the lane's own level.
- The top's detailed route takes 82 to 100 minutes on 12 threads (0 markers on both routed tops), and any detailed route on the routed database reworks the whole die for as long; both repair stages on a routed top stopped on DRT-1231. Misses must be met before the route, and the repair stage's retry after DRT-1231 has not yet been seen in a route.
- On the machine of 2026-12-26 the lane's detailed route took 64 minutes on 6 threads (33 before), and top A's detailed route on 14 threads had not ended its fourth iteration after about 100 minutes. A rebuild of everything from scratch (lane, top to its fill, the top's route, both sign-off runs) therefore no longer fits one session; closure of the top relies on the build folder being kept between sessions, with each stage's database in it.
- The lane's detailed route on that machine did not repeat the earlier one marker for marker (10,643 markers after its first iteration against 7,136), although its global route and its sign-off figures did.
- Every two-entry buffer of the collector and the output now clocks the entry under its write pointer in every cycle in which it is not full, so one entry of each idle buffer is clocked (R48). That clock power has not been measured.
- On top B the tree repair left hold at +6.2 ps at FF against its 15 ps margin: scan paths between a collector hop's two entries, whose clock gate copies hang on the region buffers of two lane columns, 73 ps apart at FF. The global-route stages took hold to +14.4 ps.
- `u_ingest.main_q` to `u_config`'s clock gate enables (the configuration beat's AND tree, then about 195 ps of repeated wire from the west strip to the gate copies) missed by 7.4 ps at global route on top B before the repair on the routes from scratch, which met it.
- Shift-mode hold is repaired before the global route only (stage `shift_repair`); the repair on the routed database works in functional mode.
