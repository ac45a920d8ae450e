make signoff from a clean checkout
==================================

``make signoff TOP_SCAN_THREADS=4`` ran in a fresh clone of commit cf8d2d4
whose ``build`` folder was the machine's build cache, so every stage whose
inputs' content matched its stamp stood. Nothing before the sign-off runs
was rebuilt. The ECO revision's base copy was made again, since its stamp
then held the checkout's absolute path (now corrected), and every stage
after it read unchanged content.

.. list-table::
   :header-rows: 1

   * - Step
     - Outcome
   * - ``signoff run signoff/dce_lane.toml -j 12``
     - SIGNOFF PASS, 29 passed
   * - ``signoff run signoff/dce_top.toml -j 12``
     - SIGNOFF PASS, 30 passed (the record check read the figures of ``runs/signoff.csv`` again)
   * - ``signoff run signoff/dce_top_eco.toml -j 12``
     - SIGNOFF FAIL, 30 passed, mutants failed to start
   * - ``make checks``
     - PASS (four-state simulation, cell report, channel check, flat timing, committed lane views)
   * - ``make lane-scan-sim``
     - PASS (4 chains shift, a broken chain is detected)
   * - ``make top-scan-sim``
     - PASS (40 chains shift, the broken chains are detected)

The ECO revision's mutants step stopped before its first bench ran:

.. code-block:: text

   ERROR mutants      0 of 1 items passed, 354 s
           error run: the bench did not start: prlimit: failed to execute .../mutants/bench0/case=workload,ready=high,figures.sh: Text file busy

This is the fault of the sign-off command seen once before in continuous
integration (commit 3889ec1): it starts a bench script that it has just
written while the file is still open. The revision's own full run of the
same database (``runs/signoff/dce_top_eco.txt``) passed the step, and
``signoff run signoff/dce_top_eco.toml --only mutants -j 4`` with its own
``--out`` in the same clone, started at once, passed it (``PASS mutants 2
of 2 items passed, 374 s``, SIGNOFF PARTIAL as ``--only`` gives). Still,
``make signoff`` from a clean checkout has not yet given a full pass in one
run. The target ended with ``make: *** [Makefile:27: signoff] Error 1`` for that step alone. The release run repeats it.
