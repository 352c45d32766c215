Placed timing and the W stage
=============================

Runs 2 to 5 of the run table took the block through synthesis, floorplan, power grid, scan replacement, global placement, chain stitching and detailed placement with timing repair (``make place``). The target for this stage is a placed WNS at SS no worse than 5% of the period, -56 ps.

Cause
-----

Every failing path of runs 2 and 3 was the W stage, from the dispatch buffer's head pointer to the banks' dependency vectors. Run 3 (six entries per bank) reported::

  Startpoint: u_dispatch_buffer.head_q$_SDFF_PN0_
  Endpoint: g_bank[1].u_bank.vec_b_q[85]$_DFF_P_
     2    1.92   36.33   62.92   62.92 v u_dispatch_buffer.head_q$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
     1    1.09   14.38   32.54  279.31 v _44878_/Y (XOR2x2_ASAP7_75t_L)
     7   12.21   25.50   33.17  749.64 v place12006/Y (BUFx6f_ASAP7_75t_L)
     1    0.57   14.52   44.25  793.89 ^ _54975_/Y (XOR2x2_ASAP7_75t_L)
     1    0.92   22.92   44.40  838.30 ^ _54979_/Y (AND5x1_ASAP7_75t_L)
     1    0.59   26.70   26.97 1112.33 ^ _77665_/Y (OAI21x1_ASAP7_75t_L)
                                -65.58   slack (VIOLATED)

The path runs through the head group multiplexer (its select fans out to all 640 slot bits), fusion's tag compare (the XOR at 279 ps), steering, and then a decode of the same-group producer's encoded entry index against every column (XOR and AND5 from 750 to 880 ps) before the bank's write multiplexer. The wakeup-select loop had over 100 ps to spare in the same run.

Between runs 3 and 4 the flow changed its global placement density to 0.60, released the test controls' case analysis while ``repair_design`` buffers the scan enable, and repairs the worst 20% of failing endpoints. That brought the W stage to -18.1 ps, still the worst path.

Fix
---

Two RTL changes shortened the W stage without moving work out of it into a new stage:

* The dispatch buffer marks each adjacent pair that would fuse as the group is taken, from the slot contents alone, so the tag compares of fusion run in stage D, which has over 500 ps to spare after the 500 ps input budget.
* The dispatch compare forms a same-group producer's column from its bank (steering's one-hot placement) and that bank's free slot, decoded early from registered state, instead of comparing an encoded entry index against every column.

In two scratch runs of the same flow on the RTL before and after the change, the worst slack before timing repair moved from -333.7 ps with 4,595 failing endpoints to -59.6 ps with 1,081, and after repair from -18.1 ps to -0.2 ps.

Result
------

Run 5, the current RTL and flow, placed 56,412 cells (7,405 um2 of cells, 52.6% of the core with macros) with a WNS of -0.1 ps and a TNS of -0.1 ps at SS, hold WNS +4.5 ps at FF, no slew, capacitance or fanout violation, and 43 SLVT cells (0.1%). Worst paths of each kind, from ``build/flow/9_place.odb`` with placement parasitics:

.. list-table::
   :header-rows: 1

   * - Path
     - Start and end
     - Slack (ps)
   * - W stage
     - ``u_dispatch_buffer.head_q`` to ``g_bank[2].u_bank.vec_a_q[108]``
     - +0.5
   * - wakeup-select loop
     - ``g_bank[2].u_bank.grant_q[2]`` to ``g_bank[4].u_bank.grant_q[3]``
     - +162.3
   * - load completion into the select
     - ``u_wakeup.ldc_hit_q`` to ``g_bank[2]``'s payload read enable
     - +78.6
   * - flags result into the select
     - ``u_wakeup.flag_q`` to ``g_bank[0]``'s payload read clock gate
     - +93.8

The remaining W path spends 417 ps in the buffer tree of the head pointer before its first logic gate. A copy of the head pointer for each slot would take most of that away and is the next step if routing costs slack. Clocks are still ideal, the parasitics are placement estimates, and the payload macros are timed with their only (typical) view derated by 10%, so these figures are estimates until the routed sign-off run.
