# Majalengka-DCE

Majalengka-DCE is an eight-lane adaptive dictionary column encoder for a time-series database appliance, in ASAP7 at 1.1 GHz. Rows of eight 64-bit fields arrive on a 512-bit AXI4-Stream. Each field goes to its own lane, which collects a page of up to 512 values, builds a 4-way, 128-set hash dictionary with counts, keeps the most referenced entries in count order and tracks zigzag deltas. Three exact estimators size the page in delta, dictionary and frequency form, and the cheapest enabled form leaves through the lane's bit packer. The top merges the eight lane streams onto one 512-bit output stream and carries a 529-bit pass-through bus across the block. The lane (`dce_lane`, eleven SRAMs) is hardened once and placed eight times under the top (`dce_top`).

<img src="runs/dce_lane_routed.png" width="220" alt="Routed lane">

The specification is [doc/specification.rst](doc/specification.rst), the ports and stream rules are in [doc/interface.rst](doc/interface.rst), and the review of the plan is in [doc/design_review.rst](doc/design_review.rst).

## Status

The design is **not signed off**. The lane (`dce_lane`) is routed, has its GDS and hand-off views, and gives **SIGNOFF PASS** in a full `signoff run` (commit ef5ebf1, report excerpt in `runs/signoff/dce_lane.txt`). The top (`dce_top`) is routed with no router marker, has its GDS, and has had a full `signoff run` (SIGNOFF OPEN, not signed off; report excerpt in `runs/signoff/dce_top.txt`, run record `runs/2026-12-24_top_route.rst`): 24 checks pass, placement, grid, routing, DRC, LVS, equivalence, power, benches, coverage and mutants among them; setup and hold, slew, clock slew, static IR drop and the gate-level runs are open, each with its figure and cause in `signoff/pending`. RTL is frozen (see RTL freeze).

| Item | State |
|---|---|
| Specification, interface, design review table (R1 to R13) | done |
| Reference model (encoder and decoder) and generated vectors | done |
| RTL of lane and top | frozen at acb139e |
| Top and lane benches, coverage, mutants | pass |
| Constraints by mode and level | done |
| Lane floorplan, grid, placement, scan, tree, routing, slew repair on the routed database, GDS | done (runs/2026-12-23_lane_final.rst) |
| Lane hand-off views (LEF, Liberty at SS, TT and FF each from a session of its own, netlist, SPEF, SDC) | done (`make lane-final-views`) |
| Lane `signoff run` in full | SIGNOFF PASS |
| Top floorplan, placement, scan (40 chains), clock trees, repair, global route | done (runs/2026-12-23_top_clock.rst) |
| Top detailed route, GDS | done: no marker after 27 router iterations (2 h 50 min on 7 threads), no antenna violation (runs/2026-12-24_top_route.rst, picture runs/dce_top_routed.png) |
| Top `signoff run` in full | run: SIGNOFF OPEN, with setup, hold, slew, clock slew, IR drop and gate-level runs open (`signoff/pending`) |
| Top repair on the routed database (`make top-eco`) | written; not yet part of the build (see Known weaknesses) |
| ECO revision | open |

## RTL freeze

The RTL is frozen at commit acb139e: the review cases R10 to R13 and the layout runs of this revision called for no RTL change. From here an RTL change needs a reason from a report, a review or a failing test. The outlines that 53% utilisation of the lane's core gives, and the top built around eight lanes:

| Block | Width | Height | Area |
|---|---|---|---|
| `dce_lane` | 118.800 um | 154.980 um | 18,411.6 um2 |
| `dce_top` | 551.232 um | 343.980 um | 189,612.8 um2 |

## Targets and results

| Target | Goal | Result | Run | Commit |
|---|---|---|---|---|
| Ingest stall, sustained workload | 0 cycles | 0 (lane and top) | `signoff run` (bench) | ef5ebf1 (lane), acb139e (top) |
| Page interval | at most 640 cycles | 516 lane, 517 top workload; 528 top incompressible | `signoff run` (bench) | ef5ebf1 (lane), acb139e (top) |
| Coverage, lines and branches | 90% | 100% at both levels | `signoff run` (coverage) | ef5ebf1 (lane), 2f03a08 (top) |
| Mutants caught | 85% all, 70% control | lane 93.3% all, 100% control (survivors 18 and 20, listed below); top 30/30, 20/20 | `signoff run` (mutants) | ef5ebf1 (lane), acb139e (top) |
| Lane cells | about 26,000 | 27,968 logic cells (33,567 placed with buffers, ties and taps) | `signoff run signoff/dce_lane.toml` | ef5ebf1 |
| Lane utilisation | 53% | 52.9% after placement (2e1f0ff); 54.5% routed (cells, taps and memories over the core) | same | ef5ebf1 |
| Lane setup and hold, extracted, 5% OCV | met | setup +9.1 ps (SS), hold +7.0 ps (FF) | same | ef5ebf1 |
| Lane clock, signoff's registers | | latency 188.7 ps at SS, skew 32.3 ps, clock slew 39.9 ps | same | ef5ebf1 |
| Lane static IR drop | at most 1.0% | 0.66% (4.2 mV), an estimate since the memories' power is Liberty's | same | ef5ebf1 |
| Lane power at SS | | 86.2 mW, an estimate (77.3 mW of it in the memories) | same | ef5ebf1 |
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

`.ci/run` calls it. It runs the model's self-test, regenerates the vectors and compares them with the committed ones, runs `signoff run --only lock,design,bench,coverage,mutants` at both levels, takes the lane from RTL through detailed placement with the floorplan check, runs early sign-off on the placed lane, writes the placed lane's views and runs early sign-off on the top's synthesized netlist with them. It took 14 minutes in a clean clone of commit fd58421.

Other targets: `make lane` (lane through placement, report and picture), `make lane-route` and `make lane-gds` (lane to its final database and GDS, with the slew repair on the routed database), `make lane-final-views` (the lane's hand-off views), `make top` (top through placement on those views, with early sign-off), `make top-route` and `make top-gds` (top to its final database and GDS), `make top-eco` (the top's repair on its routed database, not yet read by the final stage).

`make views` builds every hand-off view (lane GDS, LEF, Liberty at each corner, netlist, SPEF; top GDS, netlist, SPEF), and `make signoff` rebuilds both levels, runs `signoff run` on each and then the project's own checks. The top's `signoff run` finds the lane's result in `build/signoff/dce_lane`.

`make checks` runs the project's own checks on what is built, and fails when a file they read is missing:

| Check | What it holds | Last result |
|---|---|---|
| `make four-state-sim` | Icarus four-state simulation of top (RTL, lane from its synthesized netlist) and lane: no control output unknown after a one-cycle `core_rst_n` | PASS (this landing) |
| `make cell-report` | placed cells per level and in total against 26,000, 16,000 and 224,000, utilisation, SLVT at most 35% | PASS on the final databases: lane 27,968, top 22,502, total 246,246, SLVT 5.9% |
| `make channel-check` | the top against its floorplan: lane rows, channels, aspect ratio, pin edges | PASS on the final top |
| `make flat-timing` | both levels flat in sta from the final netlists and SPEFs, every register of top and lanes, at SS and FF | FAIL (listed in `signoff/pending`): SS setup -17.0 ps, hold -12.9 ps, insertion 602.5 ps over 595 ps, skew 98.5 ps; FF hold -38.6 ps, insertion 406.9 ps, skew 80.5 ps. Its first run stopped on an error of its own and a second on port budgets read before the clocks were propagated; both are fixed |
| `make lane-scan-sim` | shift through the lane's 4 chains, and detection of a broken chain | PASS on the routed lane's netlist |
| `make top-scan-sim` | shift through the top's 40 chains (32 of them through the lanes) | PASS on the final top and lane netlists: all 40 chains shift, broken chains are detected (chain report traced from the final database by `scripts/trace_scan_chains.tcl`) |


## Known weaknesses

- Two lane mutants survive: the read enable of dictionary way 0 forced on (extra reads in idle cycles, whose data every user ignores because it is qualified by a valid bit), and one bit of the packer's merge mask forced on (it only reaches bits that are already zero at a page's last push). Both were analysed by hand and by a scratch monitor over every bench run; neither is proved.
- With Verilator's random initialisation (`+verilator+rand+reset+1`), the drain's `in_flight_bound` assertion fails at time 0, before the first reset edge, because `disable iff (!rst_n)` does not hold while the reset input itself is still random.
- The top has 23,632 cells after synthesis against the estimate of 16,000 (within the ceiling of 32,000), mostly the collector's skid registers and the splitter's channel registers.
- The four-state simulation runs the lane from its synthesized netlist, because Icarus rejects the output queue's vector that is driven partly by an assign and partly by a register.
- The output skid buffer was placed just north of the middle of the east strip, not in its north-east corner as the plan asks for the ECO revision; the placement needs a region for it.
- The lane has 6,485 flip-flops, above the plan's 4,700, mainly from the drain's four-beat output queue, open beat and table snapshot.
- The lane's `test_mode` input is read by nothing inside the lane, since the top selects the scan clock ahead of it. It is listed under `[[allow]]` in the lane's sign-off configuration and should leave the lane's port list at the next lane RTL change.
- The 10-cycle hold after a short page's last row has 6 cycles of margin: `top:corners` first fails with a hold of 3, because every column lowers its own `in_page_free` for at least three cycles.
- `top:corners` places its timing windows by lengths measured on the current pipelines. A change of lane or collector latency keeps every check but may move a case out of its intended window. The top bench is at the sign-off command's limit of 12 runs.
- The top figures come from the route of the top that was placed and globally routed on the lane's views written before the lane's slew repair (same LEF; Liberty arcs within the fourth significant digit). `make top-route` on the current views rebuilt the top with a worse tree (607.0 ps and 100.8 ps after the tree, 121.8 ps of skew at global route) and was stopped in its global route (runs/2026-12-24_top_route.rst): the branch balancing evens out branch means but does not bound a branch's latest register, so the tree is sensitive to sub-picosecond changes in the views.
- The top's slew misses (233 pins) were invisible to global-route parasitics. The repair stage on the routed database (`flow/top/eco.tcl`, `make top-eco`) repairs setup by sizing and hold by buffers on extracted wires; its slew repair inserted 1,346 buffers whose incremental global route stalled, so slew is not repaired there yet; its run without the slew repair stopped in its detailed route on a pin left without access (DRT-1231) beside the new hold buffers, so the final stage still reads the routed database.
- The top's supply drop (3.1%) misses its 2.0% share: the grid's M7 straps (0.544 um every 20 um) are too sparse for eight lanes; M7 is almost free of signals.
- The lane drain's `in_flight_bound` assertion fails at time 0 in every top gate-level run (see `signoff/pending`), so the top's gate-level runs do not yet reach their checks.
- The top's detailed route takes 2 h 50 min on 7 threads; its last markers were pins at the west edge beside the grid's edge shapes.
- The top's clock tree is balanced at SS only. Every top register branch sits behind a clock gate copy or the free tree, about 500 ps deep, and the 5% derates on the unshared parts cost hold on every path between branches and on every input: the repair inserted 9,413 hold buffers after the tree and 2,110 at global route.
