Majalengka-DCE integration notes
================================

``dce_top`` is a hard block of 551.232 x 343.980 um in ASAP7 that encodes eight table columns at once. It takes rows on a 512-bit AXI4-Stream, returns the encoded pages of its eight lanes on a second 512-bit stream, and carries a 529-bit pass-through bus across the die. These notes are for the chip team that places it in the appliance chip. The ports and stream rules are in the interface document (Majalengka-DCE interface), and the behaviour, floorplan and budgets are derived in the specification (Majalengka-DCE specification).

The block comes in two revisions with the same RTL. The base revision has the output stream on the east edge. The ECO revision moves every ``m_axis_*`` port to the east half of the north edge, in the same pin order, for a floorplan that places the page writer north of the block, and gives ``s_axis_*`` and ``m_axis_*`` 455 ps outside the block instead of 364 ps. Every other pin, budget and supply is the same in both. The base revision is signed off on the current RTL (sign-off of the top at commit c1e2e30). The ECO revision is signed off on the current base as well (sign-off of the revision built with the flow of commit 5445995). The tables give the base revision's figures on the current RTL; the ECO revision's port and clock figures in them are still those of its build at commit b44e1f7 on the base before the change of the streams' reset behaviour, and its sign-off on the current base reads a worst setup of +2.8 ps at SS, on ``m_axis_tdata[321]``, and a worst hold of +4.8 ps (+2.1 ps in scan shift mode) at FF.

Clocks and reset
----------------

Drive ``core_clk`` at 1.1 GHz (909.09 ps) and ``xfer_clk`` at 1.0 GHz. The two clocks are unrelated, and no signal of the block crosses between them, so no constraint between them is needed. ``scan_clk`` runs at 100 MHz in scan shift only. Each functional clock passes one clock multiplexer at the root of its tree, selected by ``test_mode``, so hold ``test_mode`` low in functional operation.

``core_rst_n`` is synchronous and active low. One cycle low at a rising edge of ``core_clk`` is enough, and the core's registers are reset three edges later, all at once, for as many edges as ``core_rst_n`` was sampled low. ``m_axis_tvalid`` is low in every cycle after the first edge that samples ``core_rst_n`` low, so no beat leaves during the reset, and the beats that waited at the output are discarded. ``s_axis_tready`` falls at the second edge after that sample at the latest and rises at the third edge after the first edge that samples ``core_rst_n`` high again, so the first row can move at the fourth. Rows taken before ``s_axis_tready`` falls are discarded with the page in progress, so drive ``s_axis_tvalid`` low together with ``core_rst_n``. The pass-through has no reset and carries data from the first ``xfer_clk`` edges on.

Configuring the block
---------------------

Configuration travels in band: send a beat with ``s_axis_tuser`` high. Every setting takes effect in each lane from the next page that starts after the beat, so you can send a configuration beat at any point of the stream without breaking a page. After reset every lane has all three forms enabled and numbers its pages from 0. Watch ``error_flag`` after configuration. It rises at the edge after the one at which the block accepts a beat with an unknown opcode, a reserved bit set or a zero form mask, and it stays high until an error clear beat or a reset.

Sending rows and receiving pages
--------------------------------

Send one row of eight 64-bit fields a cycle. The block takes a row every cycle while every lane keeps up. Pages end every 512 rows, or at a row with ``s_axis_tlast``. When you offer rows back to back, the block takes two more rows after a ``tlast`` row and then holds ``s_axis_tready`` low for at least 13 cycles, exactly 13 when every lane's drain is free. End pages early only where the data needs it, and leave ``s_axis_tlast`` low on a page's 512th row, since a stream with ``tlast`` on every 512th row takes 525 cycles a page instead of 512.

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
     - M7
     - 451.1 to 549.7 um (both bases)
     - every other free M7 track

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
     - ``core_clk``, ``xfer_clk``, ``scan_clk``, ``scan_en``, ``test_mode``, chains 32 to 37, chains 8 to 11 (lane 2), chains 24 to 27 (lane 6)
     - 33
     - M5
     - 273.3 to 277.9 um
   * - Channel 3, 406.416 um
     - chain 39, chains 12 to 15 (lane 3), chains 28 to 31 (lane 7)
     - 18
     - M5
     - 405.2 to 407.6 um
   * - East strip, 541.224 um
     - ``core_rst_n``
     - 1
     - M5
     - 541.2 um

South pins are 0.144 um apart. Each chain gives its ``scan_in`` pin and then its ``scan_out`` pin. A lane's chains take the strip or channel nearest to the lane's scan input pins, which lie about 20 um east of the lane's west edge.

The ECO revision may only resize and buffer, so its output skid's registers stay where the base revision places them, in the east strip in the rows of the base revision's pins (196 to 320 um). The east half of the north edge is covered by lanes 2 and 3 except over channel 3 and the east strip, and over a lane the top can route only on M6 and M7, so a north pin there needs the vertical M7. The ECO revision's note (Majalengka-DCE ECO revision, section Pins) describes how its flow places them. The pins take every other free M7 track, packed against the east end of the north edge's east half, and on both bases they run from 451.1 um to 549.7 um.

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

.. list-table:: Port timing of the base revision on the current RTL, and of the ECO revision of b44e1f7
   :header-rows: 1

   * - Ports
     - Outside
     - Worst setup at SS
     - Worst hold at FF
   * - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast``, ``s_axis_tuser`` (in)
     - 364 ps
     - +122.9 ps, ``s_axis_tdata[58]`` to ``u_ingest.main_q[58]``
     - +18.8 ps, ``s_axis_tdata[257]`` to ``u_ingest.spill_q[257]``
   * - ``s_axis_tready`` (out)
     - 364 ps
     - +334.5 ps
     - +66.6 ps
   * - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tid`` (out)
     - 364 ps
     - +102.0 ps, ``u_output.u_skid.read_q`` to ``m_axis_tdata[261]``
     - +51.3 ps, ``u_output.u_skid.entry1_q[97]`` to ``m_axis_tdata[97]``
   * - ``m_axis_tready`` (in)
     - 364 ps
     - +148.1 ps, to ``u_output.u_skid.out_valid``
     - +35.5 ps, to ``u_output.u_skid.spill_valid_q``
   * - ``xfer_in`` (in)
     - 450 ps
     - +147.7 ps, ``xfer_in[368]`` to ``u_xfer_stage1.data_out[368]``
     - +6.6 ps, ``xfer_in[134]`` to ``u_xfer_stage1.data_out[134]`` (+1.4 ps in scan shift mode, same path; sign-off +1.2 ps)
   * - ``xfer_out`` (out)
     - 450 ps
     - +154.1 ps
     - +75.0 ps
   * - ECO revision: ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast``, ``s_axis_tuser`` (in)
     - 455 ps
     - +16.8 ps
     - +27.5 ps
   * - ECO revision: ``s_axis_tready`` (out)
     - 455 ps
     - +238.4 ps
     - +69.2 ps
   * - ECO revision: ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tid`` (out)
     - 455 ps
     - +28.3 ps
     - +75.8 ps
   * - ECO revision: ``m_axis_tready`` (in)
     - 455 ps
     - +63.7 ps
     - +25.5 ps

The base revision's figures come from ``make top-port-timing`` at commit c1e2e30, the flow's timing in OpenROAD of the signed-off database and SPEF with the sign-off constraints of each mode, functional unless noted; sign-off of the top at that commit reads a worst setup of +8.5 ps at SS and a worst hold of +1.9 ps (+1.2 ps in scan shift mode) at FF over the whole top. The ECO revision's figures describe its layout on the base before the change of the streams' reset behaviour: its stream figures come from its final stage's timing with its own constraints (run record "ECO revision on the signed-off base"), and its sign-off at commit b44e1f7 reads a worst setup of +14.8 ps at SS and a worst hold of +5.6 ps (+4.0 ps in scan shift mode) at FF over the whole top. None of these paths passes through a lane, and none rests on the memories' typical-only models. The flow times both streams with 455 ps outside, and its own timing of the signed-off base read a worst setup of +8.5 ps at SS over the whole top, on the reset distribution path to ``s_axis_tready``, so every stream path of the base also meets 455 ps with at least that margin (run record "Lane and top rebuilt for the stream reset and the armed lane checks"). The thinnest margin is the hold of the ``xfer_in`` paths at FF in scan shift mode. There the input budget counts from the mean ``scan_clk`` arrival of all the top's registers, nearly all of which sit on the ``core_clk`` tree, while the first pass-through stage is clocked through the ``xfer_clk`` tree.

Clock insertion
---------------

Clock the chip's registers that face the block at about the block's mean register arrival, because every port budget counts from it. The flat ``core_clk`` insertion over every register of top and lanes must stay within 595 ps and its skew within 100 ps at every corner. The specification (Clock distribution) derives the trees. The table gives the figures of both revisions at SS, with FF in parentheses, counted from the clock port.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base revision, signed off at c1e2e30
     - ECO revision
   * - ``core_clk`` at the lane clock pins
     - 307.5 to 313.0 ps (192.8 to 197.1 ps)
     - 315.3 to 321.9 ps (200.1 to 205.3 ps)
   * - ``core_clk`` at the top's registers, earliest to latest (mean)
     - 479.7 to 549.2 ps, mean 505.8 ps (288.7 to 353.5 ps, mean 309.3 ps)
     - 477.2 to 552.3 ps, mean 510.5 ps (293.7 to 355.5 ps, mean 314.8 ps)
   * - Flat ``core_clk`` insertion and skew, top and lanes (estimate)
     - 549.2 ps and 69.5 ps (372.7 ps and 72.4 ps)
     - 552.3 ps and 75.2 ps (365.2 ps and 71.5 ps), by the final stage's clock report
   * - ``xfer_clk`` at the pass-through registers, insertion and skew
     - 502.3 ps and 20.2 ps (320.4 ps and 16.4 ps)
     - 504.8 ps and 23.9 ps (322.4 ps and 19.3 ps)
   * - Mean arrival at the top's registers in sign-off, ``core_clk`` and ``xfer_clk``
     - at the port registers: 468.3 ps and 458.6 ps (299.4 ps and 299.1 ps)
     - 472.7 ps and 460.1 ps (304.6 ps and 300.6 ps)

The base revision's figures at the lane pins, the top's registers and the pass-through registers come from the clock report of the top's final stage of the database signed off at commit c1e2e30, routed and extracted after the repair on the routed database. The report takes each register's late arrival. Sign-off takes each register's arrival midway between its early and late arrivals, and its means therefore lie below the report's. The port budgets count from sign-off's means over the port registers, which the table gives for the base (sign-off of the top at commit c1e2e30).

The ECO revision's figures come from the clock report of its final stage and from its sign-off at commit b44e1f7, on the base before the change of the streams' reset behaviour, whose figures they matched within 1.2 ps. The base revision's flat figures come from ``make flat-timing`` at commit c1e2e30, which times top and lanes as one design from their final netlists and parasitics. It has not been run on the ECO revision. At FF it reads the latest register at 372.7 ps, later than the final stage's report (353.5 ps for the top's registers), and the limits are checked against the flat figures. The flat figures include the lanes' registers, whose arrivals come from the lane views, and those views rest on the memories' typical-only timing models, so the flat figures are estimates. Inside a lane the registers lie on average 191 ps (128 ps at FF) after the lane's clock pin.

Supplies and IR drop
--------------------

The block has one supply, VDD with VSS, for top and lanes. Its supply pins are the M7 straps of the top's grid, 107 for each net, 0.544 um wide and running across the whole die, with VDD and VSS alternating every 2.56 um (5.12 um per net) on the M7 tracks. The grid keeps M3 to M7 clear within 1.5 um of the west and east edges. Signals of the block use M2 to M7.

The static IR drop is budgeted at 3% of the supply in all, 1.0% inside each lane and 2.0% in the top (12.6 mV at 0.63 V). The sign-off check measures it from the M7 straps with ideal supplies there, so the drop of the chip's grid up to those straps is outside these shares. Every drop and power figure below rests on the memories' power from their Liberty views and is an estimate.

.. list-table::
   :header-rows: 1

   * - Figure at SS
     - Base revision
     - Source
     - ECO revision
   * - Drop inside a lane (share 1.0%)
     - 0.93% VSS (5.85 mV), 0.37% VDD (2.35 mV)
     - sign-off of the lane at commit 343e515
     - the base revision's lane
   * - Drop in the top (share 2.0%)
     - 1.70% VSS (10.72 mV), 1.57% VDD (9.89 mV)
     - sign-off of the top at commit c1e2e30
     - 1.70% VSS (10.72 mV), 1.57% VDD (9.89 mV), sign-off at commit b44e1f7
   * - Power with the eight lanes
     - 716.2 mW (86.22 mW a lane)
     - sign-off of the top at commit c1e2e30, with each lane's power from sign-off of the lane
     - 716.8 mW, sign-off at commit b44e1f7

The top's worst points lie in lane 2 on VSS and in lane 7 on VDD. As the grid's note explains (Top power grid, Widths and pitches), the lanes' pins sit closer to the VDD straps than to the VSS straps, which leaves VSS the larger drop.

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
     - 1,434
     - upright
   * - 37
     - Top
     - ``core_clk``
     - 1,435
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

The lengths are those that the scan stages stitched in the top signed off at commit c1e2e30 (the same as in routed top F) and in the lane signed off at commit 343e515, whose netlist every rebuild since has repeated. ``make top-scan-sim`` passed on the top signed off at commit c1e2e30. It shifts all 40 chains through the final top and lane netlists and detects a broken chain. The ECO revision adds no register and keeps the base revision's chains.
