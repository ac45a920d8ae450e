Top power grid
==============

This note explains how the strap widths and pitches of the ``dce_top`` power grid were chosen. The goal is a static IR drop at SS within the top's share of 2.0% per rail, aiming at about 1.5% so that the rebuilt placement has some margin.

Current and budget
------------------

The sign-off IR run of 2026-12-24 on the routed top (database ``8_final.odb`` of the ``top_hedge`` build) used the instance powers at SS that are listed below. The eight lanes draw almost all of the current.

============  ==========  =================
Load          Power       Current at 0.63 V
============  ==========  =================
One lane      86.2 mW     136.9 mA
Eight lanes   689.9 mW    1.095 A
Top cells     19.4 mW     30.7 mA
Whole block   709.2 mW    1.126 A
============  ==========  =================

The share of 2.0% is 12.6 mV, and the aim of 1.5% is 9.45 mV. The lane powers rest on typical-only SRAM models inside the lanes, so every drop in this note is an estimate.

Resistances
-----------

The sign-off run used the following sheet and cut resistances. The last column gives the values for the shapes of this grid.

=========  ==============  ===============================================
Layer      Resistance      Per shape
=========  ==============  ===============================================
M5         0.463 ohm/sq    3.86 ohm/um on a lane's 0.12 um supply pin
M6         0.380 ohm/sq    1.32 ohm/um on a 0.288 um strap
M7         0.401 ohm/sq    0.74 ohm/um on a 0.544 um strap
V5         11.8 ohm/cut    5.9 ohm at an M5 to M6 crossing (two cuts)
V6         8.2 ohm/cut     0.29 ohm at an M6 to M7 crossing (28 cuts)
=========  ==============  ===============================================

Where the drop builds up
------------------------

The sign-off run feeds each net from its M7 straps over their whole length, so the M7 straps themselves add no drop. The solver joins all supply pins of a lane into one node and puts the lane's whole current on it. The current therefore enters each of the lane's 27 M5 pin straps at its centre and at its two ends, rather than spread over the lane. From there it runs along the lane's M5 pin to the nearest crossings with the top's M6 straps, through V5 into M6, along M6 to the next M7 strap and through V6 into M7.

The table splits the drop at the lanes by segment. Each figure is the power lost in that segment divided by the lanes' current, which adds up to the drop at the lanes. The figures come from an OpenROAD ``analyze_power_grid`` run of 2026-12-24 on a scratch copy of the routed top with the sign-off run's powers, resistances and sources.

==================  =================  =================  =================
Segment             Old grid, VDD      New grid, VDD      New grid, VSS
==================  =================  =================  =================
Lane M5 pins        11.6 mV            5.3 mV             8.6 mV
V5 into the lanes   1.2 mV             1.7 mV             0.9 mV
M6 straps           5.4 mV             1.0 mV             0.6 mV
V6                  1.3 mV             0.5 mV             0.2 mV
Sum                 19.5 mV            8.5 mV             10.3 mV
Worst node          19.8 mV (3.14%)    8.8 mV (1.40%)     10.3 mV (1.64%)
==================  =================  =================  =================

In the old grid the M7 straps of one net stand 20 um apart, so M6 carries the current up to 10 um to a feed. That long M6 span is what the top grid sets. It also raises the drop along the lanes' M5 pins, because a weak M6 feed pushes more current further along M5 before it leaves through V5. The lane M5 and V5 part that remains with a short M6 span is set by the lanes' pins and the M6 pitch, and it is 8 mV to 9 mV per rail.

Widths and pitches
------------------

The M6 straps stay between the pass-through bits, one VDD strap every eight bits and one VSS strap four bits later, so the M6 pitch stays 4.608 um per net. Each strap is centred between two bits and keeps 128 nm to both bit tracks. The M6 width stays 0.288 um. The next width in the kit's M6 width table, 0.416 um, would leave 64 nm to a bit track, and the kit needs 72 nm next to a strap wider than 33 nm.

The M7 straps use 0.544 um, the widest entry in the kit's M7 width table. Their pitch is the only free choice, and it was set from the sweep below. Each run rebuilt the grid on the routed placement and kept the other settings. The sweep runs of 2026-12-24 placed the M6 straps 126 nm off the centre between bits, as the old script did. The last row is the chosen grid with the centred M6 straps.

=====================  ======================  ===========  ===========
M7 pitch per net       M7 area used by supply  VDD drop     VSS drop
=====================  ======================  ===========  ===========
20.0 um (old grid)     5.4%                    3.14%        2.86%
10.24 um               10.6%                   2.26%        2.08%
5.12 um                21.3%                   1.77%        1.73%
2.56 um                42.5%                   1.57%        1.61%
2.56 um, chosen grid   42.5%                   1.40%        1.64%
=====================  ======================  ===========  ===========

The grid uses an M7 pitch of 5.12 um per net, so a VDD and a VSS strap alternate every 2.56 um. A pitch of 2.56 um gave the lowest drop, but with its straps and the V6 arrays under them taking 24% of M6 and M7, the global route of the first rebuilt top had not cleared its overflow after 15 extra iterations in 45 minutes. The grid was one of two causes that were cut at once (the other was 6,298 buffers on long wires), so the top was rebuilt on 5.12 um. The straps are snapped to the M7 tracks. With the centred M6 straps the drop at 5.12 um should lie a little under the 1.77% and 1.73% of the sweep, against the share of 2.0%.

The drop ends above the aim of 1.5%, although within the share. The lanes' pin centres sit 0.3 um from a VDD strap but 2 um from the nearest VSS strap, so VSS keeps more drop along the lane M5 pins. If you need more VSS margin, add VSS straps over the lanes in the free slots next to the pin centres, or add supply pins inside the lanes.

Edges
-----

The grid keeps M3 to M7 clear within 1.5 um of the west and east die edges, so that no strap or via stack comes near the edge pins. Only the M1 and M2 follow-pin rails reach the edge. The first M5 strap is centred 3.6 um in from the west edge of the core. With the core starting 1.08 um from the die edges, the closest supply shape on M3 to M7 stands 2 um from an edge.

Checks
------

==================================================  ===============================
Check                                               Result
==================================================  ===============================
Grid script on the current floorplan                Runs, both nets connected
Grid script with the core 1.08 um from the edges    Runs, both nets connected
Grid rebuilt on the routed placement, VDD           1.77% drop at SS at 5.12 um (estimate)
Grid rebuilt on the routed placement, VSS           1.73% drop at SS at 5.12 um (estimate)
==================================================  ===============================

The second check moved only the core area of the current floorplan, not its rows. The drops are estimates from a scratch OpenROAD run, not from the sign-off command. The sign-off IR check and detailed routing of the rebuilt top have not been run on this grid.
