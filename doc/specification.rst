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

A finished page is handed to the drain when the drain is free. A page's form mask and sequence number are taken when its first value reaches the lane (``cfg_form_mask`` is sampled with that value). At the hand-off the frequency table is copied into the drain's snapshot, and the three sizes, n, W, K, the form mask and the page sequence number are latched with it. The page buffer pair and slot RAM of the page pass to the drain, and the next page uses the other pair. The next page's first value reaches L3 only after the hand-off. The drain is busy from a hand-off until the edge at which the page's last codes enter the bit packer, and free from that edge on, while beats of the page may still be in the packer, in the output queue and on ``out_data``.

While the drain is busy, the lane lowers ``in_room`` at the second edge after the one that receives the page's 496th value, so with a value every cycle 14 values remain. It raises ``in_room`` at the edge after the drain becomes free, since the page can only end once its remaining values arrive. The lane lowers ``in_page_free`` at the edge after the one that receives a page's last value and raises it at the page's hand-off. With the drain free, the hand-off takes place at the fourth edge after that receipt, so ``in_page_free`` is low for three cycles.

The drain reads two values and two slot entries a cycle, forms up to two codes and packs them into 512-bit beats. The dictionary and count RAMs belong to the page being filled, and the drain never reads them.

Flow control between top and lanes
----------------------------------

The top registers each field once more in the central channel next to its lane column. Fields, configuration and the lanes' ``in_room`` and ``in_page_free`` are registered in the central channel at every column they pass. Column c (1 to 4, west to east) holds lanes c - 1 (north) and c + 3 (south).

After the edge at which a lane lowers ``in_room``, at most k = 9 more values reach that lane's input: the row register in the west strip, four channel registers to column 4, and four rows issued while the lowered ``in_room`` travels back through four channel registers (k = 2c + 1 at column c). The lane withdraws room with at least 14 of a page's values still to come, which covers k. The top stops issuing rows as soon as any lane's registered ``in_room`` is low, and ``s_axis_tready`` falls once the ingest buffer's two entries are full.

After it issues a row with ``s_axis_tlast``, the top issues no further row for 10 cycles, the round trip to column 4 and back (2 x 4 + 2), and then only when every lane's ``in_page_free`` is high. With every lane's drain free, the next row is issued 14 cycles after the ``tlast`` row. Pages that end at their 512th row without ``s_axis_tlast`` never pay this stall.

Output collection
-----------------

The page collector is a pipelined merge along the central channel, one stage a column, each stage taking from the stage upstream (to the west), its north lane and its south lane. Each stage is registered. A weighted round robin gives upstream, north and south lane the weights 2(c - 1), 1 and 1 at column c, so each of the eight lanes gets one beat in eight when all are busy. The last stage feeds a two-entry hop of 516 bits in the channel (review case R44), and the hop the output skid buffer in the north-east corner, whose registers drive ``m_axis_*``. Beats of one lane keep their order, and ``m_axis_tid`` carries the lane number on every beat. Every two-entry buffer on this path (each stage's hop, the output hop and the output skid) writes its entries in turn and reads them in turn. The entry under the write pointer is clocked in every cycle in which the buffer is not full, so its clock gates are enabled by registers alone, and a lane's ``out_valid`` and the port ``m_axis_tready`` reach only count registers and pointers (review cases R45 and R48). The cost is that one entry of each buffer is clocked while the buffer is empty.

A lane shows a beat on ``out_data`` with ``out_valid`` high until it sees ``out_take``. If ``out_take`` is high in cycle t, the beat stays through cycle t + 1, and from cycle t + 2 the lane shows its next beat or holds ``out_valid`` low. The top raises ``out_take`` for one cycle for each beat it takes and never in the two cycles after, so a lane gives at most one beat every three cycles.

Pass-through
------------

``xfer_out`` equals ``xfer_in`` two ``xfer_clk`` cycles earlier. The two register stages load every cycle and have no reset, so ``xfer_out`` is undefined for two cycles after ``xfer_clk`` starts. No bit is decoded, gated or cleared, and ``core_rst_n`` does not affect them. Stage 1 stands in the vertical channel between lane columns 1 and 2, stage 2 between columns 3 and 4, each bit at the height of its pins.

Reset
-----

``core_rst_n`` is synchronous and active low, and resets the core domain only. It reaches every core register through a pipeline of exactly three registers (the pin register near the south edge, a distribution register, and the unit's or lane's own input register). If e is the first rising edge of ``core_clk`` that samples the pin low and r the first that samples it high again, every core register is reset at edge e + 3 and at every later edge up to r + 2, and all of them run again from edge r + 3. One cycle low (r = e + 1) is the minimum length, because the pipeline carries a one-cycle pulse to every register at once and no unit holds state across the reset.

Reset clears every valid bit, the dictionary's valid flags and forwarding register, the frequency table, the page counters, the drain, every handshake of the collector, the configuration (form masks to 0b111, sequence bases unset) and ``error_flag``. The contents of the SRAMs are not cleared and are never read before they are written.

The stream handshakes act earlier, so that no transfer takes place at an edge at which the logic behind a port is reset. ``core_rst_n`` itself clears the output skid's first count register, which drives ``m_axis_tvalid``, at edge e, and the pin and distribution registers reset the whole skid at edges e + 1 and e + 2, so ``m_axis_tvalid`` is low in every cycle after edge e and stays low through the reset. Beats that were waiting at the output are discarded, and ``m_axis_tvalid`` rises only with new data. The ingest's ready register also reads the distribution register, so ``s_axis_tready`` falls at edge e + 2 at the latest and stays low through the reset, and rows taken at edges up to e + 2 are discarded with the page in progress. ``s_axis_tready`` rises at edge r + 3, so the first row can move at edge r + 4.

Throughput
----------

A lane takes one value a cycle. The drain takes 256 cycles plus its pipeline, so it ends well before the next page does (512 cycles) while the output keeps up. Eight incompressible lanes offer up to 528 beats in 512 cycles to a one-beat-a-cycle output, so a lane then completes a page about every 540 cycles, and every 512 cycles when the output keeps up, within the specification's 640-cycle bound on page completion. No bound is given on the time from a page's last value (lane) or last row (top) to its last beat beyond the page interval, even with ``m_axis_tready`` held high, because a page that ends while the drain is busy waits for it and the eight lanes share one output beat a cycle. Four single-port page buffer macros that also take one write a cycle need at least 171 cycles to read a page back after its last value.

Floorplan
---------

Lane outline
~~~~~~~~~~~~

The lane's outline follows from its cell area and from the shape of the top. Synthesis at ``FREQ_DEPTH`` 8 gave 27,968 logic cells (run record "Lane floorplan and placement"), whose area is 4,725 um2 when every flip-flop is counted at the size of its scan twin, and the eleven memories take 4,916 um2. At the planned utilisation of 53% the lane's core needs A = (4,725 + 4,916) / 0.53 = 18,190 um2.

The top is planned at about 1.6:1. It has four lane columns with a 20 um strip at the west and east sides and a 12 um channel between columns, and two lane rows around a 34 um central channel. A lane of width w and height h gives a top of 4w + 76 by 2h + 34, so the ratio of 1.6 requires h = 1.25 w + 6.75. The lane's core is 1.08 um shorter than its die, so w (1.25 w + 5.67) = A, which gives w = 118.4 um and h = 154.7 um. The width is rounded up to a multiple of 0.432 um (eight sites and nine M5 tracks) and the height to a multiple of 0.54 um, so that a mirrored lane keeps its rails on the top's rows.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Lane outline
     - 118.800 x 154.980 um (18,411.6 um2)
   * - Lane core
     - 118.800 x 153.900 um (18,283.3 um2)
   * - Planned utilisation (cells at scan flip-flop size and memories over the core)
     - 52.7%
   * - Measured utilisation (cells, taps and memories over the core)
     - 52.9% after placement (run record "Lane floorplan and placement"), 54.5% routed (sign-off of the lane at commit 343e515)

Lane contents
~~~~~~~~~~~~~

The two slot RAMs and the four page buffers form one row across the full width, along the edge away from the pins. The five register files (the four dictionary ways and the count file) stand in two columns along the west edge below that row. Each pair of memories faces its pin edges across a channel. Such a channel must hold one vertical M3 or M5 track for every distinct net on its pins, at 24.6 tracks a micrometre after the router's adjustment of 0.25, and the 0.864 um halo on both sides. By this rule the page pairs need 10.0 um and 10.3 um, and they get 13.952 um. The middle of each page pair channel is blocked for placement, so that only a 1.08 um strip along each pin edge takes the hold buffers of the memory inputs. The slot pair's channel is 6.760 um wide and the register files' channel 14.968 um. The east column of register files stands 8.64 um below the row, which opens a passage on M2 and M4 above it. The floorplan check in CI holds every channel to the rule above.

The lane routes on M2 to M5. Its 618 signal pins are on M5 along the edge that faces the central channel, grouped from west to east as ingest, configuration, control (clock, reset and scan), flow control and output beats, and spread over at least every other free track. A pin keeps 0.15 um before and 0.1 um after each supply strap pair. The supply straps are M5 pairs (0.12 um wide, 0.072 um apart) every 4.32 um, and they are also the lane's supply pins. Their offset of 0.54 um keeps every pair at least 0.75 um from each memory's pin edge, because with a pair 0.18 um from a page buffer's pin edge the vias beside it reached the memory's obstruction.

Top outline
~~~~~~~~~~~

With the lane above, the top's die is 4w + 76 by 2h + 34, that is 551.2 x 344.0 um. The lane columns start on the M5 track grid (the first at x = 20.016 um, the next ones 130.800 um apart), and the die is rounded up to whole sites and rows.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 551.232 x 343.980 um (1.603:1, 189,612.8 um2)
   * - Lane column c (1 to 4)
     - lane c - 1 in the north row (R0, pins on its south edge) and lane c + 3 in the south row (MX, pins on its north edge), both flush with the die's edge
   * - West and east strips
     - 20.016 um
   * - Channels between lane columns
     - 12.000 um
   * - Central channel
     - 34.020 um (y = 154.980 to 189.000 um)
   * - Rows
     - 1.08 um short of the west and east edges, one row short of the north and south edges, 2 um short of every lane

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - West strip
     - Ingest skid buffer, issue stage and configuration decoder
   * - Central channel
     - The row splitter's column registers, the collector stages, and the ``core_clk`` taps with their region buffers
   * - Channel 1 (between columns 1 and 2) and channel 3 (between columns 3 and 4)
     - Pass-through stage 1 and stage 2, each register at the height of its bit's pins
   * - Channel 2 (between columns 2 and 3)
     - Both clock multiplexers, the ``core_clk`` trunk, the reset pin register, and the south pins of clocks, reset and the top's ``core_clk`` scan chains
   * - East strip
     - The output skid buffer, with the two registers of each bit in the row of the bit's pin

Cell area does not set these widths. In the top signed off at commit c1e2e30, cells and taps take 19.1% of the 41,280 um2 beside the lanes (``make cell-report`` at commit c1e2e30; 18.8% in routed top F of commit ec4b878). Over a lane the top keeps M1 to M4 clear, and M5 clear but for a 1 um strip along the lane's pin edge for the pin stubs, so only M6 (horizontal) and M7 (vertical) cross the lanes. The strips and channels carry the rest of the top's wiring. The plan does not record a sizing of the strip and channel widths beyond this. ``make channel-check`` holds the final top to the outline above, and it passed on the signed-off top (``make channel-check`` at commit c1e2e30).

Pins
~~~~

The pin spacing is set by the registers behind the pins and by the tracks around them. The integration notes (Majalengka-DCE integration notes, Pin map) give every span.

- The ingest stream enters on the west edge on M4, three tracks (0.144 um) apart and centred on the central channel, where its skid buffer stands.
- The output stream leaves on the east edge on M4, five tracks (0.240 um) apart and centred at three quarters of the die's height. At three tracks apart, global routing overflowed by 164 beside the rows that hold two bits' four skid registers (review case R21). The ECO revision moves these pins, in the same order, to the east half of the north edge.
- Bit i of ``xfer_in`` and ``xfer_out`` share one height on M6, nine tracks (0.576 um) from the next bit, so that each bit runs straight across on its own track and an M6 supply strap fits between two bits.
- Clocks, reset, scan and ``error_flag`` sit on the south edge on M5, three tracks apart, in the strips and channels, since the south lanes cover the rest of that edge.

Power grid
----------

The static IR drop is shared out as 1.0% of the supply inside each lane and 2.0% in the top. At SS the block draws about 709 mW, 1.126 A at 0.63 V, and each lane 86.2 mW of it (77.3 mW in the memories), so the top's share is 12.6 mV. The memories' power comes from their Liberty views, so every drop below is an estimate.

Inside the lane the M5 straps above carry the current. The lane's drop is 0.93% (5.85 mV, on VSS), 0.07% under its share (sign-off of the lane at commit 343e515).

.. list-table:: Top grid
   :header-rows: 1

   * - Layer
     - Shape
     - Pitch per net
     - Use
   * - M1, M2
     - 0.018 um rails
     - 0.54 um
     - Follow-pin rails of the top's rows
   * - M5
     - 0.12 um pairs, 0.072 um apart
     - 5.4 um
     - Straps in the strips and channels, joining the rails to M6
   * - M6
     - 0.288 um
     - 4.608 um
     - Straps across the die between pass-through bits (a VDD strap after every eighth bit and a VSS strap four bits later), which feed the lanes' M5 straps
   * - M7
     - 0.544 um
     - 5.12 um
     - Straps across the die, VDD and VSS alternating every 2.56 um, which are the block's supply pins

An M6 strap centred between two bits keeps 128 nm to each bit track. The next width in the kit's table would leave 64 nm where 72 nm is needed, so 0.288 um is the widest M6 strap. M7 uses the widest width in the kit's table, so its pitch is the one free choice. It was set by a pitch study on the routed top of commit a5264bd, which dropped 3.14% (VDD) and 2.86% (VSS) in sign-off with M7 straps every 20 um. Rebuilt on that top's placement, the grid dropped 2.26% at a pitch of 10.24 um and 1.77% (VDD) and 1.73% (VSS) at 5.12 um. At 2.56 um it dropped 1.57%, but its straps and vias took 24% of M6 and M7 and the global route of the first rebuilt top did not converge. The grid therefore uses 5.12 um, which the study put about 0.23% under the share. The Top power grid document gives the derivation. The current top did not repeat the study. On the signed-off top, which draws 716.2 mW at SS, the grid drops 1.57% (9.89 mV) on VDD and 1.70% (10.72 mV) on VSS, 0.30% under the share (sign-off of the top at commit c1e2e30; the same drops on routed top F of commit ec4b878). M3 to M7 stay clear within 1.5 um of the west and east edges, so that no strap or via stack comes near the edge pins.

Clock distribution
------------------

``core_clk`` reaches the lanes and the top's registers through one planned tree. A buffer beside the clock multiplexer at the south edge drives a trunk up the channel between lane columns 2 and 3 and along the central channel to the centre of the four lane columns. There the tree splits into a west and an east half, each half splits again at the centre of its two columns, and each column ends in a tap on the middle line of the central channel at the x of the lanes' clock pins. The tap drives the clock pins of the column's north and south lane directly. Repeaters stand about 100 um apart, where a BUFx16f stage with its wire is fastest.

Every top register belongs to the region of the nearest tap: the stretch of central channel of a lane column, the west strip or the east strip. The west strip is fed from the west pair node, and the east strip, which holds the output skid, from the trunk one stage before the centre. A region buffer beside each column tap feeds the region's branches, each through a repeated wire of its own: a group of free registers behind a root buffer at its centre, or one clock gate. Registers more than 40 um north or south of the channel's middle line form groups of their own. Clock gates drive at most 130 registers within 60 um, and a gate with more is copied, each copy placed at the centre of its group. Below each branch the tree builder's leaves keep every register within 25 um of its leaf buffer. A leaf buffer that stands farther away is moved to the middle of its registers, and a leaf whose registers spread wider than that is split in two (review case R46), since a 44 um leaf wire broke the 60 ps clock slew limit at TT.

The lane's registers lie, on average, 191 ps after its clock pin at SS (128 ps at FF), by the hand-off views of the lane signed off at commit 343e515. Each top branch is brought to the lane pins' arrival plus that latency by BUFx16f delay stages in front of its entry, so that the top's registers meet the lanes' registers. The balance is set at SS. Since launch and capture of a path between two branches part only at the region buffer or a tree node, the 5% derates act on about 190 ps to 300 ps of unshared tree.

``xfer_clk`` has a trunk of its own to the middle of each pass-through stage column, where a binary tree of equal arms splits the column in halves four times. The stage column spans the 304.1 um of the pass-through pins, so the sixteen leaves stand 19.0 um apart and each clocks the registers within 9.5 um of it. The stage's registers therefore lie within a few picoseconds of each other. Its trunk carries delay stages that bring it to ``core_clk``'s mean latency, because in scan shift ``scan_clk`` drives both trees and the pass-through chains' ports count from the mean arrival of every register.

Tree sizes and margins
~~~~~~~~~~~~~~~~~~~~~~

The flat ``core_clk`` insertion over every register of top and lanes must stay within 595 ps, and its skew within 100 ps, at every corner. The lane's own tree was planned at 250 ps of insertion and 40 ps of skew. The lane has 190.5 ps and 35.7 ps at SS over its registers (sign-off of the lane at commit 343e515).

The lengths of the top's tree follow from the floorplan. A lane's clock pin lies in its control pin group, about 20 um east of the lane's west edge. The column taps are therefore 130.8 um apart, and the centre node, at the mean x of the four taps, lies about 40 um west of channel 2, where the multiplexer stands at the south edge. The trunk runs about 171 um up the channel and 40 um along the central channel, with three repeaters. Each half runs 130.8 um with two and each column feed 65.4 um with one. A BUFx16f stage with 100 um of M5 takes about 45 ps at SS, so the lane pins are reached after the multiplexer, the source buffer and six repeater stages, at 340.6 ps to 342.2 ps at SS in the first build of the planned tree (build 4 of the run record "Top rebuild: planned clock tree, grid and repairs (through the tree's repair)", placement parasitics). Routed and extracted, top F reaches them at 315.3 ps to 321.6 ps at SS (run record "Top F: double spacing on the core_clk trunk, and the output hop clocked one stage late"). The lanes' registers follow about 191 ps later, and the top's registers are balanced to them.

.. list-table:: Flat core_clk insertion and skew at SS
   :header-rows: 1

   * - Top and stage
     - Insertion
     - Skew
     - Margin to 595 ps and 100 ps
     - Source
   * - Planned tree, first build, after the tree (placement parasitics)
     - 570.7 ps
     - 60.7 ps
     - 24.3 ps, 39.3 ps
     - Run record "Top rebuild: planned clock tree, grid and repairs (through the tree's repair)", build 4
   * - Top F, after the tree's repair (placement parasitics)
     - 578.2 ps
     - 64.4 ps
     - 16.8 ps, 35.6 ps
     - Run record "Top F: double spacing on the core_clk trunk, and the output hop clocked one stage late"
   * - Top F, after the global-route stage's repair
     - 565.3 ps
     - 65.2 ps
     - 29.7 ps, 34.8 ps
     - The same run record
   * - Routed top F with the repair stage of commit ec4b878, extracted
     - 553.5 ps
     - 76.4 ps
     - 41.5 ps, 23.6 ps
     - ``make flat-timing`` at commit ec4b878
   * - Top rebuilt on the current RTL and signed off at commit c1e2e30, extracted
     - 549.2 ps
     - 69.5 ps
     - 45.8 ps, 30.5 ps
     - ``make flat-timing`` at commit c1e2e30

At FF the signed-off top reaches 372.7 ps and 72.4 ps, 222.3 ps and 27.6 ps inside the limits. Timed as one design with the lanes, it meets setup by 8.5 ps at SS and hold by 1.9 ps at FF (``make flat-timing`` at commit c1e2e30). The lanes' part of these figures comes from the lane's views, whose memories have a typical view only, so the flat figures are estimates.

Port budgets
------------

Every functional port of the top gets a fixed part of its clock's period outside the block, counted from the mean arrival of that clock at the block's registers, with a minimum of 0. The rest of the period, less the setup uncertainty, is the block's own.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside the block
     - Share of the period
   * - ``s_axis_*``, ``m_axis_*``
     - ``core_clk``
     - 364 ps (455 ps in the ECO revision)
     - 40% (50%)
   * - ``core_rst_n``, ``error_flag``
     - ``core_clk``
     - 410 ps
     - 45%
   * - ``xfer_in``, ``xfer_out``
     - ``xfer_clk``
     - 450 ps
     - 45%
   * - ``scan_en``, ``scan_in`` and ``scan_out`` of chains 0 to 37
     - ``core_clk``
     - 363.6 ps
     - 40%
   * - ``scan_in`` and ``scan_out`` of chains 38 and 39
     - ``xfer_clk``
     - 400 ps
     - 40%
   * - Every port in scan shift
     - ``scan_clk``
     - 4.0 ns
     - 40%

Inputs are driven by a BUFx2_ASAP7_75t_R and outputs load 5 fF. The setup uncertainty is 27.3 ps on ``core_clk`` and 30 ps on ``xfer_clk``, 3% of each period, and 300 ps on ``scan_clk``, and the hold uncertainty is 8 ps on every clock. Cells and nets are derated by 5% either way, and inside the lane the memories by 10%, since their views are typical only. A stream port's path therefore has 518 ps inside the block at 364 ps outside and 427 ps at 455 ps. The flow's constraints apply the ECO revision's 455 ps to ``s_axis_*`` and ``m_axis_*`` in both revisions, so that the ECO revision needs only resizing and buffering, while sign-off of the base revision reads 364 ps. The flow's constraints also hold every net that a repair builds to 16 loads, since the detailed route lengthens the path from a driver to its farthest load over the global route's estimate the more loads a net has (review case R49).

Every lane port gets 40% of ``core_clk``'s period outside the lane (363.6 ps), and 4.0 ns in scan shift. Each lane port faces a register of the top in the central channel at most about 40 um away, so the lane's outputs are loaded with 8 fF (about 7 fF for 40 um of channel wire and one register).

Size
----

The plan sized the block at about 26,000 logic cells a lane, 16,000 in the top and 224,000 in all. The cell report (``make cell-report``) counts placed logic cells without buffers, ties and taps. On the final databases of commit c1e2e30 (the lane, whose netlist every rebuild since commit 343e515 has repeated, and the top rebuilt on the current RTL), with ``FREQ_DEPTH`` at 8, its lowest accepted value, it gives the following (``make cell-report`` at commit c1e2e30). These measured counts are the corrected planned sizes.

.. list-table::
   :header-rows: 1

   * - Level
     - Planned
     - Measured
     - Over the plan
   * - Lane
     - 26,000
     - 27,849
     - 1,849 (7.1%)
   * - Top
     - 16,000
     - 24,647
     - 8,647 (54.0%)
   * - Block, eight lanes and the top
     - 224,000
     - 247,439
     - 23,439 (10.5%)

Nothing was added to reach a size, and no function was cut to meet one. Both levels stay within the sign-off ceilings of 52,000 and 32,000 cells (review case R7). Sign-off counts 27,849 cells in the lane and 24,603 in the top, buffers and ties aside, and 31,413 and 25,944 after synthesis (sign-off of the lane at commit 343e515, sign-off of the top at commit c1e2e30).

The lane's excess comes from the function as specified at the smallest table. The first synthesis at depth 8 gave 27,186 cells without buffers and ties, 4.6% over the plan, and each further step of 8 table entries costs about 5,200 cells (run record "Lane first synthesis and frequency table depth"). That synthesis had 6,227 flip-flops against the plan's 4,700, mainly because of the drain's four-beat output queue, its open beat and the table snapshot. The placed lane of the RTL freeze had 782 cells more (27,968), 258 of them flip-flops (run record "Lane floorplan and placement"). The lane on the current RTL, with the corrected assertions, has 27,849, which is 663 more than that first synthesis, and 6,485 registers, as many as the lane of the freeze (sign-off of the lane at commit 343e515). The first synthesis ran while the drain's retiming was in progress, and the RTL freeze completed it, but the split of these cells by unit was not measured.

The top's excess is in registers that the data flow needs, each 516 or 512 bits wide, and in the logic that goes with every bit of them. The RTL holds the following registers:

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
   * - Output hop
     - 1,034
     - a two-entry buffer of 516 bits between the last collector stage and the output skid, so that the lanes' ``out_valid`` meets a register in the channel (review case R44)
   * - Pass-through stages
     - 1,058
     - the two register stages that the requirements give the 529-bit bus
   * - Issue and configuration
     - 675
     - the row buffer behind the page-boundary hold, masks and sequence bases

With the reset pipeline and the first collector column, the RTL held 8,625 register bits before the output hop, and the top placed at that time had 8,619 flip-flops (run record "Top placement on the placed lane's views"). The output hop added 1,034. Routed top F has 9,663 registers (sign-off of the top at commit ec4b878). Its other logic cells were never counted by unit. Most of the top's combinational logic in the RTL is per bit of these registers: the skid buffers' load selects, the collector's beat selects on 516 bits at every column, and the configuration checks on the 512-bit beat. The plan does not record which units its 16,000 cells counted, so the excess cannot be assigned to one of them. The counts above are those of the top on the current RTL, in which every two-entry buffer, the output skid among them, writes and reads its entries in turn (review cases R45 and R48).
