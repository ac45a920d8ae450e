Runs
====

Every run that decided something has a record in this folder. The table lists them in order.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - 2026-12-23 first synthesis at depth 8, 16, 24
     - lane
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 8,930 (depth 8, with macros)
     - ``2026-12-23_lane_first_synthesis.rst``
   * - 2026-12-23 lane floorplan and placement
     - lane
     - detailed placement
     - +54.2
     - 0
     - -6.7 (ideal clocks)
     - 
     - 
     - 18,283 (core)
     - ``2026-12-23_lane_placement.rst``
   * - 2026-12-23 top placement on the placed lane's views
     - top
     - detailed placement
     - +54.1
     - 0
     - -2.9 (ideal clocks)
     - 
     - 
     - 189,613 (die)
     - ``dce_top_place.rst``
   * - 2026-12-23 lane scan chains, clock tree and global routing
     - lane
     - global route (stopped at 6,625 overflows)
     - +12.4 (after the tree, placement parasitics)
     - 0
     - +7.7
     - 6,625
     - 
     - 18,283 (core)
     - ``2026-12-23_lane_route.rst``
