Stream handshakes while core_rst_n takes effect
===============================================

Up to commit 6fb6f96 both streams followed the reset pipeline: the pin
register, the distribution register and each unit's own register, so the
core's registers are reset at the third edge after the one that samples
``core_rst_n`` low (e). The output skid that drives ``m_axis_tvalid`` and the
ingest's ready register that drives ``s_axis_tready`` were reset at e + 3 as
well. ``m_axis_tvalid`` therefore stayed high after edges e, e + 1 and e + 2,
against the AXI4-Stream rule that TVALID is low during reset, and
``s_axis_tready`` was high in the cycle before e + 3, so a row moved at the
edge that reset the ingest buffer and was lost.

Fix
---

- ``core_rst_n`` clears the skid's first count register (``main_valid_q`` of
  ``u_output.u_skid``, which is ``m_axis_tvalid``) at edge e. The reset
  unit's pin and distribution registers reset the whole skid at e + 1 and
  e + 2, and the unit's own register from e + 3 on (commit ec1804a).
- The ingest's ready register reads the distribution register, so it falls
  at e + 2 and no row moves at e + 3 or later while the reset lasts. It
  rises at the third edge after the first edge that samples ``core_rst_n``
  high, as before (commit 76b41da).
- The first form, which reset all four skid control registers from the
  port, missed setup by 25.2 ps at SS after the tree's repair (placement
  parasitics): about 200 ps of repeated wire from the middle channel's pins
  to the east strip, then a four-input reset term and a buffer to the four
  registers. With the port on the count register alone it met by 9.0 ps,
  still with 270 ps of wire, so the pin moved to the east strip's gap of
  the south edge (commit 4800932).

Bench
-----

``tb/dce_top_tb.sv`` checks both windows exactly in every run, for every
reset: ``m_axis_tvalid`` low after every edge from e to the second edge after
the last low sample, ``s_axis_tready`` low before every edge that resets the
ingest and high at exactly the third edge after release. Every run ends with
a drill: four 8-row pages, each held at the output with ``m_axis_tready`` low
until a beat waits and then a reset of 1, 2, 3 and 4 cycles with the sink
ready, and rows offered back to back through resets of 1 and 2 cycles.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``--only bench`` of the top
     - First failure
   * - 6fb6f96 with the new bench
     - FAIL, 0 of 12 runs
     - ``tick 4496: m_axis_tvalid is high after edge e+0 of a 1-cycle reset`` (workload), ``tick 1649: s_axis_tready is high before edge e+3 of a 1-cycle reset, at which the ingest is reset`` (reset, ready random)
   * - ec1804a
     - PASS, 17 of 17 items
     - every run prints "reset drill done, output empty after 6 resets"

A copy of the bench that does not stop at its first failure showed, on
6fb6f96, ``m_axis_tvalid`` high after e, e + 1 and e + 2 with three transfers
completing in each output reset, and a row moving at an edge that resets
the ingest in both input resets.

``signoff run signoff/dce_top.toml --only lock,design,bench,coverage,mutants``
on ec1804a: lock 2 of 2, design 14 of 14, bench 17 of 17, coverage 98.0% of
lines (785 of 801) and 97.1% of branches (265 of 273), mutants 30 of 30 and
20 of 20 in control logic. The draw held two mutants of the new logic
(``ready_q``'s ``~spill_next`` inverted, ``u_reset.pin_q`` stuck at 1), both
caught. Five mutants made by hand in copies (``clear_n`` tied high, each term
of the skid's reset tied high, ``ready_q`` without the distribution term)
each fail the workload run. ``--seed 2`` drew none of the new terms and
left five survivors elsewhere (three lane modules, ``drain_owns`` stuck at 1,
the reset value of ``u_issue.wait_q``), which no run of this record
addresses.

Sign-off's faults check plants both old forms (``tvalid_in_reset``,
``tready_in_reset`` in ``tests/cases/faults``) in every run of the top and
of the ECO revision: ``--only faults`` gave 3 of 3, and with each one
planted all 12 runs fail.

Not checked
-----------

- At power-on the bench times its windows from tick 1, while
  ``core_rst_n`` is already sampled low at the edge before it, so the first
  window is one cycle looser than the others.
- The drill's own checks of a transfer during reset cannot fail first,
  because the window checks catch the same faults a cycle earlier.
- The gate-level runs on the new netlists are part of the full sign-off
  runs of lane and top, not of this record.
