Release 1.0
===========

Release 1.0 of ``issue_scheduler`` is the first commit that carries this note. It holds the frozen RTL of commit 0cf326f and the flow of commit 033e792. Later commits change only the ECO stage, which is not in the chain to the GDS. Its database is that of run 11 (``runs/07_release.rst``).

The block is not signed off. ``signoff run`` on run 11 ends on SIGNOFF OPEN: 26 checks pass, and slack and electrical fail only on their rows in ``signoff/pending``. The project's own checks of scan shift, reset, SLVT share, the sensor's placement, the clock trees, the IR drop at the sensor, the throttle timing and the hand-off views pass on the same database.

What remains listed
-------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure on run 11
     - Cause
   * - setup at SS in ``func``
     - -4.8 ps at 8 of 14,020 endpoints, TNS -20.0 ps
     - the W stage from the head pointer copy of slot 3 into bank 1; the routed wires took more than the global route stage's 15 ps margin there
   * - slew at SS
     - 3 pins of one net, worst 332 ps against 320 ps
     - a net whose extracted wire came out slower than the global route's estimate

Both are repaired by the routed-database ECO stage by its own count, which is not in the chain to the GDS, because the extracted block after it missed setup by more (``runs/07_release.rst``). Hold, which run 9 missed by 2.1 ps, passes at every corner in both modes. The known weaknesses listed in the README stand, among them the payload macros' typical-only view, on which every timing and power figure through a macro rests.

What is handed over
-------------------

``make views`` builds the GDS, the LEF abstract, Liberty at SS, TT and FF, the netlist, the SPEF and the SDC of each mode into ``build/flow/views/``. The integration notes (`Integration notes <integration.rst>`_) give their tables from run 11's views, and the sensor's views and budgets are in `Droop sensor <sensor.rst>`_.

How it was built
----------------

Run 11 started at 22:15 UTC from a fresh clone of commit 76f7f3c with ``make signoff THREADS=14``. Before its ECO stage the clone was moved to commit e308231, and before its final stage to commits 67e175e and 033e792. Those commits change only the ECO stage, the final stage's database and the Makefile's rules for the GDS, so every earlier stage was built from the same inputs as in a clean clone of this release. Run 10, a fresh clone of commit 4616109, built stages 1 to 12 with logs that agree with run 11's line for line. Synthesis to detailed routing took 97 minutes, 4 of them paused and the rest shared with run 10's ECO stage, and fill, the GDS, the views, ``signoff run`` and the project's checks took 15 more. ``signoff run --record`` on run 11 wrote ``runs/signoff.csv``.

``make signoff`` of commit 2bd69d9, the first with this note, in run 11's clone then found every stage and view up to date, ran ``signoff run`` and the project's checks in 23 minutes, and ended on SIGNOFF OPEN with the record check passing (19 of 19 figures) and all 9 steps passing. ``make signoff`` exits with an error on any verdict but SIGNOFF PASS. A ``make signoff`` of this release from an empty build folder in one piece has not been run.
