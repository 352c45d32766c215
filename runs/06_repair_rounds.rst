Repair rounds at global routing
===============================

Run 9 takes the frozen RTL (commit 0cf326f) through the flow of commit 0f4b50a. Its placement is byte for byte run 8's (+0.3 ps, 55,841 cells), since stages 1 to 9 are unchanged. It was built in ``build/run9`` with 6 threads a stage and 14 for detailed routing.

Where the setup repair lost its margin
--------------------------------------

Run 8's global route stage repaired slew, then setup to a 15 ps margin, then hold, and then ran one incremental route. Its repair ended at +15.3 ps by its own count and the stage at -20.2 ps. The stage now prints the slack after every step, which showed that the loss comes from the incremental route, and not from the hold repair. Buffers and resized cells are timed on estimated wires while the repair runs, and the incremental route, after the legalization of the new cells, gives their nets longer guides. On the second try the same loss is smaller, because far fewer cells change.

The stage therefore repairs in two rounds. Each round repairs slew and capacitance, setup, hold, and slew and capacitance again, and then routes the changed nets. Slew repair runs after setup too, since run 8's setup repair had left 29 pins over the limit. It aims 10% inside the limits, because single nets spread around the fitted layer capacitance. The hold margin is now 10 ps: on run 8 the two payload macro read address pins that failed at sign-off lost at least 8.0 ps from the global route's estimate (+6.3 ps) to the extracted wires (-1.7 ps).

Three versions of the stage ran side by side from run 9's clock tree database, two of them with their own clock tree stage where that changed. The kept version is the first.

.. list-table:: Global route stage, SS setup and FF hold (ps), run 9
   :header-rows: 1

   * - Step
     - setup first, 3 read clock delay stages (kept)
     - hold first, 3 stages
     - setup first, 2 stages
   * - before repair
     - -180.9 / hold -3.4
     - -180.9 / hold -3.4
     - -170.7 / hold -7.1
   * - round 1, after its repairs
     - +15.1 / hold +10.1
     - +15.2 / hold +4.6
     - +15.0 / hold +10.0
   * - round 1, after its incremental route
     - -22.3, TNS -130.4
     - -43.4, TNS -261.9
     - -40.1, TNS -614.2
   * - round 2, after its repairs
     - +15.3 / hold +10.2
     - +15.1 / hold +10.2
     - +15.1 / hold +10.1
   * - round 2, after its incremental route (stage result)
     - **+15.2, TNS 0.0, hold +10.2**
     - -15.5, TNS -76.6, hold +10.1
     - -13.5, TNS -22.8, hold +10.1
   * - slew and capacitance violations at the end
     - 7
     - 3
     - 3
   * - time of the stage
     - 30 min
     - 27 min
     - 24 min

Repairing hold first lets the setup repair undo part of the hold repair (hold fell to +4.6 ps in round 1), and its incremental route then loses more. Two delay stages ahead of the read clock gates in place of three start the stage 10 ps better, but the gates' enables then bind after the first incremental route. With setup first and three delay stages the second round loses nothing, so that version was kept. Global routing had no overflow (M2 61.6%, M4 60.0%, M7 17.7% of the derated tracks).

The stage still ends with 7 pins over the slew limit, up to 534 ps at SS, on nets that the last incremental route gave longer guides. The ECO stage on the routed database repairs what is left.

Routed result
-------------

Detailed routing of the kept global route took 25 minutes on 14 threads (peak 23.2 GB) and ended with 0 violations. The flow's extraction of the routed database gives -1.8 ps of setup at one endpoint, -2.1 ps of hold at one payload macro read address pin and 30 slew violations at SS and FF together.

.. list-table:: Run 9 against run 8 (SS setup, FF hold)
   :header-rows: 1

   * - Stage
     - Run 8 WNS / TNS (ps)
     - Run 9 WNS / TNS (ps)
     - Run 9 hold (ps)
     - Run 9 cells
   * - placement (``9_place``)
     - +0.3 / 0.0
     - +0.3 / 0.0
     - +4.2
     - 55,841
   * - clock tree (``10_cts``)
     - -1.1 / -1.1
     - -1.1 / -1.1
     - +10.0
     - 60,330
   * - global route before repair
     - -195.0 / -155,522
     - -180.9 / -208,283
     - -3.4
     - 60,330
   * - global route after repair (``11_grt``)
     - -20.2 / -73.8
     - +15.2 / 0.0
     - +10.2
     - 60,886
   * - routed, flow's extraction
     - -20.5 / -350.0
     - -1.8 / -1.8
     - -2.1
     - 60,886

ECO stage
---------

The ECO stage's repair on run 9's routed database changed 10 cells (4 slew buffers, 5 hold buffers and one threshold voltage swap) on 24 nets. Pin access took 2 minutes and the first routing pass 6:37 on 14 threads, with 599 violations, and the second pass stopped with ``[ERROR DRT-1231] Pin g_bank\[3\].u_bank.cond_q\[14\]$_DFFE_PP_/SI does not have access point``: a new hold buffer had taken the only access point of a scan input beside it. The stage now routes the nets of every cell within a micron along the row and in the rows above and below the changed cells again too (156 cells, 308 nets). Run again, it passed the second pass, but its search and repair passes then stayed at 212 violations from the 11th to the 16th pass, and it was stopped before the release of this record. The ECO stage is therefore not in the chain to the GDS: the final stage opens the routed database.

Sign-off
--------

``signoff run --record`` on ``build/run9`` (``-D flow=build/run9``, 6 jobs, 25 minutes, while the ECO stage routed beside it) ended on SIGNOFF OPEN: 26 checks pass, slack and electrical fail only on their rows in ``signoff/pending``, and frozen, antenna, rebuilt, levels, faults and record do not apply. It rewrote ``runs/signoff.csv``.

.. list-table:: Sign-off, run 8 against run 9
   :header-rows: 1

   * - Check
     - Run 8
     - Run 9
   * - slack, setup at SS
     - -20.5 ps, 58 of 14,020 endpoints
     - -1.8 ps, 1 endpoint (W stage, head pointer copy of slot 3 to a bank 3 payload macro's write data)
   * - slack, hold at FF
     - -1.7 ps, 2 payload macro read address pins
     - -2.1 ps, 1 payload macro read address pin in bank 1 (func and shift)
   * - electrical, slew
     - 119 pins at SS, worst 440 ps
     - 12 pins at SS (worst 441 ps), 6 at TT, 23 at FF
   * - clocks
     - 53.9 ps at TT, port skew 35.8 ps
     - 45.9 ps at TT, port skew 37.1 ps at SS (limit 55.6)
   * - ir
     - VDD 1.38%, VSS 1.35%
     - VDD 1.37% (9.62 mV), VSS 1.35% (9.42 mV)
   * - drc
     - pass, 40 of 198 windows
     - pass, 40 of 198 windows (26,259 markers in 17 rules that stock blocks break too)
   * - power at TT, workload
     - 78.0 mW
     - 78.2 mW
   * - lvs, routing, grid, placement, macros, corners, parasitics, crossings, equiv, gatesim, coverage, mutants, bench, goals
     - pass
     - pass (lines 100%, branches 99.3%, mutants 96.7% and 100% in control, die 18,756 um2)

What is left
------------

Setup is 1.8 ps short at a single endpoint, hold 2.1 ps at a single pin, and slew is over the limit at 12 pins at SS. All three come after the global route stage: the routed wires moved the W stage's write data by 17 ps and the read address pin by more than its 10 ps hold margin, and the last incremental route lengthened the nets that now miss the slew limit. The ECO stage repairs all three by its own estimate, and its routing of the changed nets and their neighbours has still to converge. Three attempts on setup have now been made (run 6, run 8 and run 9), and the miss shrank from -41.4 to -1.8 ps.

The project's own checks pass on run 9: scan shift through 16 chains of 6,506 flops, reset-X, SLVT 1,493 cells (2.52%), the sensor's placement and blockage, the clock report, 0.649 mV at the sensor's supply pins, the throttle paths and the views test (Liberty within 1.00 ps of the netlist). Not checked on run 9: the DRC deck on the other 158 windows, the ECO stage to the end, and a clean-checkout ``make signoff``.
