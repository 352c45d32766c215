Power and area recovery
=======================

Release 1.2 implements release 1.1's RTL again from synthesis to recover power and area. This record gives release 1.1's power breakdown, the causes found in it, the stage runs that judged each change, and the routed runs. The changes and the targets are in the plan (`Plan of the issue scheduler <../doc/plan.rst>`_, section Power and area recovery).

Run 16: release 1.1 rebuilt and measured
----------------------------------------

Release 1.1 was built again from its commit, in a worktree of 710c68a with an empty build folder and ``make eco-handoff THREADS=14`` (6,139 s), followed by ``signoff run signoff/issue_scheduler_eco.toml --only power,timing``. The DEF and SPEF of the ECO's final database are those of runs 14 and 15, and every sign-off figure is the same: ``power_mw`` 78.368, setup +8.185 ps, hold +8.354 ps. ``scripts/power_breakdown.py`` then grouped sign-off's ``power/instances.tsv`` (TT, workload activity) by the cells of the final database.

.. code-block:: text

   power_breakdown: group, cells, area um2, leakage, internal, switching, total mW
     clock tree and clock gates: 799, 154.5, 0.004, 2.163, 2.532, 4.699
     registers: 6514, 2374.5, 0.017, 6.525, 0.286, 6.829
     combinational logic: 38446, 3845.1, 0.043, 1.921, 1.934, 3.898
     hold buffers: 4151, 302.7, 0.004, 0.695, 0.568, 1.266
     repair buffers: 7487, 936.5, 0.029, 1.512, 4.647, 6.189
     port buffers: 2176, 222.2, 0.003, 0.505, 0.703, 1.211
     payload macros: 18, 1838.6, 2.320, 51.457, 0.099, 53.876
     sensor: 1, 81.4, 0.400, 0.000, 0.000, 0.400
     standard cells: 59573, 7835.5, 0.100, 13.321, 10.671, 24.092
     block: 59592, 9755.4, 2.820, 64.778, 10.770, 78.368
   power_breakdown: standard cells by flavour, cells and leakage mW
     LVT: 58280, 0.079
     SLVT: 1293, 0.021
   power_breakdown: registers by clock, cells and total mW
     clock from gate: 2383, 1.964
     clock from port: 4131, 4.865
   power_breakdown: hold buffers by what they pad
     input ports: 3957
     register to register: 187
     scan hops: 7

The cell kinds with the most area:

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells
     - Area (um2)
     - Leakage (uW)
     - Total (mW)
   * - SDFH
     - 6,506
     - 2,371.4
     - 17.2
     - 6.824
   * - BUF
     - 14,520
     - 1,594.6
     - 38.0
     - 13.214
   * - AOI21
     - 3,965
     - 462.5
     - 4.3
     - 0.087
   * - XOR2
     - 2,563
     - 411.1
     - 3.6
     - 0.858
   * - NOR2
     - 4,656
     - 409.3
     - 4.4
     - 0.215
   * - OAI21
     - 3,255
     - 379.7
     - 4.7
     - 0.062
   * - NAND2
     - 3,534
     - 311.8
     - 3.7
     - 0.152
   * - AO21
     - 3,141
     - 279.3
     - 3.4
     - 0.552
   * - AND2
     - 2,661
     - 233.4
     - 3.8
     - 0.417
   * - INV
     - 4,580
     - 209.9
     - 2.8
     - 0.647

Buffers of every group are 14,520 of the 59,573 cells and 13.2 mW of the 24.1 mW. The registers that draw most are the ungated dependency matrices (``vec_a_q`` and ``vec_b_q``, 1,296 flip-flops each, 1.46 mW each), the gated dispatch buffer (0.92 mW) and issue registers (0.78 mW), and the ungated destination tags (``dst_q``, 288 flip-flops, 0.35 mW). The standard cells leak 0.100 mW, so leakage is 0.4% of their power.

The routed block holds 4,151 hold buffers, 3,672 of them from the clock tree stage (the 3,439 and 2,409 quoted in earlier records are run 8's clock tree stage). 3,957 pad the paths from the input ports.

Hold at the input ports
~~~~~~~~~~~~~~~~~~~~~~~

``flow/report_input_hold.tcl`` was run on run 16's clock tree database, after its hold repair, with placement parasitics:

.. code-block:: text

   interface, registers, worst slack, median slack, under the margin, mean clock arrival less the mean (ps)
   dispatch 1201 -2.9 8.5 731 -3.5
   fill 281 13.9 24.4 0 -10.5
   flags_and_completions 52 4.4 21.9 4 -12.8
   ring 90 11.9 14.7 0 -125.4
   scan 16 3.3 21.6 3 -19.9

The input registers' clocks arrive 3.5 to 13 ps before the mean (the ring registers are on ``ring_clk``), which helps their hold. The need comes from the hold check itself. A port's path is its port buffer, and against it stand the 8 ps uncertainty, the 5% OCV between the reference register's early clock and the capture register's late clock (about 18 ps of the 183 ps mean insertion delay at FF in sign-off's figures) and the flow's 10 ps repair margin. The repair met this with LVT ``BUFx2`` cells of about 12 ps at FF, so each port took two to four, at the clock tree stage and again in the repair rounds on the global route.

Placement estimate
~~~~~~~~~~~~~~~~~~

Run 16's clock tree stage reported -1.1 ps by the placement estimate, and its global route -201.8 ps (TNS -221,541 ps) before repair, which then took 22 minutes. The routed block's signal wire is 14.4% on M2, 26.8% on M3, 26.7% on M4, 13.2% on M5, 13.6% on M6 and 5.4% on M7 (``final.def``, 616,930 um). Weighted by these lengths, the fitted layer values give 0.0266 kohm/um and 0.186 fF/um, against the 0.0323 kohm/um and 0.173 fF/um that the placement estimate uses. The estimate's capacitance is 7% low and its resistance 21% high, which cannot account for a 200 ps gap, so these values were not changed. Run 8's record found the gap on nets with detours and on hold buffers driving large loads.

Runs 17 and 18: release 1.2 to the clock tree
---------------------------------------------

Both runs took the tree's RTL (release 1.1's) through synthesis and the clock tree stage on 4 and 8 threads, with the RVT hold cells, and with the fill stage moved to mid-width after timing-driven placement. Synthesis gives 49,783 cells, against 49,067 for release 1.0's RTL in run 16 and 49,764 for the ECO's synthesis of release 1.1.

.. list-table:: Clock tree stage, placement estimate
   :header-rows: 1

   * - Run
     - Fill stage
     - WNS (ps)
     - Hold (ps)
     - Hold cells
     - Hold cell area (um2)
     - Cells
   * - 16 (release 1.1)
     - edges
     - -1.1
     - 10.0
     - 3,672 ``BUFx2``
     - 267.8
     - 60,330
   * - 17
     - mid-width, side by side
     - +0.5
     - 9.7
     - 1,177 ``HB4xp67``, 2 ``HB1xp67``
     - 120.0
     - 59,319
   * - 18
     - mid-width, columns 8 um apart
     - -55.8 (one read clock gate enable)
     - 10.4
     - 1,203
     - 122.6
     - 59,343

The delay cells cut the clock tree stage's hold cells by 68% and their area by 55%. Run 17's input hold before and after its repair:

.. code-block:: text

   input_hold: dispatch 1201 -26.4 -19.2 1184 -14.4
   input_hold: fill 281 4.9 6.7 256 -14.2
   input_hold: flags_and_completions 52 -28.6 -2.0 36 -9.8
   input_hold: dispatch 1201 18.1 25.3 0 -14.4
   input_hold: fill 281 42.0 50.3 0 -14.2
   input_hold: flags_and_completions 52 10.7 36.9 0 -9.8

Run 17's global route had not converged after 50 congestion iterations at 36 minutes and was stopped. A global route of three iterations with congestion allowed was then run on the clock tree databases of runs 16, 17 and 18. It found 52, 571 and 318 overflows. Run 17's lay at x = 40 to 100 um in the fill and bank bands, around the stage's flip-flops, port buffers and hold cells, and run 18 spread them but kept six times release 1.1's. The fill stage therefore stays at the edges, and the plan says so with these figures (section Fill stage).

Run 21: placement repair kept at the converged placement
--------------------------------------------------------

Timing-driven global placement repairs slew, load and wire length at each of its timing passes and keeps the repair. Run 16's first pass ran at an overflow of 0.326, before the cells had settled, and kept 2,125 buffers and 645 resized cells, 999 um2 (11.5%) of cell area:

.. code-block:: text

   [INFO GPL-0101]    Iter: 1, overflow: 0.326, keep resizer changes at: 1, HPWL: 673856107
   [INFO RSZ-0039] Resized 645 instances.
   [INFO RSZ-0038] Inserted 2125 buffers in 1060 nets.
   [INFO GPL-0107] Timing-driven: repair_design delta area: 998.764 um^2 (+11.53%)

Run 21 placed with ``-keep_resize_below_overflow 0``, so that the passes only weight the nets and the repair falls to the placement stage on the settled cells. At the end of the placement stage it had 55,558 cells and 7,247.8 um2 (run 17: 57,322 and 7,459.4 um2), but -6.3 ps and 2,339 SLVT cells (run 17: +0.2 ps and 25), because setup repair started from -573.7 ps instead of -102.6 ps and swapped 3,137 cells to a faster flavour. Its clock tree stage then stopped in ``repair_design`` after the chains were stitched again, with ``[ERROR ORD-2018] Pin is not ITerm or BTerm or modITerm.``, which was not traced. The change was not kept, because of the crash, which is open, and because its SLVT cells count against the leakage target.

Run 19: the swap stage on a routed block
----------------------------------------

The swap stage was tried on run 16's routed database of release 1.0 (``12_route.odb`` and its SPEF, with the RVT library added), on 4 threads. Four faults were found and fixed before the routed run:

- ``find_timing_paths -slack_max`` takes ps, and the stage gave it seconds (a margin times 1e-12). The SLVT pass of releases 1.0 and 1.1 therefore swapped only cells of failing paths, not of those under its 2 ps margin, and took swaps back only for hold under 0 ps, not 7 ps. The first recovery version let setup fall from 8.0 ps to 0.01 ps unseen.
- With ``scan_en`` released, OpenSTA did not report the W stage's paths into the payload macros under the setup floor. Setup is now judged with ``scan_en`` at 0 and hold with it released.
- A swap changes the input capacitance of a cell beside a path as well as the delay of a cell on it. A scan hop fell from over 10 ps of hold to 9.39 ps with no swapped cell on its path, and a read enable of a payload macro to 10.33 ps of setup. The take-back now covers every cell on the nets of a failing path, and a round that still does not settle is taken back half by half from its swaps of least slack.
- Flip-flops are not swapped, so that the clock tree's loads stay as they were.

With these fixes the stage ends as the table shows. Leakage is OpenSTA's ``report_power`` at TT without activity, which gives 88.5 uW for the standard cells before the swaps (sign-off's figure on the workload, 100 uW for release 1.1, depends on the cells' states).

.. list-table:: Run 19, on 4 threads
   :header-rows: 1

   * - Stage version
     - Setup (ps)
     - Hold (ps)
     - Pins over 313 ps
     - RVT cells
     - SLVT cells
     - Standard-cell leakage (uW)
     - Time
   * - before the stage (release 1.0 routed)
     - -4.8
     - 7.7
     - 3 over 320 ps
     - 0
     - 1,272
     - 88.5
     -
   * - LVT to RVT, flip-flops kept LVT
     - +8.7
     - +8.4
     - 6
     - 37,439
     - 1,301
     - 59.0
     - 13.5 min
   * - and SLVT to LVT
     - +8.7
     - +8.4
     - 6
     - 37,206
     - 999
     - 55.5 (-37%)
     - 14.4 min

With the flip-flops in the recovery as well, the rounds of 320 ps and 250 ps were taken back to 8,797 and 805 swaps, for scan hops whose hold fell to between 9.20 and 9.99 ps, and that version was stopped. The flip-flops' 17.4 uW therefore stay, and the 40% target is not reached by this stage alone.

The SLVT pass also showed that a flavour swap cannot bring every pin under 313 ps. Seventeen pins stayed between 313.2 and 316.7 ps, with slew set by their wires, so the slew margin comes from the global route's repair (15% inside the limit).

Run 22: hold repair mode by mode
--------------------------------

The flow released ``scan_en`` for its hold repair, so that the chains' short paths were repaired as well. That also exposed the paths from the ``scan_en`` port to the flip-flops' SE pins, which neither mode times, because ``func`` holds ``scan_en`` at 0 and ``shift`` at 1. In run 20 (below) the repair put an ``HB4xp67`` on that net, and its 22 loads stayed at 600 ps of slew from the clock tree stage to the routed block:

.. code-block:: text

   u_sensor_control.temp_q[4]$_SDFFE_PN0P_/SE  320.00  600.37 -280.37 (VIOLATED)
   g_bank[5].u_bank.grant_q[5]$_SDFF_PN0_/SE  320.00  600.31 -280.31 (VIOLATED)
   hold23626/Y                           320.00  599.59 -279.59 (VIOLATED)

The repair now runs once with ``scan_en`` at 0 and once at 1, as the two modes time it. Run 22 took run 20's placement through the clock tree stage with it, on 4 threads: 0 slew, capacitance or fanout violations (run 20: 22), 1,205 hold cells (run 20: 1,210), -0.1 ps setup and 9.7 ps hold, as in run 20. The change was not routed in this session.

Run 20: release 1.2 routed
--------------------------

Run 20 is ``make signoff THREADS=10`` on a fresh clone of commit 25b6032, with an empty build folder and home folder, on this machine (15 cores, 47 GiB). It took 1 h 57 min 38 s of wall time with a peak resident size of 21.3 GiB, and ended on SIGNOFF FAIL with 25 checks passing and 9 of the 10 steps of ``make signoff`` passing (every project check passed).

.. code-block:: text

   FAIL  electrical   9 of 13 items passed, 115 s
           fail slew/func/SS: 22 pins over; worst u_sensor_control.temp_q[4]$_SDFFE_PN0P_/SE 0.601 ns (at most 0.32)
   FAIL  crossings    8 of 9 items passed, 129 s
           fail unlisted/func: 2 crossings with no [[crossing]] entry: u_ring_reset_sync.u_second (ring_clk) to u_sensor_control.u_ring_reset_capture.u_second (core_clk)
   FAIL  goals        5 of 6 items passed, 0 s
           fail power_mw: 76.87 (at most 76)
   FAIL  record       17 of 19 items passed, 0 s
   SIGNOFF FAIL issue_scheduler (not signed off): 25 passed; failed: crossings, electrical, goals, record

The slew failure is the hold cell on the ``scan_en`` net (run 22). The crossing entry of release 1.1's reset capture had stayed in release 1.1's own configuration when the sources moved into the tree. It is now in ``signoff/issue_scheduler.toml``, and ``signoff run --only crossings`` on run 20's database then passed 10 of 10 items. The record fails because a new implementation moves the recorded figures of release 1.0, and the release run will record its own.

.. list-table:: Release 1.1 (run 16) against run 20, TT on the workload for power
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Run 20
   * - ``power_mw``
     - 78.37
     - 76.87
   * - standard cells (mW)
     - 24.09
     - 22.59
   * - clock tree and clock gates (mW)
     - 4.70
     - 4.74
   * - registers (mW)
     - 6.83
     - 6.80
   * - combinational logic (mW)
     - 3.90
     - 3.36
   * - hold buffers (cells, mW)
     - 4,151, 1.27
     - 1,368, 0.21
   * - hold cells on input port paths
     - 3,957
     - 1,007 (-75%)
   * - repair buffers (cells, mW)
     - 7,487, 6.19
     - 8,151, 6.24
   * - port buffers (mW)
     - 1.21
     - 1.25
   * - standard-cell leakage (mW)
     - 0.100
     - 0.075 (-25%)
   * - RVT, LVT, SLVT cells
     - 0, 58,280, 1,293
     - 25,799, 30,915, 1,549
   * - standard cells, routed
     - 59,573
     - 58,263
   * - standard-cell area (um2)
     - 7,835.5
     - 7,784.7
   * - setup, hold (ps)
     - +8.2, +8.4
     - +6.3, +5.6
   * - die area (um2)
     - 18,756
     - 18,849
   * - IR drop, VDD; sensor pins
     - 1.42%; 0.648 mV
     - 1.27%; 0.650 mV
   * - clock skew; port register skew (ps)
     - 66.1; 37.4
     - 31.5; 15.1
   * - sensor to the matrices' centre
     - 2.93 um
     - 17.40 um
   * - setup from the droop warning
     - +195.9 ps
     - +46.0 ps

The hold cells saved 1.06 mW and cut the input ports' padding by three quarters. The swap stage put 26,062 cells on RVT and cut combinational power by 0.54 mW, but the leakage fell by only 25%, because the SLVT cells rose from 1,293 to 1,549 in the repair on the global route and leak 0.024 mW, and the flip-flops stay LVT. Setup ended at +6.3 ps after the swap stage's SLVT pass. Hold ended at +5.6 ps at the sensor's trim pins (``sensor_trim`` to ``u_sensor``), which the global route left at +9.2 ps and the routed wires took 3.6 ps from. The sensor stayed within its 20 um, at 17.4 um. Nothing else failed, and the 0.87 mW that the power goal still needs is not in sight of these changes: the ungated registers (4.86 mW) and the repair buffers (6.24 mW) are the causes left.

Open after run 20
~~~~~~~~~~~~~~~~~

- The power goal (76.87 mW against 76.0 mW) and the leakage target (25% against 40%) are missed by this first attempt. The next attempts are clock gates on the registers written only at dispatch, which need an RTL change and its review, and SLVT cells kept out of the repair on the global route where LVT meets timing.
- Setup (+6.3 ps) and hold (+5.6 ps) are under release 1.1's margins. The sensor's trim pins need the extra hold margin that the payload macros' pins have on the global route.
- The mode-by-mode hold repair (run 22) and the SLVT-to-LVT recovery (run 19) are committed, and were not routed together in a full run.
