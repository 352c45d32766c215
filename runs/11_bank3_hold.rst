Run 23: bank 3's hold after the age compare
===========================================

Run 23 lays out the RTL of commit 3e1d5f6, which changes where bank 3 applies its multiply hold, with the constraints of the same commit, which derate the payload macro's setup and hold checks. It is the first routed run of both changes and of release 1.2's flow with the mode-by-mode hold repair.

Bank 3 and the held ALU entry
-----------------------------

Bank 3 grants no ALU entry in cycle s+2 after a multiply grant in s, so that a multiply result and a single-cycle result never leave port 3 together. ``issue_bank`` folded that hold into each entry's ``ready`` term, ahead of the age compare. A held ALU entry therefore did not count as ready, and the age compare granted the oldest ready entry behind it. With a stream of one ready multiply per cycle, every cycle granted a younger multiply and every such grant held the ALU entry again two cycles later, so the entry waited until the stream ended.

The bench's latency run now puts a stream of 8, 16, 32 and 64 multiplies on bank 3 behind an ALU entry that waits for a load, returns the completion in the middle of the stream, and fails when the entry is granted more than two cycles after it is ready. It also checks in every cycle that a bank which grants anything grants its oldest ready entry. On a copy of the sources with the old ``ready`` term (Verilator, ``+test=latency``):

.. code-block:: text

   BENCH FAIL cycle 236: port 3 issues, its oldest ready entry 52 (rob 34) was held in cycle 234
   [243] stream of 8: ALU entry 52 ready in cycle 231, granted 6 cycles later
   BENCH FAIL cycle 243: stream of 8: ALU entry 52 granted 6 cycles after it became ready, at most 2 allowed
   too many errors, run stopped

The bench stops after eight errors, so the longer streams were not reached on the old sources. The fix compares ages on readiness without the hold and applies the hold at the grant, ``grant[n] = ready[n] & ~older_ready[n] & ~hold[n] & allow``. A held oldest ALU entry now blocks every younger grant of bank 3 in that cycle. The hold term is registered and enters each entry's own grant term beside the throttle's ``allow``, so the wakeup-select loop gains no gate level. With the fix:

.. code-block:: text

   [246] stream of 8: ALU entry 52 ready in cycle 232, granted 2 cycles later
   [284] stream of 16: ALU entry 65 ready in cycle 266, granted 2 cycles later
   [338] stream of 32: ALU entry 86 ready in cycle 312, granted 2 cycles later
   [424] stream of 64: ALU entry 123 ready in cycle 382, granted 2 cycles later
   BENCH PASS

.. list-table:: Bench, ALU entry behind a multiply stream, cycles from ready to grant
   :header-rows: 1

   * - Stream
     - Old ``ready`` term
     - Hold after the age compare
   * - 8 multiplies
     - 6
     - 2
   * - 16, 32, 64 multiplies
     - not reached (run stopped)
     - 2

The latency run also measures an ALU micro-op on bank 3 that is ready on arrival. It shows 5 cycles after it was taken when bank 3 granted a multiply in t, and 6 cycles after grants in t and t+1, against the specification's bound of 5. The old term gave the same 6 cycles in the same run (``multiply groups at -2 -1 cycles: ALU entry 32 on bank 3 issued 6 cycles after dispatch``), because the micro-op is still in W when the second multiply is granted. The miss is listed in ``signoff/pending``, and the plan gives its cause. The sustained dispatch of 4.0 and the peak issue of 6 in the workload run did not change. The review of the change (findings H1 to H4 in `Design review <../doc/design_review.rst>`_) found that an older multiply which becomes ready while the ALU entry waits holds it again, and that multiply-rich streams that no bench run contains dispatch fewer micro-ops per cycle under the new rule in the reviewer's model.

On the new sources, sign-off's bench passed 16 of 16 items, coverage reached 100% of lines and 99.3% of branches, and 29 of 30 mutants were caught. The survivor is the known bank-5 ``port_first`` mutant.

The payload macro's check derate
--------------------------------

The constraints derated the payload macro and the sensor with ``set_timing_derate -cell_delay``, 0.90 early and 1.10 late. OpenSTA applies ``-cell_delay`` to delay arcs only, so the macro's 50 ps setup time was taken at its typical value at SS. Both modes now add ``-cell_check 1.10``, early and late, on ``fakeregfile_32x46``. The macro's setup and hold times are 50 ps in every table of its view, so the late factor makes setup 55 ps and the early factor makes hold 55 ps, and neither check is made smaller. The sensor's setup and hold are budgets that hold at every corner, so only its arcs take the 10%. The hand-off SDC of both modes carries the same lines.

The path from the sensor's warning to a read enable of bank 1's first macro ends as below in ``make check-throttle`` on run 23, with sign-off's parasitics:

.. code-block:: text

    11.3 1460.5 ^ g_bank[1].u_bank.g_ram[0].u_ram.u_macro/rclk (fakeregfile_32x46)
   -33.0 1427.5   clock uncertainty
     7.6 1435.0   clock reconvergence pessimism
   -55.0 1380.0   library setup time

Every setup path into the 18 macros loses 5 ps against release 1.1. The worst path of run 23 ends at a macro's read enable.

Run 23
------

Run 23 is ``make gds views THREADS=10`` on a fresh clone of commit 3e1d5f6 with an empty build folder, on this machine (15 cores, 47 GiB). It took 3 h 24 min with a peak resident size of 21.5 GiB, beside other work on the machine. Detailed routing alone took 1 h 25 min. ``make signoff THREADS=12 SIGNOFF_ARGS=--record`` then ran on the same build at commit d3e03f9, whose RTL, constraints and flow are those of 3e1d5f6 and whose bench has the runs above, so only sign-off ran.

.. list-table:: Run 23 by stage, setup at SS and hold at FF
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - TNS (ps)
     - Hold (ps)
     - Cells
     - Cell area (um2)
     - Other
   * - synthesis
     -
     -
     -
     - 48,857
     -
     -
   * - placement
     - +2.7
     - 0.0
     - 4.1
     - 55,400
     - 7,275.3
     - 39 SLVT
   * - clock tree
     - +0.8
     - 0.0
     - 9.7
     - 57,411
     - 7,551.8
     - 0 slew, capacitance or fanout violations
   * - global route
     - +15.2
     - 0.0
     - 10.1
     - 57,821
     - 7,624.8
     - overflow 0
   * - detailed route, flow's extraction
     - -15.8
     - -24.9
     - 6.5
     - 57,821
     - 7,624.8
     - 0 router violations
   * - swap stage
     - +5.1
     - 0.0
     - 6.5
     - 57,821
     - 7,624.8
     - 755 SLVT, 13,841 RVT with the taps
   * - sign-off
     - +5.1
     - 0.0
     - 6.5
     - 56,204 without taps
     - 7,577.6
     - worst slew 313.3 ps at SS

The routed failure ran from a registered flags result to the read enable of bank 1's first macro, the wakeup-select loop into the RAM read address. The swap stage's SLVT pass swapped 43 cells on the two failing endpoints and reached +4.6 ps. Its recovery swapped 12,598 cells to RVT and ended at +5.1 ps, and it took back 31,222 swaps whose paths, into the macros' read enables and the matrix registers, fell under its floors. The routed block holds 12,224 RVT standard cells (13,841 with the taps in the flow's count), where run 20 had 25,799.

The first sign-off run ended on SIGNOFF FAIL, only because of two rows of ``signoff/pending`` under which nothing failed any more:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 228 s
           fail pending/slew/*: nothing fails under the pending row issue_scheduler:electrical:slew/*: remove the row
   OPEN  goals        4 of 6 items passed, 0 s
           fail bench_dispatch_to_issue_cycles: 6 (at most 5) [open: ...]
           fail power_mw: 76.625 (at most 76) [open: ...]
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row issue_scheduler:record: remove the row
           note: 17 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL issue_scheduler (not signed off): 26 passed; failed: electrical, record; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults

Every project check of ``make signoff`` passed. Both rows were removed (commit 73dbebf), and ``make signoff THREADS=12`` on the same build then took 49 min and ended:

.. code-block:: text

   OPEN  goals        4 of 6 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF OPEN issue_scheduler (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: sign-off verdict SIGNOFF OPEN, 0 of 10 steps failed

The figures of run 23 in the table below are those of this run.

.. list-table:: Release 1.1 (runs 14 and 15), run 20 and run 23
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Run 20
     - Run 23
   * - setup at SS (ps)
     - +8.2
     - +6.3
     - +5.1
   * - hold at FF (ps)
     - +8.4
     - +5.6
     - +6.5
   * - worst slew at SS (ps, limit 320)
     - 319.7
     - 601 (22 SE pins)
     - 313.3
   * - standard cells, routed
     - 59,573
     - 58,263
     - 56,204
   * - standard-cell area (um2)
     - 7,835.5
     - 7,784.7
     - 7,577.6
   * - RVT, LVT, SLVT cells
     - 0, 58,280, 1,293
     - 25,799, 30,915, 1,549
     - 12,224, 43,225, 755
   * - hold cells on input port paths
     - 3,957
     - 1,007
     - 956
   * - ``power_mw`` at TT on the workload
     - 78.37
     - 76.87
     - 76.63
   * - standard cells (mW)
     - 24.09
     - 22.59
     - 22.35
   * - standard-cell leakage (mW)
     - 0.100
     - 0.075
     - 0.075
   * - wire length (um)
     - 629,458
     - 607,420
     - 590,520
   * - IR drop, VDD; sensor pins
     - 1.42%; 0.648 mV
     - 1.27%; 0.650 mV
     - 1.22%; 0.641 mV
   * - port register skew at SS (ps)
     - 37.4
     - 15.1
     - 33.2
   * - sensor to the matrices' centre (um)
     - 2.93
     - 17.40
     - 13.55

Open after run 23
-----------------

- The dispatch-to-issue bound of 5 cycles is missed by one cycle on bank 3 after multiply grants in t and t+1 (``signoff/pending``).
- The power goal (76.63 mW against 76.0 mW), the leakage target (25% against 40%) and release 1.1's setup and hold margins (+5.1 and +6.5 ps against +8.2 and +8.4 ps) stay open from release 1.2's recovery.
- The DRC deck ran on sign-off's default draw of 40 of the 198 windows and on two more draws (``signoff run --only drc --seed 12`` and ``13``, each with its own ``--out``), with 0 violations in each. How many distinct windows the three draws cover was not counted.
- Icarus cannot compile the top bench, so the bank-3 runs above are Verilator's.
