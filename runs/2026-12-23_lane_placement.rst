Lane floorplan and placement
============================

The lane was built from its RTL at ``FREQ_DEPTH`` 8 through detailed placement with ``make lane-report lane-check``: ORFS synthesis, then the project's own stages (floorplan and pins, macros, taps and grid, scan flop swap, global placement, repair and detailed placement). The RTL was the working tree just after commit acb139e. Timing is at the SS corner with placement parasitics and ideal clocks, so it leaves out the clock tree. The memories have a typical view only, so every path through them is an estimate.

Outline
-------

The floorplan stage counts every flop at the size of its scan twin (SDFH) and puts cells and macros at 53% of the core.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Cells from synthesis (no buffers, ties or macros)
     - 27,968, of which 6,485 flops and 5 clock gates
   * - Cell area as synthesised, at scan flop size
     - 4,252 um2, 4,725 um2
   * - Macro area (11 macros)
     - 4,916 um2
   * - Core area A at 53%
     - 18,190 um2
   * - Width and height from w h = A and (40 + 4 w + 36) / (2 h + 34) = 1.6
     - 118.39 um, 154.73 um
   * - Lane outline (width on 0.432 um, height on 0.54 um)
     - 118.800 x 154.980 um, core 118.800 x 153.900 um
   * - Top outline from it
     - 551.2 x 344.0 um (1.603:1)

The die is one row taller than the core at the south and north edges, so that the edge rails and their vias stay inside the die, and the formula is solved with the core as A.

Macros
------

The table and figures below describe the first floorplan. The floorplan that replaced it for routing (a macro row across the full width, with blocked channels, and a lower east column of register files) is given in the lane routing record, and the picture at the end shows it.

The page buffers and slot RAMs stand in a row along the north edge, and the register files in two columns along the west edge below it. Each pair faces its pin edges across a channel (6.6 um in the row, 15.0 um between the register file columns), and the slot pair's channel opens into the register files' one.

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Orientation
     - x (um)
     - y (um)
   * - ``u_slot0``
     - fakeram7_256x32
     - MY
     - 0.000 to 8.360
     - 112.320 to 154.320
   * - ``u_slot1``
     - fakeram7_256x32
     - R0
     - 15.120 to 23.480
     - 112.320 to 154.320
   * - ``u_page_even0``
     - fakeram_256x64
     - MY
     - 23.760 to 40.480
     - 112.320 to 154.320
   * - ``u_page_odd0``
     - fakeram_256x64
     - R0
     - 47.088 to 63.808
     - 112.320 to 154.320
   * - ``u_page_even1``
     - fakeram_256x64
     - MY
     - 63.936 to 80.656
     - 112.320 to 154.320
   * - ``u_page_odd1``
     - fakeram_256x64
     - R0
     - 87.264 to 103.984
     - 112.320 to 154.320
   * - ``g_dict_way[0]``
     - fakeregfile_128x64
     - MY
     - 0.000 to 8.360
     - 76.560 to 110.160
   * - ``g_dict_way[1]``
     - fakeregfile_128x64
     - MY
     - 0.000 to 8.360
     - 42.960 to 76.560
   * - ``g_dict_way[2]``
     - fakeregfile_128x64
     - MY
     - 0.000 to 8.360
     - 9.360 to 42.960
   * - ``g_dict_way[3]``
     - fakeregfile_128x64
     - R0
     - 23.328 to 31.688
     - 76.560 to 110.160
   * - ``u_dict_count``
     - fakeregfile_128x64
     - R0
     - 23.328 to 31.688
     - 42.960 to 76.560

All 618 signal pins are on M5 at the south edge, grouped west to east as ingest, configuration, clock with reset and scan, flow control and output beats.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS, TNS at SS
     - +54.2 ps, 0 ps
   * - Setup WNS at FF
     - +244.1 ps
   * - Hold WNS at SS, FF (ideal clocks)
     - +11.4 ps, -6.7 ps
   * - Utilisation (cells, taps and macros over the core)
     - 52.9%
   * - Placed cells
     - 27,968, with 2,164 buffers, 3 ties and 3,301 taps
   * - SLVT share
     - 6.0%

.. code-block:: text

   slow  setup WNS    54.2 ps  TNS       0.0 ps  hold WNS    11.4 ps
   fast  setup WNS   244.1 ps  TNS       0.0 ps  hold WNS    -6.7 ps

Global placement already met setup (+53.6 ps), and ``repair_timing`` found nothing to repair. The worst path runs from the count register ``u_count.l2_count`` through the frequency table's compare chain into ``u_freq_table.table_slots``. The flow's constraints leave ``scan_en`` free, so that shift paths get hold repair, and hold is repaired after the clock tree. ``signoff run --early`` on the placed database gave SIGNOFF PARTIAL with lock, placement (taps), exceptions, constrained and sdc passing, and ``scripts/check_floorplan.tcl`` passed.

Run times on 6 threads: synthesis 61 s, floorplan 14 s, macros 15 s, taps and grid 45 s, scan swap 15 s, global placement 185 s, repair and detailed placement 35 s.

Not covered yet: the clock tree, routing, scan stitching (every SI is tied low), and the IR drop of the 4.32 um M5 strap pitch.

.. image:: dce_lane_placed.png
   :width: 400
