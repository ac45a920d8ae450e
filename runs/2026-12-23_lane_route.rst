Lane scan chains, clock tree and global routing
===============================================

The placed lane (``3_placed.odb`` of the lane placement record) was carried through scan stitching, the clock tree and timing repair, and into global routing, with ``make lane-cts``, ``make lane-scan-sim LANE_SCAN_NETLIST=build/lane/3_3_stitched.v`` and ``make lane-route`` on 6 threads. The working tree was commit b497da2 with the new stage scripts (``flow/lane/scan_stitch.tcl``, ``cts.tcl``, ``clock_report.tcl``, ``cts_repair.tcl``, ``global_route.tcl``, ``fill.tcl``, ``route.tcl``, ``final.tcl``) and ``scripts/scan_shift_sim.py``. On the first floorplan global routing did not converge (6,625 overflows). The cause was in the floorplan, which was revised as described under "Floorplan for routing": global routing then converged with no overflow.

Scan chains
-----------

The stitching stage cuts the 6,485 scan flops into four vertical stripes of equal count, west to east, and orders each stripe as a U: north through its west half and back south through its east half, in bands of four rows that alternate direction. Both ends of every chain therefore lie near the south edge, where the scan ports are. Each ``scan_in`` pin gets a BUFx2 input buffer, the last flop of each chain drives the existing ``scan_out`` output buffer, and the tie cells that held SI and ``scan_out`` low are removed. No chain passes a clock gate.

SDFH has only a QN output, so each flop passes the complement of its state to the next SI. A bit shifted in comes out of a chain of odd length inverted, and the state of flop j (counted from 1) is the shifted bit inverted when j is even.

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops
     - First flop
     - Last flop
     - ``scan_out``
   * - 0
     - 1,621
     - ``l0_value[23]``
     - ``u_drain.u_out_queue.out_data[4]``
     - inverted
   * - 1
     - 1,621
     - ``u_drain.u_out_queue.out_data[121]``
     - ``u_drain.u_out_queue.out_data[224]``
     - inverted
   * - 2
     - 1,621
     - ``u_drain.u_out_queue.out_data[249]``
     - ``u_drain.u_out_queue.out_data[324]``
     - inverted
   * - 3
     - 1,622
     - ``u_drain.u_out_queue.out_data[350]``
     - ``u_drain.u_out_queue.out_data[461]``
     - upright

The stage checks that ``scan_en`` reaches, through buffers alone, the SE pin of every scan flop and the test enable of all five clock gates (6,490 pins), and that no SI is open. The chain order is written to ``build/lane/reports/scan_chains.txt``.

``scripts/scan_shift_sim.py`` builds cell models from the TT Liberty files with Yosys (with its own model of the clock gates, which ``read_liberty`` leaves out), takes the memory models from ``tb/models``, and runs the stitched netlist in Verilator with ``scan_en`` and ``test_mode`` high for 3,276 clock cycles of random bits. On the stitched netlist all four chains delivered every bit after exactly their length in cycles, with the polarity above (1,655 or 1,656 bits compared a chain, none wrong). The script then ties low the SI of ``u_drain.page_delta_bits[7]`` in the middle of chain 1 and runs again: chain 1 failed with 820 wrong bits and the others passed, as required. The final netlist has not been simulated, since routing stopped.

Clock tree
----------

The memory clock pins (16 on 11 macros) are taken off ``core_clk`` before the tree is built, so that the tree builder puts them on no macro tree of their own. The clock wires are estimated on M5 (``set_wire_rc -clock -layer M5``), and the tree is built from SLVT buffers (BUFx4, BUFx8 and BUFx12, root BUFx12) with clusters of 20 sinks. LVT buffers gave a register mean of 292 ps at SS (driving cell included), well over the plan's lane budget of 250 ps.

After the tree is built the stage makes three changes:

* The repeaters that the tree builder puts in front of the register tree's root and in front of the clock gates are removed. Each is one stage of about 25 ps at SS, and removing both keeps the gated and free branches at the same depth.
* A BUFx16f is placed at the ``core_clk`` pin. The driving cell that stands for the top's trunk otherwise drives about 22 fF of wire to the tree's root at the centre (83 ps and 179 ps of slew at SS).
* Each memory gets a BUFx12 of its own next to its clock pin, fed from the net one level above the nearest register leaf. A memory clock pin (25 fF) on a leaf net had slowed that leaf's registers, and the slot RAMs were clocked 130 ps after the register mean.

Insertion is measured from the input of the cell on the ``core_clk`` pin, so it leaves out the driving cell (9.7 ps at SS), and skew is the spread of late arrivals over all 6,501 sinks: 6,485 registers and the 16 memory clock pins (``flow/lane/clock_report.tcl``). Figures are with placement parasitics after the repair below.

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion (ps)
     - Earliest (ps)
     - Skew (ps)
     - Register mean (ps)
     - Memories against the register mean (ps)
   * - SS
     - 243.7
     - 209.5
     - 34.2
     - 223.6
     - +1 to +16
   * - FF
     - 165.6
     - 142.0
     - 23.6
     - 148.9
     - +2 to +17

The plan's budget is 250 ps of insertion and 40 ps of skew. The tree has 383 buffers, and the two slot RAMs are the latest sinks at both corners.

Timing repair after the tree
----------------------------

The repair stage sets ``::clock_tree_built``, reads the flow constraints again once the parasitics are estimated (so that the port delays refer to the built tree), and runs ``repair_timing -setup`` and then ``repair_timing -hold -hold_margin 10`` with both corners loaded, followed by detailed placement. The hold margin of 10 ps covers the step to extracted parasitics and to flat timing at the top.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before repair
     - After repair
   * - Setup WNS at SS
     - -26.9 ps (one endpoint)
     - +12.4 ps
   * - Setup WNS at FF
     -
     - +204.9 ps
   * - Hold WNS
     - -29.1 ps, 2,449 endpoints below the margin
     - +24.5 ps at SS, +7.7 ps at FF
   * - TNS (setup and hold)
     - -26.9 ps
     - 0 ps at both corners
   * - Instances (taps included)
     - 33,833
     - 36,707, with 2,874 hold buffers
   * - Utilisation
     - 53.3%
     - 54.4%

Of the 2,874 hold buffers, 2,314 drive an SI pin directly: most of the hold repair is on shift paths between neighbouring flops that hang on different leaves. Stitching after the tree, in leaf order, would remove most of them.

Global routing
--------------

Global routing on M2 to M5 (clock on M4 and M5, the platform's adjustment of 0.25) ran 50 extra iterations and stopped with GRT-0116. The stage saved ``build/lane/5_1_grt_failed.odb`` and the congestion report ``build/lane/reports/5_1_congestion.rpt``.

.. list-table::
   :header-rows: 1

   * - Layer
     - Resource
     - Demand
     - Usage
     - Overflow
   * - M2
     - 332,084
     - 126,169
     - 38.0%
     - 4,393
   * - M3
     - 458,038
     - 206,092
     - 45.0%
     - 1,442
   * - M4
     - 356,028
     - 55,079
     - 15.5%
     - 615
   * - M5
     - 335,564
     - 33,707
     - 10.0%
     - 175
   * - Total
     - 1,481,714
     - 421,047
     - 28.4%
     - 6,625

The overflow is local to the macro row. Of the 6,625 overflows, 6,153 lie over the page buffers and slot RAMs (6,254 in cells with no capacity at all), 436 in the channels between them, and only 35 south of the row.

The page buffer pairs face a shared channel of 6.6 um (``LANE_PAIR_CHANNEL`` 6.48 um, snapped), which is closed by the macros on both sides for the row's full 42 um and opens only to the south. Every net of the 276 signal pins of a pair must leave through that mouth on the vertical layers M3 and M5, since M1 to M4 are blocked over the macros and M4 cannot carry a net sideways out of the channel. By the router's own resources, M3 and M5 offer 33.2 vertical tracks a micrometre (24.6 after the adjustment), so the mouth holds 219 tracks (163 after the adjustment) for 276 nets before any other net. The slot pair's channel (6.8 um, 148 pins) fits, and the register files' 15 um channel routed.

The placer also filled the macro row's channels with logic: 967 cells in the channel of the first page pair, 646 in that of the second, 361 in the slot pair's channel and 312 in the strip east of the row. Of the nets with pins in the row, 478 join two or more of these regions, such as the 86 nets between the two page channels, which can only leave one channel, pass south of the macros and enter the other.

The floorplan has to change before routing can go on: a channel shared by two page buffers needs at least 8.3 um of vertical tracks for its pins alone, or 11.2 um at the platform's adjustment, and more for the logic and hold buffers that sit there. Alternatively each page buffer's pin edge can face a channel of its own, and placement blockages can keep unrelated logic out of the channels. The plan's channel of at least 5 um for a pair is too narrow for the page buffers with M5 as the top layer.

Floorplan for routing
---------------------

The scan chain, clock tree and repair figures above describe the first floorplan. The macro row now spans the full lane width, so that the two page buffer channels take the 14.8 um that the first floorplan left east of the row. The outline (118.800 x 154.980 um), the pins and the order of the macros are unchanged, and every macro is still R0 or MY on the site and M4 track grid. ``LANE_PAIR_CHANNEL`` gives the three pair channels west to east (6.48, 13.824 and 13.824 um, which the grid snaps to 6.760, 13.952 and 13.952 um). A hard placement blockage fills the middle of each pair channel and leaves a strip of 1.08 um along each pin edge, outside the 0.864 um halo, for the inputs' hold buffers. The placer had filled the first channels with logic whose nets competed with the macro pins at the mouth.

With the row alone changed, the pair channels routed clean, and 401 overflows were left around the register files: 324 horizontal ones over the east column (way 3 and the count file), where M2 and M4 are blocked, and 33 vertical ones in the register file channel. Nets from logic in that channel had no way east except over the column. The east column therefore stands 8.64 um below the macro row instead of 2.16 um, which opens a passage on M2 and M4 above it, and the middle of the register file channel beside the east column is blocked like the pair channels. The register files now stand at y 76.56 to 110.16, 42.96 to 76.56 and 9.36 to 42.96 in the west column, and 70.08 to 103.68 (way 3) and 36.48 to 70.08 (count) in the east column. The row is as follows.

.. list-table::
   :header-rows: 1

   * - Instance
     - Orientation
     - x (um)
   * - ``u_slot0``
     - MY
     - 0.000 to 8.360
   * - ``u_slot1``
     - R0
     - 15.120 to 23.480
   * - ``u_page_even0``
     - MY
     - 23.760 to 40.480
   * - ``u_page_odd0``
     - R0
     - 54.432 to 71.152
   * - ``u_page_even1``
     - MY
     - 71.280 to 88.000
   * - ``u_page_odd1``
     - R0
     - 101.952 to 118.672

.. list-table::
   :header-rows: 1

   * - Figure
     - First floorplan
     - Full-width row
     - Full-width row, lower east column
   * - Page pair channels
     - 6.608 um
     - 13.952 um
     - 13.952 um
   * - Slot pair channel
     - 6.760 um
     - 6.760 um
     - 6.760 um
   * - Register file channel, east column below the row
     - 14.968 um, 2.16 um
     - 14.968 um, 2.16 um
     - 14.968 um, 8.64 um
   * - Placement blockages
     - none
     - pair channels
     - pair channels and register file channel
   * - Overflow M2, M3, M4, M5
     - 4,393, 1,442, 615, 175
     - 31, 48, 305, 17
     - 0, 0, 0, 0
   * - Overflow total
     - 6,625
     - 401
     - 0
   * - Utilisation after placement
     - 52.9%
     -
     - 52.9%
   * - Setup WNS at SS after placement (ideal clocks)
     - +54.2 ps
     -
     - +17.7 ps
   * - After the tree and repair: setup WNS at SS, hold WNS at SS and FF
     - +12.4, +24.5, +7.7 ps
     - +15.1, +25.4, +5.7 ps
     - +12.3, +25.8, +8.7 ps
   * - Hold buffers after the tree
     - 2,874
     - 2,818
     - 2,833
   * - Tree at SS after repair: insertion, skew
     - 243.7, 34.2 ps
     - 255.4, 58.7 ps
     - 240.4, 41.9 ps
   * - At global route, before repair: setup WNS (TNS) at SS, hold WNS at FF
     - not reached
     - not reached
     - -122.4 ps (-7,059 ps), -14.2 ps
   * - At global route, repaired: setup WNS (TNS) at SS, setup WNS at FF
     - not reached
     - not reached
     - -4.0 ps (-72.8 ps), +164.5 ps
   * - At global route, repaired: hold WNS at SS, FF
     - not reached
     - not reached
     - +28.9 ps, +10.0 ps

Global routing took 30 s, with no extra iterations, and the reroute after repair (12 buffers for setup, 181 for hold, 76 cells resized) stayed clean. Setup is still 4.0 ps short at SS after repair, on 137 endpoints before repair. The worst path ends at ``u_dict_count.u_macro/wmask_in[50]``, and the worst one after placement runs from way 3 through the dictionary compare chain into the count file, both of which the lower east column lengthens. At global-route parasitics the tree at SS reaches 268.8 ps with 63.1 ps of skew, over the plan's 250 ps and 40 ps. The register files and slot RAMs are its latest sinks (up to 45 ps after the register mean), so their clock buffers need to move earlier on the tree.

``scripts/check_floorplan.tcl`` now also checks each channel between facing pin edges: it must be at least as wide as the channel's distinct nets divided by 24.6 (the vertical tracks a micrometre on M3 and M5 at the router's adjustment of 0.25), plus the halo on both sides. It passes on the revised floorplan (the page pairs need 10.3 and 10.0 um) and fails on the first one (6.608 um for 204 nets against 10.021 um). The rule does not see the register file channel's horizontal escape, which the first revision lacked.

Not reached
-----------

On the revised floorplan, fill stops at once with DPL-0050 (no fillers found for RVTN): ``fill.tcl`` names only the LVT decaps and fillers, while the lane also uses RVT and SLVT cells, and the filler placer wants fillers for every implant. Fill therefore needs the RVT and SLVT decaps and fillers in its list before detailed routing can run.

Detailed routing, antenna repair, the final database, DEF, netlist and GDS (``make lane-gds``), extracted timing, the routed picture and the full sign-off run were not reached. The sign-off configuration still names the placed database.

Commands and run times
----------------------

.. code-block:: text

   make lane-cts
   make lane-scan-sim LANE_SCAN_NETLIST=build/lane/3_3_stitched.v
   make lane-route

The revised floorplan was run from synthesis's database with ``make lane-report lane-check lane-route``, which stopped in fill.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time on 6 threads
   * - Scan stitching
     - 20 s
   * - Clock tree
     - 33 s
   * - Repair after the tree
     - 66 s
   * - Global routing (to the failure, with pin access)
     - 7 min
   * - Floorplan to repair after the tree, revised floorplan
     - 6 min 23 s (global placement 178 s)
   * - Global routing with repair, revised floorplan
     - 338 s
   * - Scan shift simulation (two Verilator builds and runs, 3 threads)
     - about 6 min
