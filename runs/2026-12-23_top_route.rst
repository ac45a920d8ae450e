Top scan chains, clock trees and global routing
===============================================

The placed top (``build/top/4_place.odb`` of the top placement record) was carried through scan insertion, the clock trees and setup repair into global routing, on 4 threads pinned to cores 0 to 3. The stages are ``flow/top/scan.tcl``, ``cts.tcl``, ``cts_repair.tcl`` and ``global_route.tcl`` (with ``open.tcl`` and ``clock_report.tcl``), run as ``openroad -no_init -no_splash -exit -threads 4 flow/top/STAGE.tcl`` with the environment of ``top.mk``. The make targets ``top-scan``, ``top-cts`` and ``top-grt`` run the same commands. Global routing ended without overflow. Timing and the clock targets are not met, so detailed routing, fill, the final database, DEF, GDS and the routed picture were not run.

Lane views
----------

The lane views of the placed lane give its ``core_clk`` pin the ideal clock net inside the lane, 2,146 fF at SS (2,439 fF at FF). With that load the lane pins were clocked 3.4 ns after the port. The clock and routing stages therefore read a run-time copy (``build/top/lane_views``) in which that pin has 2.256 fF, the input of the BUFx16f that the lane puts at its clock pin. Every other arc and value is the lane's. Both figures hold only until the lane views are written from the lane with its own tree.

Scan chains
-----------

The top's flow had not swapped its flops, so the scan stage rebuilds each of the 8,619 DFFHQNx1 as SDFHx1 of the same Vt, in place, with SE on the buffered ``scan_en``. The 7,561 ``core_clk`` flops are cut into six vertical stripes of equal count, west to east, each ordered as a U in bands of four rows. Each pass-through stage forms one chain, ordered up its column through every other bit and back down through the rest. Chains 0 to 31 go straight to the lane pins, as before.

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops
     - Clock
     - ``scan_out``
   * - 32 to 36
     - 1,260 each
     - ``core_clk``
     - upright
   * - 37
     - 1,261
     - ``core_clk``
     - inverted
   * - 38 (stage 1), 39 (stage 2)
     - 529 each
     - ``xfer_clk``
     - inverted

The stage stops on an open SI or SE, or on a chain that holds registers of both trees. Chain 35 ends on ``u_reset.pin_q``, the reset pipeline's pin register. The specification makes ``core_rst_n`` synchronous and has no crossing, so this register is no synchroniser and no chain ends on one. ``repair_design`` then buffered ``scan_en`` and the chain wires (188 buffers). The chains were not simulated.

Clock trees
-----------

The trees are built from the clock multiplexers with ``set_wire_rc -clock -layer M5``, BUFx12 and BUFx16f (LVT). The lane clock pins are taken off before and get a trunk of their own: a BUFx16f at the multiplexer, two risers to the central channel, and three BUFx12 a lane column. Delay buffers then go in front of the early side until the lanes' registers (pin plus 250 ps) lie within 10 ps of the top's register mean at SS. Figures are from ``clock_report.tcl``, counted from the clock port.

.. list-table::
   :header-rows: 1

   * - Figure (SS / FF)
     - After the trees
     - Global route, repaired
     - Target
   * - ``core_clk`` top registers, mean
     - 698.7 / 419.9 ps
     - 775.4 / 473.3 ps
     -
   * - ``core_clk`` skew among top registers
     - 94.6 / 64.0 ps
     - 135.0 / 117.6 ps
     - 40 ps
   * - Lane registers from the top's mean
     - +6.3 / +91.0 ps
     - -56.6 / +37.9 ps
     - 20 ps
   * - Flat ``core_clk`` insertion
     - 745.9 / 529.4 ps
     - 848.4 / 549.3 ps
     - 595 ps
   * - Flat ``core_clk`` skew
     - 94.6 / 137.9 ps
     - 164.6 / 137.4 ps
     - 100 ps
   * - ``xfer_clk`` insertion / skew
     - 485.3 / 27.6 ps (SS)
     - 566.9 / 96.6 ps (SS)
     -

The targets are missed. About 240 ps at SS lies ahead of the tree's root: the tree builder moved the ``core_clk`` multiplexer (AO22x2) from the south edge to the central channel, 174 um from its port, and its clock net repair put two BUFx6f on that wire (86 ps), while the multiplexer itself drives the root at 110 to 130 ps. The builder puts the 12 clock gates on a tree of their own and balances it against the free registers with 32 delay buffers (about 22 ps each at SS): eight lie on the way to one gate and eleven on the free branch. The first tree, with BUFx4 and BUFx8 as well, had a register mean of 738 ps and 124 ps of skew. The lanes' fixed 250 ps does not scale with the corner, while the top's tree is 40% faster at FF, so no single balance holds at both corners.

Timing
------

.. list-table::
   :header-rows: 1

   * - Stage (placement or global-route parasitics)
     - Setup WNS / TNS, SS
     - Setup WNS, FF
     - Hold WNS, SS / FF
   * - Scan inserted, ideal clocks
     - -59.4 / -65.4 ps
     - +162.0 ps
     - +19.2 / +2.7 ps
   * - Trees built, SDC read again
     - -176.0 / -4,494.8 ps
     - +127.4 ps
     - -77.3 / -91.3 ps
   * - Setup repaired
     - -39.3 / -69.3 ps
     - +166.9 ps
     - -76.5 / -94.6 ps
   * - Global route
     - -45.9 / -1,024.9 ps
     - +187.2 ps
     - -81.8 / -97.4 ps
   * - Global route, repaired
     - -33.7 / -55.6 ps
     - +184.3 ps
     - -136.0 / -119.6 ps

The worst setup path runs from ``m_axis_tready`` to the enable of the output skid's clock gate, whose clock pin is reached 250 ps before the register mean. Hold was repaired once, at both corners with a 30 ps margin: 12,808 endpoints missed, mostly lane inputs at FF, and the repair stopped at the buffer limit after 8,588 buffers (RSZ-0060). Hold repair was then left out of the stages, since those misses follow from the fixed lane latency at FF. The worst FF hold path after global routing is a scan input in the central channel.

Global routing
--------------

Signals use M2 to M7 and the clocks M5 to M7, with a layer adjustment of 0.15. The router needed 10 extra iterations and ended with no overflow on any layer: 1,034,453 um of wire and 323,087 vias over 35,106 nets. Usage was 26.4% on M2, 17.4% on M3, 28.3% on M4, 12.3% on M5, 31.9% on M6 and 0.1% on M7. The stage took 646 s, most of it in the router's extra iterations. The router reports every top port as partly outside the die (GRT-0036), since the floorplan centres each pin on the die edge.

Not run
-------

Detailed routing, fill, the final ODB, DEF and GDS, the routed picture and sign-off were not run, because timing is not met. The lane GDS (``build/lane/6_final.gds``) does not exist yet. The next steps are a shorter trunk ahead of the ``core_clk`` tree (multiplexer fixed at its port, a strong buffer after it), clock gates balanced with fewer delay stages, lane views written from the lane with its own tree, and then hold repair at both corners.
