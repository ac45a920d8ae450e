Lane detailed routing, slew repair and first full sign-off
==========================================================

The lane was rebuilt from synthesis with ``make lane-route lane-gds lane-final-views`` on 6 threads (cores 0 to 5), on the floorplan for routing of the lane routing record. Scan stitching, the tree, repair and global routing gave the same figures as in that record, since every stage repeats exactly at a fixed thread count: after repair at global route, setup WNS +0.5 ps at SS, hold WNS +27.8 ps at SS and +10.0 ps at FF, no overflow.

First detailed route
--------------------

The first detailed route converged to 9 markers after 15 iterations and stayed there:

.. code-block:: text

   violation type: Metal Spacing
       srcs: net:VSS net:out_data[347]
       bbox = (88.4400, 0.2750) - (88.5000, 0.3120) on Layer M5
   violation type: Short
       srcs: inst:u_page_even0.u_macro net:net2987
       bbox = (40.4530, 133.7280) - (40.4560, 133.7520) on Layer M4

Eight of them lay between a south-edge signal pin and the VSS strap of the next M5 strap pair, at the die edge. Every one of those pins stood on the track 0.12 um before a pair, the closest that the floorplan allowed. The floorplan now keeps pins 0.15 um before a strap pair (and 0.1 um after it), and the run was repeated from the floorplan. The short at the page buffer's edge did not recur.

Second detailed route
---------------------

The second run routed clean: 10,233 markers after the first iteration, 1,573, 1,004 and 48 after the next three, and none after the last, in 1,935 s on 6 threads (peak 14 GB). Antenna checks found nothing (the kit has no antenna rules). The final stage writes the database, DEF and netlist before extraction, then extracts with the platform's rules.

.. list-table::
   :header-rows: 1

   * - Figure (extracted, propagated clock)
     - SS
     - FF
   * - Setup WNS
     - +9.1 ps
     - +179.5 ps
   * - Hold WNS
     - +23.7 ps
     - +5.9 ps
   * - Tree insertion (latest sink, memories included)
     - 233.9 ps
     -
   * - Skew over every sink
     - 56.5 ps
     -
   * - Register mean
     - 194.2 ps
     -

The memories' clock pins are the latest sinks, up to 30.7 ps after the register mean. The hand-off views give the registers' arrival from the clock pin as 171.9 to 228.4 ps (mean 188.8 ps) at SS and 116.3 to 158.7 ps (mean 126.2 ps) at FF.

First sign-off run
------------------

``signoff run signoff/dce_lane.toml -j 6`` ran every check on this layout in 559 s and ended SIGNOFF FAIL, with 26 checks passing and three failing:

.. code-block:: text

   FAIL  structure    5 of 6 items passed
           fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 13 pins over; worst place2544/A 0.3608 ns (at most 0.32), place3118/A 0.3576 ns (at most 0.32)
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for dce_lane: run once with --record, and commit it

Timing (setup +9.1 ps, hold +6.8 ps), clocks, LVS, equivalence, IR drop, routing, DRC, the bench on RTL and on the final netlist, coverage and mutants all passed. The figures: 31,481 synthesized cells, die 18,412 um2, cell area 4,959 um2, 241,430 um of wire, 86.2 mW at SS (an estimate, since the memories' power is Liberty's and ``power.macro_mw``).

The lane's ``test_mode`` input is read by nothing: the top's clock multiplexers select the scan clock ahead of the lane. It is now listed under ``[[allow]]`` with that reason. The slew misses come from the routed wires, which global-route parasitics underrate. ``flow/lane/eco.tcl`` repairs them on the routed database: it times the routed lane from a SPEF written in a session of its own (extraction drops the router's patches from the database in memory), runs ``repair_design`` with a 15% slew margin, legalises, unroutes each net of a new, moved or resized cell, routes incrementally and refills with fillers only.

A first version extracted in the same session, which dropped the router's patches: the incremental route then started from 448,495 markers and was stopped.
