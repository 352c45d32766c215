Run 14: release 1.1, a functional ECO on release 1.0
=====================================================

Cause
-----

The ring unit bench failed with ``core_clk`` at 23 ns on both simulators, a run that release 1.0 kept as a listed miss (``tb_ring +seed=6,+core_ps=23000``): after a ring reset, a stale access completed after a new request and a read returned 0. The log of that run on release 1.0's RTL:

.. code-block:: text

   read after a ring reset answered 1 0 00000000, trim is e2

With a slow ``core_clk``, the first core edge after a ring reset can come after ``ring_node`` has taken a new request into its held registers, while ``u_req_sync`` still shows the old request high. That edge performs the old request with the new address and data, and its acknowledge answers the new request. Release 1.0's interface required ``core_clk`` at least as fast as ``ring_clk``. The specification now requires every ring access, and a reset of either domain alone, to behave as the interface states at any ratio of the two clocks.

Fix
---

``sensor_control`` takes the ring reset into the core domain through a new ``reset_sync`` (``u_ring_reset_capture``, two DFFASRHQNx1 out of the scan chains), and ``access`` is gated by its output until ``u_req_sync`` has refilled. ``ring_node`` is unchanged and no register is renamed. The plan and the interface were changed first and reviewed. The review's findings T1 to T7 and the tests that cover them are in `Design review <../doc/design_review.rst>`_. The RTL and test changes are the patch ``eco/ring_any_ratio.patch``, which ``make eco-tree`` applies to a copy of the sources in ``build/eco/tree``. Release 1.0's RTL and flow stay as they were, so ``make gds`` still builds release 1.0's database.

The ring unit bench now runs at ``core_clk`` periods of 1.111, 5, 10, 23 and 100 ns on Verilator and Icarus, with each reset alone at every phase of an access, an access in the first cycle after each reset, and both resets together. All 9 runs pass on both simulators, the two rows of ``tests/unit/pending`` are gone, and a planted fault without the new gate fails the bench at every ratio. The top bench gained ``ring_slow`` (``core_clk`` at 23 ns, twelve runs in all).

The ECO on the layout
---------------------

The ECO starts from release 1.0's routed and filled database (``build/flow/final.odb``), which ``make`` builds from this checkout as it built commit 814c691. Its stages are:

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Work
   * - synthesis
     - ``flow/1_synth.tcl``
     - the patched copy, with the flow's own script, into ``build/eco/1_synth.v``
   * - logic
     - ``eco/eco_logic.py``
     - compares every register input and output port of release 1.0's synthesis and the new one by a random simulation over 16,384 vectors and by the leaves that each cone reads, takes each changed cone from the new synthesis, reuses every released net that computes the same function of the same leaves, removes the released gates that only the changed cones read, and places the new cells on the nearest fill sites without moving any other cell
   * - route
     - ``eco/eco_route.tcl``
     - incremental global route of the changed nets, timing of the new logic on the guides with the fitted layer values, and detailed routing of the changed nets with every other net's wire and guides kept
   * - extraction, threshold voltage swap, fill
     - ``flow/13_extract.tcl``, ``flow/13_vt_swap.tcl``, ``flow/14_final.tcl``
     - the flow's own stages in ``build/eco``
   * - GDS and views
     - the Makefile's rules
     - with ``BUILD=build/eco``

The first logic stage compared signatures over 4,096 vectors only. Sign-off's equivalence check then failed on 8 registers (``sensor_enable``, ``sensor_trim[1]`` and others): their write enable decodes the address, so the new term in ``access`` changed the function on about one vector in 2,000, and the random vectors missed it. An endpoint whose cone reads a leaf that the released cone does not read now counts as changed, a reused net must read the same leaves, and the vectors were raised to 16,384. The stage then found 29 changed endpoints where it had found 24, and equivalence passed.

.. code-block:: text

   eco_logic: 29 endpoints changed, 8 added, 0 removed (random simulation over 16384 vectors)
   eco_logic: 74 new cells from build/eco/1_synth.v, 61 nets taken from the database
   eco_logic: 54 old cells to remove, 0 registers to remove
   eco_logic: placed 76 cells on fill sites, removed 291 fill cells
   eco: new logic on guides: setup 679.8 ps at slow, hold 14.5 ps at fast
   eco: 303 nets routed again, 168 changed and 135 neighbours

Without the reuse of released nets, the stage copied 152 gates and changed 274 nets. Each new cell lies within 1.6 um of the centre of what it connects to (median 0.56 um).

Neighbours that the router moved
--------------------------------

Run 11's routing ECO gave 35,454 other nets new wires in one version because that version destroyed every signal wire and routed the whole block again from its guides. The next version kept every other net's wire and guides, and 122 neighbours changed. This ECO keeps them as well and routes 168 changed nets. The router changed the wires of 135 other nets, 121 of them in their shapes and 14 only in the order in which their wires are stored. 57 of them lie more than 5 um from the pins of every changed net, and 37 are clock nets, among them the trunks of ``ring_clk`` and of several bank clock gates.

Two causes were found. A net that only loses a load is routed again in full: the old feedback gates of ``sensor_trim`` read the buffered branches that run 73 um to the sensor, so those branches were routed again end to end although nothing on them moved. And the router's repair rips up every net in the windows where it resolves a violation, clock trunks among them, so that each long changed net brings its neighbours along its length. The fixes that follow are to keep the wire of a net that only loses pins and cut its stub, to connect new loads to the nearest branch of a buffered net, and to hold every other net as a special net while the changed nets are routed. None of them is in this run.

Timing, sign-off and figures
----------------------------

``make signoff`` on the ECO's database ran ``signoff run`` with ``signoff/issue_scheduler_eco.toml`` and ``--record`` in 19.6 minutes, the project's checks included. It ended on SIGNOFF PASS with 29 checks passing and 5 with nothing to judge, and every project check passed:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 135 s
   PASS  frozen       7 of 7 items passed, 185 s
   PASS  rtl          7 of 7 items passed, 816 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS issue_scheduler-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   signoff: sign-off verdict SIGNOFF PASS, 0 of 9 steps failed

``[frozen]`` keeps the ports, pins, pin order, outline, the placement of every start cell and the clock tree, except the 54 removed gates and the two new flip-flops, which it names. Its figures are cells_added 76, cells_removed 54, cells_resized 0, cells_moved 0 and nets_rerouted 356. The ECO's own targets are no moved cell and under 1% of release 1.0's 61,308 nets routed again (613), and both are met. Sign-off counts 356 nets where the route stage counts 303 (168 changed and 135 neighbours). The difference was not analysed. The threshold voltage swap stage found nothing to swap.

.. list-table:: Sign-off, release 1.0 (run 13) against release 1.1 (run 14)
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - setup slack, ``func`` at SS
     - +8.033 ps
     - +8.185 ps
   * - hold slack, ``func`` and ``shift`` at FF
     - +7.677 ps
     - +8.354 ps
   * - setup slack, ``shift`` at SS
     - +5,484 ps
     - +5,475 ps
   * - worst slew at SS (``_63959_/A3``)
     - 319.6 ps
     - 319.7 ps
   * - static IR drop, VDD and VSS
     - 1.419% and 1.39%
     - 1.420% and 1.391%
   * - IR drop at the sensor's pins
     - 0.648 mV
     - 0.648 mV
   * - power at TT on the workload
     - 78.363 mW
     - 78.368 mW
   * - clock skew, clock slew, port register skew
     - 66.6 ps, 42.6 ps, 37.3 ps
     - 66.1 ps, 42.6 ps, 37.4 ps
   * - cells placed, registers
     - 59,551, 6,512
     - 59,573, 6,514
   * - cells of files.synth
     - 49,048
     - 49,764 (the new RTL's synthesis)
   * - cell area, die area
     - 7,833.4 um2, 18,755.8 um2
     - 7,835.5 um2, 18,755.8 um2
   * - wire length, vias
     - 628,201 um, 716,958
     - 629,458 um, 717,702
   * - DRC (40 windows), stock markers, router violations
     - 0, 25,766, 0
     - 0, 25,771, 0
   * - crossings, timed endpoints
     - 231, 30,456
     - 233, 30,462
   * - coverage, mutants
     - 100% lines, 99.3% branches, 96.7% (100% in control)
     - the same
   * - bench figures
     - 4.0 dispatched, 6 issued, 4 cycles, throttle 2 cycles
     - the same
   * - throttle paths from the warning
     - +196.0 ps setup, +170.3 ps hold
     - +195.9 ps setup, +169.3 ps hold
   * - views test
     - 1.14 ps at 24 ports, output hold not compared
     - 1.51 ps, hold at every port compared

After that run, ``make check-fill`` on run 14 passed (the fill bus halves within 0.6 ps of run 13's slack), and ``make views-test-bad`` on run 14's views failed each of its four bad views as it must. ``make signoff`` now runs ``check-fill`` as well.

Setup and hold are at least as good as in release 1.0. The worst slew pin is the same and is 0.1 ps slower, so its margin is 0.3 ps where it was 0.4 ps. Its net (``net16998``, a BUFx2 driving seven AO32x1 inputs) was not routed again by the ECO, and its nodes and resistors in ``final.spef`` are the same in both releases. Its total capacitance rose from 32.4511 to 32.4537 fF: the ground capacitance of four nodes grew by 0.4 to 1.9 aF each, and the coupling at one of them to ``_13225_`` and ``net16837`` fell by 1.0 and 1.2 aF. Neither of those two nets changed, so the cause is another neighbouring wire that the router moved, which changed what the extractor sees around an untouched net. The throttle paths lost 0.1 and 1.0 ps and keep margins of about 170 ps and more.

Run time
--------

The ECO took 22.7 minutes with 14 threads: synthesis of the patched copy 1.1 minutes, the logic stage 0.4, the route stage 15.5 (detailed routing 12.5, peak 24.5 GB), extraction 0.7, the swap stage 1.1, fill 0.3, the GDS 1.5 and the views 2.1. A full rebuild of release 1.0 to the GDS and the views took about 82 minutes with 14 threads on this machine (run 13, whose ``make signoff`` took 100.6 minutes with sign-off).

Run 15: the release from a clean checkout
-----------------------------------------

Run 15 is release 1.1 built in one piece: a fresh clone of commit 710c68a beside the locked limits, an empty build folder, an empty home folder and ``make signoff THREADS=14 SIGNOFF_ARGS=--record``. It built release 1.0 to its routed database, then the ECO, its GDS and views, then ran ``signoff run`` and the project's checks. It started at 17:43:31 UTC and ended at 19:48:28 UTC, 2 hours 4 minutes 57 seconds of wall time, with a peak resident size of 24.8 GiB. Nothing else ran on the machine until its sign-off had started, and one DRC draw of ``signoff`` on 3 cores ran beside its clock tree and global route stages (17:59 to 18:08).

.. code-block:: text

   SIGNOFF PASS issue_scheduler-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   signoff: sign-off verdict SIGNOFF PASS, 0 of 10 steps failed
   Elapsed (wall clock) time (h:mm:ss or m:ss): 2:04:57
   Maximum resident set size (kbytes): 25988556

.. list-table:: Stages of run 15, from the log times of each stage
   :header-rows: 1

   * - Stage
     - Minutes
   * - release 1.0, synthesis to detailed placement
     - 10.8
   * - release 1.0, clock tree
     - 4.5
   * - release 1.0, global route with repair
     - 32.3
   * - release 1.0, detailed routing
     - 29.8
   * - release 1.0, extraction, swap and fill
     - 3.2
   * - ECO, synthesis of the patched copy to the GDS and views
     - 23.9
   * - ``signoff run``
     - 13.5
   * - the project's checks
     - 7.1

Every figure of the sign-off report equals run 14's, apart from the bench's simulation time, and ``--record`` left ``runs/signoff.csv`` unchanged. The final DEF and SPEF are byte for byte run 14's, and a KLayout comparison of the two GDS files, layer by layer over the whole die, found no differing shape. The figures above and in the README are therefore those of both runs. ``[frozen]`` and the goals read:

.. code-block:: text

   frozen placement 0 changes
   frozen clock_tree 0 changes
   frozen listed 0 frozen.except names that match no change
   goals cells_moved 0 (at most 0)
   goals nets_rerouted 356 (at most 613)

DRC draws on release 1.1
------------------------

``signoff`` runs the DRC deck on 40 of the die's 198 windows. A KLayout comparison of release 1.0's GDS (run 13) with release 1.1's, layer by layer, found differing shapes in 65 windows: wires and vias of M1 to M7, and the cells' own layers (gate cut, active, LIG, LISD, V0 and SDT) where cells were removed and added. Run 15's default draw took 16 of those windows. ``signoff run --only drc --seed N`` with seeds 12 to 28, each in an output folder of its own, then drew other windows: seed 12 on run 14's GDS and the rest on run 15's, whose geometry is the same. Every draw passed, with 22,999 to 29,008 markers in rules that stock blocks break too and none in any other rule. Counted by the position of each window's clip on a grid of 18 by 11, the eighteen draws covered all 65 changed windows and 172 of the 198 in all. The other 26 windows are unchanged from release 1.0 and were not drawn on release 1.1.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 472 s
           note: 22999 markers lie in 15 rules that stock blocks break too, and are not judged

What was not checked
--------------------

Partial writes of CONTROL and TRIM when a ring reset falls on the write's ``core_clk`` edge, crossing delays and resets shorter than the interface's minimum (findings T5 and T6) are not simulated. ``rtl`` leaves 126 of its 22,811 compare points (the banks' ``kind_q``, ``vec_a_q`` and ``vec_b_q`` registers) undecided by proof and compares them over 20,000 random cycles instead, as it did in release 1.0.
