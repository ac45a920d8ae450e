Lane first synthesis and frequency table depth
==============================================

The lane was synthesized with the project's ORFS settings (slow corner, LVT first, then RVT and SLVT, no adder map, DFFHQx4 kept out so every flop has a scan twin) at the three ends of the accepted ``FREQ_DEPTH`` range. The RTL was commit 7fadbae with a retiming of the drain's code stage in progress in the working tree, and the depth was given as a top parameter (``VERILOG_TOP_PARAMS``). The counts are therefore within a few hundred cells of the committed drain, and the decision below does not rest on that difference. Each count is the yosys statistic of ``1_2_yosys.v``.

.. list-table::
   :header-rows: 1

   * - FREQ_DEPTH
     - Cells
     - Buffers and ties
     - Cells without buffers and ties
     - Flip-flops
     - Standard-cell area (um2)
     - Area with macros (um2)
   * - 8
     - 30,681
     - 3,495
     - 27,186
     - 6,227
     - 4,014
     - 8,930
   * - 16
     - 36,140
     - 3,997
     - 32,143
     - 7,485
     - 4,761
     - 9,677
   * - 24
     - 41,867
     - 4,501
     - 37,366
     - 8,743
     - 5,532
     - 10,449

Depth 8 comes nearest the specification's estimate of 26,000 cells a lane, 4.6% over it without buffers and ties, so ``FREQ_DEPTH`` is set to 8. Each step of 8 entries costs about 5,200 cells, 1,260 flip-flops and 750 um2: the table (value, slot and count an entry), its snapshot in the drain and the code lookup. The flip-flop count is above the plan's 4,700, mainly because of the drain's four-beat output queue, its open beat and the table snapshot.

At 53% utilization the lane's area is 8,930 / 0.53 = 16,850 um2 (the plan's first estimate was 16,400 um2). Width and height follow in the floorplan record.

The test vectors were regenerated at depth 8 (``python3 model/gen_cases.py --depth 8 --out tests/cases``), and both benches pass on them (``signoff run ... --only design,bench``: lane workload page interval 516 cycles, top 517 cycles, no ingest stall).
