Majalengka-DCE interface
========================

This document gives what is seen at the ports of ``dce_top`` and of the hardened lane ``dce_lane``: every port, the stream rules, and the outcome wherever two requests meet on one resource. The formats of rows, configuration beats and pages, and the behaviour behind them (hash, dictionary, forms and their sizes), are given in the specification (Majalengka-DCE specification, sections Values, pages and rows, Page stream and Configuration). Pins, budgets and supplies are in the integration notes.

Top-level ports
---------------

All core-domain ports are sampled and driven on the rising edge of ``core_clk``, and the pass-through ports on the rising edge of ``xfer_clk``. Every output comes from a register, and no path runs from an input to an output within one cycle. The one exception to outputs coming straight from a flip-flop is the output stream, whose beat passes a 2:1 multiplexer selected by a register. Every functional input is captured at the next rising edge of its clock. Three inputs pass logic on the way: ``s_axis_tvalid`` reaches the enables of the ingest buffer's two clock gates, ``m_axis_tready`` reaches the output skid's read pointer and its two entry-count registers, and ``core_rst_n`` clears the output skid's first count register (``m_axis_tvalid``) besides feeding the reset pipeline's pin register. The edge column gives the base revision, and the ECO revision moves every ``m_axis_*`` port to the east half of the north edge.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Edge (base)
     - Description
   * - ``core_clk``
     - in
     - 1
     - clock
     - south
     - Core clock, 1.1 GHz (909.09 ps)
   * - ``xfer_clk``
     - in
     - 1
     - clock
     - south
     - Pass-through clock, 1.0 GHz, asynchronous to ``core_clk``
   * - ``scan_clk``
     - in
     - 1
     - clock
     - south
     - Scan shift clock, 100 MHz
   * - ``core_rst_n``
     - in
     - 1
     - core_clk
     - south
     - Synchronous reset of the core domain, active low
   * - ``s_axis_tdata``
     - in
     - 512
     - core_clk
     - west
     - Ingest row (field k in bits 64k+63:64k) or configuration beat
   * - ``s_axis_tvalid``
     - in
     - 1
     - core_clk
     - west
     - Ingest beat valid
   * - ``s_axis_tready``
     - out
     - 1
     - core_clk
     - west
     - Ingest ready, from a register
   * - ``s_axis_tlast``
     - in
     - 1
     - core_clk
     - west
     - Last row of a page (ignored on configuration beats)
   * - ``s_axis_tuser``
     - in
     - 1
     - core_clk
     - west
     - High on a configuration beat
   * - ``m_axis_tdata``
     - out
     - 512
     - core_clk
     - east (north half)
     - Output beat of one lane's page
   * - ``m_axis_tvalid``
     - out
     - 1
     - core_clk
     - east (north half)
     - Output beat valid
   * - ``m_axis_tready``
     - in
     - 1
     - core_clk
     - east (north half)
     - Output ready
   * - ``m_axis_tlast``
     - out
     - 1
     - core_clk
     - east (north half)
     - Last beat of one lane's page
   * - ``m_axis_tid``
     - out
     - 3
     - core_clk
     - east (north half)
     - Lane number of the beat
   * - ``xfer_in``
     - in
     - 529
     - xfer_clk
     - west
     - Pass-through bus input
   * - ``xfer_out``
     - out
     - 529
     - xfer_clk
     - east
     - Pass-through bus output, ``xfer_in`` two ``xfer_clk`` cycles earlier
   * - ``error_flag``
     - out
     - 1
     - core_clk
     - south
     - Sticky configuration error
   * - ``scan_en``
     - in
     - 1
     - static (held low in functional mode, high in shift)
     - south
     - Scan shift enable, also the test enable of every clock gate
   * - ``test_mode``
     - in
     - 1
     - static (held low in functional mode, high in shift)
     - south
     - Selects ``scan_clk`` on every clock tree
   * - ``scan_in``
     - in
     - 40
     - scan_clk in shift. In functional mode and capture, core_clk for chains 0 to 37 and xfer_clk for chains 38 and 39.
     - south
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 40
     - as ``scan_in``
     - south
     - Scan chain outputs

Scan chains 0 to 31 belong to the lanes (lane k owns chains 4k to 4k+3). Chains 32 to 37 hold the top's ``core_clk`` registers and chains 38 and 39 the pass-through registers, so no chain mixes the two clock trees. Before scan insertion ``scan_out`` is driven low. The supplies (VDD, VSS) have no RTL port and are described in the integration notes.

Lane ports
----------

``dce_lane`` has one parameter, ``FREQ_DEPTH`` (8 to 24, set to 8). Every port sits on the edge that faces the central channel. The lane has one clock pin, so every port is timed on it: ``core_clk`` in functional mode and ``scan_clk`` in scan shift, which the top's multiplexer selects ahead of the lane. Every functional input goes into a register inside the lane, and every output comes from a register.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     - clock
     - Lane clock (``core_clk``, or ``scan_clk`` in test mode, from the top's clock multiplexer)
   * - ``core_rst_n``
     - in
     - 1
     - core_clk
     - Synchronous reset, active low, from the top's reset pipeline
   * - ``lane_id``
     - in
     - 3
     - core_clk (static)
     - Lane number, tied at the top, written into each page header
   * - ``in_value``
     - in
     - 64
     - core_clk
     - Field value
   * - ``in_valid``
     - in
     - 1
     - core_clk
     - ``in_value`` holds a value of the current or next page
   * - ``in_last``
     - in
     - 1
     - core_clk
     - The value is the last of its page
   * - ``cfg_form_mask``
     - in
     - 3
     - core_clk
     - Enabled forms (bit 0 delta, bit 1 dictionary, bit 2 frequency), sampled with each page's first value
   * - ``cfg_seq_base``
     - in
     - 16
     - core_clk
     - Page sequence base
   * - ``cfg_seq_load``
     - in
     - 1
     - core_clk
     - One-cycle pulse: ``cfg_seq_base`` is the sequence number of the next page that starts
   * - ``in_room``
     - out
     - 1
     - core_clk
     - The lane can take every value that the top may still have in flight
   * - ``in_page_free``
     - out
     - 1
     - core_clk
     - The lane holds no finished page that waits for its drain
   * - ``out_data``
     - out
     - 512
     - core_clk
     - Output beat
   * - ``out_valid``
     - out
     - 1
     - core_clk
     - ``out_data`` holds a beat
   * - ``out_last``
     - out
     - 1
     - core_clk
     - The beat is the last of its page
   * - ``out_take``
     - in
     - 1
     - core_clk
     - One-cycle pulse: the top has taken the beat shown
   * - ``scan_en``
     - in
     - 1
     - static (low in functional mode, high in shift)
     - Scan shift enable, also the clock gates' test enable
   * - ``test_mode``
     - in
     - 1
     - static
     - Test mode. Nothing inside the lane reads it, because the top selects the scan clock ahead of the lane
   * - ``scan_in``
     - in
     - 4
     - scan_clk in shift, core_clk in capture
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 4
     - scan_clk in shift, core_clk in capture
     - Scan chain outputs

Stream rules
------------

Both streams follow AXI4-Stream: a beat moves at a rising edge at which ``tvalid`` and ``tready`` are both high, and a source that raises ``tvalid`` holds the beat until it moves.

On the ingest side, ``s_axis_tready`` comes from a register and never depends on ``s_axis_tvalid`` in the same cycle. Outside reset it is high while the second entry of the two-entry ingest buffer is empty, so the block still accepts up to two beats after it stops issuing rows, and ``s_axis_tready`` falls at the edge that fills the second entry. Beats leave the buffer in stream order, at most one a cycle.

On the output side, ``m_axis_tvalid`` comes from the output skid's count register, and ``m_axis_tdata``, ``m_axis_tlast`` and ``m_axis_tid`` come from the older of its two entry registers through a 2:1 multiplexer selected by its read pointer. ``m_axis_tvalid`` never waits for ``m_axis_tready``, and the beat stays unchanged while ``m_axis_tvalid`` is high and ``m_axis_tready`` low. The skid writes its entries in turn from the output hop and reads them in turn, so ``m_axis_tready`` reaches no register beyond the output skid.

Output arbitration
~~~~~~~~~~~~~~~~~~

The collector has one stage a lane column, and each stage passes at most one beat a cycle, only while the next stage's buffer (or the output hop) has room. A source is ready when it shows a beat: a lane with ``out_valid`` high, except in the two cycles after it was granted, when it still shows the taken beat, or the upstream column's buffer holding a beat. A lane therefore gives at most one beat every three cycles. Column 1 takes from lane 0 (north) and lane 4 (south), and it alternates between them while both are ready. Column c from 2 to 4 takes from the column upstream, from its north lane c - 1 and from its south lane c + 3, with credits of 2(c - 1), 1 and 1 a round:

- A ready source may be granted while it holds credit. Of those, the north lane goes first, then the south lane, then upstream, and each grant spends one credit of its source.
- A round ends when no ready source holds credit. The next grant goes by the same order among every ready source, and it restores every credit before spending one.

When every lane always has a beat and the output keeps up, each lane therefore gets one beat in eight. The beats of one lane leave in their order. Beyond these rules the interleaving of different lanes' beats is free. It depends on when each lane's beats become ready, and a receiver must not rely on it.

Outcomes where requests meet
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Row after a row with ``s_axis_tlast``
     - The top issues no row in the 10 cycles after it issued the ``tlast`` row, and then only when every lane's ``in_page_free`` is high. The row waits in the ingest buffer. With every lane's drain free and rows offered back to back, the two rows after the ``tlast`` row are accepted at the next two edges and the third at the 16th edge after the one that accepts the ``tlast`` row, so ``s_axis_tready`` is low for 13 cycles.
   * - ``s_axis_tlast`` on the 512th row of a page
     - The page ends there as it would without ``tlast``, and the next row waits as after any row with ``tlast``
   * - Row 513 without ``s_axis_tlast``
     - Starts a new page without a wait
   * - Any lane's ``in_room`` low
     - No row is issued, and ``s_axis_tready`` falls once the ingest buffer's two entries are full
   * - Configuration beat at the head of the ingest buffer while rows wait (for the ``tlast`` hold, ``in_room`` or ``in_page_free``)
     - The beat is taken at once, since it delivers no value to a lane. A configuration beat behind a waiting row waits behind it, so rows and configuration beats keep stream order.
   * - Configuration beat in the middle of a page
     - The page goes on unchanged, and the settings apply from each lane's next page
   * - Configuration beat after the last row of a page that waits for its hand-off
     - The waiting page keeps the settings it took with its first value, and the next page takes the new ones
   * - Configuration beats back to back
     - Decoded in order, one a cycle, and the last setting of each field wins. A form mask beat sets all eight lanes' masks, and a sequence base beat all eight lanes' bases.
   * - Configuration beat in error (unknown opcode, reserved bit set, or a zero form mask for any lane)
     - The whole beat is ignored, every mask and sequence number stays as it was, and ``error_flag`` rises
   * - ``error_flag`` against rows that wait ahead of a configuration beat
     - The flag follows each configuration beat in the order the beats were accepted on ``s_axis``, even while rows ahead of it still wait in the ingest buffer. The beat's settings apply when it leaves the buffer.
   * - Error clear beat
     - A correct error clear beat lowers ``error_flag``. An error clear beat in error raises it, whatever its state before.
   * - ``s_axis_tlast`` on a configuration beat
     - Ignored
   * - Beats of several lanes ready at once
     - As in Output arbitration above
   * - ``m_axis_tready`` low
     - The output skid, then the output hop, then each collector stage's two-entry buffer, then every lane's four-beat output queue fills, and each lane's drain stops. A lane whose drain is busy lowers ``in_room`` near the end of the page being filled (Lane handshakes), and ingest stops. No beat or row is lost.
   * - ``core_rst_n`` during traffic
     - Pages in progress, with every row taken up to the second edge after the one that samples ``core_rst_n`` low, and beats not yet delivered are lost. Page numbering restarts at 0 and every form mask returns to 0b111.

``error_flag`` changes at the edge after the one that accepts a configuration beat on ``s_axis``. It rises after an erroneous beat and falls after a correct error clear beat.

Let e be the first edge that samples ``core_rst_n`` low and r the first edge that samples it high again. ``m_axis_tvalid`` is low in every cycle after edge e and stays low through the reset, and afterwards it rises only with new data. ``s_axis_tready`` falls at edge e + 2 at the latest, so that no row moves at an edge at which the ingest is reset (e + 3 to r + 2). It rises at edge r + 3, so the first row can move at edge r + 4.

Lane handshakes
~~~~~~~~~~~~~~~

The lane takes one value a cycle and has no stall. The top keeps to the flow control of the specification (Flow control between top and lanes), so at most k = 9 values reach a lane after the edge at which it lowers ``in_room``. The drain is free from the edge at which the last codes of its page enter the bit packer (specification, Page hand-off and drain).

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - ``cfg_seq_load`` in the same cycle as a page's first value
     - That page carries ``cfg_seq_base``
   * - ``cfg_seq_load`` during a page, or more than once before the next page starts
     - The next page that starts carries the last base loaded, and numbering goes on from there
   * - ``cfg_form_mask`` changes during a page
     - The page keeps the mask sampled with its first value
   * - ``in_last`` on a page's 512th value
     - Changes nothing, since the lane ends the page at its 512th value itself
   * - ``out_take`` high in cycle t
     - The beat stays through cycle t + 1, and from cycle t + 2 the lane shows its next beat or holds ``out_valid`` low. The top raises ``out_take`` only while ``out_valid`` is high, for one cycle a beat, and never in the two cycles after.
   * - ``in_room``
     - Low while the drain is busy and 496 or more values of the page being filled have been received. It falls at the second edge after the one that receives the 496th value, so with a value every cycle 14 values remain, and it rises at the edge after the drain becomes free. A page that has ended with ``in_last`` is no longer being filled, so ``in_room`` is high while it waits for its hand-off, and ``in_page_free`` holds the next page back.
   * - ``in_page_free``
     - Falls at the edge after the one that receives a page's last value and rises at the page's hand-off to the drain. With the drain free, the hand-off takes place at the fourth edge after that receipt, so ``in_page_free`` is low for three cycles.
   * - A value after a page that ended with ``in_last`` before its 512th value
     - It may follow in the next cycle if the lane's drain is free when the page ends. Otherwise it must wait until ``in_page_free`` has fallen and risen again, which the top's hold after a ``tlast`` row provides.
