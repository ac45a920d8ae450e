Lane route: access to the memories' pin edges
=============================================

The lane of commit 1a70c8f (straps at least 0.75 um from every memory pin
edge) ended each detailed route with one marker at the pin ``wd_in[37]`` of
``u_page_even1``, on net ``net6704``. All runs below start from the same
database after the global-route stage (setup +19.6 ps at SS, hold +9.8 ps at
FF with global-route parasitics) and route at 6 threads, or 4 for a single
net, with the lane's settings.

Cause
-----

The page buffer ``u_page_even1`` is mirrored, so its pins are 24 nm squares on
M4 at its east edge (x = 87.976 to 88.000 um), and its obstruction covers M1
to M4 over the whole memory. The net comes from a BUFx16f south-west of the
memory (``wire6704`` at y = 102.6 um) and serves both page buffers of the pair.
Its global route runs it up M5 in the gcell column from x = 87.78 to 88.35 um,
which straddles the pin edge: five of its M5 tracks lie over the memory and
seven outside. Near the memory's lower corner (y = 104 to 115 um) every M5 track
outside is taken by the memory's read data, which leave its pins downwards, so
the router climbs on a track over the memory. There it cannot step east, since
M4 over the memory is obstructed and M6 is not a lane layer, and the via to M4
at the pin's height lands in the obstruction.

The routed wires of each attempt, from the DEF of its database:

.. code-block:: text

   first pass, no blockage      M5 x = 87.996 up to y = 142.092, VIA45 there:
                                its M4 enclosure reaches x = 87.973 (3 nm into
                                the obstruction)
   V4 and M5 over the pin       M5 x = 87.900, VIA45 at 87.900: M4 from 87.877
   column, net rerouted         to the pin (99 nm into the obstruction)
   same, guides widened by      the same wire as above
   one gcell each way

The lane of commit 895ad1a, with a different placement, reached the same pin
along M4 from an M3 wire at x = 88.389 um, outside the memory.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Markers
   * - First pass (scratch, 5_3_first.odb)
     - none, the committed flow
     - 1: Short, ``net6704`` against ``u_page_even1``, M4, 87.973 to 87.976 um
   * - Flow route, blockage V4 over each pin column (24 nm)
     - route stage only
     - 2 for iterations 45 to 57 (Short on M4 and Cut Short on V4 at the same
       pin); stopped
   * - Flow route, blockage V4 and M5 over each pin column
     - route stage only
     - 1: Metal Spacing, ``net6704`` against the memory on M2 at
       x = 88.000 um; marker rounds 1 and 2 on the net did not clear it;
       stopped
   * - Net rerouted on the first pass, V4 and M5 over the pin columns
     - scratch
     - 1: Short on M4, 87.877 to 87.976 um
   * - The same with the net's guides widened by one gcell on every side
     - scratch
     - 1: the same Short

Fix
---

The global-route stage now places V4 and M5 blockages over a strip one gcell
(0.57 um) wide inside every memory's pin edge, before the global route. The
global router then counts only the tracks outside the memory in a gcell that
straddles a pin edge, and the detailed router has no track over the memory
beside the pins. M5 over the rest of each memory stays open. The global route
with the blockages needed extra iterations and ended without overflow, with the
same timing after its repair as before (setup +19.6 ps at SS, hold +9.8 ps at
FF).

Result
------

The route with the blockages (commit e21d416) went 7,136, 815 and fewer
markers and ended its first pass with none, so no marker round ran. The repair
on the routed database found no pin within 5% of the slew limit and kept the
lane as routed. The full ``signoff run signoff/dce_lane.toml --record`` of
that lane gave:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 358 s
   PASS  ir           2 of 2 items passed, 461 s
   PASS  drc          3 of 3 items passed, 608 s
   PASS  mutants      2 of 2 items passed, 651 s
   SIGNOFF PASS dce_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane of commit ef5ebf1
     - Lane of commit e21d416
   * - Setup slack, SS
     - +9.1 ps
     - +32.9 ps
   * - Hold slack, FF
     - +7.0 ps
     - +3.9 ps
   * - Clock latency, skew, slew (sign-off)
     - 188.7 ps, 32.3 ps, 39.9 ps
     - 190.5 ps, 35.7 ps, 44.1 ps
   * - Static IR drop (estimate)
     - 0.66%
     - 0.93% (5.85 mV)
   * - Power at SS (estimate)
     - 86.2 mW
     - 86.2 mW
   * - Cells after synthesis (sign-off's count)
     - 31,481
     - 31,413

Hold at FF inside the lane is +3.9 ps, less than the 4 to 6 ps by which flat
timing has read a block's internal hold worse than the block alone, so the
flat timing of the top on these views is the check that decides it. The IR drop
rose from 0.66% to 0.93%, still under the lane's 1.0% share; the cause was not
analysed.
