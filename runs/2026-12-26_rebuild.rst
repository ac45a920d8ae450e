Rebuild of both levels on a new machine: output skid by pointers, leaf buffers at their registers, scan enable split
=================================================================================================================

The build folder of the earlier sessions was lost with their machine, so both
levels were rebuilt by ``make`` from the committed files: the lane by ``make
lane-gds lane-final-views`` at commit 99c5e58 (6 threads, as before), the top
by ``make top-grt-repair`` at commit 44aaea8 (14 threads, pinned from this
commit on). The top's RTL has the output skid that writes and reads its two
entries by pointer (review R45, commit dd5049c); its flow moves or splits the
clock leaves whose loads lie more than 25 um from their buffer (R46) and
splits the scan enable and test enable nets into groups of at most 24 loads
before the parasitics are read at global route (R47, commit 99c5e58).

Lane
----

Every stage ran from synthesis. Stage times on 6 threads (``build/lane/logs/times.txt``),
against the lane's rebuild on the earlier machine (``2026-12-24_lane_rebuild.rst``):

.. list-table::
   :header-rows: 1

   * - Stage
     - This machine
     - Earlier machine
   * - Global placement and placement
     - 400 s
     - 285 s
   * - Tree and its repair
     - 198 s
     - 108 s
   * - Global route (with the pin-edge blockages of ``2026-12-25_lane_pin_access.rst``)
     - 794 s
     - 
   * - Detailed route
     - 3,826 s (0 markers)
     - 1,951 s

The global route's repair gave the same figures as the signed-off lane
(setup +19.6 ps at SS, hold +9.8 ps at FF), but the detailed route did not
repeat the earlier one marker for marker: 10,643, 1,458 and 1,028 markers
after its first three iterations against 7,136 and 815 before, ending with
0 markers. The repair on the routed database found no pin within 5% of the
slew limit and kept the lane as routed. The final stage read setup +32.9 ps
at SS and hold +3.8 ps at FF.

``signoff run signoff/dce_lane.toml --record -j 4`` on that lane:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 304 s
   PASS  routing      6 of 6 items passed, 686 s
   PASS  mutants      2 of 2 items passed, 1128 s
   figures: ... setup_slack_ns=0.032892 hold_slack_ns=0.003921 timed_endpoints=28542 ...
   SIGNOFF PASS dce_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures equal the lane of commit e21d416 to the figure's last digit
(``runs/signoff.csv`` unchanged): setup +32.9 ps at SS, hold +3.9 ps at FF,
wire 241,220 um, 86.2 mW at SS (an estimate).

Top A: RTL of commit dd5049c (R45), flow of commit 44aaea8
-----------------------------------------------------------

``make top-grt-repair`` (build folder ``build/top``, 14 threads), every stage
from synthesis on the lane's hand-off views above. Stage times: floorplan
18 s, grid 116 s, placement 238 s, scan 61 s, trees 86 s, tree repair 305 s,
shift-mode hold repair 63 s, global-route stage 1,592 s, repair on the routes
from scratch 737 s.

The trees' stage moved 13 leaf buffers to the middle of their loads and split
7 leaves in two (R46), as on the same RTL and flow at 12 threads in the
session before. The repair on the routes from scratch split 125 scan enable
and test enable nets behind 498 buffers (R47).

.. list-table::
   :header-rows: 1

   * - Point
     - Parasitics
     - SS insertion, skew
     - FF insertion, skew
     - Setup WNS SS
     - Hold WNS FF
     - Hold buffers added
   * - After the trees
     - placement
     - 575.3 ps, 57.6 ps
     - 387.1 ps, 61.8 ps
     -
     -
     -
   * - After the tree repair
     - placement
     -
     -
     - +22.7 ps
     - +11.6 ps
     - 4,297
   * - Shift-mode hold repair
     - placement, shift constraints
     -
     -
     -
     - +15.0 ps (shift)
     -
   * - Global route, before its repair
     - global route
     - 564.1 ps, 67.9 ps
     - 380.1 ps, 67.8 ps
     - -68.2 ps (TNS -7,967.7)
     - -2.9 ps
     -
   * - Global route, repaired
     - global route
     - 574.5 ps, 72.9 ps
     - 388.1 ps, 68.1 ps
     - -17.7 ps (TNS -40.0)
     - -8.6 ps
     - 254
   * - End of the repair on the routes from scratch
     - global route
     - 562.9 ps, 63.7 ps
     - 376.3 ps, 64.3 ps
     - +19.4 ps
     - +14.3 ps
     - 486

After the global-route stage's repair, the worst setup path ran from
``u_lane5/out_valid`` (375.4 ps after the lane's clock pin) through the
collector's pick logic (NAND3, OA22, OA21, AO21, OAI21), the hop's
``out_ready`` (``_35845_``, an AND2x4 of 93.3 ps) and three repeaters of
about 47 ps each to ``u_collect3.u_hop.g_ready_gated.u_main_gate.u_icg/ENA``:
-17.7 ps at SS. The gate's clock arrives at 371.6 ps, about 150 ps before its
registers' mean, and its setup time is 71.8 ps. The worst hold path ran from
``u_issue.row_data[436]`` to ``u_splitter.g_lane[1].value_q[0][44]``
(-8.6 ps at FF). The repair on the routes from scratch ended both positive,
setup +19.4 ps short of its 35 ps margin, the worst path then from the output
skid's last scan register to ``scan_out[37]``.

The clock gate enables of every collector hop take a lane's ``out_valid``
through the picks, so this class stays one extraction away from failing
(extraction took a median 19.3 ps and up to 56 ps from this estimate on an
earlier top). Review R48 takes the lanes' valids off every clock gate enable
(commit cd3c2dd, top B below). Top A was taken on to the fill and the detailed
route by hand as a study (``fill.tcl`` and ``route.tcl`` on ``build/top``,
14 threads), to read the extracted slew, clock slew and hold classes of this
flow: fill placed 124,730 cells, 96,200 of them decaps.

Top A: detailed route and extraction (study)
--------------------------------------------

``route.tcl`` on top A's filled database, 14 threads, beside top B's stages and
a CI run: **0 markers** and no antenna violation in 10,016 s (167 minutes).
Markers after each iteration: 23,423, 5,346, 3,509, then 4 and 0 in the
guide-tile passes. The routed database was then taken through ``final.tcl``
without the repair stage (141 s), which extracts it with OpenRCX and times it
with the flow's constraints (455 ps outside on the streams):

.. code-block:: text

   slow  core_clk top registers: mean  536.5  earliest  503.0  latest  594.3  skew  91.2 ps
   slow  core_clk flat: insertion  594.3 ps  skew  91.2 ps
   slow  xfer_clk registers: mean  501.4  earliest  489.1  insertion  517.0  skew  27.9 ps
   fast  core_clk flat: insertion  388.3 ps  skew  76.4 ps
   slow  setup WNS   -40.3 ps  TNS    -960.7 ps  hold WNS    25.3 ps
   fast  setup WNS   193.9 ps  TNS       0.0 ps  hold WNS    -4.0 ps

The worst setup path runs from ``u_lane7/out_valid`` (387.2 ps after the lane's
clock pin) through the last collector stage's pick logic and a select net
repeated by ``place5057`` (BUFx5), ``place5056`` and ``place5055`` (BUFx6f,
164.2 ps and 159.3 ps once extracted) to an AO222 beat multiplexer (123.9 ps)
and the output hop's spill multiplexer (OA21, 41.8 ps) into
``u_output.u_hop.out_data[460]``: -40.3 ps at SS. At global route this class
was not among the worst (the stage ended at +19.4 ps on ``scan_out[37]``):
extraction again slowed the long, heavily loaded select nets most, as in
``2026-12-25_top_pick_select.rst``. The worst hold path is the output hop to
the output skid (``u_output.u_hop.out_data[375]`` to ``entry0_q[375]``,
-4.0 ps at FF). The flow's report lists 23 pins over the 320 ps slew limit at
SS (worst 427.9 ps at ``output10265/A``, mostly output port buffers and
collector nets); scan enable pins are not in it, since the flow holds
``scan_en`` at 0. Of the sign-off command, only ``--only electrical,clocks`` ran on top A
(``--out build/signoff/dce_top_a``, 8 jobs; its RTL is no longer the current
one, so no full run was made):

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 169 s
         fail slew/func/SS: 23 pins over; worst output10265/A 0.4279 ns (at most 0.32), output10234/A 0.3735 ns
         fail slew/func/TT: 2 pins over; worst output10265/A 0.3554 ns, _25470_/A 0.321 ns
         fail slew/func/FF: 1 pins over; worst output10265/A 0.3229 ns
         (the shift mode lists the same pins)

No scan enable pin is over the limit any more (135 of 176 at SS on the routed
top of the 5da2041 flow, R47); the 23 left are output port buffers and
collector nets. The clocks check passed all its own items: clock slew
30.9 ps at TT against 60 ps at ``u_config.seq_base[99]`` (80.7 ps before, R46),
core_clk port skew 25.8 ps at SS; it failed only because the open-miss row for
clock slew had nothing left under it, and that row is removed. Its database stays in the build folder as
``build/top_a``.

In top B the output hop's entries take their input straight from the last
stage (no spill multiplexer, R48), which removes the OA21 from this path; the
select nets stay, so this class is the first to read after top B's route.

Top B: RTL of commit cd3c2dd (R48)
----------------------------------

``signoff run signoff/dce_top.toml --only lock,design,bench,coverage,mutants
-j 2`` on the RTL of R48: all five pass; bench 17 of 17, page interval 517
cycles, ingest stall 0; lines 769 of 769 and branches 249 of 249; mutants 30 of
30 (control 20 of 20). ``make four-state-sim``: PASS (no control output
unknown after reset).

``make top-grt-repair TOP_BUILD=build/top_ptr`` at commit cd3c2dd (14 threads,
at a lower priority beside top A's route, so its stage times are longer than
alone), then the fill stage: floorplan 15 s, grid 122 s, placement 494 s,
scan 148 s, trees 200 s, tree repair 972 s, shift-mode hold repair 123 s,
global-route stage 3,197 s, repair on the routes from scratch 897 s, fill
61 s (124,210 cells, 95,607 decaps). The trees' stage moved 7 leaf buffers and
split 9 leaves; the repair on the routes from scratch added 492 scan enable
and test enable buffers.

.. list-table::
   :header-rows: 1

   * - Point
     - Parasitics
     - SS insertion, skew
     - FF insertion, skew
     - Setup WNS SS
     - Hold WNS FF
     - Hold buffers added
   * - After the trees
     - placement
     - 582.1 ps, 66.5 ps
     - 392.9 ps, 68.5 ps
     -
     -
     -
   * - After the tree repair
     - placement
     -
     -
     - +20.6 ps
     - +6.2 ps (margin 15 ps not reached)
     - 5,308
   * - Shift-mode hold repair
     - placement, shift constraints
     -
     -
     -
     - +15.0 ps (shift)
     -
   * - Global route, before its repair
     - global route
     - 554.9 ps, 70.3 ps
     - 371.8 ps, 67.6 ps
     - -51.7 ps (TNS -7,158.5)
     - +3.7 ps
     -
   * - Global route, repaired
     - global route
     - 565.7 ps, 69.1 ps
     - 380.6 ps, 67.5 ps
     - -7.4 ps (TNS -7.4, one endpoint)
     - -1.7 ps (one endpoint)
     - 217
   * - End of the repair on the routes from scratch
     - global route
     - 569.9 ps, 74.1 ps
     - 383.2 ps, 70.8 ps
     - +34.1 ps
     - +14.4 ps
     - 388

Against top A at the same points: before the global-route stage's repair the
worst setup is 16.5 ps better (-51.7 against -68.2 ps, TNS -7,158 against
-7,968 ps), and no collector path is among the worst: after that repair the
one failing endpoint is ``u_config.u_base_gate.u_icg_copy_4/ENA``, reached
from ``u_ingest.main_q[354]`` through the configuration beat's AND tree and
four repeaters (about 195 ps of wire) from the west strip to the gate's copy in
column 2 (-7.4 ps). At the end of the stage the worst setup path is
``s_axis_tdata[146]`` to ``u_ingest.main_q[146]`` with the ECO revision's
455 ps outside (+34.1 ps), within 1 ps of the stage's margin.

The tree repair left hold at +6.2 ps at FF against its 15 ps margin
(RSZ-0064), 1,011 more hold buffers than top A. The worst hold path is a scan
path from ``u_collect3.u_hop.entry0_q[223]`` to ``entry1_q[230]``: the two
entries' clock gate copies hang on the region buffers of columns 2 and 3,
73 ps apart at FF. The global-route stages then took hold to +14.4 ps.

Top B's database after the fill (``7_2_fill.odb``) is the next one to route.
