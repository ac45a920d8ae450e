Wire estimate calibrated against extraction
===========================================

This run compares the global-route parasitic estimate of the top with the
OpenRCX extraction of the same top after detailed route, fits unit resistance
and capacitance per layer, and checks how far the fitted values bring the
estimate's slew violations toward the extracted ones. The fitted values are in
``flow/top/wire_rc.tcl``, which the top's stages read after the platform's values.

Method
------

Every session was OpenROAD 26Q2 on 4 threads, pinned to cores 7 to 10, with
the libraries of ``flow/top/libraries.tcl``, the routed lane's final views and
the functional constraints of ``flow/top/dce_top_flow.sdc`` with the built
tree and propagated clocks. Two databases of the ``top_hedge`` build of
2026-12-24 were read.

.. list-table::
   :header-rows: 1

   * - Side
     - Database
     - Parasitics
   * - Estimate
     - ``7_1_grt.odb`` (global route, guides present)
     - ``setRC.tcl`` of the platform, then ``set_wire_rc -clock -layer M5`` as
       in the global route stage, then ``estimate_parasitics -global_routing``
   * - Extraction
     - ``8_final.odb`` (detailed route and fill)
     - ``8_final.spef`` (OpenRCX, the platform's rules, written 06:04)

For each of the 48,176 nets, the wire capacitance is the SPEF net total
(coupling counted as grounded, as the timer reads it) and the resistance is
the sum of the net's resistors, vias included. The length per layer comes
from ``report_wire_length -detailed_route -verbose`` on ``8_final.odb`` and
``report_wire_length -global_route -verbose`` on ``7_1_grt.odb``. The fits are
least squares over the 10,336 signal nets with at least 20 um of routed wire.
Length below means the detailed-route length.

Estimate before calibration
---------------------------

The ratio is extracted over estimated, per net, for signal nets.

.. list-table::
   :header-rows: 1

   * - Length (um)
     - Nets
     - C, median
     - C, p10 to p90
     - R, median
     - R, p10 to p90
   * - 0 to 5
     - 29,301
     - 0.72
     - 0.35 to 1.04
     - 0.69
     - 0.47 to 0.94
   * - 5 to 20
     - 7,302
     - 1.03 to 1.09
     - 0.80 to 1.33
     - 0.89 to 0.95
     - 0.73 to 1.19
   * - 20 to 50
     - 3,657
     - 0.94
     - 0.72 to 1.19
     - 0.93
     - 0.77 to 1.04
   * - 50 to 100
     - 2,651
     - 1.08
     - 0.83 to 1.25
     - 0.87
     - 0.68 to 1.05
   * - 100 to 150
     - 3,586
     - 1.05
     - 0.55 to 1.31
     - 0.96
     - 0.81 to 1.07
   * - 150 and over
     - 442
     - 0.78 to 1.01
     - 0.57 to 1.26
     - 0.91 to 0.95
     - 0.83 to 1.01

Over the 6,679 signal nets longer than 50 um, the capacitance ratio has a
median of 1.063 and a total of 0.979, and the resistance ratio a median of
0.947 and a total of 0.886. On the 106 clock nets over 50 um the figures are
0.904 and 0.921 for capacitance and 0.866 and 0.843 for resistance. On
average, the estimate does not read short on long nets. Its resistance reads
high, and its capacitance is right on average but spreads widely per net.

Unit resistance and capacitance per layer
-----------------------------------------

Resistance is in ohm/um and capacitance in fF/um. The fit on routed length
also fits one resistance per via, 17.4 ohm (the platform sets 17.2 ohm for V1
to V3). The values used are fitted on guide length, since that is what the
estimate sees. The capacitances used are the medians of nets routed at least
80% on one layer, M6 from the least-squares fit, all scaled by 1.04 so that
the total over long nets matches.

.. list-table::
   :header-rows: 1

   * - Layer
     - R, setRC.tcl
     - R, fit on routed length
     - R, used
     - C, setRC.tcl
     - C, fit on routed length
     - C, used
   * - M2
     - 46.23
     - 29.74
     - 31.6
     - 0.185
     - 0.195
     - 0.189
   * - M3
     - 36.33
     - 31.42
     - 31.1
     - 0.154
     - 0.144
     - 0.166
   * - M4
     - 20.31
     - 17.83
     - 21.3
     - 0.189
     - 0.226
     - 0.216
   * - M5
     - 19.30
     - 18.53
     - 18.7
     - 0.172
     - 0.196
     - 0.189
   * - M6
     - 11.86
     - 11.65
     - 11.4
     - 0.176
     - 0.140
     - 0.144
   * - M7
     - 12.53
     - 11.51
     - 12.0
     - 0.147
     - 0.219
     - 0.147 (kept)

The resistance fit holds per net with a median error of 0.6%. The capacitance
fit does not, with a median error of 14%, because a wire's capacitance depends
on its neighbours more than on its layer. M6 shows it plainly. Of the long
nets routed mostly on M6, the 1,397 that run over the lanes have a median of
0.098 fF/um, and the 422 that run in the channels between the lanes have a
median of 0.232 fF/um (0.186 to 0.262 between the 10th and 90th
percentiles). The top
routes only 4,571 um of long nets on M7, too little to fit, so M7 keeps the
capacitance of ``setRC.tcl``.

The signal wire values of ``wire_rc.tcl`` are the layer values averaged over
the routed length of long signal nets. The clock values are the extracted
totals of the 297 clock nets over 20 um divided by their guide length.

Guide length against routed length
----------------------------------

The guides are longer than the routed wires at every length, so detours do not
explain the difference.

.. list-table::
   :header-rows: 1

   * - Length (um)
     - Routed over guide length, signal
     - Routed over guide length, clock
   * - 0 to 5
     - 0.65
     - 0.54
   * - 5 to 20
     - 0.82 to 0.90
     - 0.61 to 0.66
   * - 20 to 50
     - 0.93
     - 0.79
   * - 50 to 100
     - 0.94
     - 0.88
   * - 100 and over
     - 0.97 to 0.98
     - 0.91 to 0.96

``net12786`` has 441 um of routed wire (457 um of guide) over a span of
226 um, mostly on M2 to M4.

Estimate after calibration
--------------------------

With ``wire_rc.tcl`` sourced after ``setRC.tcl``, the estimate on
``7_1_grt.odb`` gives the following ratios for nets over 50 um.

.. list-table::
   :header-rows: 1

   * - Nets over 50 um
     - C median, before and after
     - C total, before and after
     - R median, before and after
     - R total, before and after
   * - Signal (6,679)
     - 1.063, 1.009
     - 0.979, 1.000
     - 0.947, 1.004
     - 0.886, 1.014
   * - Clock (106)
     - 0.904, 0.901
     - 0.921, 0.925
     - 0.866, 0.963
     - 0.843, 0.961

Per net, the spread stays. For signal nets of 100 to 150 um, the capacitance
ratio still runs from 0.67 to 1.43 between the 10th and 90th percentiles.

Slew at SS
----------

The counts are pins over the 320 ps limit at the slow corner. The third
column counts how many of them are among the 233 pins over the limit in the
extraction.

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Pins over 320 ps
     - Of the extracted 233
     - ``net12786``, worst load
   * - Extraction, ``8_final.spef``
     - 233
     - 233
     - 996.4 ps
   * - Estimate with ``setRC.tcl``
     - 25
     - 23
     - 921.7 ps
   * - Estimate with ``wire_rc.tcl``
     - 44
     - 31
     - 808.2 ps
   * - Estimate with the 90th percentile capacitance per layer (trial)
     - 248
     - 91
     - 890.4 ps
   * - Estimate with ``wire_rc.tcl``, limit 280 ps
     - 188
     - 83
     -
   * - Estimate with ``wire_rc.tcl``, limit 250 ps
     - 499
     - 129
     -
   * - Estimate with ``wire_rc.tcl``, limit 230 ps
     - 996
     - 145
     -

The global-route estimate with ``setRC.tcl`` already puts 25 pins over the
limit, ``net12786`` among them, so these are not all hidden by the estimate.
The calibration matches the extraction on average but finds only 31 of the
233 pins. The 233 pins sit on 115 nets, mostly 100 to 180 um long, whose
extracted capacitance is 22% above the estimate (median) while their
resistance is 7% below it. Their extracted slew is 1.12 to 1.75 times the
calibrated estimate (10th to 90th percentile). They are the nets with the most
coupling. Of their routed wire, 16,896 um lies in the channels and 663 um over
the lanes. No single value per layer singles them out. Neither a higher
capacitance per layer nor a tighter slew limit catches most of them without
flagging several times as many other pins.

To repair these nets before detailed route, you need an estimate that sees
neighbours, or a repair on extracted parasitics after detailed route. This
run tried neither.

Not checked
-----------

- The clock stages set the clock wire by ``set_wire_rc -clock -layer M5`` after reading ``wire_rc.tcl``, so its clock values serve only the placement and report stages.
- No repair, routing or timing run used the fitted values. Only slew at SS was
  compared. The FF corner, setup and hold were not.
- The via resistances and M1 were left as in ``setRC.tcl``. The placement
  estimate (``estimate_parasitics -placement``) was not compared.
- The fit comes from one top and one extraction. It was not checked on the
  lane or on a later top.
- Over the lanes, the extraction sees only the lane's abstract below M6, so
  its low M6 capacitance there was not checked against the lane's own metal.
