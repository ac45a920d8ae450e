Majalengka-DCE integration notes
================================

``dce_top`` is a hard block of 551.232 x 343.980 um in ASAP7 that encodes eight table columns at once. It takes rows on a 512-bit AXI4-Stream, returns the encoded pages of its eight lanes on a second 512-bit stream, and carries a 529-bit pass-through bus across the die. These notes are for the chip team that places it in the appliance chip. The ports and stream rules are in the interface document (Majalengka-DCE interface), and the behaviour, floorplan and budgets are derived in the specification (Majalengka-DCE specification).

The block comes in two revisions with the same RTL. The base revision has the output stream on the east edge. The ECO revision moves every ``m_axis_*`` port to the east half of the north edge, in the same pin order, for a floorplan that places the page writer north of the block, and gives ``s_axis_*`` and ``m_axis_*`` 455 ps outside the block instead of 364 ps. Every other pin, budget and supply is the same in both. Where these notes give no figure for the ECO revision, none has been measured yet.

Clocks and reset
----------------

Drive ``core_clk`` at 1.1 GHz (909.09 ps) and ``xfer_clk`` at 1.0 GHz. The two clocks are unrelated, and no signal of the block crosses between them, so no constraint between them is needed. ``scan_clk`` runs at 100 MHz in scan shift only. Each functional clock passes one clock multiplexer at the root of its tree, selected by ``test_mode``, so hold ``test_mode`` low in functional operation.

``core_rst_n`` is synchronous and active low. One cycle low at a rising edge of ``core_clk`` resets the core, three cycles later, at every register at once. After ``core_rst_n`` has been sampled low, ``s_axis_tready`` and ``m_axis_tvalid`` are low from the fourth cycle on until at least the fourth cycle after it has been sampled high again. Hold ``s_axis_tvalid`` low during reset, or expect the rows of the three cycles before the reset reaches the ingest logic to be lost. The pass-through has no reset and carries data from the first ``xfer_clk`` edges on.

Configuring the block
---------------------

Configuration travels in band: send a beat with ``s_axis_tuser`` high. Every setting takes effect in each lane from the next page that starts after the beat, so you can send a configuration beat at any point of the stream without breaking a page. After reset every lane has all three forms enabled and numbers its pages from 0. Watch ``error_flag`` after configuration. It rises within 4 cycles of a beat with an unknown opcode, a reserved bit set or a zero form mask, and it stays high until an error clear beat or a reset.

Sending rows and receiving pages
--------------------------------

Send one row of eight 64-bit fields a cycle. The block takes a row every cycle while every lane keeps up. Pages end every 512 rows, or at a row with ``s_axis_tlast``. After a ``tlast`` row the block holds the next row for at least 10 cycles, so end pages early only where the data needs it.

The output stream interleaves the pages of the eight lanes. ``m_axis_tid`` names the lane of each beat, and ``m_axis_tlast`` marks the last beat of one lane's page. Keep one reassembly buffer per lane, since beats of different lanes arrive interleaved while the beats of one lane keep their order. Each page starts with a 64-bit header that gives its form, value count, payload size, page sequence number and lane, so a decoder can check that no page is missing. When ``m_axis_tready`` is held low, the lanes stop in turn and ingest stops soon after, and no data is lost.

Pass-through bus
----------------

``xfer_out`` is ``xfer_in`` delayed by exactly two ``xfer_clk`` cycles, bit for bit. The block neither decodes nor gates any bit, so the bus owner's protocol passes through unchanged. Bit i enters on the west edge and leaves on the east edge at the same height, and the two register stages stand in the channels between lane columns 1 and 2 and between columns 3 and 4.

Pin map
-------

Every signal pin touches its die edge from inside, 0.12 um long, on a routing track. Spans are the centres of the first and last pin, measured from the die's south-west corner and derived from the floorplan script. Buses run from bit 0 at the south (or west) end. The die's lanes stand in four columns, lane c - 1 north and lane c + 3 south of a central channel at y = 154.980 to 189.000 um, with 12 um channels between the columns at x = 138.816 to 150.816, 269.616 to 281.616 and 400.416 to 412.416 um, and 20 um strips at both sides.

.. list-table:: West edge (both revisions)
   :header-rows: 1

   * - Port group, south to north
     - Pins
     - Layer
     - Span in y
     - Pitch
   * - ``s_axis_tdata[0]`` to ``[511]``, ``s_axis_tvalid``, ``s_axis_tready``, ``s_axis_tlast``, ``s_axis_tuser``
     - 516
     - M4
     - 134.9 to 209.1 um
     - 0.144 um
   * - ``xfer_in[0]`` to ``[528]``
     - 529
     - M6
     - 19.920 to 324.048 um
     - 0.576 um

.. list-table:: East edge
   :header-rows: 1

   * - Port group, south to north
     - Pins
     - Layer
     - Span in y
     - Pitch
   * - ``m_axis_tdata[0]`` to ``[511]``, ``m_axis_tvalid``, ``m_axis_tready``, ``m_axis_tlast``, ``m_axis_tid[0]`` to ``[2]`` (base revision only)
     - 518
     - M4
     - 195.9 to 320.0 um
     - 0.240 um
   * - ``xfer_out[0]`` to ``[528]``, each at the height of its ``xfer_in`` bit
     - 529
     - M6
     - 19.920 to 324.048 um
     - 0.576 um

.. list-table:: North edge
   :header-rows: 1

   * - Port group
     - Pins
     - Layer
     - Span in x
     - Pitch
   * - None in the base revision
     -
     -
     -
     -
   * - ECO revision: the ``m_axis_*`` group in the base revision's order
     - 518
     - not fixed in the base flow
     - within the east half, 275.616 to 551.232 um
     - not fixed in the base flow

.. list-table:: South edge (both revisions)
   :header-rows: 1

   * - Gap and centre
     - Port group, west to east
     - Pins
     - Layer
     - Span in x
   * - West strip, 10.008 um
     - ``error_flag``, chains 0 to 3 (lane 0), chains 16 to 19 (lane 4)
     - 17
     - M5
     - 8.9 to 11.2 um
   * - Channel 1, 144.816 um
     - chain 38, chains 4 to 7 (lane 1), chains 20 to 23 (lane 5)
     - 18
     - M5
     - 143.6 to 146.0 um
   * - Channel 2, 275.616 um
     - ``core_clk``, ``xfer_clk``, ``scan_clk``, ``core_rst_n``, ``scan_en``, ``test_mode``, chains 32 to 37, chains 8 to 11 (lane 2), chains 24 to 27 (lane 6)
     - 34
     - M5
     - 273.2 to 278.0 um
   * - Channel 3, 406.416 um
     - chain 39, chains 12 to 15 (lane 3), chains 28 to 31 (lane 7)
     - 18
     - M5
     - 405.2 to 407.6 um
   * - East strip, 541.224 um
     - none
     - 0
     -
     -

South pins are 0.144 um apart. Each chain gives its ``scan_in`` pin and then its ``scan_out`` pin. A lane's chains take the strip or channel nearest to the lane's scan input pins, which lie about 20 um east of the lane's west edge.

The ECO revision may only resize and buffer, so its output skid's registers stay where the base revision places them, in the east strip in the rows of the base revision's pins (196 to 320 um). The east half of the north edge is covered by lanes 2 and 3 except over channel 3 and the east strip, and over a lane the top can route only on M6 and M7, so a north pin there needs the vertical M7. The ECO revision's own note (Majalengka-DCE ECO revision) gives its pin layer and span: the ECO's flow places the pins on M7 tracks, and on the earlier routed top they spanned 287.2 to 538.1 um.

Port budgets
------------

Each budget is the part of the clock period that lies outside the block, counted from the mean arrival of the port's clock at the block's own registers. The minimum is 0 on every port. Inputs are driven by a BUFx2_ASAP7_75t_R and outputs see 5 fF, and cells and nets are derated by 5% either way.

.. list-table:: Functional mode (``test_mode`` and ``scan_en`` held low)
   :header-rows: 1

   * - Ports
     - Clock
     - Outside, base revision
     - Outside, ECO revision
   * - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast``, ``s_axis_tuser`` (in), ``s_axis_tready`` (out)
     - ``core_clk``
     - 364 ps
     - 455 ps
   * - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tid`` (out), ``m_axis_tready`` (in)
     - ``core_clk``
     - 364 ps
     - 455 ps
   * - ``core_rst_n`` (in), ``error_flag`` (out)
     - ``core_clk``
     - 410 ps
     - 410 ps
   * - ``xfer_in`` (in), ``xfer_out`` (out)
     - ``xfer_clk``
     - 450 ps
     - 450 ps
   * - ``scan_en`` (in), ``scan_in`` and ``scan_out`` of chains 0 to 37
     - ``core_clk``
     - 363.6 ps
     - 363.6 ps
   * - ``scan_in`` and ``scan_out`` of chains 38 and 39
     - ``xfer_clk``
     - 400 ps
     - 400 ps

.. list-table:: Scan shift mode (``test_mode`` and ``scan_en`` held high)
   :header-rows: 1

   * - Ports
     - Clock
     - Outside, both revisions
   * - Every input and output, scan and functional
     - ``scan_clk`` (10 ns)
     - 4.0 ns

The setup uncertainty is 27.3 ps on ``core_clk``, 30 ps on ``xfer_clk`` and 300 ps on ``scan_clk``, and the hold uncertainty 8 ps on each. The block's flow already times ``s_axis_*`` and ``m_axis_*`` with 455 ps outside in both revisions, so that the ECO revision needs only resizing and buffering. Sign-off of the base revision reads 364 ps.

.. list-table:: Stream port timing so far (SS)
   :header-rows: 1

   * - Top and stage
     - Outside
     - Worst setup
     - Run record
   * - Routed and extracted top of commit a5264bd, before the output skid lost its port-driven clock gate
     - 364 ps
     - -45.0 ps, ``m_axis_tready`` to the output skid's clock gate enables
     - "Top detailed route, final views and the first full top sign-off run"
   * - Study top S2, after the tree's repair (placement parasitics)
     - 455 ps
     - +16.4 ps at the output port
     - "Top global route: where the overflow was, and what cleared it", run S2
   * - Study top S2, after the global-route stage's repair
     - 455 ps
     - -11.7 ps, ``m_axis_tready``
     - run table (Runs), row of runs S1 and S2
   * - The flow's top on the lane of commit 895ad1a, after the global-route stage's repair
     - 455 ps
     - -6.8 ps (the endpoint is not recorded)
     - the same record, section "The flow's own top on the rebuilt lane"
   * - Routed top of the current flow, either revision
     - 
     - not yet measured
     -

Each of these tops has the output pins on the east edge. No run record yet covers a top with the ECO revision's pins on the north edge, so none of its port timing is measured. At the pass-through inputs the routed top of commit a5264bd missed hold at FF by 23.8 ps (608 endpoints, review case R15), and the current flow's routed figure is not yet measured.

Clock insertion
---------------

Clock the chip's registers that face the block at about the block's mean register arrival, because every port budget counts from it. The flat ``core_clk`` insertion over every register of top and lanes must stay within 595 ps and its skew within 100 ps at every corner. The specification (Clock distribution) derives the trees. The table gives the figures measured so far, at SS with FF in parentheses, counted from the clock port.

.. list-table::
   :header-rows: 1

   * - Figure
     - Planned tree, base revision
     - Earlier tree, routed and extracted (commit a5264bd)
     - ECO revision
   * - ``core_clk`` at the lane clock pins
     - 340.6 to 342.2 ps (222.1 to 223.1 ps)
     - 328.0 to 343.1 ps (206.5 to 213.4 ps)
     - not yet measured
   * - ``core_clk`` at the top's registers, earliest to latest (mean)
     - 510.0 to 565.7 ps, mean 530.1 ps (322.1 to 366.2 ps, mean 338.2 ps)
     - 513.2 to 602.5 ps, mean 559.9 ps (315.7 to 393.0 ps, mean 350.1 ps)
     - not yet measured
   * - Flat ``core_clk`` insertion and skew, top and lanes (estimate)
     - After the tree 570.7 ps and 60.7 ps (381.8 ps and 59.7 ps). After the global-route stage's repair 578.2 ps and 81.1 ps (389.0 ps and 66.2 ps).
     - 602.5 ps and 98.5 ps (406.9 ps and 80.5 ps), by ``make flat-timing``
     - not yet measured
   * - ``xfer_clk`` at the pass-through registers, insertion and skew
     - 500.7 ps and 3.1 ps (321.0 ps and 2.8 ps)
     - not recorded
     - not yet measured

The planned tree's figures come from build 4 of the run record "Top rebuild: planned clock tree, grid and repairs (through the tree's repair)" with placement parasitics, except the ones after the global-route stage's repair, which come from the run record "Top global route: where the overflow was, and what cleared it" (section "The flow's own top on the rebuilt lane"). The routed figures come from the run record "Top detailed route, final views and the first full top sign-off run", where the earlier tree missed the insertion limit by 7.5 ps. The flat figures include the lanes' registers, whose arrivals come from the lane views, and those views rest on the memories' typical-only timing models, so the flat figures are estimates. Inside a lane the registers lie on average 189 ps (126 ps at FF) after the lane's clock pin. The planned tree has not yet been routed and extracted.

Supplies and IR drop
--------------------

The block has one supply, VDD with VSS, for top and lanes. Its supply pins are the M7 straps of the top's grid, 0.544 um wide across the whole die, VDD and VSS alternating every 2.56 um (5.12 um per net) on the M7 tracks. The grid keeps M3 to M7 clear within 1.5 um of the west and east edges. Signals of the block use M2 to M7.

The static IR drop is budgeted at 3% of the supply in all, 1.0% inside each lane and 2.0% in the top (12.6 mV at 0.63 V). The sign-off check measures it from the M7 straps with ideal supplies there, so the drop of the chip's grid up to those straps is outside these shares. Every drop and power figure below rests on the memories' power from their Liberty views and is an estimate.

.. list-table::
   :header-rows: 1

   * - Figure at SS
     - Base revision
     - Source
     - ECO revision
   * - Drop inside a lane (share 1.0%)
     - 0.66% (4.2 mV)
     - sign-off of the lane at commit ef5ebf1
     - not yet measured
   * - Drop in the top with M7 straps every 20 um (share 2.0%)
     - 3.14% VDD, 2.86% VSS (missed)
     - sign-off of the top at commit a5264bd
     - not applicable
   * - Drop in the top with the current grid (share 2.0%)
     - 1.77% VDD, 1.73% VSS
     - the grid rebuilt on the routed placement of commit a5264bd (Top power grid, Widths and pitches). Sign-off IR not yet run.
     - not yet measured
   * - Power with the eight lanes
     - 709.3 mW (86.2 mW a lane)
     - sign-off of the top at commit a5264bd
     - not yet measured

Scan test
---------

Scan is full scan with 40 chains (``scan_in``, ``scan_out``). To shift, raise ``test_mode`` so that every register runs on ``scan_clk``, and raise ``scan_en``. Capture runs in functional mode, with both low. No chain mixes the two clock trees. Each scan flip-flop passes the complement of its state to the next, so a chain of odd length delivers its bits inverted. Until scan insertion the RTL drives ``scan_out`` low.

.. list-table::
   :header-rows: 1

   * - Chains
     - Registers
     - Capture clock
     - Flip-flops a chain
     - ``scan_out``
   * - 4k to 4k + 3 (lane k)
     - Lane k
     - ``core_clk``
     - 1,621, 1,621, 1,621 and 1,622
     - inverted, inverted, inverted, upright
   * - 32 to 36
     - Top
     - ``core_clk``
     - 1,260
     - upright
   * - 37
     - Top
     - ``core_clk``
     - 1,261
     - inverted
   * - 38
     - Pass-through stage 1
     - ``xfer_clk``
     - 529
     - inverted
   * - 39
     - Pass-through stage 2
     - ``xfer_clk``
     - 529
     - inverted

The lengths are those of the lane signed off at commit ef5ebf1 and of the top of commit a5264bd, on which ``make top-scan-sim`` shifted all 40 chains and detected broken ones. The chains of the lane and top rebuilt on the current RTL are not yet recorded. The ECO revision, which only resizes and buffers, keeps the base revision's chains.
