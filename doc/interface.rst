Interface of the issue scheduler
================================

``issue_scheduler`` takes up to four renamed micro-ops per cycle from rename, holds them in six issue banks until their operands and predicates are ready, and sends up to six of them per cycle to the execution ports. This document states what you see at its ports and registers, cycle by cycle, so that you can drive and check the block from it. Each bank holds ``ENTRIES`` = 6 entries (``rtl/iq_pkg.sv``), so there are 36 entries with indices ``bank * 6 + slot`` from 0 to 35. The specification allows 6 to 10, and 6 brings the block nearest its planned 50,000 cells (runs/).

Clocks and cycles
-----------------

Every core-domain port is sampled or driven on the rising edge of ``core_clk`` (900 MHz). In this document "cycle t" is the clock period that ends with rising edge t. A transfer on a valid/ready link happens in cycle t when both are high at edge t. The register ring runs on ``ring_clk`` (100 MHz), which is asynchronous to ``core_clk``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - north
     - core clock
   * - ``core_rst_n``
     - in
     - 1
     - north
     - core domain reset, active low, asynchronous assertion
   * - ``disp_valid``
     - in
     - 4
     - north
     - bit i marks rename slot i of the offered group
   * - ``disp_uop``
     - in
     - 4 x 160
     - north
     - slot i in bits ``[160*i+159 : 160*i]``
   * - ``disp_ready``
     - out
     - 1
     - north
     - the block takes the offered group at this edge
   * - ``iss_valid``
     - out
     - 6
     - south
     - issue port k shows a micro-op of bank k
   * - ``iss_payload``
     - out
     - 6 x 138
     - south
     - payload of port k in bits ``[138*k+137 : 138*k]``
   * - ``iss_entry``
     - out
     - 6 x 6
     - south
     - entry index of the micro-op on port k
   * - ``flag_valid``
     - in
     - 4
     - south
     - flags result port p carries a result
   * - ``flag_result``
     - in
     - 4 x 9
     - south
     - port p in bits ``[9*p+8 : 9*p]``: flags tag in ``[8:4]``, NZCV in ``[3:0]``
   * - ``ldc_valid``
     - in
     - 2
     - south
     - load completion port q carries an entry index
   * - ``ldc_entry``
     - in
     - 2 x 6
     - south
     - entry index of the completed load on port q
   * - ``fill_in_data``, ``fill_in_ctrl``
     - in
     - 256, 24
     - west
     - L2-to-fetch fill bus; ``fill_in_ctrl[0]`` is the beat's valid bit
   * - ``fill_out_data``, ``fill_out_ctrl``
     - out
     - 256, 24
     - east
     - the same bus, one ``core_clk`` cycle later
   * - ``ring_clk``
     - in
     - 1
     - east
     - register ring clock
   * - ``ring_rst_n``
     - in
     - 1
     - east
     - ring domain reset, active low, asynchronous assertion
   * - ``ring_in_valid``, ``_write``, ``_ack``, ``_addr``, ``_data``
     - in
     - 1, 1, 1, 12, 32
     - east
     - ring packet from the previous node
   * - ``ring_out_valid``, ``_write``, ``_ack``, ``_addr``, ``_data``
     - out
     - 1, 1, 1, 12, 32
     - east
     - ring packet to the next node
   * - ``scan_en``
     - in
     - 1
     - east
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - east
     - bypasses the reset synchronizers, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - east
     - scan chains 0 to 15

Rename slot
-----------

A slot is 160 bits. Every field is little-endian within its range. Bits that no field names are reserved and must be zero.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[63:0]``
     - immediate
   * - ``[75:64]``
     - opcode
   * - ``[82:76]``
     - reorder index
   * - ``[89:83]``
     - load/store queue index
   * - ``[97:90]``, ``[98]``
     - destination tag, destination valid
   * - ``[106:99]``, ``[107]``, ``[108]``
     - source 1 tag, valid, ready
   * - ``[116:109]``, ``[117]``, ``[118]``
     - source 2 tag, valid, ready
   * - ``[126:119]``, ``[127]``, ``[128]``
     - source 3 tag, valid, ready
   * - ``[133:129]``, ``[134]``
     - flags destination tag, flags write
   * - ``[139:135]``, ``[140]``
     - flags source tag (the predicate), flags read
   * - ``[144:141]``
     - condition code
   * - ``[146:145]``
     - port class: 0 ALU, 1 branch, 2 multiply, 3 address
   * - ``[147]``
     - inserted-select mark
   * - ``[159:148]``
     - reserved

An address micro-op with a valid destination is a load. One without a destination is a store. A select (mark set) chooses between source 1 (taken when the condition is true) and source 2 (taken when it is false), always reads flags, and has class ALU.

Condition codes follow the usual encoding on NZCV: EQ 0, NE 1, CS 2, CC 3, MI 4, PL 5, VS 6, VC 7, HI 8, LS 9, GE 10, LT 11, GT 12, LE 13, and AL 14 and NV 15, which are always true. For codes 0 to 13 the inverse condition is the code with bit 0 inverted.

Payload
-------

Each grant reads a 138-bit payload from its bank's three payload macros. Fields that only the scheduler needs (valid and ready bits, port class, select mark, flags read bit) stay in the entry and are not in the payload.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Single micro-op
     - Fused pair
   * - ``[63:0]``
     - immediate
     - its own
     - the producer's
   * - ``[75:64]``
     - opcode
     - its own
     - the producer's
   * - ``[82:76]``
     - reorder index
     - its own
     - the producer's (the select's is this plus one)
   * - ``[89:83]``
     - load/store queue index
     - its own
     - the producer's
   * - ``[97:90]``
     - destination tag
     - its own (any value when invalid)
     - the select's
   * - ``[105:98]``
     - source 1 tag
     - its own
     - the producer's source 1
   * - ``[113:106]``
     - source 2 tag
     - its own
     - the producer's source 2
   * - ``[121:114]``
     - source 3 tag
     - its own
     - the select's other operand
   * - ``[126:122]``, ``[127]``
     - flags destination tag, flags write
     - its own
     - zero
   * - ``[132:128]``
     - flags source tag
     - its own
     - the select's
   * - ``[136:133]``
     - condition code
     - its own
     - the select's, inverted when the producer feeds its false operand
   * - ``[137]``
     - fused
     - 0
     - 1

A single micro-op needs 76 bits of opcode and immediate plus 62 bits of tags and indices, which is 138. A fused pair drops the producer's destination and flags fields and the select's opcode, immediate and reorder index, and reuses the third source field for the select's other operand, so it fits in the same 138 bits. A producer with three sources is never fused, which is why the third source field is free.

Dispatch
--------

Rename offers a group when any ``disp_valid`` bit is high. Slots are in program order, slot 0 oldest, and a slot whose valid bit is low is ignored. The block takes the group at edge t when ``disp_ready`` is high in cycle t. ``disp_ready`` comes from a register and is high in a cycle exactly when fewer than two groups are held at its start, so a group offered with ``disp_ready`` low is simply held by rename. Rename may change or withdraw a group that has not been taken.

A group taken in cycle t (stage D) is the buffer's head group in cycle t+1 at the earliest (stage W). In W the block works on the micro-ops of the head group that are still waiting. It fuses selects, places micro-ops on banks, compares their sources and looks up their predicates, and writes the new entries at the end of the cycle. Micro-ops of the next group wait until the head group has left completely.

Fusion
~~~~~~

Slots k and k+1 of one group fuse into one entry when all of these hold:

* slot k+1 is a select, and exactly one of its two sources is slot k's destination,
* slot k has class ALU, is not a select, has a valid destination and no valid source 3,
* slot k neither reads nor writes flags, and slot k+1 does not write flags,
* the select's condition code is not AL or NV,
* slot k is not already the second half of a fused pair.

Rename guarantees that a producer's destination is read by no micro-op other than its inserted select, so the fused entry need not write it. A producer that touches flags is never fused, because the entry holds one flags source and a fused entry would wait on its own flags result.

In the fused entry, side A waits for the producer's sources and side B for the select's other operand. When the producer feeds the select's false operand (source 2), the condition code is inverted in the entry and in the payload, so that a true condition always selects side A. The fused entry takes the select's destination, predicate and condition, and dispatches and issues as one ALU micro-op.

Steering
~~~~~~~~

Each bank takes at most one new entry per cycle, and only if it had a free slot at the start of the cycle. Banks are placed in this order, all in parallel:

1. the oldest branch goes to bank 0 and the oldest multiply to bank 3,
2. the ALU micro-ops, in program order, take the ALU banks (0 to 3) left free by step 1, in rising bank order: the n-th ALU micro-op takes the n-th such bank,
3. the address micro-ops, in program order, take banks 4 and 5 in the same way.

A micro-op that finds no bank waits in the buffer, and so do all younger micro-ops of its group. The micro-ops written in a cycle are therefore the oldest waiting ones of the head group up to the first that found no bank. Within a bank the new entry takes the lowest free slot. Its entry index is ``bank * ENTRIES + slot``.

Dependencies
------------

A source is waited on when its valid bit is 1 and its ready bit is 0. Such a source depends on the resident entry whose destination tag equals it, or on an older micro-op written in the same cycle whose destination equals it. If neither exists, the producer has already finished and the source is ready. A resident entry counts until its result is available (its wakeup, below), and an entry that wakes in the same cycle is not matched.

An entry keeps one dependency vector for side A and one for side B, each with a bit for every entry index. A micro-op that is not a select has only side A, which holds all its sources. A select keeps source 1 on side A and source 2 on side B. A fused pair is described above.

Predicates
~~~~~~~~~~

A micro-op that reads flags has a predicate, its flags source tag. In W the predicate is taken from the first of these that applies:

1. an older micro-op of the same cycle that writes the same flags tag: the predicate is unresolved and waits for that tag,
2. a flags result registered in the same cycle (below) with the same tag: resolved with its NZCV,
3. the flags table: resolved with the stored NZCV, or unresolved.

A resident entry with an unresolved predicate compares its tag against the registered flags results in every cycle, and is resolved from the cycle in which one matches. When the predicate resolves, the condition code evaluated on its NZCV picks the live side: side A when true, side B when false. Only the live side then gates readiness. A predicate that is not a select's only delays the micro-op until it resolves.

Flags results
~~~~~~~~~~~~~

A flags result on port p in cycle c is registered at edge c and is "registered in cycle c+1". In cycle c+1 it resolves resident predicates and micro-ops in W, and at the end of c+1 it is written into the flags table, where micro-ops in W find it from cycle c+2 on. A reader is therefore never missed, whatever its distance from the result.

The flags table holds 32 tags, each with a resolved bit and NZCV. A core reset marks every tag resolved with NZCV 0000, which is the architectural flags state that rename maps after reset. When a micro-op that writes flags is written in W, its flags destination tag is marked unresolved at the end of that cycle, and this wins over a result for the same tag in the same cycle. Rename never has two results for one tag in flight. If two ports carry the same tag in one cycle, the lowest-numbered port is used.

Select and issue
----------------

An entry is ready in a cycle when it is valid, has not been granted, its predicate (if any) has resolved or resolves in this cycle, and its live side has no dependency left that does not wake in this cycle. In each bank the oldest ready entry is granted (stage S). The age order within a bank is the order of writing.

The granted entry's payload is read in the next cycle (stage R) and shown at the bank's issue port in the cycle after that (stage I): a grant in cycle s shows ``iss_valid[k]`` high in cycle s+2 for one cycle, with ``iss_payload`` and ``iss_entry``. While ``iss_valid[k]`` is low, ``iss_payload[k]`` and ``iss_entry[k]`` keep the values of the last micro-op shown on port k.

A micro-op that is ready on arrival, in a bank in which no older entry is ready before its grant, is taken in cycle t, is in W in t+1, granted in t+2, and shows at its port in cycle t+4. An ALU micro-op on bank 3 is the exception, because of the multiply hold (Wakeup): after a multiply grant in t it shows in t+5, and after multiply grants in t and t+1 it shows in t+6, six cycles after it was taken. A multiply granted in t+1 alone does not delay it.

Wakeup
~~~~~~

An entry's wakeup is the cycle from which its dependents can be granted.

.. list-table::
   :header-rows: 1

   * - Entry
     - Wakeup, for a grant in cycle s
     - Dependent's earliest ``iss_valid``, for a producer shown in cycle i
   * - ALU, branch, store
     - s+1
     - i+1
   * - multiply
     - s+3
     - i+3
   * - load
     - the cycle after its index arrives on a load-completion port
     - c+3, for a completion in cycle c
   * - flags writer (predicate)
     - the cycle after its flags result arrives
     - c+3, for a flags result in cycle c

The entry is freed at the end of its wakeup cycle, and its slot can take a new entry from the next cycle on. An entry that writes flags is freed at the wakeup of its class, and readers of its flags tag wait for its flags result through the flags table. A load completion acts only on an entry that holds a load that has been granted. A completion for any other entry index, for a load that has not been granted, or for an entry that was discarded by a reset, is ignored. Two completions in one cycle both act. The same index on both ports acts once. The load's own grant and its completion cannot meet, because its index is shown at ``iss_entry`` two cycles after the grant.

Bank 3 holds multiply and ALU entries. Because a multiply result and a single-cycle result must never leave port 3 in the same cycle, bank 3 grants no ALU entry in cycle s+2 after a multiply grant in cycle s. A multiply that the throttle holds back is not granted and holds nothing. The hold applies after the age order. In a held cycle a multiply is granted only if it is the oldest ready entry, and while the oldest ready entry is an ALU entry, bank 3 grants nothing. An ALU entry that stays the oldest ready entry is therefore granted at the latest two cycles after it is ready. An older entry that becomes ready while it waits is granted first, and an older multiply granted in this way holds it again two cycles later.

Throttle
--------

The droop sensor raises ``droop_warn`` in a cycle w, 150 ps after the clock edge. While the warning is high, and for 8 cycles after it falls, grants are limited to the two banks of a rotating pair, {0, 1}, {2, 3} and {4, 5} in turn, which advances every cycle. Grants in cycle w are already limited, so from cycle w+2 at most two ``iss_valid`` bits are high, until 10 cycles after the last cycle in which the warning was high. A grant that is held back stays ready and is granted later. The response is disabled by bit 0 of the ring's CONTROL register.

Fill bus
--------

``fill_out_data`` and ``fill_out_ctrl`` are ``fill_in_data`` and ``fill_in_ctrl`` one cycle later. The data is loaded only on a beat with ``fill_in_ctrl[0]`` high and holds otherwise. While the core domain is in reset, ``fill_out_ctrl`` is zero and ``fill_in`` is ignored.

Register ring
-------------

A ring packet is one ``ring_clk`` cycle with ``valid`` high. The other fields of ``ring_out`` have no meaning while ``ring_out_valid`` is low, and they are unknown after a reset until the first packet leaves, because their register is loaded only with a packet. A request has ``ack`` 0, a ``write`` bit, a 12-bit address and 32 bits of write data. This node answers addresses ``0x300`` to ``0x3FF`` and forwards every other packet, and every response (``ack`` 1), unchanged and one ``ring_clk`` cycle later. A request to this node is taken off the ring and answered by one response packet with ``ack`` 1, the request's address, the read data (0 for a write or a failed access), and ``write`` 1 when the access failed or 0 when it succeeded. A response from a core-side register leaves within 10 ``ring_clk`` cycles plus 8 ``core_clk`` cycles after the edge at which the request was taken, because the register is in the core domain. A response from the ring domain leaves one ``ring_clk`` cycle after the request.

The ring master keeps one packet outstanding and waits for it to return before it sends the next, so a forwarded packet never meets a response of this node. The crossing to the core domain works at any ratio of ``core_clk`` to ``ring_clk``, so you can trim the sensor while ``core_clk`` runs slow or is being brought up. A core-side access waits for ``core_clk``, and its response does not leave while ``core_clk`` is stopped.

In this section a domain leaves reset when its synchronized reset rises, at the second rising edge of its clock after its pin rises (Resets). A reset pin must stay low for at least three cycles of the slower of the two clocks. The edge counts below can be one edge later when a reset edge falls within the crossing delay of an edge of the other clock. The constraints bound that delay at 1.111 ns for the clock crossings and ``core_rst_n``, and at 10 ns for ``ring_rst_n``.

A core reset is seen in the ring domain at once. An access to a core-side register that is open when ``core_rst_n`` falls normally fails. One response leaves with ``write`` 1 and data 0, and the access has no effect after the reset. This failure response is on ``ring_out`` by the fourth ``ring_clk`` edge after ``core_rst_n`` falls, whether or not ``core_clk`` runs. If the core side had completed the access just before the reset, its response can still report success with the value that was read, but only if it is on ``ring_out`` by the third ``ring_clk`` edge after ``core_rst_n`` falls. That access took effect before the reset cleared the register. An access to a core-side register taken up to the fourth ``ring_clk`` edge after the core domain leaves reset fails, and one taken from the fifth edge on is performed.

A ring reset ends every open access without a response, so you must send it again. The core side stops when ``ring_rst_n`` falls, and it can still complete an access at the first ``core_clk`` edge after the fall. An open access took effect if the core side had performed it by then, and otherwise it never takes effect. If a write to CONTROL or TRIM was open, read the register back and write it again if it differs, because a ring reset that falls at the ``core_clk`` edge that performs the write can leave some bits written and others not. The first cycle after the ring reset takes a request as usual. The core side resumes at the third ``core_clk`` edge after the ring domain leaves reset, so the response to a core-side access taken before then can leave up to 4 ``core_clk`` cycles later than the bound above. It sees the outcome of the access that was open at the reset.

When both domains are in reset, the open access gets no response and has no effect after the reset. After the ring domain leaves reset, both rules above apply. An access to a core-side register fails if it is taken up to the fourth ``ring_clk`` edge after the core domain leaves reset, and otherwise it is performed once the core side has resumed.

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - Access
     - Reset
     - Contents
   * - ``0x300``
     - ID
     - read
     - ``0x15500001``
     - block identity, answered in the ring domain
   * - ``0x304``
     - CONTROL
     - read, write
     - ``0x3``
     - bit 0 throttle enable, bit 1 sensor enable
   * - ``0x308``
     - TRIM
     - read, write
     - ``0x80``
     - ``[7:0]`` sensor trim
   * - ``0x30C``
     - TEMP
     - read
     - 0
     - ``[9:0]`` last temperature code, bit 16 set once a code has arrived
   * - ``0x310``
     - WARN_COUNT
     - read
     - 0
     - ``[15:0]`` droop warnings counted, wrapping

Register bits that the table does not name read 0. A write to a read-only register is ignored and succeeds. Any other address in the node's range fails. An address whose two low bits are not zero fails in the ring domain, one ``ring_clk`` cycle after the request. An aligned address without a register (``0x314`` to ``0x3FC``) goes to the core side and waits for ``core_clk`` like a register. An access to CONTROL, TRIM, TEMP or WARN_COUNT fails while the core domain is in reset, or when a core reset happened while it was open, and then has no effect. TEMP takes a code one ``core_clk`` cycle after ``temp_valid``, and the sensor's ``trim`` and ``enable`` pins show TRIM and CONTROL bit 1 from the edge that writes them.

Resets
------

Each clock domain has its own reset pin, synchronized in its own domain. Asserting a reset pin takes effect at once, without a clock. The first cycle in which the domain's ports accept a transfer again begins at the second rising edge of its clock after the pin rises. In that cycle ``disp_ready`` is high and a group offered is taken, and a flags result, completion or ring packet is taken as usual. No port takes a transfer while its domain is in reset.

.. list-table::
   :header-rows: 1

   * - While in reset
     - Core domain (``core_rst_n`` low)
     - Ring domain (``ring_rst_n`` low)
   * - outputs
     - ``disp_ready``, ``iss_valid`` and ``fill_out_ctrl`` are 0
     - ``ring_out_valid`` is 0
   * - inputs ignored
     - ``disp_*``, ``flag_*``, ``ldc_*``, ``fill_in_*``
     - ``ring_in_*``
   * - state cleared
     - every entry and the dispatch buffer are discarded, bank 3's multiply hold is cleared, the flags table reads resolved with NZCV 0000, the throttle and its count are cleared, CONTROL and TRIM take their reset values
     - the ring node's registers and any open request
   * - other domain
     - the ring keeps running: packets are forwarded, ID is answered, core-side registers fail
     - the core keeps scheduling; the core side of the ring stops at once, and an open access gets no response

After a core reset, the outside must not return a load completion or a flags result for a micro-op issued before the reset.

With ``test_mode`` high the synchronizers are bypassed, and each domain is in reset exactly while its pin is low.

Test
----

In scan shift both clocks run at 10 ns with ``scan_en`` and ``test_mode`` high. Chains 0 to 14 hold the ``core_clk`` flip-flops and chain 15 the ``ring_clk`` flip-flops, each from ``scan_in[i]`` to ``scan_out[i]``. The kit's scan flip-flop has an inverting output, so a chain inverts the data at each inverting stage. The flow writes each chain's order and polarity. Outside scan shift, ``scan_out`` shows the last flip-flop of each chain and carries no meaning.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - a producer granted in the cycle its consumer is in W
     - the consumer waits on it and can be granted from the producer's wakeup, as if it had been resident
   * - a producer waking in the cycle its consumer is in W
     - no dependency is recorded, and the consumer is ready in its first S cycle
   * - a flags writer and a reader of its tag in one group
     - the reader waits for the writer's flags result, even if the table holds an older result for the tag
   * - a flags result registered in the cycle its reader is in W, or one cycle earlier or later
     - the reader resolves with that result
   * - a flags result and the dispatch of a new writer of the same tag
     - the tag is unresolved afterwards
   * - two load completions in one cycle
     - both act; the same index twice acts once
   * - a completion for an entry that is not a granted load
     - ignored
   * - a payload row written and read
     - a row is written at the end of W and read at the earliest one cycle later, so they never meet
   * - two micro-ops wanting one bank
     - the older wins, except that a branch or multiply has bank 0 or 3 before ALU micro-ops; the loser and all younger wait
   * - a multiply and an ALU micro-op on bank 3
     - the ALU micro-op is not granted two cycles after a multiply grant, so their results never meet; while it is the oldest ready entry, no younger multiply is granted, and it waits at most two cycles unless an older entry becomes ready meanwhile
   * - a ring access during a core reset
     - ID succeeds; core-side registers fail
   * - a ring access open when the core resets
     - the access fails and has no effect after the reset, except that one the core side had completed just before can still succeed (Register ring)
   * - a ring reset while the core side is answering
     - no response is sent; the access took effect only if the core side performed it before ``ring_rst_n`` fell, so the master must read back a register it wrote
   * - a ring access in the first cycle after a ring reset
     - taken as usual; a core-side access waits until the core side resumes and sees the outcome of the access that was open at the reset
   * - a ring reset and a core reset together
     - the open access gets no response and has no effect; later core-side accesses follow the core reset rule
