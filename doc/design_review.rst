Design review
=============

The plan in `Plan of the issue scheduler <plan.rst>`_ was reviewed before design work by reviewers who had no part in it and had only the requirements and the plan. Each finding is a concrete case, worked through the plan, that fails. The plan was then fixed as the table states. Findings R1 to R14 come from the first reading, which covered ordinary operation, limits and resets, and the budgets. Findings S1 to S5 come from a second reading of the fixed plan. A later change to the architecture gets the same review, and its findings are added here. Findings T1 to T7 come from the review of release 1.1's change, which makes the register ring work at any ratio of ``core_clk`` and ``ring_clk``. That reviewer had only the requirements, the interface and the changed section of the plan, and worked each case on paper and in a small two-clock event model of the reviewer's own, with crossing delays of 0.05 to 1 ns. Findings P1 to P6 come from the review of release 1.2's power and area recovery by one reviewer who had only the requirements and the plan with release 1.1's power breakdown, and worked each case with the plan's figures. Findings H1 to H4 come from the review of the change that applies bank 3's multiply hold after the age compare. That reviewer had only the requirements, the plan and the interface, and worked each case cycle by cycle and in two small models of the reviewer's own, of bank 3 alone and of banks 0 to 3 with the dispatch buffer.

Bench runs are named by their ``+test=`` argument, and runs of the ring unit bench (``tests/unit/tb_ring.sv``) by their ``core_clk`` period. Placed timing, the IR figures and the drop map are recorded in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A compare writes flags tag F and a branch or select in the same group reads F. The reader finds the previous writer's resolved NZCV in the flags table and issues early on the wrong side.
     - high
     - In W the predicate is taken first from an older writer of the same tag in the same group, and it is then unresolved and waits on that tag.
     - ``directed`` (writer and reader in one group, every slot order), ``random``
   * - R2
     - A flags result is registered in cycle c and its reader is in W in c+1. Resident entries have already seen the result, the table is written only at the end of c+1, and the reader never resolves.
     - high
     - W also compares against the flags results registered in the same cycle, and the table is written from the same register.
     - ``flags_timing`` (reader in W at every offset from c-1 to c+2, on every flags port)
   * - R3
     - Only the new row of the age matrix is written. A in slot 1, B in slot 4 with row 4 = {1}, A freed, C written to slot 1 with row 1 = {4}. B and C each see the other as older, and the bank hangs or grants two.
     - high
     - Writing slot n sets row n to every valid entry of the bank and clears bit n in every other row.
     - RTL assertion in ``issue_bank`` that exactly one of [i][j] and [j][i] is set for every valid pair, ``directed`` (slot reuse), ``random``
   * - R4
     - Bank 3 grants a multiply in cycle s and an independent ALU micro-op in s+2. Both results leave port 3 in s+3, and the delayed one breaks the fixed wakeup time.
     - medium
     - Bank 3 blocks single-cycle grants two cycles after each multiply grant, from registered state.
     - ``directed`` (multiply, then a ready ALU micro-op in bank 3), ``random``
   * - R5
     - With steering in program order, groups {ALU, ALU, ALU, branch} and {ALU, ALU, ALU, multiply} alternate. The third ALU micro-op cannot tell which of banks 0 and 3 to leave free, every other group splits, and dispatch falls to about 2.7 per cycle.
     - medium
     - Branch and multiply are placed first on banks 0 and 3, then the ALU micro-ops in program order, by a parallel count.
     - ``workload`` with such groups, ``FIGURE dispatch_per_cycle`` at least 4.0
   * - R6
     - ``core_rst_n`` falls in cycle 0 and a plain two-flop synchronizer resets the logic at edge 3. The registered ``disp_ready`` stays high and up to three groups are taken in reset. On the ring, packets are taken, ``ring_out_valid`` stays high for up to 30 ns, and a packet in the first cycle after release is lost.
     - high
     - ``reset_sync`` asserts asynchronously (DFFASRHQNx1, out of the chains, bypassed by ``test_mode``) and gates the ports directly. The release latency is specified.
     - ``core_reset``, ``ring_reset`` (each reset from the cycle its pin falls, in mid-traffic, and an access in the first cycle after release)
   * - R7
     - A core reset alone while a ring read of the temperature is open. ``ring_node`` raises a request that ``sensor_control`` never acknowledges and hangs, or the core resets after acknowledging and before the ring samples the data, which the reset has cleared, and the ring returns wrong data with a normal response.
     - high
     - A four-phase handshake, in which a reset clears only the request or acknowledge and never the held data. The core reset state is synchronized into the ring domain, and ``ring_node`` answers with an error during a core reset.
     - ``core_reset`` (core reset during a ring read and a ring write), ``ring_reset`` (ring reset during a core-side update)
   * - R8
     - After a core reset, entry 34 holds a new load that has not been granted, and an old completion for index 34 arrives. The column clears and the new load is freed without issuing.
     - medium
     - A completion acts only on an entry marked as a granted load. The interface requires that no completion of a load granted before a core reset is returned after it.
     - ``directed`` (completion for an entry that is not a granted load), ``core_reset``
   * - R9
     - The throttle goes through a register beside the sensor. Grants are limited from w+1 and ``iss_valid`` drops only at w+3, exactly the bound.
     - medium
     - The registered sensor output meets a registered rotating pair pointer at the last gate of each grant, so ``iss_valid`` drops at w+2.
     - ``droop``, ``FIGURE throttle_cycles`` at most 3 (2 expected)
   * - R10
     - The W stage with the buffer, fusion, a four-step steering chain, fan-out, a 4:1 write multiplexer and 156 um of wire to the far macro adds up to about 980 ps of about 1,000 ps.
     - high
     - Payloads and matrix vectors travel ahead of the steering select and are picked at each bank. Steering is a parallel count. When placement still found the worst path in W, two more steps were taken out of it. The dispatch buffer marks each adjacent pair that would fuse as the group is taken (stage D), so fusion in W only checks that both halves are still waiting. The dispatch compare builds a same-group producer's column from its one-hot bank and that bank's free slot instead of from an encoded entry index.
     - placed timing at SS in ``runs/``, worst W-stage path
   * - R11
     - The wakeup-select loop with an index decode takes about 850 ps, and load completions registered at the south edge add about 150 ps of wire and decode (about 930 ps).
     - high
     - One wire for each column and no decode. Completions are decoded before their register in ``wakeup``, where the flags results are registered too. The flow does not fence these registers, so their place is left to placement.
     - placed timing at SS in ``runs/``, worst wakeup-select path
   * - R12
     - A 1% limit on each rail at the sensor lets VDD drop 7 mV and VSS rise 7 mV, 2% across the sensor. A single-cut stack from M5 to M8 alone drops about 20 mV at 0.57 mA.
     - medium
     - The limit is VDD drop plus VSS rise, at most 1%, at the sensor's pins. Via arrays of many cuts and a feed point sit over the sensor.
     - the project's IR script at the sensor's pins, on sign-off's voltage files, figure in ``runs/``
   * - R13
     - Sparse M7 over the macro band puts 36 mW into a 17 um strip. The M6 drop is 2.1% at a 30 um M7 pitch and 3.7% at 40 um, beyond the 3% budget.
     - medium
     - A VDD and VSS M7 pair over every macro column, M6 widened over the band, and feed points over it.
     - ``signoff`` ``ir`` check, drop map in ``runs/``
   * - R14
     - The slot's named fields leave 97 bits for opcode and immediate, so a single micro-op needs 141 payload bits and a fused pair about 158. A fourth macro per bank does not fit the south edge.
     - medium
     - A fixed 138-bit payload layout. Fields that only the scheduler needs stay in the entry, and a producer with three sources is never fused.
     - payload table in `Interface of the issue scheduler <interface.rst>`_, ``directed`` (a fused pair that reads every payload field)
   * - S1
     - A fused pair whose producer writes the flags that the select reads waits on its own flags result and hangs. A producer that reads flags cannot keep its own flags source in the fused entry.
     - high
     - A producer that reads or writes flags is never fused, and neither is a select that writes flags.
     - ``directed`` (producer writing flags, producer reading flags)
   * - S2
     - A fused select whose producer feeds its false operand picks the wrong side.
     - high
     - The condition code is inverted in the entry and in the payload. Selects with AL or NV are never fused.
     - ``directed``, ``random`` (both operand orders)
   * - S3
     - A flags table that resets to unresolved hangs the first reader of the architectural flags.
     - high
     - A core reset marks all 32 tags resolved with NZCV 0000.
     - ``directed`` (first micro-op reads flags), ``core_reset`` (first reader after a reset)
   * - S4
     - A core reset shorter than a ``ring_clk`` period, between two ring edges, lets an open ring write take effect after its error response, or the ring domain misses the reset altogether.
     - medium
     - An asynchronously set flop in the ring domain captures the core reset and holds it until ``ring_node`` drops its request. After its reset, ``sensor_control`` must see the request low before it accepts one.
     - ``core_reset`` (short reset between ring edges, write open during the reset)
   * - S5
     - The ring has no stall, so a delayed response could collide with a passing packet, and a second access could find the handshake busy.
     - medium
     - The interface states that the ring master keeps one packet outstanding, and the bench asserts it.
     - ``ring``

   * - T1
     - Release 1.0 with ``core_clk`` at 23 ns: a ring reset in mid-access, then a new request. The first core edge after the reset still sees the old request through ``u_req_sync``, performs it with the new request's held address and data, and its acknowledge answers the new request (a read returns 0).
     - high
     - ``u_ring_reset_capture`` takes the ring reset into the core domain at once, and ``access`` is gated by it until ``u_req_sync`` has refilled.
     - ring unit bench at 1.111, 5, 10, 23 and 100 ns (ring reset at every phase of an access, access in the first cycle after it), planted fault without the gate, ``ring_slow``
   * - T2
     - If ``ring_node`` raised ``req_q`` at the edge that takes a request, a ring reset at the acknowledging core edge lets a stale acknowledge answer the next request, and every later response carries the previous access's data.
     - high
     - The plan states that ``req_q`` rises one ``ring_clk`` edge after the take. ``ring_node`` already does so, and the plan now says it.
     - ring unit bench (every response is checked against its own access at every ratio)
   * - T3
     - A reset of ``u_ack_sync``, ``u_req_sync`` or ``u_core_running_sync`` takes a stale acknowledge for a new access, fails the first access after a ring reset, or performs an access twice.
     - high
     - The plan states that the three synchronizers have no reset and keep sampling through both resets, as the RTL has them.
     - ring unit bench (each reset at each phase, access in the first cycle after each release)
   * - T4
     - A core reset that clears ``rdata`` between the acknowledge and the ring's capture gives a success response with data 0.
     - medium
     - The plan states that no reset clears ``rdata`` and ``error``, as the RTL has them.
     - ring unit bench (core reset at each phase; a success response must carry the value read)
   * - T5
     - With a crossing delay near 1 ns, a reset edge can miss an edge of the other clock, so the exact edge counts of the interface are one edge short, and the core side can still complete an access at the first ``core_clk`` edge after ``ring_rst_n`` falls.
     - medium
     - The interface defines when a domain leaves reset, allows one edge on each count, and states the first ``core_clk`` edge after the fall.
     - none in simulation, which has no crossing delay; the ring unit bench checks the counts without the tolerance
   * - T6
     - A ``core_rst_n`` pulse of 0.3 to 0.7 ns at 1.111 ns, just before ``req_q`` rises, lets the core side arm and perform a write that the ring reports as failed.
     - medium
     - The interface sets a minimum low time of three cycles of the slower clock for each reset pin.
     - none; the benches hold every reset for longer
   * - T7
     - The crossing table named ``req_seen`` alone as the enable of the held registers, but after a ring reset only ``ring_held_n`` keeps ``access`` low while ``req_seen`` is still high.
     - low
     - The table names ``access`` as the enable.
     - the sign-off crossing check on release 1.1's netlist
   * - P1
     - Hold repair that uses only ``HB4xp67`` (41 ps at FF, 80 to 105 ps at SS) skips an endpoint whose setup slack has no room for it, such as a payload macro's read address pin with 6 ps of hold and 60 ps of setup. The pin is left short of hold, and it lost 8.0 ps more at extraction in run 9.
     - high
     - Hold repair runs a second pass with ``HB1xp67`` (17 ps at FF) for what the long cell left.
     - sign-off hold at FF on run 20: +5.6 ps, the worst at the sensor's trim pins, not at a payload macro pin; under release 1.1's +8.4 ps and open
   * - P2
     - The best case of the plan's changes (every hold cell, all standard-cell leakage and 2% of the dynamic power) saves 1.75 mW of the 2.4 mW that the 76.0 mW target needs, so the target cannot be met by these changes.
     - medium
     - None to the target, which is not relaxed. The goal stays at 76.0 mW, a miss is listed with its figure, and the registers and repair buffers are the next causes to take on.
     - sign-off goals on run 20: 76.87 mW, missed and listed
   * - P3
     - The plan named no mode for the swap. A scan hop at 3 ps of hold whose capture flip-flop is swapped to RVT can fail hold in ``shift`` if the swap stage times only ``func``.
     - medium
     - The swap stage judges setup in ``func`` and hold with ``scan_en`` released, so scan hops are judged, and flip-flops are not swapped. ``test_mode`` stays at 0 in the stage.
     - sign-off hold in ``shift`` at FF on run 20: +5.6 ps, its worst path at the sensor's trim pins, not on a scan hop
   * - P4
     - The 5 ps slew margin was enforced only on swapped cells. A routed pin between 313 and 320 ps would be left as it is.
     - low
     - The SLVT pass of the swap stage treats a pin over 313 ps as over the limit, and slew repair on the global route aims 15% inside the limit. Run 19 showed that a flavour swap cannot fix a pin whose slew comes from its wire, so the global route's margin is the main fix.
     - sign-off slew at SS on run 20: 22 SE pins at 601 ps behind a hold cell on ``scan_en``, which run 22 removed at the clock tree stage; open until routed
   * - P5
     - Nothing in the flow holds the fill stage at mid-width once it is moved there.
     - low
     - Runs 17 and 18 measured the stage at mid-width, where it raised the global route's overflows from 52 to 318 or more. The stage stays at the edges, and the plan says so.
     - runs 17 and 18
   * - P6
     - The changes are judged at the clock tree stage and on the global route, which cannot see the swap, the slew margin or ``power_mw``.
     - low
     - The swap stage was tried on run 16's routed database (run 19), and the release is judged by ``make signoff`` on the routed block.
     - runs 19 and 20
   * - H1
     - Bank 3 granted multiplies in t and t+1, an ALU micro-op taken in t is its oldest ready entry in t+2, and two older multiplies become ready in t+3 and t+4. They are granted first, and each holds the ALU entry two cycles later, so it shows in t+9 (t+13 at worst with 6 entries). The interface said a held oldest ALU entry is granted at the latest two cycles after it is ready.
     - medium
     - The interface states that bound only while the ALU entry stays the oldest ready entry, and says that an older multiply granted meanwhile holds it again. The latency figure is defined for a bank in which no older entry is ready before the grant. A hold that keeps the ALU entry ahead of such older entries would break the age order and is not made.
     - ``latency`` (streams of 8 to 64 multiplies behind a bank-3 ALU entry) and the bench's select check, which expects the oldest ready entry of each bank in every cycle
   * - H2
     - The plan said the cycle over the latency bound could only be removed by granting a younger ALU micro-op ahead of an older multiply. The second multiply is granted while the ALU micro-op is still in W, so deferring that multiply by one cycle meets the bound without passing any older entry.
     - medium
     - The plan gives the true reason. Deferring the multiply needs a mark made in D, because steering's result comes too late for the select, and the hold of H1. Neither is in the block, and the miss of 6 cycles is listed with the sign-off figures.
     - ``latency`` (bank 3 after multiply grants in t, and in t and t+1), sign-off goals
   * - H3
     - Repeated groups of a multiply and three ALU micro-ops, twice, then four ALU micro-ops: bank 3 idles in the held cycles of its oldest ALU entry, and the reviewer's model dispatches 2.40 micro-ops per cycle, against 3.69 with the hold ahead of the age compare.
     - medium
     - None in this change, which is what bounds the wait of a held ALU entry. The plan states that its sustained figure is the workload's and gives these figures as the model's.
     - none; the bench's workload dispatches 4.0 per cycle, and no bench run has such a stream
   * - H4
     - The interface left open which cycle after a multiply grant is held, whether a multiply that the throttle holds back counts, and whether a core reset clears the hold.
     - low
     - The interface names cycle s+2 after a grant in s, says that a multiply held back by the throttle holds nothing, and lists the hold among the state that a core reset clears.
     - ``latency`` for cycle s+2; the throttle and reset cases are stated and not tested on their own

The review also corrected two figures of the plan. The macro has 152 signal pins (154 with its supplies), and its derated read time is 240 ps, not the 218 ps of its typical view.
