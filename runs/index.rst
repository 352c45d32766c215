Runs
====

Every run below was made with the project's flow on this machine, at SS with 5% OCV and 33 ps setup uncertainty, and hold at FF with 8 ps. Runs 1 to 5 stop at detailed placement with ideal clocks and placement parasitics. Run 6 is the first routed run, timed by ``signoff`` on extracted parasitics, and run 7 stops at global routing with its estimate. Run 8 is the frozen RTL routed and signed off with the closure fixes, and its rows give the placement, global route and routed figures. Runs 9 to 11 take the same RTL and placement through later versions of the routing stages. Run 12 takes run 11's routed database through the threshold voltage swap stage and is the first to end on SIGNOFF PASS. Run 13 builds release 1.0 from an empty build folder in one piece. Run 14 is release 1.1, a functional ECO on run 13's routed database. Run 15 builds release 1.1 from an empty build folder in one piece, release 1.0 and the ECO together. Runs 16 to 22 measure release 1.1 and try release 1.2's power and area recovery. Run 23 builds the sources with bank 3's hold after the age compare and the payload macro's check derate, with release 1.2's flow, from an empty build folder. Cell counts are the flow's and include the tap cells. Records of the runs that decided something are linked in the last column.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL and flow
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Cell area (um2)
     - Record
   * - 1
     - first full RTL, ENTRIES 6, 7 and 8
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 46,443 at 6
     - 7,274
     - `01 <01_entries_sizing.rst>`_
   * - 2
     - ENTRIES 8, first flow
     - detailed placement
     - -98.1
     - -388,433
     - 4.4
     - n/a
     - n/a
     - 76,152
     - 9,977
     - `02 <02_placement.rst>`_
   * - 3
     - ENTRIES 6, first flow
     - detailed placement
     - -65.6
     - -102,615
     - 4.1
     - n/a
     - n/a
     - 54,190
     - 7,179
     - `02 <02_placement.rst>`_
   * - 4
     - RTL of commit ca9e504, flow of commit d978a84
     - detailed placement
     - -18.1
     - -659.5
     - 4.3
     - n/a
     - n/a
     - 54,062
     - 7,142
     - `02 <02_placement.rst>`_
   * - 5
     - commit d978a84 (W stage shortened in the RTL)
     - detailed placement
     - -0.1
     - -0.1
     - 4.5
     - n/a
     - n/a
     - 56,412
     - 7,405
     - `02 <02_placement.rst>`_
   * - 6
     - commit 70162ec
     - routed, GDS, complete sign-off
     - -41.4
     - -11,369
     - -1.6
     - 0
     - 283 (deck), 0 (router)
     - 61,401
     - 7,927
     - `03 <03_first_route.rst>`_
   * - 7
     - commit 0cf326f (16 head pointer copies)
     - global route
     - -7.2
     - -36.7
     - 4.9
     - 0
     - n/a
     - 61,097
     - 7,860
     - `03 <03_first_route.rst>`_
   * - 8
     - commit 0cf326f, flow of commit 6108c45, placed
     - detailed placement
     - +0.3
     - 0.0
     - 4.2
     - n/a
     - n/a
     - 55,841
     - 7,352
     - `05 <05_closure.rst>`_
   * - 8
     - same, global route after repair
     - global route
     - -20.2
     - -73.8
     - 6.3
     - 0
     - n/a
     - 60,518
     - 7,811
     - `05 <05_closure.rst>`_
   * - 8
     - same, routed and extracted
     - routed, GDS, complete sign-off
     - -20.5
     - -350.0
     - -1.7
     - 0
     - 0 judged (deck), 0 (router)
     - 60,518
     - 7,811
     - `05 <05_closure.rst>`_
   * - 9
     - RTL 0cf326f, flow 4c8efff (repair rounds at global route)
     - routed, GDS, complete sign-off
     - -1.8
     - -1.8
     - -2.1
     - 0
     - 0
     - 60,886
     - 7,856
     - `06 <06_repair_rounds.rst>`_
   * - 10
     - RTL 0cf326f, flow 4616109 (margins at the payload macros' clock pins), global route
     - global route
     - -0.1
     - -0.1
     - 9.9
     - 0
     - n/a
     - 61,173
     - 7,881
     - `07 <07_release.rst>`_
   * - 10
     - same, routed, flow's extraction before the ECO stage
     - detailed route
     - -4.8
     - -20.0
     - 7.7
     - 0
     - 0 (router)
     - 61,173
     - 7,881
     - `07 <07_release.rst>`_
   * - 11
     - RTL 0cf326f, flow 033e792 (release 1.0), ECO stage routed every net again
     - ECO stage, flow's extraction
     - -20.6
     - -143.8
     - 7.9
     - 0
     - 0 (router)
     - 61,174
     - 7,881
     - `07 <07_release.rst>`_
   * - 11
     - same, final stage from the routed database
     - routed, GDS, complete sign-off
     - -4.8
     - -20.0
     - 7.7
     - 0
     - 0
     - 61,173
     - 7,881
     - `07 <07_release.rst>`_
   * - 12
     - RTL 0cf326f, run 11's routed database, threshold voltage swap stage (release flow)
     - routed, GDS, complete sign-off
     - +8.0
     - 0.0
     - 7.7
     - 0
     - 0
     - 61,173
     - 7,881
     - `08 <08_vt_swap.rst>`_
   * - 13
     - release 1.0, commit 814c691, from an empty build folder
     - routed, GDS, complete sign-off
     - +8.0
     - 0.0
     - 7.7
     - 0
     - 0
     - 61,173
     - 7,881
     - `08 <08_vt_swap.rst>`_
   * - 14
     - release 1.1: run 13's routed database, ECO of ``eco/ring_any_ratio.patch``
     - routed, GDS, complete sign-off
     - +8.2
     - 0.0
     - 8.4
     - 0
     - 0
     - 61,195
     - 7,883
     - `09 <09_eco_ring.rst>`_
   * - 15
     - release 1.1, commit 710c68a, from an empty build folder
     - routed, GDS, complete sign-off
     - +8.2
     - 0.0
     - 8.4
     - 0
     - 0
     - 61,195
     - 7,883
     - `09 <09_eco_ring.rst>`_
   * - 16
     - release 1.1, worktree of 710c68a, rebuilt for its power breakdown
     - routed, GDS, power and timing
     - +8.2
     - 0.0
     - 8.4
     - 0
     - 
     - 61,195
     - 7,883
     - `10 <10_power_recovery.rst>`_
   * - 17
     - release 1.2 flow (RVT hold cells), fill stage at mid-width
     - clock tree; global route stopped
     - +0.5 at the clock tree
     - 
     - 9.7
     - 571 at 3 iterations
     - 
     - 59,319
     - 
     - `10 <10_power_recovery.rst>`_
   * - 18
     - as run 17, fill stage columns 8 um apart
     - clock tree
     - -55.8
     - -55.8
     - 10.4
     - 318 at 3 iterations
     - 
     - 59,343
     - 
     - `10 <10_power_recovery.rst>`_
   * - 19
     - swap stage with leakage recovery on run 16's routed release 1.0
     - swap stage
     - +8.7
     - 0.0
     - 8.4
     - 
     - 
     - 61,173
     - 7,881
     - `10 <10_power_recovery.rst>`_
   * - 20
     - release 1.2, commit 25b6032, from an empty build folder
     - routed, GDS, complete sign-off (FAIL)
     - +6.3
     - 0.0
     - 5.6
     - 0
     - 0
     - 59,890
     - 7,832
     - `10 <10_power_recovery.rst>`_
   * - 21
     - as run 20 without repair kept from timing-driven placement
     - placement; clock tree stopped
     - -6.3
     - -10.8
     - 4.1
     - 
     - 
     - 55,558
     - 7,248
     - `10 <10_power_recovery.rst>`_
   * - 22
     - run 20's placement, hold repair with scan_en at 0 and 1
     - clock tree
     - -0.1
     - -0.1
     - 9.7
     - 
     - 
     - 59,349
     - 
     - `10 <10_power_recovery.rst>`_
   * - 23
     - commit 3e1d5f6 (bank 3's hold after the age compare, macro check derate), from an empty build folder
     - routed, GDS, complete sign-off (OPEN)
     - +5.1
     - 0.0
     - 6.5
     - 0
     - 0
     - 57,821
     - 7,624.8
     - `11 <11_bank3_hold.rst>`_
