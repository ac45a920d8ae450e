Majalengka-DCE specification
============================

Majalengka-DCE encodes eight columns of a time-series table at once. Rows of eight 64-bit fields arrive on a 512-bit AXI4-Stream, one row a cycle, and field k goes to lane k. A lane collects up to 512 values into a page. While the page arrives, the lane builds a hash dictionary, keeps the most referenced dictionary entries in count order and tracks zigzag deltas. At the end of the page three estimators give the exact encoded size in each of three forms, and the cheapest enabled form leaves through the lane's bit packer as 512-bit beats. The top merges the eight lane streams onto one 512-bit output stream and carries an unrelated 529-bit pass-through bus across the block.

The block is built in ASAP7 with the ORFS asap7 platform. The lane (``dce_lane``) is hardened once and placed eight times (``u_lane0`` to ``u_lane7``) under the top (``dce_top``). Ports are listed in the interface document (Majalengka-DCE interface).

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Drives
   * - ``core_clk``
     - 909.09 ps
     - Every register but the pass-through, every SRAM
   * - ``xfer_clk``
     - 1000 ps
     - The two pass-through stages only, asynchronous to ``core_clk``
   * - ``scan_clk``
     - 10 ns
     - Every register in scan shift

No signal crosses between ``core_clk`` and ``xfer_clk``. Each functional clock passes one clock multiplexer at the root of its tree, which selects ``scan_clk`` when ``test_mode`` is high. The modes are ``func`` (``test_mode`` and ``scan_en`` low; also scan capture) and ``shift`` (both high). Clock gates are ASAP7 integrated clock gates with ``scan_en`` on the test enable.

Clock distribution
------------------

``core_clk`` reaches the lanes and the top's registers through one planned tree. A buffer beside the clock multiplexer at the south edge drives a trunk up the channel between lane columns 2 and 3 and along the central channel to the centre of the four lane columns. There the tree splits into a west and an east half, each half splits again at the centre of its two columns, and each column ends in a tap on the middle line of the central channel at the x of the lanes' clock pins. The tap drives the clock pins of the column's north and south lane directly. Repeaters stand about 100 um apart, where a BUFx16f stage with its wire is fastest.

Every top register belongs to the region of the nearest tap: the stretch of central channel of a lane column, the west strip or the east strip. The west strip is fed from the west pair node, and the east strip, which holds the output skid, from the trunk one stage before the centre. A region buffer beside each column tap feeds the region's branches, each through a repeated wire of its own: a group of free registers behind a root buffer at its centre, or one clock gate. Registers more than 40 um north or south of the channel's middle line form groups of their own. Clock gates drive at most 130 registers within 60 um, and a gate with more is copied, each copy placed at the centre of its group.

The lane's registers lie, on average, 189 ps after its clock pin at SS (127 ps at FF). Each top branch is brought to the lane pins' arrival plus that latency by BUFx16f delay stages in front of its entry, so that the top's registers meet the lanes' registers. The balance is set at SS. Since launch and capture of a path between two branches part only at the region buffer or a tree node, the 5% derates act on about 190 ps to 300 ps of unshared tree.

``xfer_clk`` has a trunk of its own to the middle of each pass-through stage column, where a binary tree of equal arms splits the column in halves four times. Each of the sixteen leaves clocks the registers within 9.5 um of it, so the stage's registers lie within a few picoseconds of each other. Its trunk carries delay stages that bring it to ``core_clk``'s mean latency, because in scan shift ``scan_clk`` drives both trees and the pass-through chains' ports count from the mean arrival of every register.

Values, pages and rows
----------------------

A data beat (``s_axis_tuser`` low) is a row. Field k, bits 64k+63 to 64k of ``s_axis_tdata``, goes to lane k. A page of a lane is a run of n consecutive values, 1 to 512. A page ends at its 512th value, or earlier at a row with ``s_axis_tlast`` high, which is then the page's last row in every lane. The lane counts the 512 values itself, and ``in_last`` on a 512th value changes nothing. Rows 513 and later of a stream without ``tlast`` start a new page. All eight lanes always hold pages of the same rows.

Hash
----

The set of a value v is the XOR of its 7-bit groups::

    set = v[6:0] ^ v[13:7] ^ v[20:14] ^ v[27:21] ^ v[34:28] ^ v[41:35] ^ v[48:42] ^ v[55:49] ^ v[62:56] ^ {6'b0, v[63]}

For example, 0 and 0x81 both fall in set 0.

Dictionary
----------

The dictionary has 128 sets of 4 ways, 512 entries. An entry holds a value, a valid flag and a 10-bit count. Every valid flag is cleared at the start of each page, so a page's dictionary holds only that page's values. A value is processed as follows, in page order:

1. Hit: a valid way of its set holds the value. The way's count rises by one.
2. Allocation: no valid way holds it and a way is free. The lowest free way takes the value with count 1.
3. Overflow: all four ways are valid and none holds it. The dictionary does not change.

Counts never exceed 512. The slot of an entry is its set and way, written ``slot = {set, way}`` (9 bits). The dictionary's state after each value depends only on the page's values so far, so a decoder rebuilds it by replaying the page's literals through the same hash and allocation.

Frequency table
---------------

The frequency table holds up to ``FREQ_DEPTH`` dictionary entries (value, slot, count), ordered by count from the largest down. It is empty at the start of each page and changes once for each hit or allocation:

1. If the entry is in the table, its count rises from c to c + 1, and it moves ahead of every entry whose count is c. It stays behind entries that reached c + 1 earlier.
2. If the entry is not in the table and its new count exceeds the count of the table's last position (an empty position counts 0), it enters. It takes the place behind every entry whose count is at least its new count, and the table's last entry, if the table was full, drops out.

An overflow changes nothing. Within one count the table is ordered by the time each entry reached that count, earliest first. An entry outside the table never has a larger count than the table's last entry, so an entering entry always has a new count of exactly one more than that last entry's. K is the number of entries in the table at the end of the page (1 to ``FREQ_DEPTH``). R = ceil(log2(``FREQ_DEPTH``)) is the width of a table index: 3 for a depth of 8, 4 for 9 to 16 and 5 for 17 to 24. S is the sum of the counts of the K entries, the number of the page's values that the table codes.

Deltas
------

For the i-th value of a page (i from 1), the delta is d = v(i) - v(i-1) modulo 2^64, taken as a signed 64-bit number. Its zigzag code is z = (d << 1) ^ (d >>> 63), with an arithmetic shift, and its width is the position of the highest set bit of z plus one (0 for z = 0). W is the largest width in the page, 0 to 64, and 0 for a page of one value.

Forms and sizes
---------------

Every page is coded in exactly one form. The sizes below are payload bits for a page of n values and are exact.

.. list-table::
   :header-rows: 1

   * - Form
     - Number
     - Payload
     - Size in bits
   * - Delta
     - 0
     - v(0) in 64 bits, then z(i) in W bits for i = 1 to n-1
     - 64 + (n - 1) W
   * - Dictionary
     - 1
     - One code a value: a literal for an allocation or an overflow, a hit code for a hit
     - 65 L + 10 (n - L), L the number of literals
   * - Frequency
     - 2
     - The K table values in table order, 64 bits each, then one code a value: a table code if its slot is in the table at the page's end, an escape otherwise
     - 64 K + (1 + R) S + 65 (n - S)

The codes are:

.. list-table::
   :header-rows: 1

   * - Code
     - Width
     - Bits, least significant first
   * - Dictionary literal
     - 65
     - 1, then the value (bits 64:1)
   * - Dictionary hit
     - 10
     - 0, then the set (bits 7:1), then the way (bits 9:8)
   * - Frequency table code
     - 1 + R
     - 0, then the table index (bits R:1)
   * - Frequency escape
     - 65
     - 1, then the value (bits 64:1)

The frequency form codes a value by its final table index, which is looked up by the value's slot. A value that overflowed has no slot and is always escaped.

The lane chooses the enabled form with the smallest payload. Ties go to the lower form number.

Page stream
-----------

A page leaves as a bit stream: the 64-bit header, then the payload, with no gap. Stream bit j is bit j mod 512 of beat j div 512. Every field and code is placed least significant bit first. The last beat is zero-padded above the stream's last bit. A page takes ceil((64 + payload) / 512) beats, 1 to 66.

.. list-table:: Page header
   :header-rows: 1

   * - Bits
     - Field
   * - 1:0
     - Form number (3 is never used)
   * - 11:2
     - n, the number of values (1 to 512)
   * - 18:12
     - W for the delta form, K for the frequency form, 0 for the dictionary form
   * - 34:19
     - Payload size in bits
   * - 50:35
     - Page sequence number
   * - 53:51
     - Lane number
   * - 63:54
     - Zero

The largest pages are 33,344 bits (512 distinct values, dictionary form alone enabled) and 33,464 bits (frequency form alone at depth 24: 64 + 24 x 64 + 24 x 6 + 488 x 65), both 66 beats. Any page in which the delta form is enabled takes at most 65 beats.

Page sequence number
--------------------

Each lane numbers its pages from 0 after reset, adding one for each page, modulo 2^16. A configuration beat can set a new base. The next page that starts after the beat carries the base, and numbering goes on from there.

Configuration
-------------

A beat with ``s_axis_tuser`` high is a configuration beat. It is not a row, ``s_axis_tlast`` is ignored on it, and it does not end or interrupt a page. It is decoded in stream order, and its settings take effect from the next page that starts after the beat in each lane. Bits 7:0 hold the opcode.

.. list-table::
   :header-rows: 1

   * - Opcode
     - Name
     - Fields
     - Reserved (must be zero)
   * - 0x01
     - Form mask
     - Lane k's mask in bits 8+3k+2 to 8+3k (bit 0 delta, bit 1 dictionary, bit 2 frequency)
     - 511:32
   * - 0x02
     - Error clear
     - None
     - 511:8
   * - 0x03
     - Sequence base
     - Lane k's base in bits 8+16k+15 to 8+16k
     - 511:136

A beat with an unknown opcode, a reserved bit set, or a form mask of zero for any lane is an error. It has no other effect, and it sets ``error_flag``. ``error_flag`` stays high until an error clear beat or ``core_rst_n``. An error clear beat that is itself in error leaves the flag set. After reset every lane's form mask is 0b111.

Lane pipeline
-------------

A lane takes one value a cycle, across page boundaries, and has no stall.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - L0
     - Input registers
   * - L1
     - Hash; read of the four value RAMs and the count RAM at the set; page buffer write; zigzag delta and its width; compare with the previous value and its set
   * - L2
     - Way compare, hit, allocation or overflow; new count with forwarding; count and value RAM writes; slot entry write
   * - L3
     - Frequency table update; estimator accumulation

A value read in L1 in the cycle after a write to its set sees the old contents of the written way, because its read is issued at the same edge as that write. A one-cycle forwarding register holds the last result (set, way, count, valid) and patches only that way of that set. Whether the current value equals the forwarded way's value comes from L1's compare with the previous value, never from the stale RAM word. A repeat of the previous value therefore hits the forwarded way with the forwarded count plus one, and a different value in the same set sees that way as occupied and not matching. Writes two or more cycles old are read from the RAMs. The valid flags of the 512 entries are flip-flops read in L2. The edge that moves a page's first value into L2 clears every valid flag and the forwarding register, and this clear wins over the previous page's last allocation. Reset clears both too.

Page hand-off and drain
-----------------------

A finished page is handed to the drain when the drain is free. A page's form mask and sequence number are taken when its first value reaches the lane (``cfg_form_mask`` is sampled with that value). At the hand-off the frequency table is copied into the drain's snapshot, and the three sizes, n, W, K, the form mask and the page sequence number are latched with it. The page buffer pair and slot RAM of the page pass to the drain, and the next page uses the other pair. The next page's first value reaches L3 only after the hand-off. While the drain is busy and 16 or fewer of the page's 512 values remain, the lane holds ``in_room`` low. It raises it again as soon as the drain is free, since the page can only end once its remaining values arrive. From the receipt of a page's last value until its hand-off, the lane holds ``in_page_free`` low.

The drain reads two values and two slot entries a cycle, forms up to two codes and packs them into 512-bit beats. The dictionary and count RAMs belong to the page being filled, and the drain never reads them.

Flow control between top and lanes
----------------------------------

The top registers each field once more in the central channel next to its lane column. Fields, configuration and the lanes' ``in_room`` and ``in_page_free`` are registered in the central channel at every column they pass. Column c (1 to 4, west to east) holds lanes c - 1 (north) and c + 3 (south).

After the edge at which a lane lowers ``in_room``, at most k = 9 more values reach that lane's input: the row register in the west strip, four channel registers to column 4, and four rows issued while the lowered ``in_room`` travels back through four channel registers (k = 2c + 1 at column c). The lane withdraws room 16 values before a page's end, which covers k. The top stops issuing rows (and ``s_axis_tready`` falls) as soon as any lane's registered ``in_room`` is low.

After it issues a row with ``s_axis_tlast``, the top issues no further row for 10 cycles, the round trip to column 4 and back (2 x 4 + 2), and then only when every lane's ``in_page_free`` is high. Pages that end at their 512th row without ``s_axis_tlast`` never pay this stall.

Output collection
-----------------

The page collector is a pipelined merge along the central channel, one stage a column, each stage taking from the stage upstream (to the west), its north lane and its south lane. Each stage is registered. A weighted round robin gives upstream, north and south lane the weights 2(c - 1), 1 and 1 at column c, so each of the eight lanes gets one beat in eight when all are busy. The last stage feeds the output skid buffer in the north-east corner, whose registers drive ``m_axis_*``. Beats of one lane keep their order, and ``m_axis_tid`` carries the lane number on every beat.

A lane shows a beat on ``out_data`` with ``out_valid`` high until it sees ``out_take``. If ``out_take`` is high in cycle t, the beat stays through cycle t + 1, and from cycle t + 2 the lane shows its next beat or holds ``out_valid`` low. The top raises ``out_take`` for one cycle for each beat it takes and never in the two cycles after, so a lane gives at most one beat every three cycles.

Pass-through
------------

``xfer_out`` equals ``xfer_in`` two ``xfer_clk`` cycles earlier. The two register stages load every cycle and have no reset, so ``xfer_out`` is undefined for two cycles after ``xfer_clk`` starts. No bit is decoded, gated or cleared, and ``core_rst_n`` does not affect them. Stage 1 stands in the vertical channel between lane columns 1 and 2, stage 2 between columns 3 and 4, each bit at the height of its pins.

Reset
-----

``core_rst_n`` is synchronous and active low, and resets the core domain only. It reaches every core register through a pipeline of exactly three registers (the pin register near the south edge, a distribution register, and the unit's or lane's own input register), so every core register is reset at the same edge, three cycles after the pin is sampled low, and released at the same edge. One cycle low at a rising edge of ``core_clk`` is the minimum length, because the pipeline carries a one-cycle pulse to every register at once and no unit holds state across the reset.

Reset clears every valid bit, the dictionary's valid flags and forwarding register, the frequency table, the page counters, the drain, every handshake of the collector, the configuration (form masks to 0b111, sequence bases unset) and ``error_flag``. The contents of the SRAMs are not cleared and are never read before they are written. ``s_axis_tready`` and ``m_axis_tvalid`` are low while the core logic is in reset. Rows accepted in the three cycles before the reset reaches the logic are discarded.

Throughput
----------

A lane takes one value a cycle. The drain takes 256 cycles plus its pipeline, so it ends well before the next page does (512 cycles) while the output keeps up. Eight incompressible lanes offer up to 528 beats in 512 cycles to a one-beat-a-cycle output, so a lane then completes a page about every 540 cycles, and every 512 cycles when the output keeps up, within the specification's 640-cycle bound on page completion. Latency from a page's first value to its last beat is not bounded by 640 cycles. Four single-port page buffer macros that also take one write a cycle need at least 171 cycles to read a page back after its last value.

Size
----

The planned sizes were 26,000 cells a lane, 16,000 in the top and about 224,000 in all. With ``FREQ_DEPTH`` at 8, its lowest accepted value, the lane has about 28,000 logic cells and the top about 23,000, so the block holds about 247,000 placed cells without buffers, ties and taps. These are the corrected planned sizes. The lane's part comes from the function as specified at the smallest table (runs of the first synthesis at depths 8, 16 and 24). The top's part is mostly registers that the data flow needs, each 516 or 512 bits wide:

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Why they are there
   * - Collector stages 2 to 4
     - 3,132
     - a two-entry skid buffer of 516 bits at each lane column, so that the 8:1 merge meets 1.1 GHz across 480 um
   * - Row splitter
     - 1,684
     - per-column registers that carry the row's fields along the central channel (review case R9)
   * - Ingest and output skid buffers
     - 2,068
     - full-rate AXI4-Stream handshakes on 516-bit beats at both ends
   * - Pass-through stages
     - 1,058
     - the two register stages that the requirements give the 529-bit bus
   * - Issue and configuration
     - 675
     - the row buffer behind the page-boundary hold, masks and sequence bases

Nothing was added to reach a size, and no function was cut to meet one.
