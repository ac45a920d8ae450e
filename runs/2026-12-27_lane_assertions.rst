Lane assertions armed in every sign-off build
=============================================

The lane holds 19 assertions in eight modules (count, drain, frequency
table, lookup, output queue, packer, page control, RAM owner). Up to commit
6fb6f96 each module armed them through ``reset_seen``, a bit set in the
action block of ``reset_start: cover property (@(posedge clk) !rst_n)``.
Verilator drops a cover property, and its action block with it, unless it
counts user coverage. Sign-off builds its bench and gate-level runs without
a coverage option and its coverage runs with line and toggle coverage alone,
so ``reset_seen`` stayed 0 and no lane assertion checked any run.

Cause and fix
-------------

A probe outside the project's bench read the nine guards of a lane run by
hierarchical name (sign-off's design check forbids this in the bench itself:
"0 places where the bench reaches inside the design"). At 6fb6f96 every
sample read 0 of 9 ``reset_seen`` set, through six resets; the same build
with ``--coverage-user`` read 9 of 9 and stopped on ``keep_on_push``.

At commit 1e9eeb8 each module arms its checks in the pass action of an
assertion that always holds. The action sets ``checking`` when ``rst_n`` is
sampled low and clears it while the lane's ``scan_en`` is sampled high, so
nothing is checked in scan shift or after it until a reset. The probe reads
9 of 9 set after every reset, 0 of 9 in shift and in the two cycles between
the shift and its reset, in a plain build and in one with line and toggle
coverage.

Armed, two assertions fired on legal inputs while every output stayed
correct:

- ``keep_on_push`` (packer) at the first edge after a reset of one cycle
  that meets the packer pushing a beat. ``word_below``, ``word_equal``,
  ``keep_below``, ``keep_equal`` and ``bit_below`` have no reset, so at the
  reset edge they load from the ``fill`` and ``push_next`` of before, while
  ``beat_push`` is reset. The assertion now holds from the second edge after
  a reset (``$past(rst_n) |->``).
- ``no_underflow`` (output queue) in scan shift, where the RTL runs its
  logic with every clock gate open and random inputs, and
  ``marks_match_count`` there once ``no_underflow`` is taken out (a run
  stops at its first failure). The clear while ``scan_en`` is high removes
  them.

Synthesis ignores assertions, so the guard adds nothing to the netlist. A
first guard built from a register with a ``test_enable`` port (commit
76b41da) did change it:

.. list-table::
   :header-rows: 1

   * - Lane RTL
     - ``1_synth.v`` (md5)
     - Cells
   * - 6fb6f96, own folder, ``NUM_CORES=6``
     - ``0ead0dbdc16387b819ab06352320bfa7``
     - 31,424
   * - 76b41da (register guard), own folder
     - ``212a83b05d851936620225494b538c22``
     - 31,096
   * - 1e9eeb8, own folder
     - ``0ead0dbdc16387b819ab06352320bfa7``
     - 31,424
   * - 1e9eeb8, ``build/lane`` of the layout run
     - ``0ead0dbdc16387b819ab06352320bfa7``
     - 31,424

The netlists of 6fb6f96 and 1e9eeb8 are equal byte for byte, comment lines
included.

Lane bench
----------

Every lane run except the one that prints figures now starts with a fixed
sequence before its case. The run that prints figures also gives the
workload's power, which the shifts would raise, so it keeps its case alone
after a reset of eight cycles, and its log is unchanged.

1. A reset of one cycle, the specification's minimum.
2. A one-row page whose beat the bench times (it shows 17 cycles after the
   value), then six one-row pages, each cut by a reset of one cycle 1 to 6
   cycles before the beat would show. The reset 3 cycles before it meets
   the packer's push.
3. Four scan shifts of 32 cycles with ``scan_en`` and ``test_mode`` high and
   every input random, ``core_rst_n`` low in about one cycle of 16, each followed
   two cycles later by a reset of one cycle. The last of these resets is the
   case's own.

The bench checks ``out_valid`` low in the second cycle after each of these
resets and takes any beat shown outside them.

.. code-block:: text

   tick 1: reset of one cycle at power-up
   tick 27: the beat of a one-row page shows 17 cycles after its value
   tick 99: reset of one cycle 3 cycles ahead of a one-row page's beat
   tick 171: scan shift 1 of 4, 32 cycles
   tick 205: reset of one cycle after the shift
   tick 334: reset of one cycle after the shift, then the case

Runs
----

Sign-off on the project at 1e9eeb8 (lane RTL) with this bench,
``signoff run signoff/dce_lane.toml --only lock,design,bench,coverage,mutants -j 2``:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 14 s
   PASS  coverage     3 of 3 items passed, 65 s
   PASS  bench        15 of 15 items passed, 65 s
   PASS  mutants      2 of 2 items passed, 145 s
   figures: bench_ingest_stall_cycles=0 bench_page_interval_cycles=516

Coverage is 654 of 654 lines and 235 of 235 branches. Mutants: 28 of 30
caught (one proved equivalent), control 20 of 20, with the same two
survivors as before (``dce_dict_ram.sv:14``, ``dce_lane_packer.sv:272``).
The top at ec1804a, with the top bench that checks the streams in reset,
``signoff run signoff/dce_top.toml --only
lock,design,bench -j 2``: lock, design and ``bench 17 of 17 items passed``.

Each row below is ``signoff run --only bench`` or ``--only gatesim`` on a
copy of the project that differs from 1e9eeb8 (lane) and ec1804a (top) only
as stated. Gate-level runs of the top read the synthesized top of the layout
run, whose lanes are black boxes simulated as their RTL, and the lane views
of ``flow/top/lane_views``. No final netlist existed yet, so every gatesim
run also reported ``error final/build``.

.. list-table::
   :header-rows: 1

   * - Change
     - Lane bench
     - Top bench
     - Top gate-level, synthesized
   * - None
     - 15 of 15 items
     - 17 of 17 items
     - 12 of 12 runs, from three random starts and all ones
   * - ``no_underflow`` made ``!take``
     - 0 of 12 runs, each on ``no_underflow``
     - 0 of 12 runs, each on ``no_underflow``
     - 0 of 12 runs, from every start, on ``no_underflow``
   * - The same, on the RTL of 6fb6f96
     - 15 of 15 items (nothing armed)
     - not run
     - not run
   * - ``keep_on_push`` without ``$past(rst_n) |->``
     - 11 of 12 runs stop on it at 92 ns (the reset 3 cycles ahead); 12 of 12 pass with the bench of 6fb6f96 (own Verilator build of the same files)
     - 16 of 17 items; ``top:corners`` stops on it in lane 7
     - 0 of 12 runs on it: 11 from seed2 and seed3 (lane 1), ``top:corners`` from every start (lane 7)
   * - No clear while ``scan_en`` is high
     - 11 of 12 runs stop on ``no_underflow`` in the first shift; 12 of 12 pass with the bench of 6fb6f96 (own Verilator build)
     - 17 of 17 items (no top run shifts)
     - not run

The lane's own gate-level runs cannot check a lane assertion, because the
netlist holds none. With ``no_underflow`` made ``!take``, all 12 runs on the
lane's synthesized netlist passed from every start (``12 of 13 items
passed``, the 13th being the missing final netlist).

A ``[[fault]]`` entry with that patch (``fails = "bench"``) passes
sign-off's faults check on a copy at 1e9eeb8 (``PASS faults 1 of 1 items
passed``) and fails it on a copy at 6fb6f96 (``no item of bench went from
pass to fail``).

The design review's hold of 10 cycles after a short page (R10), with the
issue stage's wait set in a copy:

.. list-table::
   :header-rows: 1

   * - Wait
     - Top bench
   * - 3
     - 12 of 17 items; ``top:corners`` stops on ``writer_keeps_out`` in lane 0, and ``top:short_pages``, ``top:config`` and both ``top:random`` runs on it in lanes 0 and 2
   * - 4
     - 17 of 17 items

Not checked
-----------

- Gate-level runs on the final netlists of lane and top: not run, since the
  layouts were not finished.
- No top run shifts (``no run toggles the clock scan_clk``), so the lane
  assertions through scan shift are checked at lane level only.
- Lane RTL runs start from zeros. Random register contents at power-up, with
  the lane assertions live, are covered by the top's gate-level runs alone.
- The lane bench shifts at the functional clock period, not at scan_clk's
  10 ns. Zero-delay runs do not tell the two apart.
- ``top:corners`` with the wait at 3 stops at its first failure, in lane 0,
  so whether lane 3 also fires is not seen.
- Waits of 5 to 9 cycles were not run again.
