Release 1.1
===========

Release 1.1 of ``issue_scheduler`` makes the register ring work at any ratio of ``core_clk`` to ``ring_clk``, so that you can trim the sensor while ``core_clk`` runs slow or is being brought up. Release 1.0 needed ``core_clk`` at least as fast as ``ring_clk``. The change is described in `Interface of the issue scheduler <interface.rst>`_ (Register ring, Resets) and in the plan's section on clocks and resets, and its review is in `Design review <design_review.rst>`_ (T1 to T7).

Release 1.1 is an ECO on release 1.0's routed database. The RTL and test change is the patch ``eco/ring_any_ratio.patch``, which ``make eco-tree`` applies to a copy of the sources. ``make`` builds release 1.0's database from the same checkout as commit 814c691 built it, and the ECO stages change it: 54 gates removed, 76 cells added on fill sites, no other cell moved, and 356 nets routed again. The record is ``runs/09_eco_ring.rst`` (run 14).

Verdict
-------

``make signoff`` on run 14 ends on SIGNOFF PASS with ``signoff/issue_scheduler_eco.toml``, the specification's limits and a ``[frozen]`` table whose start is release 1.0's final database: 29 checks pass, among them ``equiv`` against a synthesis of the new RTL, ``rtl`` against the new RTL and ``frozen``, 5 have nothing to judge, and nothing is pending. The project's own checks of scan shift, reset, SLVT share, the sensor's placement, the clock trees, the IR drop at the sensor, the throttle timing and the hand-off views pass on the same database. ``--record`` wrote the rows of ``issue_scheduler-eco`` in ``runs/signoff.csv``.

Run 14 started from run 13's build of release 1.0, which this checkout's stamps took as up to date. A ``make signoff`` of this release from a clean checkout and an empty build folder, which builds release 1.0 and then the ECO in one piece, has not been run.

Main figures
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 13)
     - Release 1.1 (run 14)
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

- A clean-checkout ``make signoff`` of release 1.1 has not been run.
- The ECO's routing moved 135 neighbouring nets, 57 of them more than 5 um from any changed net, and 37 of them clock nets. The causes found and the fixes not yet made are in the run record.
- The worst slew pin is 0.1 ps slower than in release 1.0, with 0.3 ps of margin.
- ``signoff`` checks DRC on a draw of 40 of the 198 windows, and about 33 windows of release 1.0 were never checked by any draw. No extra draw was run on release 1.1.
- ``fill_stage`` sits at the edges of the block, not at mid-width as planned, until the block is implemented again (`Plan of the issue scheduler <plan.rst>`_).
- Findings T5 and T6 of the review (crossing delays and short resets) are stated in the interface and not simulated.

What is handed over
-------------------

``make eco-handoff`` writes the GDS, the LEF abstract, Liberty at SS, TT and FF with an early view for each, the netlist, the SPEF and the SDC of each mode into ``build/eco/views/``. The integration notes give their tables from run 14's views.
