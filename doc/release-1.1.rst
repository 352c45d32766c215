Release 1.1
===========

Release 1.1 of ``issue_scheduler`` makes the register ring work at any ratio of ``core_clk`` to ``ring_clk``, so that you can trim the sensor while ``core_clk`` runs slow or is being brought up. Release 1.0 needed ``core_clk`` at least as fast as ``ring_clk``. The change is described in `Interface of the issue scheduler <interface.rst>`_ (Register ring, Resets) and in the plan's section on clocks and resets, and its review is in `Design review <design_review.rst>`_ (T1 to T7).

Release 1.1 is an ECO on release 1.0's routed database. The RTL and test change is the patch ``eco/ring_any_ratio.patch``, which ``make eco-tree`` applies to a copy of the sources. ``make`` builds release 1.0's database from the same checkout as commit 814c691 built it, and the ECO stages change it: 54 gates removed, 76 cells added on fill sites, no other cell moved, and 356 nets routed again. The record is ``runs/09_eco_ring.rst`` (runs 14 and 15).

Verdict
-------

The release commit is 710c68a. Run 15 built it from a fresh clone beside the locked limits, with an empty build folder and an empty home folder, by ``make signoff THREADS=14 SIGNOFF_ARGS=--record``: release 1.0 to its routed and filled database, the ECO, the GDS and views, ``signoff run`` and the project's checks. It took 2 hours 4 minutes 57 seconds of wall time on this machine (15 cores, 47 GiB), with a peak resident size of 24.8 GiB, and ended on SIGNOFF PASS with all ten steps passing.

``signoff run`` uses ``signoff/issue_scheduler_eco.toml``, the specification's limits and a ``[frozen]`` table whose start is release 1.0's final database: 29 checks pass, among them ``equiv`` against a synthesis of the new RTL, ``rtl`` against the new RTL and ``frozen``, 5 have nothing to judge, and nothing is pending. The project's own checks of scan shift, reset, SLVT share, the sensor's placement, the clock trees, the IR drop at the sensor, the throttle timing, the fill bus and the hand-off views pass on the same database. Run 14, the same ECO on run 13's build of release 1.0, gave the same figures and a DEF, SPEF and GDS geometry identical to run 15's. Its ``--record`` wrote the rows of ``issue_scheduler-eco`` in ``runs/signoff.csv``, which run 15's ``--record`` left unchanged.

Main figures
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 13)
     - Release 1.1 (runs 14 and 15)
   * - setup at SS, ``func``
     - +8.0 ps, TNS 0
     - +8.2 ps, TNS 0
   * - hold at FF, ``func`` and ``shift``
     - +7.7 ps
     - +8.4 ps
   * - worst slew at SS
     - 319.6 ps against 320 ps
     - 319.7 ps against 320 ps
   * - static IR drop
     - VDD 1.42%, VSS 1.39%; 0.648 mV at the sensor's pins
     - the same
   * - power at TT on the workload
     - 78.4 mW
     - 78.4 mW
   * - cells placed, SLVT
     - 59,551, 1,293 (2.17%)
     - 59,573, 1,293 (2.17%)

What remains
------------

- The ECO's routing moved 135 neighbouring nets, 57 of them more than 5 um from any changed net, and 37 of them clock nets. The causes found and the fixes not yet made are in the run record.
- The worst slew pin is 0.1 ps slower than in release 1.0, with 0.3 ps of margin. Its net kept its wire, and a neighbouring wire that the router moved changed its extracted capacitance by 2.6 aF.
- ``signoff`` checks DRC on a draw of 40 of the 198 windows. Eighteen draws on this release's GDS passed and covered every one of the 65 windows that the ECO changed, and 172 windows in all. The other 26 were not drawn on this release.
- ``fill_stage`` sits at the edges of the block, not at mid-width as planned, until the block is implemented again (`Plan of the issue scheduler <plan.rst>`_).
- Findings T5 and T6 of the review (crossing delays and short resets) are stated in the interface and not simulated.

What is handed over
-------------------

``make eco-handoff`` writes the GDS, the LEF abstract, Liberty at SS, TT and FF with an early view for each, the netlist, the SPEF and the SDC of each mode into ``build/eco/views/``. The integration notes give their tables from run 14's views. Run 15's views are the same files apart from dates and a path in a comment.
