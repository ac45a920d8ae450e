Top placement on the placed lane's views
========================================

The top was taken from synthesis to detailed placement with ``make top-report`` (4 threads), on the top RTL as it stands and with the eight lanes as hard macros. The lane views come from ``make lane-views``, which writes them from the placed lane database ``build/lane/3_placed.odb`` (118.800 x 154.980 um, ``FREQ_DEPTH`` 8). That lane has ideal clocks and no clock tree yet, and its memories have a typical view only, so the lane's Liberty at every corner is an estimate, and so is every timing figure below.

Timing is with placement parasitics and ideal clocks. The flow's SDC moves the lanes' clock pins 250 ps early, the lane's tree budget, because the top's tree will balance its registers to the lanes' internal registers. The lane views carry the same 250 ps as ideal latency in their arcs, so the two cancel and a lane register counts as clocked together with the top's registers at every corner.

.. image:: dce_top_place.png

Lanes are blue, the two pass-through stages purple, other registers red, buffers and inverters orange, other logic green.

Lane views
----------

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - ``dce_lane.lef``
     - ``write_abstract_lef -bloat_occupied_layers``: 118.800 x 154.980 um, 618 signal pins on M5 at the south edge, obstructions on M1 to M5 over the whole lane, supply pins on the M5 straps
   * - ``dce_lane_slow.lib``, ``_typ``, ``_fast``
     - ``write_timing_model`` at SS, TT and FF, each in an OpenROAD session with that corner alone
   * - Clock to ``out_valid`` at 1.44 fF, without the 250 ps
     - 187.6 ps (SS), 134.9 ps (TT), 106.2 ps (FF)

The views are written from the lane's functional SDC with two changes. The driving cell is left off the clock port, because ``write_timing_model`` counts the clock port's driver into every arc, and ``scan_en`` and ``test_mode`` are freed, so that the views keep the scan and clock gate arcs. The lane's scan chains are not stitched yet, so its ``scan_in`` and ``scan_out`` pins have no arcs, and the top times no scan path for now.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
   * - Die
     - 551.232 x 343.980 um (1.603:1), channels 12.000 um, central channel 34 um
   * - Cells (taps and endcaps excluded)
     - 29,057, of which 8,619 flip-flops and 6,556 buffers; 23,632 after synthesis
   * - Utilization beside the lanes
     - 11.0% (4,636 um2 over 42,022 um2)
   * - Setup WNS / TNS, SS
     - +54.1 ps / 0
   * - Setup WNS / TNS, FF
     - +273.4 ps / 0
   * - Hold WNS, SS / FF
     - +13.6 ps / -2.9 ps (before the clock tree, see below)
   * - Slew, capacitance, fanout
     - no violation

The die follows 40 + 4w + 36 by 2h + 34 from the lane (w = 118.800 um, h = 154.980 um), rounded to whole sites and rows. The worst setup path at SS runs from ``u_lane7/out_valid`` (219.9 ps after the clock edge) through the collector's select logic and four repeaters along the central channel into the output skid buffer, ``u_output.u_skid.out_data[473]``. The worst output is ``m_axis_tvalid`` (+70.2 ps), and the worst lane input is ``core_rst_n`` (+326.1 ps).

Hold at FF fails by up to 2.9 ps on the ingest ports, where ``s_axis_tdata`` reaches ``u_ingest.spill_q`` through its port buffer alone with a minimum input delay of 0. Hold is repaired once the clock tree is built. Paths between the lanes and the top's registers meet hold at FF by 33.6 ps or more.

Run times on 4 threads: synthesis 23 s, floorplan 9 s, power grid 63 s, placement 113 s, report 14 s, lane views 30 s (three sessions).

Decisions
---------

The lane views of the first run on the placed lane were taken as ``write_timing_model`` writes them, and the lane outputs then arrived about 1 ns before the clock edge (``u_lane0/in_room`` at -838 ps). The tool puts the delay of the lane's clock gates into their unbuffered loads (up to 1,015 ps at SS) into ``max_clock_tree_path`` on the clock pin, and OpenSTA subtracts that path from every clock-to-output arc of a macro whose clock is ideal. ``views.tcl`` now sets the clock tree path of the views to zero, since the 250 ps stand inside the arcs. That run's figures (+77.5 ps at SS) are void.

Synthesis merged the units' own reset registers (the third stage of the reset pipeline) into ``u_output.rst_q``, which then drove the reset of every unit across about 300 um. A synthesis hook (``flow/top/synth_keep.tcl``) now keeps them: eight unit registers and one for each of the splitter's four columns, 11 flip-flops more. Each now stands beside its unit, with its first net inside 12 um.

The first two placements used a stand-in outline of 112 x 146 um (the plan's first estimate) with the lane pins spread along its south edge. The first freed ``scan_en`` in the flow's SDC, as the lane flow does, to repair hold on shift paths. Its functional budget then bound the whole run, and the resizer stalled::

    [INFO RSZ-0094] Found 45 endpoints with setup violations.
        final | ... | -112.778 | ... | 16 | u_lane7/scan_en
    [WARNING RSZ-0062] Unable to repair all setup violations.

In sign-off ``scan_en`` is held by case analysis in both modes, so the flow now keeps the functional case analysis. The same run showed 2.8 ns of slew on ``scan_en`` at every clock gate's test enable: ``buffer_ports`` and ``repair_design`` leave a net under case analysis alone. The placement script now frees ``scan_en`` and ``test_mode`` while ports are buffered and long nets repaired, and holds them again before timing repair.

The second placement met setup (+33.2 ps), but the tied ``scan_out[39:32]`` shared one tie cell across the die, with 1,268 ps of slew at their output buffers. ``repair_tie_fanout`` now gives each tied pin its own tie cell.

The scan ports of each lane's chains go to the strip or channel nearest to the lane's own ``scan_in`` pins, found on the placed lane. After detailed placement a 10 ps setup margin left -2.2 ps, and the repeaters on long wires came back from legalization up to 4.6 ps over the slew limit. A setup margin of 25 ps and slew and capacitance margins of 10% in ``repair_design`` closed both.

Early sign-off
--------------

``signoff run signoff/dce_top.toml --early build/top/4_place.odb`` ended SIGNOFF PARTIAL with lock, placement (taps), exceptions, constrained and sdc passing, and noted 32 scan pins without a driver yet. ``make top-early-synth`` runs the same on the synthesized netlist, for runs that do not place the top, with the same result and no tap check.

Not checked
-----------

No clock tree, routing or scan insertion was run, and no extracted parasitics were used. The lane views must be written again once the lane has its clock tree: they will then carry the real tree latency and its clock tree path in place of the 250 ps, and the flow SDC's lane latency will no longer apply. Pin access to the lane pins under the abstract's M5 obstruction is not yet tested by a router.
