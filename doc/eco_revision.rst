Majalengka-DCE ECO revision
===========================

The ECO revision of ``dce_top`` serves a chip floorplan that places the page writer north of the block. It moves the output stream's ports from the east edge to the east half of the north edge and gives both streams 455 ps outside. Everything else is the base top: the revision is a scripted ECO on the base's routed database, and the lane's GDS, LEF, Liberty and netlist are the base's, byte for byte.

Building it
-----------

``make top-eco-rev`` builds the revision's database, GDS and equivalence proof in ``build/top_eco_rev``. It reads the routed base from ``TOP_ECO_BASE`` (default ``build/top``, the folder of ``8_final.odb`` and ``8_final.spef``), so you build the base first with ``make top-route``. ``make signoff-top-eco`` runs ``signoff run signoff/dce_top_eco.toml``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Result
   * - Base copy
     - (make)
     - ``0_base.odb``, ``0_base.spef``
   * - Pins and port drivers
     - ``flow/top_eco/move.tcl``
     - ``1_move.odb``, ``reports/north_pins.txt``, ``reports/1_move_changes.txt``
   * - Route of the changed nets
     - ``flow/top_eco/route.tcl``
     - ``2_route.odb``, ``reports/2_route_markers.txt``
   * - Final database, netlist, extraction
     - ``flow/top_eco/final.tcl``
     - ``8_final.odb``, ``8_final.def``, ``8_final.v``, ``8_final.spef``, ``reports/8_final_ports.txt``
   * - GDS
     - (make, KLayout)
     - ``8_final.gds``
   * - Equivalence with the base netlist
     - ``scripts/eco_equiv.py``
     - ``reports/equiv.txt``

Like the base, each stage reruns only when the content of its inputs changes. The variables ``TOP_ECO_BUILD``, ``TOP_ECO_LANE_VIEWS``, ``TOP_ECO_LANE_GDS`` and ``TOP_ECO_THREADS`` point the build at other folders, for example an older routed top while the base is rebuilt.

Constraint changes are patches under ``eco/``, which make applies to copies in ``build/top_eco_rev/sdc``. The only one is ``eco/dce_top_func.sdc.patch``: 455 ps outside on ``s_axis_*`` and ``m_axis_*``, with the reset, error flag and pass-through budgets unchanged. The shift-mode constraints are the base's.

Pins
----

.. list-table::
   :header-rows: 1

   * - Ports
     - Base
     - Revision
   * - ``m_axis_tdata[511:0]``, ``m_axis_tvalid``, ``m_axis_tready``, ``m_axis_tlast``, ``m_axis_tid[2:0]``
     - east edge, north half, M4, south to north
     - north edge, east half, M7, west to east
   * - Every other port
     - as placed
     - unchanged

The pin order is counted along each edge from its lower coordinate: the base's order from south to north on the east edge becomes the revision's order from west to east on the north edge. So ``m_axis_tdata[0]`` is the westernmost pin and ``m_axis_tid[2]`` the easternmost, and the wires from the output skid's rows in the east strip nest without crossing. The script takes the order from the base database, not from a list.

The pins lie on M7, since over the lanes the top may use only M6 and M7 and a north pin needs the vertical layer. They take every other free M7 track, packed against the east end of the stretch from the die's middle to 1.5 um short of its east edge, where a free track keeps 0.1 um from every M7 supply strap; the track left free between two pins keeps their wires apart. On base F the group runs from 451.1 um to the east end, about 100 um. The first version of the stage spread the group over the whole stretch at every fifth free track, which put ``m_axis_tdata[0]`` 259 um west and 151 um north of its driver at the output skid's south end, and 159 ports missed setup at SS by up to 75.5 ps with the ECO budgets (placement parasitics, base F). ``reports/north_pins.txt`` lists each port with its old and new place.

Each moved port's net runs west on M6 along its driver's row and north on M7 to its pin. The move stage writes these routing guides itself, since the incremental global route of the 518 long nets had not finished after 13 minutes. The route stage then routes every signal net of the top from its guides, since a route that kept the base's wires stopped on a pin without access point far from every change.

Limits on change
----------------

The revision moves pins, resizes cells on the output stream's paths and on nets whose slew is thin, and swaps cells between RVT and LVT in place, and nothing else: it adds no cell, so no register either. The clock trees and every cell and net not named below are ``dont_touch`` during its repair, so the clock trees keep their cells and connections. The move stage sizes the ports' drivers up until their slew keeps a 30% margin below the 320 ps limit, and sizes one step up every buffer or inverter that drives a net with a pin at 85% of the limit or more in the base's extraction, since the revision's route lays every wire anew. It then sizes the drivers for setup with a 10 ps margin. Every RVT cell other than a register, clock gate or tie cell on a path to an output stream port within 25 ps of failing goes to LVT in place; the kit's LVT and RVT cells share outline and pins, so such a cell keeps its place and wires, and counts as resized but not as moved. The cells on the output stream's paths within 40 ps, the output skid's read-pointer fanout and multiplexers among them, are then sized for setup with a 40 ps margin, on a wire estimate with 1.5 times M6's resistance, which the extraction of a routed revision measured. After the route, the final stage swaps to LVT in place every RVT cell on a path within 10 ps of failing setup at SS and the driver of every net with a pin within 10% of the slew limit.

A cell counts as moved when it keeps its name and changes its place. The 5% limit is taken of the base's top cells: the placed cells of the base database without the lanes, taps, decaps and fill (49,469 on base F; 42,925 on the earlier routed top of the run record "ECO revision on the earlier routed top"). ``reports/1_move_changes.txt`` gives the counts, and the move stage stops above the limit. In sign-off the goal ``cells_moved_pct`` takes the same share from the revision's own figures, its placed cells less the cells it added.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - What it holds
   * - Final stage (``flow/top_eco/final.tcl``)
     - Every moved pin lies on M7 at the north edge, in its east half, west of the next port in the base's order; the stage stops otherwise
   * - ``make top-eco-rev-equiv``
     - The revision's netlist is equivalent to the base's: nets and registers matched by name, each match proved by SAT and induction (Yosys ``equiv_simple``, ``equiv_induct``), with the lanes cut out as black boxes
   * - ``make top-eco-rev-equiv-test``
     - The same check fails on a copy of the revision's netlist in which the buffer of ``m_axis_tdata[5]`` is an inverter
   * - ``make signoff-top-eco``
     - Sign-off with the base's locked limits, the revision's port budgets, ``[frozen]`` on the base database (ports, clock tree, logic, outline) and the goal on moved cells
