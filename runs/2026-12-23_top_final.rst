Top on the routed lane's views: tree, repair, global route and first detailed route
====================================================================================

The top was rebuilt from synthesis with ``make top-route`` on 8 threads (cores 6 to 13), on the routed lane's hand-off views (``build/lane/final_views``, written before the lane's slew repair; the views after it differ in the fourth significant digit of a few arcs). The floorplan now puts every pin inside the die, touching its edge and 0.12 um long. Pins 0.2 um long cut the M5 straps in the south channels short of the bottom row's VSS rail, and the grid check stopped (PSM-0069 on six end caps).

Clock trees
-----------

The clock stage is the one of the clock rework record. With the lane's own arrivals (171.9 to 228.4 ps at SS from its clock pin, against the 250 ps budget that the placed lane's views carried) the figures are:

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - Top registers, mean and spread, after the tree
     - 546.7 ps, 527.2 to 595.2 ps
     - 351.3 ps, 331.9 to 396.5 ps
   * - Lane clock pins
     - 347.4 to 362.9 ps
     - 227.5 to 233.0 ps
   * - Flat insertion and skew after the tree (placement parasitics)
     - 595.2 ps, 75.8 ps
     - 396.5 ps, 64.6 ps
   * - Flat insertion and skew after repair (placement parasitics)
     - 591.1 ps, 74.5 ps
     -
   * - Flat insertion and skew at global route, repaired
     - 632.2 ps, 102.3 ps
     -

The 33 clock gate copies and the branch balancing bring the flat figures within the targets of 595 ps and 100 ps with placement parasitics. Global-route parasitics add about 40 ps to the deepest branches, so the targets are missed by 37 ps and 2 ps there. Extracted figures wait for the routed top.

Repair
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS, SS
     - Hold WNS / TNS, FF
   * - After the tree, before repair
     - -261.0 / -4,791.5 ps
     - -64.2 / -94,689.9 ps
   * - After repair (placement parasitics)
     - -44.5 / -200.5 ps
     - +3.2 ps
   * - Global route, before repair
     - -109.0 / -6,516.8 ps
     - -19.9 / -3,504.2 ps
   * - Global route, repaired
     - -25.9 / -79.3 ps
     - -25.7 / -2,704.0 ps

Hold repair after the tree inserted 9,413 buffers, and 2,110 more at global route. About 2,000 of the endpoints are the ingest registers behind ``s_axis_tdata``: the input delay counts from the register nearest the mean arrival, whose early arrival (5% derate) lies about 90 ps before the late arrival at an ingest register, and the rest are paths between clock branches, most of them scan inputs. The worst setup path runs from ``m_axis_tready`` through an OR3 and an inverter to the enables of the output skid's eight clock gate copies. The gate's setup time at SS is 92 ps and its clock pin is reached about 190 ps before its registers, so the 364 ps input budget leaves too little.

Global routing ended with no overflow after 2,519 s, most of it in hold repair.

Detailed routing
----------------

The first iteration of the detailed route took 40 min on 8 threads (peak 18 GB) and left 23,852 markers, the second 5,684 after 50 min and the third 4,403 after 15 min. At that rate the route would not have converged within the session, and it was stopped during the fourth iteration at the end of the revision, so the top has no final database, GDS, extracted timing, flat timing or full sign-off run yet. The next steps are to shorten the enable path of the output skid's clock gates (stronger enable logic, fewer copies on that net), to reduce the hold buffers by balancing the branches at FF as well, and to let the router run to convergence.
