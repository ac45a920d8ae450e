# Majalengka-DCE

Majalengka-DCE is an eight-lane adaptive dictionary column encoder for a time-series database appliance, in ASAP7 at 1.1 GHz. Rows of eight 64-bit fields arrive on a 512-bit AXI4-Stream. Each field goes to its own lane, which collects a page of up to 512 values, builds a 4-way, 128-set hash dictionary with counts, keeps the most referenced entries in count order and tracks zigzag deltas. Three exact estimators size the page in delta, dictionary and frequency form, and the cheapest enabled form leaves through the lane's bit packer. The top merges the eight lane streams onto one 512-bit output stream and carries a 529-bit pass-through bus across the block. The lane (`dce_lane`, eleven SRAMs) is hardened once and placed eight times under the top (`dce_top`).

<img src="runs/dce_lane_routed.png" width="220" alt="Routed lane">

The specification is [doc/specification.rst](doc/specification.rst), the ports and stream rules are in [doc/interface.rst](doc/interface.rst), and the review of the plan is in [doc/design_review.rst](doc/design_review.rst).

## Status

The design is **not signed off**. The RTL is complete at full size and passes both benches, both levels are placed on their designed floorplans, and both have scan chains, clock trees and a clean global route as a first pass. Detailed routing, GDS, the hand-off views after routing and the full sign-off run are open, and no `signoff run` has been made in full yet.

| Item | State |
|---|---|
| Specification, interface, design review table | done |
| Reference model (encoder and decoder) and generated vectors | done |
| RTL of lane and top, `FREQ_DEPTH` = 8 from the first synthesis counts | done |
| Top and lane benches, coverage, mutants | pass (see below) |
| Constraints by mode and level | done; early sign-off passes on the placed lane |
| Lane floorplan, grid and placement | done |
| Top floorplan, grid and placement on the lane's views | done; early sign-off passes on the placed top |
| Lane scan stitching, clock tree and repair after it | done (runs/2026-12-23_lane_route.rst) |
| Lane routing | global route clean (overflow 0) on the reworked floorplan, SS setup -4.0 ps after repair; detailed routing, fill and GDS open |
| Top scan, clock trees, global route | done as a first pass (runs/2026-12-23_top_route.rst): overflow 0, SS setup -33.7 ps, hold not repaired, clock targets missed |
| Top detailed routing, GDS, hand-off views | open |
| Full `signoff run` at both levels, ECO revision | open |

## Targets and results

| Target | Goal | Result | Run | Commit |
|---|---|---|---|---|
| Ingest stall, sustained workload | 0 cycles | 0 (lane and top) | `signoff run --only bench` | acb139e |
| Page interval | at most 640 cycles | 516 lane, 517 top workload; 528 top incompressible | `signoff run --only bench` | acb139e |
| Coverage, lines and branches | 90% | 100% at both levels | `signoff run --only coverage` | 2f03a08 |
| Mutants caught | 85% all, 70% control | lane 28/30, 20/20 (two survivors, listed below); top 30/30, 20/20 | `signoff run --only mutants` | 5de11f7 (lane), acb139e (top) |
| Lane cells | about 26,000 | 27,968 placed (no buffers, ties, taps) | runs/2026-12-23_lane_placement.rst | 2e1f0ff |
| Lane utilization | 53% | 52.9% | same | 2e1f0ff |
| Lane outline | from area and 1.6:1 | 118.800 x 154.980 um | same | 2e1f0ff |
| Lane placed setup slack at SS | within -45 ps | +54.2 ps first floorplan (2e1f0ff); +17.7 ps on the floorplan for routing (83df686), ideal clocks, placement parasitics | runs/2026-12-23_lane_route.rst | 83df686 |
| Top placed setup slack at SS | within -45 ps | +54.1 ps (FF +273.4 ps; lane views from the placed lane, an estimate) | runs/dce_top_place.rst | 8f33ab1 |
| Top outline | 1.6:1 from the lane | 551.232 x 343.980 um (1.603:1) | same | 8f33ab1 |
| Top cells | about 16,000 | 23,632 after synthesis, 29,057 placed with 6,556 buffers | same | 8f33ab1 |
| SLVT share | at most 35% | lane 6.0%, top 0.0% | `make cell-report` on the placed databases | 92f2d57 |
| Placed cells in total | about 224,000 | 246,213 (8 x 27,968 + 22,469, no buffers, ties or taps) | same | 92f2d57 |
| Lane clock tree, insertion and skew | 250 ps, 40 ps (the plan's lane budget) | 243.7 ps, 34.2 ps at SS | runs/2026-12-23_lane_route.rst | 50bc9a0 |
| core_clk insertion and skew, flat | 595 ps, 100 ps | 848.4 ps, 164.6 ps at SS after global route (lane modelled at 250 ps): missed | runs/2026-12-23_top_route.rst | f2be5d2 |
| Static IR drop | 1.0% lane, 2.0% top | not measured yet | | |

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
| `signoff` | Sign-off configurations and the specification's limits |
| `scripts` | The floorplan and scan target check |
| `runs` | Run table, run records and layout pictures |

## Tools

The project needs the tools of the `chip` machine, used where they are installed: the `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD, OpenROAD-flow-scripts in `$FLOW_HOME` with its asap7 platform, Yosys with `read_slang`, Verilator, Python 3 and GNU make.

## Test command

```
make ci
```

`.ci/run` calls it. It runs the model's self-test, regenerates the vectors and compares them with the committed ones, runs `signoff run --only lock,design,bench,coverage,mutants` at both levels, takes the lane from RTL through detailed placement with the floorplan check, runs early sign-off on the placed lane, writes the lane's views and runs early sign-off on the top's synthesized netlist. It takes about 25 minutes.

Other targets: `make lane` (lane through placement, report and picture), `make top` (top through placement on the lane's views, with early sign-off).

`make checks` runs the project's own checks on what is built, on two threads and in about a minute, and fails when a file they read is missing. `make four-state-sim` runs an Icarus four-state simulation of the top (RTL, with the lane from its synthesized netlist) and of the lane, and fails when `s_axis_tready`, `m_axis_tvalid`, `error_flag`, `in_room`, `in_page_free` or `out_valid` is unknown after a one-cycle `core_rst_n`. `make cell-report` counts the placed cells of each level against the estimates, reports utilization and fails when SLVT exceeds 35% of a level's cells (report in `build/checks/cell_report.txt`). `make channel-check` holds the placed top to its floorplan: lane orientation by row, channels of at most 12 um, an aspect ratio of 1.6 ± 0.02 and every pin on the edge that the interface document gives it. The last two read the final databases once they exist.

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
- The top's clock tree is balanced at SS only. Every top register branch sits behind a clock gate copy or the free tree, about 500 ps deep, and the 5% derates on the unshared parts cost hold on every path between branches and on every input: the repair inserts about 9,000 hold buffers.
