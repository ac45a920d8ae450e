Majalengka-DCE integration notes
================================

These notes are for the chip team that places ``dce_top`` in the appliance chip. The ports and stream rules are in the interface document (Majalengka-DCE interface), and the behaviour in the specification (Majalengka-DCE specification).

Clocks and reset
----------------

Drive ``core_clk`` at 1.1 GHz and ``xfer_clk`` at 1.0 GHz. The two clocks are unrelated, and no signal of the block crosses between them, so no constraint between them is needed. ``scan_clk`` runs at 100 MHz in scan shift only. Each functional clock passes one clock multiplexer at the root of its tree, selected by ``test_mode``, so hold ``test_mode`` low in functional operation.

``core_rst_n`` is synchronous and active low. One cycle low at a rising edge of ``core_clk`` resets the core, three cycles later, at every register at once. Hold ``s_axis_tvalid`` low, or expect the rows of the first three cycles to be lost, because the reset reaches the ingest logic three cycles after the pin. The pass-through has no reset and carries data from the first ``xfer_clk`` edges on.

Configuring the block
---------------------

Configuration travels in band: send a beat with ``s_axis_tuser`` high. Every setting takes effect in each lane from the next page that starts after the beat, so you can send a configuration beat at any point of the stream without breaking a page. After reset every lane has all three forms enabled and numbers its pages from 0. Watch ``error_flag`` after configuration: it rises within 4 cycles of a beat with an unknown opcode, a reserved bit set or a zero form mask, and it stays high until an error clear beat or a reset.

Sending rows and receiving pages
--------------------------------

Send one row of eight 64-bit fields a cycle. The block takes a row every cycle while every lane keeps up. Pages end every 512 rows, or at a row with ``s_axis_tlast``. After a ``tlast`` row the block holds the next row for at least 10 cycles, so end pages early only where the data needs it.

The output stream interleaves the pages of the eight lanes. ``m_axis_tid`` names the lane of each beat, and ``m_axis_tlast`` marks the last beat of one lane's page. Keep one reassembly buffer per lane, since beats of different lanes arrive interleaved while the beats of one lane keep their order. Each page starts with a 64-bit header that gives its form, value count, payload size, page sequence number and lane, so a decoder can check that no page is missing. When ``m_axis_tready`` is held low, the lanes stop in turn and ingest stops soon after, and no data is lost.

Pass-through bus
----------------

``xfer_out`` is ``xfer_in`` delayed by exactly two ``xfer_clk`` cycles, bit for bit. The block neither decodes nor gates any bit, so the bus owner's protocol passes through unchanged. The inputs sit on the west edge and the outputs on the east edge at the same heights, and the two register stages stand in the channels between lane columns 1 and 2 and between columns 3 and 4.

Physical view
-------------

The block is a rectangle of about 1.6:1, wider east-west. The ingest stream and ``xfer_in`` enter at the west edge, ``xfer_out`` and the output stream leave at the east edge (output stream on its north half), and clocks, reset, scan and ``error_flag`` sit on the south edge. Signals of the block use metal layers up to M7. The supply pins are the M7 straps of the top's grid. The static IR drop inside the block is budgeted at 3% of the supply in all, 1.0% inside each lane and 2.0% in the top.

A revision of the block moves the output stream to the east half of the north edge, in the same pin order, for a floorplan that places the page writer north of the block. The output registers already stand in the north-east corner for that revision.

Test
----

Scan is full scan with 40 chains (``scan_in``, ``scan_out``). Chains 0 to 31 run through the lanes, four a lane, chains 32 to 37 through the top's ``core_clk`` registers and chains 38 and 39 through the pass-through registers. Raise ``test_mode`` to run every register on ``scan_clk`` and ``scan_en`` to shift. Until scan insertion, ``scan_out`` is driven low.
