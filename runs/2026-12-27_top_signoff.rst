Top F signed off: shift-mode hold on the xfer_in paths
======================================================

Machine of this record: the same as for the record of flow F
(``2026-12-26_flow_f.rst``); the build folder survived, so every stage up
to the detailed route of top F stood and was not run again (the content
stamps of all stages read unchanged).

The miss
--------

The full ``signoff run`` of routed top F (flow of commit a908253) failed on
one item, ``slack``::

   FAIL  slack        29 of 30 items passed, 403 s
         fail hold/shift/FF: -0.002331 ns (at least 0), xfer_in[134] to u_xfer_stage1.data_out[134]$_DFF_P_/D; 12 of 20120 endpoints miss, by 0.009522 ns in all

The path, from sign-off's ``timing/shift/FF/hold.rpt``: the input's budget
counts from the scan_clk arrival of ``u_output.u_skid.entry1_q[2]`` (289.7
ps), the register that the constraints' ``at_mean_arrival scan_clk`` picks
nearest the mean arrival of all the top's registers; 69.9 ps of port wire
and four RVT buffers (a hold buffer, the input buffer and two wire buffers)
bring the data to the first pass-through stage's register at 359.7 ps,
whose clock arrives at 348.2 ps through the xfer_clk tree. With 8 ps of
uncertainty and a library hold time of 5.8 ps the path needs 362.0 ps.

Cause: in shift mode scan_clk drives both trees, and the reference comes
from the core_clk tree, which holds nearly all of the top's registers. The
first pass-through stage sits 58 ps after it at FF. The shift stage's
repair had given these paths 15 ps of margin on placement parasitics. The
run before the repair stage's clock swaps for the port skew read +0.8 ps
there. Those swaps moved the register nearest the mean and with it the
reference.

Probe
-----

An OpenROAD session read the database, the SPEF and the Liberty list of
sign-off's own run at each corner (``build/signoff/dce_top``), with the
shift and functional constraints of the project as sign-off reads them. It
ran once as it stood and once with ``u_xfer_clock_mux.u_mux`` (the AO22x2
at the root of the xfer_clk tree) replaced by its LVT copy before the
constraints were read. The unchanged run gave sign-off's figures exactly
(-2.33 ps, reference ``u_output.u_skid.entry1_q[2]``).

.. list-table::
   :header-rows: 1

   * - Check
     - As routed
     - Multiplexer in LVT
   * - shift, FF, hold, worst
     - -2.33 ps (``u_xfer_stage1.data_out[134]``), 8 endpoints below 0 in the report
     - +4.70 ps (the same endpoint); the reference moved to ``u_issue.row_data[211]``
   * - shift, FF, hold to ``xfer_out``
     - +80.4 ps
     - +74.7 ps
   * - shift, TT, hold, worst
     - +12.1 ps (``u_output.u_hop.entry1_q[184]/SI``)
     - +12.1 ps (same)
   * - shift, SS, hold, worst
     - +21.8 ps
     - +21.8 ps
   * - func, FF, hold, core_clk / xfer_clk
     - +4.81 / +8.41 ps
     - +4.81 / +8.96 ps
   * - func, SS, setup, core_clk / xfer_clk
     - +11.86 / +141.95 ps
     - +11.86 / +143.91 ps

No path joins xfer_clk and core_clk in functional mode, and the xfer_clk
ports' budgets count from that tree's own mean, so moving the whole tree
earlier leaves them where they were.

Change (``flow/top/eco.tcl``)
-----------------------------

The repair on the routed database swaps ``u_xfer_clock_mux.u_mux`` from RVT
to LVT in place, beside the output skid's and the ingest's clock swaps,
before the incremental global route starts; it stops if that cell is not an
RVT cell with an LVT copy. ``make top-gds top-final-views top-route`` then
reran only the stages after the route (content stamps):

.. code-block:: text

   eco: 216 s
   final views: 128 s

The repair stage's own report (``logs/eco.log``): ``xfer_clk multiplexer
swapped from RVT to LVT in place``, ``nothing changed: the routed wires
stand``, and after the repair (extracted, flow constraints)::

   slow  setup WNS    11.9 ps  TNS       0.0 ps  hold WNS    21.8 ps  TNS       0.0 ps
   fast  setup WNS   200.1 ps  TNS       0.0 ps  hold WNS     4.8 ps  TNS       0.0 ps

Sign-off
--------

``signoff run signoff/dce_top.toml --record -j 12`` on that database, with
``signoff/pending`` empty, 2,065 s: **SIGNOFF PASS**, 29 passed; not
applicable: frozen, antenna, rebuilt, faults, record. The log is
``runs/signoff/dce_top.txt``; ``--record`` wrote its figures to
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup, func, SS / TT / FF
     - +11.857 / +151.0 / +217.4 ps
   * - hold, func, SS / TT / FF
     - +21.8 / +12.1 / +4.8 ps
   * - hold, shift, SS / TT / FF
     - +21.8 / +12.1 / +4.7 ps
   * - clock skew, port skew, clock slew
     - 69.2 ps, 43.97 ps (limit 45.45), 32.8 ps
   * - mean scan_clk arrival at SS (sign-off's clock latency)
     - 496.7 ps
   * - static IR drop
     - 1.70% (10.72 mV)
   * - power at SS
     - 716.5 mW with the eight lanes (each at 86.22 mW from its own run), an estimate
   * - DRC
     - 0 (392 of 1,960 windows; 228,308 markers in 15 rules that stock blocks break too, not judged)
   * - router violations
     - 0
   * - placed cells, top
     - 49,469 (with taps, fill and the lanes)
   * - cells at all levels
     - 246,875

Paths through the SRAMs rest on their typical-only views, so the lanes'
timing inside these figures is an estimate.
