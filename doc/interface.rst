Majalengka-DCE interface
========================

This document gives what is seen at the ports of ``dce_top`` and of the hardened lane ``dce_lane``: every port, every stream format, every configuration register and the outcome wherever two requests meet on one resource. The behaviour behind it (hash, dictionary, forms and their sizes) is given in the specification.

Top-level ports
---------------

All core-domain ports are sampled and driven on the rising edge of ``core_clk``. Every output comes straight from a register, and every input goes straight into a register.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Edge
     - Description
   * - ``core_clk``
     - in
     - 1
     - 
     - south
     - Core clock, 1.1 GHz (909.09 ps)
   * - ``xfer_clk``
     - in
     - 1
     - 
     - south
     - Pass-through clock, 1.0 GHz, asynchronous to ``core_clk``
   * - ``scan_clk``
     - in
     - 1
     - 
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
     - 
     - south
     - Scan shift enable
   * - ``test_mode``
     - in
     - 1
     - 
     - south
     - Selects ``scan_clk`` on every clock tree
   * - ``scan_in``
     - in
     - 40
     - scan_clk
     - south
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 40
     - scan_clk
     - south
     - Scan chain outputs

Scan chains 0 to 31 belong to the lanes (lane k owns chains 4k to 4k+3). Chains 32 to 37 hold the top's ``core_clk`` registers and chains 38 and 39 the pass-through registers, so no chain mixes the two clock trees. Before scan insertion ``scan_out`` is driven low.

Lane ports
----------

``dce_lane`` has one parameter, ``FREQ_DEPTH`` (8 to 24). Every port sits on the edge that faces the central channel. Every input goes into a register inside the lane, and every output comes from a register.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``core_clk``
     - in
     - 1
     - Lane clock (``core_clk``, or ``scan_clk`` in test mode, from the top's clock multiplexer)
   * - ``core_rst_n``
     - in
     - 1
     - Synchronous reset, active low, from the top's reset pipeline
   * - ``lane_id``
     - in
     - 3
     - Lane number, tied at the top, written into each page header
   * - ``in_value``
     - in
     - 64
     - Field value
   * - ``in_valid``
     - in
     - 1
     - ``in_value`` holds a value of the current or next page
   * - ``in_last``
     - in
     - 1
     - The value is the last of its page
   * - ``cfg_form_mask``
     - in
     - 3
     - Enabled forms (bit 0 delta, bit 1 dictionary, bit 2 frequency)
   * - ``cfg_seq_base``
     - in
     - 16
     - Page sequence base
   * - ``cfg_seq_load``
     - in
     - 1
     - One-cycle pulse: ``cfg_seq_base`` is the sequence number of the next page that starts
   * - ``in_room``
     - out
     - 1
     - The lane can take every value that the top may still have in flight
   * - ``in_page_free``
     - out
     - 1
     - The lane holds no finished page that waits for its drain
   * - ``out_data``
     - out
     - 512
     - Output beat
   * - ``out_valid``
     - out
     - 1
     - ``out_data`` holds a beat
   * - ``out_last``
     - out
     - 1
     - The beat is the last of its page
   * - ``out_take``
     - in
     - 1
     - One-cycle pulse: the top has taken the beat shown
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, also the clock gates' test enable
   * - ``test_mode``
     - in
     - 1
     - Test mode
   * - ``scan_in``
     - in
     - 4
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 4
     - Scan chain outputs

Stream rules
------------

Both streams follow AXI4-Stream: a beat moves at a rising edge at which ``tvalid`` and ``tready`` are both high, and a source that raises ``tvalid`` holds the beat until it moves. ``m_axis_tvalid`` never waits for ``m_axis_tready``.

.. list-table:: Outcomes where requests meet
   :header-rows: 1

   * - Case
     - Outcome
   * - Row after a row with ``s_axis_tlast``
     - Held in the ingest skid buffer for at least 10 cycles, then until every lane's ``in_page_free`` is high
   * - Any lane's ``in_room`` low
     - No row is issued, and ``s_axis_tready`` falls once the skid buffer is full
   * - Configuration beat in the middle of a page
     - The page goes on unchanged, and the settings apply from each lane's next page
   * - Configuration beat after the last row of a page that waits for its hand-off
     - The waiting page keeps the settings it took with its first value, and the next page takes the new ones
   * - Configuration beats back to back
     - Decoded in order, one a cycle, and the last setting of each field wins
   * - Configuration beat in error (unknown opcode, reserved bit set, or a zero form mask for any lane)
     - The whole beat is ignored, every mask and sequence number stays as it was, and ``error_flag`` rises
   * - ``s_axis_tlast`` on a configuration beat
     - Ignored
   * - Row 513 without ``s_axis_tlast``
     - Starts a new page
   * - Beats of several lanes ready at once
     - Weighted round robin, each lane one beat in eight when all are busy, and the beats of one lane in order
   * - ``m_axis_tready`` low
     - Every lane's drain stops when its output queue is full, and ingest stops as the lanes' ``in_room`` falls
   * - ``core_rst_n`` during traffic
     - Pages in progress and beats not yet delivered are lost, page numbering restarts at 0 and every form mask returns to 0b111

``error_flag`` rises within 4 cycles after the edge that accepts an erroneous configuration beat, and falls within 4 cycles after the edge that accepts a correct error clear beat. After ``core_rst_n`` has been sampled low, ``s_axis_tready`` and ``m_axis_tvalid`` are low from the fourth cycle on until at least the fourth cycle after it has been sampled high again.
