Top clock tree rework
=====================

The top's ``core_clk`` tree of the first global route (``2026-12-23_top_route.rst``) reached 848 ps of flat insertion with 165 ps of skew at SS, against the targets of 595 ps and 100 ps over every register of top and lanes. The clock stage ``flow/top/cts.tcl`` was reworked in three steps, each run on the placed top of the same session (``build/top/5_scan.odb``) with ``openroad -no_init -no_splash -exit -threads 4 flow/top/cts.tcl`` and the placed lane's views. Those views carry a fixed lane tree of 250 ps at every corner, so the lane figures below are estimates, and the FF figures in particular (the lane tree is about 40% faster there).

Diagnosis
---------

Reading the clock paths of the first rework showed where the time went:

.. code-block:: text

     31.6  942.5 ^ u_core_clock_mux.u_mux/Y (AO22x2_ASAP7_75t_R)
     27.4  970.0 ^ clkbuf_core_source12248/Y (BUFx16f_ASAP7_75t_L)
    140.8 1110.7 ^ clkbuf_0_core_tree_clk/Y (BUFx16f_ASAP7_75t_L)
     22.9 1133.6 ^ delaybuf_11_core_clk/Y (BUFx16f_ASAP7_75t_L)
     ...            (eight delay buffers of the tree builder)
     17.8 1258.2 ^ delaybuf_18_core_clk/Y (BUFx16f_ASAP7_75t_L)
     20.5 1278.7 ^ clkbuf_1_1_0_core_tree_clk/Y (BUFx16f_ASAP7_75t_L)
     39.5 1318.2 ^ clkbuf_leaf_1_core_tree_clk/Y (BUFx16f_ASAP7_75t_L)
      3.0 1348.8 ^ u_collect4.u_hop.u_main_gate.u_icg/CLK (ICGx2_ASAP7_75t_R)

Nearly every top register sits behind one of 12 clock gates of about 515 registers each. The tree builder delayed every branch to the latest one, the output skid's gates in the east strip, whose registers came 160 to 180 ps after the gate's clock pin through three buffer levels. The same depth put the skid gate's clock pin far ahead of its registers, and its enable, which comes from ``m_axis_tready``, missed setup there by 21 to 34 ps.

Changes
-------

- Each clock multiplexer is placed at its clock port and fixed there, with a BUFx16f source buffer beside it, added after the tree builder (which skips a net that already carries one of its buffers, CTS-0105).
- The wire from the source buffer to each tree root gets BUFx16f repeaters about 60 um apart, and the lane trunk's repeaters follow the same spacing.
- Each clock gate with more than 130 registers is split into copies, one for each group of registers along the longer side of their box, placed at the group's middle. A copy has the same clock, enable and test enable, so every gated clock is unchanged in function, and each copy's tree is one level shallower.
- The tree builder's delay buffers are removed. Gates whose registers lie more than 40 ps after the median gate's are fed from the root buffer through their own repeaters.
- Every branch (each gate and copy, the free register tree, each lane column) is balanced at SS by BUFx16f delay stages at its entry, one for each 25 ps that it lies behind the latest branch. A lane column counts at its lanes' clock pins plus the lane's mean register arrival from its views.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run (SS)
     - Top registers, mean
     - Top skew
     - Flat insertion
     - Flat skew
   * - First global route (stock tree, lane at 250 ps), previous record
     - 775.4 ps
     - 135.0 ps
     - 848.4 ps
     - 164.6 ps
   * - Multiplexer at the port, source buffer, root repeaters
     - 635.0 ps
     - 81.6 ps
     - 683.9 ps
     - 191.2 ps
   * - Own branch balancing, late gates fed from the root, lane columns balanced
     - 590.5 ps
     - 83.9 ps
     - 648.8 ps
     - 83.9 ps
   * - As above, with clock gate copies
     - 582.7 ps
     - 53.3 ps
     - 614.2 ps
     - 53.3 ps

The figures are after the tree with placement parasitics (``report_clock_tree "after the trees"``). With the copies the latest branch is the west lane column (lane pins at 347.7 ps plus the modelled 250 ps), and the top's latest register is at 614.2 ps. The flat insertion target is still missed by about 19 ps on this model. The run with the routed lane's views and its extracted figures are in the top routing record.
