Top placement with provisional lane views
=========================================

The top was taken from synthesis to detailed placement with ``make top-report TOP_LANE_VIEWS=<folder>``, on the top RTL as it stands and with the lanes as hard macros. No lane abstract is built yet, so the views were provisional: the LEF was written by ``write_abstract_lef`` from the lane's placed database (122.688 x 160.380 um, pins on the south edge), and the Liberty gives every lane port assumed timing at the slow corner (clock to output 330 ps, setup 40 ps, hold 10 ps, scaled by 0.72 and 0.55 for the typical and fast views). Every figure below therefore rests on an assumed lane model and is an estimate.

Timing is with placement parasitics and ideal clocks. The flow's SDC moves the lanes' clock pins 250 ps early, the lane's tree budget, because the top's tree will balance its registers to the lanes' internal registers.

.. image:: dce_top_place.png

Lanes are blue, the two pass-through stages purple, other registers red, buffers and inverters orange, other logic green.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
   * - Die
     - 566.784 x 354.780 um (1.598:1), channels 12.000 um
   * - Cells (taps and endcaps excluded)
     - 28,952, of which 8,608 flip-flops and 6,470 buffers; 23,618 after synthesis
   * - Utilization beside the lanes
     - 10.7% (4,629 um2 over 43,364 um2)
   * - Setup WNS / TNS, SS
     - +15.2 ps / 0 (register to register +129.8 ps)
   * - Setup WNS / TNS, FF
     - +89.6 ps / 0
   * - Hold WNS, SS / FF
     - +13.7 ps / -79.5 ps (before the clock tree, see below)
   * - Slew, capacitance, fanout
     - no violation

The worst setup paths at SS run from ``scan_in`` ports on the south edge to the scan inputs of the north lanes (about 200 um through a channel), with 40% of the period outside. The worst register path runs from the fourth collector stage's spill register to its output register. The worst outputs are ``error_flag`` (+92.5 ps) and ``m_axis_tvalid`` (+98.2 ps).

Hold at FF fails on the paths from the lanes' outputs into the collector registers: the 250 ps lane latency of the model is the slow corner's, while the assumed fast clock to output is 182 ps. Hold is repaired once the clock tree is built.

Decisions
---------

The first two placements used a stand-in outline of 112 x 146 um (the plan's first estimate) with the lane pins spread along its south edge. The first freed ``scan_en`` in the flow's SDC, as the lane flow does, to repair hold on shift paths. Its functional budget then bound the whole run, and the resizer stalled::

    [INFO RSZ-0094] Found 45 endpoints with setup violations.
        final | ... | -112.778 | ... | 16 | u_lane7/scan_en
    [WARNING RSZ-0062] Unable to repair all setup violations.

In sign-off ``scan_en`` is held by case analysis in both modes, so the flow now keeps the functional case analysis. The same run showed 2.8 ns of slew on ``scan_en`` at every clock gate's test enable: ``buffer_ports`` and ``repair_design`` leave a net under case analysis alone. The placement script now frees ``scan_en`` and ``test_mode`` while ports are buffered and long nets repaired, and holds them again before timing repair.

The second placement met setup (+33.2 ps), but the tied ``scan_out[39:32]`` shared one tie cell across the die, with 1,268 ps of slew at their output buffers. ``repair_tie_fanout`` now gives each tied pin its own tie cell.

In the first placement the scan ports of each lane's chains sat in the gap west of its column, and the worst of them reached ``u_lane3/scan_in[0]`` at -33.5 ps. They now go to the strip or channel nearest to the lane's own ``scan_in`` pins, found on the placed lane.

After detailed placement a 10 ps setup margin left -2.2 ps, and the repeaters on long wires came back from legalization up to 4.6 ps over the slew limit. A setup margin of 25 ps and slew and capacitance margins of 10% in ``repair_design`` closed both.

Not checked
-----------

No clock tree, routing or scan insertion was run, and no extracted parasitics were used. Pin access to the lane pins under the abstract's M5 obstruction is not yet tested by a router. ``signoff run --early`` passed lock, placement (taps), sdc, constrained and exceptions on this database, with a configuration that adds the modes and the lane's views.
