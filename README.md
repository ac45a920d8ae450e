# Majalengka-DCE

Majalengka-DCE is an eight-lane adaptive dictionary column encoder for a time-series database appliance, in ASAP7 at 1.1 GHz. Rows of eight 64-bit fields arrive on a 512-bit AXI4-Stream. Each field goes to its own lane, which collects a page of up to 512 values, builds a 4-way, 128-set hash dictionary with counts, keeps the most referenced entries in count order and tracks zigzag deltas. Three exact estimators size the page in delta, dictionary and frequency form, and the cheapest enabled form leaves through the lane's bit packer. The top merges the eight lane streams onto one 512-bit output stream and carries a 529-bit pass-through bus across the block. The lane (`dce_lane`, eleven SRAMs) is hardened once and placed eight times under the top (`dce_top`).

<img src="runs/dce_lane_routed.png" width="220" alt="Routed lane">

The specification is [doc/specification.rst](doc/specification.rst), the ports and stream rules are in [doc/interface.rst](doc/interface.rst), and the review of the plan is in [doc/design_review.rst](doc/design_review.rst).

## Status

The design is **not signed off**.

- The lane on the current RTL gives **SIGNOFF PASS** in a full `signoff run` at commit e21d416 (excerpt in `runs/signoff/dce_lane.txt`, record `runs/2026-12-25_lane_pin_access.rst`): setup +32.9 ps at SS, hold +3.9 ps at FF, routed and extracted. Its route had ended with one marker at a page buffer's pin edge in every run since the assertions were corrected, because the global route ran a pin's net up M5 over the memory, where its via to M4 landed in the memory's obstruction. V4 and M5 are now blocked one gcell wide inside every memory pin edge, and the route ends without a marker. The lane signed off at ef5ebf1 on the earlier RTL is superseded.
- The top figures below come from the routed top of commit a5264bd (SIGNOFF OPEN, 24 checks passing; excerpt in `runs/signoff/dce_top.txt`, record `runs/2026-12-24_top_route.rst`). Its misses stand in `signoff/pending`. The gate-level row is gone: with the corrected lane assertions all 24 gate-level runs of that top pass.
- This revision (commit b0d3f3b and later) changes the top's flow at the causes of those misses: a planned clock tree along the central channel, an equal-arm pass-through tree, the output skid without a port-driven clock gate, its registers placed in their pins' rows in the east strip's north half, a denser M7 grid, slew and long-wire repair after the tree, hold repaired in shift mode by a stage of its own, the ECO revision's 455 ps port budgets in the flow's constraints, the repair on the routed database as a build stage. On the earlier lane views, the study top's global route now ends without overflow (from 3,193 after three extra iterations; `runs/2026-12-24_top_global_route.rst`, run S2), with flat `core_clk` insertion 570.8 ps and skew 60.9 ps at SS after the tree's repair and setup -11.7 ps at SS (`m_axis_tready` with 455 ps outside) after the global-route stage's repair. On the signed-off lane, the flow's own top (`make top-gds`, `runs/2026-12-25_top_build.rst`) reached global route without overflow with 4,777 hold buffers after the tree (from 9,413 on the first top), flat insertion 569.1 ps and skew 57.2 ps at SS after the tree's repair. The incremental global routes of the stage's repair had lengthened the clock nets (592.7 ps and 84.2 ps), so the stage now routes every net again from scratch after its repair (commit 8ad34b8): flat insertion 565.4 ps and skew 67.1 ps at SS, setup +3.0 ps at SS (`m_axis_tready` with 455 ps outside) and hold +1.2 ps at FF, no overflow. Its detailed route was running at this landing. The rebuilt top has not been routed to the end or signed off.

| Item | State |
|---|---|
| Specification, interface, integration notes for both revisions, design review table (R1 to R39) | done |
| Reference model (encoder and decoder) and generated vectors | done |
| RTL of lane and top | changed after freeze with reasons: lane assertions (R20), output skid (R16) |
| Top and lane benches, coverage, mutants | pass on the current RTL (lane: full sign-off at e21d416; both levels: CI); the two lane survivors are proved equivalent by `make mutant-proofs` |
| Lane layout, hand-off views, full `signoff run` | **SIGNOFF PASS** on the current RTL at e21d416 |
| Top floorplan, grid, placement, scan, clock trees, repair | rebuilt by `make top-gds` on the signed-off lane's views (`runs/2026-12-25_top_build.rst`) |
| Top global and detailed route, GDS, full `signoff run` | figures below from a5264bd (SIGNOFF OPEN); this revision's top reached global route without overflow on the signed-off lane (setup +3.0 ps SS with the ECO's 455 ps, hold +1.2 ps FF, flat insertion 565.4 ps, skew 67.1 ps); its detailed route was running at this landing; no top of this revision routed to the end yet |
| Top repair on the routed database | a build stage (`flow/top/eco.tcl`), not yet run on a routed top of this flow |
| ECO revision | flow written (`flow/top_eco`, `eco/`, `signoff/dce_top_eco.toml`, `doc/eco_revision.rst`): on the earlier routed top its move stage moved the 518 `m_axis_*` pins to M7 on the north edge in pin order with 0.82% of the top's cells moved and the equivalence proof passing; its detailed route stopped on DRT-1231 (`runs/2026-12-25_top_eco_rev.rst`); not yet run on this revision's top, not signed off |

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
| Top cells | about 16,000 | 23,632 after synthesis (within the ceiling of 32,000) | same | 8f33ab1 |
| SLVT share | at most 35% | lane 6.8%, top 0.0% (routed) | `make cell-report` on the final databases | a5264bd |
| Placed cells in total | about 224,000 | 246,246 (8 x 27,968 + 22,502, no buffers, ties or taps); top 22,502 against 16,000 | same | a5264bd |
| Top setup and hold, extracted, 5% OCV | met | missed: setup -45.0 ps (SS, m_axis_tready to the output skid's clock gates), hold -23.8 ps (FF, xfer_in to the first pass-through stage), shift hold -53.1 ps at scan_out[39] | `signoff run signoff/dce_top.toml` | a5264bd |
| Top slew, extracted | 320 ps | missed: 233 pins over at SS, worst 996 ps | same | a5264bd |
| core_clk insertion and skew, flat | 595 ps, 100 ps | routed and extracted: 602.5 ps and 98.5 ps at SS, 406.9 ps and 80.5 ps at FF; insertion missed by 7.5 ps | `make flat-timing` | a5264bd |
| Static IR drop | 1.0% lane, 2.0% top | lane 0.66%; top 3.14% (VDD) and 2.86% (VSS): missed | `signoff run` (ir) | ef5ebf1 (lane), a5264bd (top) |
| Top power at SS | | 709.3 mW with the eight lanes, an estimate | `signoff run signoff/dce_top.toml` | a5264bd |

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

`.ci/run` calls it. It runs the model's self-test, regenerates the vectors and compares them with the committed ones, runs `signoff run --only lock,design,bench,coverage,mutants` at both levels, takes the lane from RTL through detailed placement with the floorplan check, runs early sign-off on the placed lane, writes the placed lane's views and runs early sign-off on the top's synthesized netlist with them. It took 23 minutes on 3 cores in a clean clone of commit a2848e6.

Other targets: `make mutant-proofs` (the proofs of the two surviving lane mutants, from the RTL alone, about 7 minutes on 2 cores), `make lane` (lane through placement, report and picture), `make lane-route` and `make lane-gds` (lane to its final database and GDS, with the slew repair on the routed database), `make lane-final-views` (the lane's hand-off views), `make top` (top through placement on those views, with early sign-off), `make top-route` and `make top-gds` (top to its final database and GDS), `make top-eco` (the top's repair on its routed and extracted database, which the final stage reads).

`make views` builds every hand-off view (lane GDS, LEF, Liberty at each corner, netlist, SPEF; top GDS, netlist, SPEF), and `make signoff` rebuilds both levels, runs `signoff run` on each and then the project's own checks. The top's `signoff run` finds the lane's result in `build/signoff/dce_lane`.

`make checks` runs the project's own checks on what is built, and fails when a file they read is missing:

| Check | What it holds | Last result |
|---|---|---|
| `make four-state-sim` | Icarus four-state simulation of top (RTL, lane from its synthesized netlist) and lane: no control output unknown after a one-cycle `core_rst_n` | PASS (this landing) |
| `make cell-report` | placed cells per level and in total against 26,000, 16,000 and 224,000, utilisation, SLVT at most 35% | PASS on the final databases: lane 27,968, top 22,502, total 246,246, SLVT 5.9% |
| `make channel-check` | the top against its floorplan: lane rows, channels, aspect ratio, pin edges | PASS on the final top |
| `make flat-timing` | both levels flat in sta from the final netlists and SPEFs, every register of top and lanes, at SS and FF | FAIL (listed in `signoff/pending`): SS setup -17.0 ps, hold -12.9 ps, insertion 602.5 ps over 595 ps, skew 98.5 ps; FF hold -38.6 ps, insertion 406.9 ps, skew 80.5 ps. Its first run stopped on an error of its own and a second on port budgets read before the clocks were propagated; both are fixed |
| `make lane-scan-sim` | shift through the lane's 4 chains, and detection of a broken chain | PASS on the routed lane's netlist (e21d416) |
| `make top-scan-sim` | shift through the top's 40 chains (32 of them through the lanes) | PASS on the final top and lane netlists: all 40 chains shift, broken chains are detected (chain report traced from the final database by `scripts/trace_scan_chains.tcl`) |


## Known weaknesses

- Two lane mutants survive the benches, since neither changes an output: the read enable of dictionary way 0 forced on (extra reads in idle cycles, whose data every user ignores because it is qualified by a valid bit), and word 2 of the packer's merge mask `below` forced on (it only reaches bits that are already zero at a page's last push). `make mutant-proofs` proves both. The first is equivalent to the lane, with way 0 as its model and the drain and the other ten memories cut out at their pins, from a start of zeros. The second holds by induction over the drain, with scan enable low as the lane's sign-off configuration holds it and every zigzag code assumed to fit the page's width W: that is the fill side's maximum width, which the benches check through the decoded pages but no proof covers. Each proof fails on a neighbouring mutant (way 0 never read, word 6 of the mask forced on).
- The four-state simulation runs the lane from its synthesized netlist, because Icarus rejects the output queue's vector that is driven partly by an assign and partly by a register.
- Cell counts exceed the plan's estimates (lane about 28,000, top about 23,000, about 247,000 in all against 224,000). The specification's Size section gives the corrected sizes and their causes.
- The lane's `test_mode` input is read by nothing inside the lane, since the top selects the scan clock ahead of it. It is listed under `[[allow]]` in the lane's sign-off configuration and should leave the lane's port list at the next lane RTL change.
- The 10-cycle hold after a short page's last row has 6 cycles of margin: `top:corners` first fails with a hold of 3, because every column lowers its own `in_page_free` for at least three cycles.
- `top:corners` places its timing windows by lengths measured on the current pipelines. A change of lane or collector latency keeps every check but may move a case out of its intended window. The top bench is at the sign-off command's limit of 12 runs.
- The lane's repair on the routed database stopped on a scan register's scan enable pin (DRT-1231) in every run that added cells, and its route then reworked the whole lane. The flow now leaves it nothing to do (slew repaired before the route), so that path is not exercised; it is untested whether it would end clean (`runs/2026-12-24_lane_rebuild.rst`).
- The lane's hold at FF is +3.9 ps inside the lane, less than the 4 to 6 ps by which flat timing has read a block's internal hold worse than the block alone; `make flat-timing` on the final top decides it.
- The planned top tree still leaves about 8,600 hold buffers after the tree (margin 15 ps): 1,020 ingest inputs, whose minimum budget counts from the mean arrival, and paths between a clock gate's branch and the free branch of one region, which part at the region buffer. A shared region delay ahead of the branches is applied only where every branch needs it.
- The output skid's registers stand in their pins' rows, so the output pins keep five M4 tracks between them (196 to 320 um); at three tracks the global route overflowed beside the rows holding four registers. The global-route estimate puts the skid's clock about 42 ps earlier than the placement estimate that balanced it, and `m_axis_tready` missed by 11.7 ps at SS after the global-route stage's repair on the study top.
- With the ECO revision's 455 ps outside, `m_axis_tready` drives over 500 multiplexer selects along 124 um of rows. On the study top it met setup after the tree's repair (+16.4 ps at SS, placement parasitics) and missed by 11.7 ps after the global-route stage's repair; the routed and extracted figure is not known yet.
- Long channel nets came out about 1.3 times slower once extracted than any per-layer estimate gives, because their neighbours set their capacitance (`runs/2026-12-24_wire_rc.rst`). The flow now buffers wires over 150 um with a 30% slew margin after the tree; whether that clears the extracted slew limit is not yet known.
- The grid's static drop at 5.12 um M7 pitch is an own estimate (1.77% and 1.73% on the earlier placement) against the 2.0% share; the sign-off IR check has not run on it.
- The top's detailed route took 2 h 50 min on 7 threads on the earlier top. On this revision's top at 12 threads its first iteration took about 27 minutes with about 20,000 markers, so the whole route does not fit beside the rest of a session's work; it is the first step of the next run.
- Shift-mode hold is repaired before the global route only (stage `shift_repair`); the repair on the routed database works in functional mode.
