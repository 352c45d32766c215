Margins at the payload macros and the ECO stage in the chain
============================================================

Run 10 and run 11 take the frozen RTL (commit 0cf326f) through the flow of this record. Each started from a fresh clone with ``make signoff THREADS=14``: run 10 of commit 4616109, run 11 of commit 76f7f3c. Their placement and clock tree are those of run 9 (+0.3 ps at ``9_place``, -1.1 ps at ``10_cts``), since stages 1 to 10 are unchanged, and the two runs' logs agree line for line through detailed routing, times aside. Only the ECO and final stages changed between the commits that the two clones were moved to, as described below.

Margins at the payload macros
-----------------------------

On run 9 the routed wires took 17.0 ps of setup from the global route's estimate at a payload macro's write data pin, and 12.3 ps of hold at a read address pin, more than the stage's margins. The global route stage now sets 8 ps more clock uncertainty at the macros' write and read clock pins (41 ps setup at ``wclk``, 16 ps hold at ``rclk``) ahead of its repair. Pin uncertainty replaces the clock's, so the specification's 33 ps and 8 ps are repeated there. A last slew repair with its own incremental route follows the two repair rounds, because run 9's last incremental route left 7 pins over the slew limit.

.. list-table:: Global route stage, SS setup and FF hold (ps)
   :header-rows: 1

   * - Step
     - Run 9
     - Run 10
   * - round 1, after its repairs
     - +15.1 / hold +10.1
     - +15.0 / hold +10.0
   * - round 1, after its incremental route
     - -22.3, TNS -130.4
     - -21.6, TNS -147.6
   * - round 2, after its incremental route
     - +15.2, TNS 0.0, hold +10.2
     - -0.1, TNS -0.1, hold +9.9
   * - slew and capacitance violations at the end
     - 7
     - 0, after the last slew repair
   * - cells
     - 60,886
     - 61,173

The stage's figures count the macro margins, so run 10's -0.1 ps is at a read clock gate's enable with 33 ps, and the macros' write data paths keep at least 13.7 ps beyond their 41 ps. Global routing had no overflow (M2 62.0%, M4 60.4%, M7 17.6% of the derated tracks), and the stage took 35 minutes on run 10, 25 of them in the first round's repair.

Estimate against extraction
---------------------------

``scripts/endpoint_slack.tcl`` wrote every endpoint's slack on run 10's ``11_grt.odb`` with the global route's estimate and on its ``12_route.odb`` with the flow's extraction, both with the specification's uncertainty alone, and ``scripts/endpoint_shift.py`` compares them by class. A positive shift means that the routed block is better than the estimate.

.. list-table:: Shift from the global route's estimate to the extracted wires, run 10 (ps)
   :header-rows: 1

   * - Endpoint class
     - Endpoints
     - Mean shift
     - Worst shift
     - Worst shift among the 200 worst endpoints
   * - setup, register data (``D``)
     - 6,509
     - +5.0
     - -36.9
     - -33.9 (129 of the 200)
   * - setup, macro write data
     - 826
     - +3.8
     - -28.5
     - -6.0 (31)
   * - setup, macro read address
     - 54
     - +24.9
     - +11.7
     - +12.2 (26)
   * - setup, clock gate enables
     - 24
     - +19.4
     - -20.7
     - +17.4 (4)
   * - hold, register data (``D``)
     - 6,507
     - -1.1
     - -24.8
     - -3.2 (92)
   * - hold, scan inputs (``SI``)
     - 6,506
     - -0.4
     - -20.3
     - -2.2 (108)
   * - hold, macro read address
     - 54
     - -4.7
     - -12.9
     - none among the 200

On average the extracted wires are better than the estimate, and the 15 ps setup margin and 10 ps hold margin cover the spread of the worst endpoints except on a few register inputs. The routed block before the ECO stage had -4.8 ps of setup at 8 endpoints (TNS -20.0 ps, W stage from the head pointer copy of slot 3 into bank 1), +7.7 ps of hold and 3 slew violations.

ECO stage
---------

The ECO stage times the routed database on its own extraction, repairs slew, setup with a 5 ps margin and hold with a 2 ps margin, legalizes only the changed cells, and routes again. It is now in the chain to the GDS: the final stage opens its database. On run 10 and run 11 its repair inserted one slew buffer, resized two NAND3 gates and swapped the pins of two, and took setup to +8.1 ps by its own count. Its routing took three versions of the stage:

.. list-table::
   :header-rows: 1

   * - Routing of the ECO stage
     - Result on run 10
   * - guides kept only on the 6 changed nets, every other wire kept (commit 4616109)
     - 233 M1 and M2 spacing violations from the first pass on, stopped after the third: the router cannot rip up a net without guides
   * - every signal wire destroyed, every guide kept (commit 76f7f3c)
     - 0 violations after 7 passes in 29 minutes, and one open net: the new buffer's output had no guides, because the incremental global route started after the repair
   * - incremental global route started ahead of the repair (commit e308231), run 11
     - 0 violations after 7 passes in 28 minutes (peak 25.3 GB), every net routed; 35,454 nets other than the 9 changed ones came out with different wires
   * - every net keeps its guides and every other net its wires (commit after the release), on run 10's routed database
     - 0 violations after 4 passes in 16 minutes (337 after the first), every net routed; 122 other nets routed again

The stage stops before detailed routing on any signal net without guides. That check was run on the second version's order and failed on the buffer's net (``eco: 1 nets have no global route guides, first net25772``); with the third order the net has 16 guides. ``flow/13_eco.sh`` runs the stage again with each pin that the router reports without an access point (DRT-1231), at most four times; no run has reached that case yet.

Routed again from its guides, the block did not keep its timing. The final stage on run 11's ECO database measured:

.. code-block:: text

   flow: setup WNS at slow (ps): -20.6
   flow: setup TNS at slow (ps): -143.8
   flow: hold WNS at fast (ps): 7.9
   flow: slew and capacitance violations: 61

Three changed cells and one new net gave 35,454 nets new wires, and the W stage's paths and the slew of long nets moved with them. Why the router changed nets far from the changed cells was not looked into. The ECO stage therefore stays out of the chain to the GDS (commit 67e175e): the final stage opens the routed database, and ``make eco`` still builds the stage.

The fourth version, tried after the release run on run 10's database (which equals run 11's), keeps every net's guides and every other net's wires, so that the router may rip up only the neighbours that it must. It routed clean with 122 other nets changed, and the final stage on it measured:

.. code-block:: text

   flow: setup WNS at slow (ps): -12.4
   flow: setup TNS at slow (ps): -62.5
   flow: hold WNS at fast (ps): 8.4
   flow: slew and capacitance violations: 0

Slew is closed there, but the stage's repair ended at +8.1 ps by its own count and the extracted block shows -12.4 ps. The worst path runs through ``_56508_``, one of the two gates that the repair resized and whose pins it swapped, which takes 153 ps on the extracted wires. Every net on a changed cell is routed again, among them the nets of 35 and 36 pins on that gate's inputs, and the repair timed those nets on their old wires. This version is now the ECO stage, still out of the chain, and an ECO repair that leaves high-fanout nets alone is the next step.

Sign-off
--------

``make signoff`` in run 11's clone (commit 033e792) ran ``signoff run`` with 14 jobs in 9 minutes and the project's checks in 6 more. Sign-off ended on SIGNOFF FAIL only because hold now passes under the two hold rows of ``signoff/pending``, which were then removed. Its record check passed against run 9's figures (19 of 19 within 2%). ``signoff run --record`` on the same build with the new pending list ended on SIGNOFF OPEN and rewrote ``runs/signoff.csv``.

.. list-table:: Sign-off, run 9 against run 11
   :header-rows: 1

   * - Check
     - Run 9
     - Run 11
   * - slack, setup at SS
     - -1.8 ps, 1 of 14,020 endpoints
     - -4.8 ps, 8 endpoints, TNS -20.0 ps (head pointer copy of slot 3 into bank 1's vector registers)
   * - slack, hold at FF
     - -2.1 ps, 1 payload macro read address pin (func and shift)
     - +7.7 ps (the sensor's trim input), func and shift
   * - electrical, slew
     - 12 pins at SS (worst 441 ps), 6 at TT, 23 at FF
     - 3 pins of one net at SS (worst 332 ps), none at TT and FF
   * - clocks
     - 45.9 ps at TT, port skew 37.1 ps at SS
     - 42.6 ps at TT, port skew 37.3 ps at SS (limit 55.6)
   * - ir
     - VDD 1.37% (9.62 mV), VSS 1.35% (9.42 mV)
     - VDD 1.42% (9.93 mV), VSS 1.39% (9.73 mV)
   * - drc
     - pass, 40 of 198 windows
     - pass, 40 of 198 windows (25,766 markers in 17 rules that stock blocks break too)
   * - power at TT, workload
     - 78.2 mW
     - 78.4 mW, 53.9 mW in the payload macros and 0.4 mW in the sensor
   * - lvs, routing, grid, placement, macros, corners, parasitics, crossings, equiv, gatesim, coverage, mutants, bench, goals, record
     - pass
     - pass (lines 100%, branches 99.3%, mutants 96.7% and 100% in control, die 18,756 um2)

The project's checks on run 11, each from ``make signoff``:

.. code-block:: text

   scan_shift: PASS (16 chains, 6506 flops)
   PASS  SLVT share of cells: 2.14% (1272 of 59551), limit 28%
   PASS  sensor near the matrices: 2.93 um from their centre (89.89, 48.94), limit 20 um
   PASS  u_sensor VDD drop plus VSS rise: 0.648 mV (0.093%), limit 1% (7 mV)
   PASS  worst setup slack from u_sensor/droop_warn at slow: 196.0 ps at g_bank[0].u_bank.g_ram[2].u_ram.u_macro/raddr_in[0], limit 0
   PASS  worst hold slack from u_sensor/droop_warn at fast: 170.3 ps at u_throttle.warn_q$_SDFF_PN0_/D, limit 0
   views_test: timing: largest difference between model and netlist 1.14 ps
   views_test: PASS

Reset-X and the clock report passed too. ``make views-test-bad`` on run 11's views ended on ``views_test_bad: PASS, every bad view failed the test``: the moved pin failed the route stage, the scaled arc failed at SS by 59.3 ps, and the committed SDC failed the files stage.

A Makefile fault showed on the way. The GDS depended only on the final DEF, which no rule writes, so when run 11's final stage was made again from the routed database the older GDS stayed in place, and the first ``signoff run`` read it. That run was stopped, the GDS was made again, and the GDS and the netlist view now also depend on the final database (commit 033e792).

What is left
------------

Setup misses by 4.8 ps at 8 endpoints in the W stage, and one net misses the slew limit by 12 ps at SS. Four routed attempts on setup (runs 6, 8, 9 and 11) took the miss from -41.4 ps to between -1.8 and -4.8 ps, so it stays listed with its best figure. The margins at the payload macros closed hold, and the last slew repair took the slew misses from 41 pins over three corners to 3 pins at SS. An ECO whose routing keeps the other nets' wires routes clean and closes slew, but its repair, timed on estimates for the nets it changes, lost setup on them. Not checked on run 11: the DRC deck on the other 158 windows, and a ``make signoff`` of one commit from an empty build folder in one piece.
