Plan of the issue scheduler
===========================

``issue_scheduler`` is the integer issue scheduler of a wide out-of-order core. It takes up to four renamed micro-ops per cycle from rename, merges an inserted select with its producer where it can, and holds the micro-ops in six issue banks, one for each issue port, until their operands and predicates are ready. Every cycle each bank grants its oldest ready entry, if it has one, and reads that entry's 138-bit payload from its own payload macros. The block sustains four dispatched and up to six issued micro-ops per cycle. The power team's droop and thermal sensor sits inside it, and the L2-to-fetch fill bus passes through it.

The block is one flat ASAP7 level of about 50,000 cells (46,443 at the first synthesis) and 18 SRAM macros, timed at 900 MHz (1.111 ns) at SS, 0.63 V and 100 C. Each of the 96 cores of the server processor carries one instance. What you see at the ports and registers is specified in `Interface of the issue scheduler <interface.rst>`_, and the sensor's views are described in `Droop sensor <sensor.rst>`_.

The banks follow a comparable core that serves each of its integer pipelines from an independent issue queue and has two address-generation ports [A76]_ (sections Execution Units and Memory subsystem). The fill bus has the width of that core's 256-bit read interface from the L2 cache to its instruction cache [A76]_ (section Front-end).

Banks and ports
---------------

The size parameter ``ENTRIES`` in ``rtl/iq_pkg.sv`` sets the entries of each bank. It is 6, so the block holds 36 entries, and an entry index is ``bank * 6 + slot`` from 0 to 35, carried in 6 bits. The specification allows 6 to 10. The plan started at 8, and 6 was chosen at the first synthesis as the size nearest the planned cell count (see `Cells and flip-flops`_). A larger value lengthens the wakeup-select loop and must be checked at placement.

.. list-table::
   :header-rows: 1

   * - Bank and issue port
     - Micro-ops
   * - 0
     - ALU and branch
   * - 1, 2
     - ALU
   * - 3
     - ALU and multiply
   * - 4, 5
     - address generation (loads and stores)

Pipeline
--------

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycle
     - Work
   * - D
     - t
     - The rename link hands over a group of up to four slots. The group is registered in the dispatch buffer together with a mark for each adjacent pair of slots that would fuse.
   * - W
     - t+1
     - Fusion of the marked pairs, steering, the dispatch compare and the predicate lookup work on the head group. The new entries, their matrix rows, their age rows and their payloads are written at the end of the cycle.
   * - S
     - t+2
     - Each bank finds its ready entries and grants the oldest. The granted slot is the payload read address.
   * - R
     - t+3
     - The payload is read from the bank's three macros and loaded into the issue register.
   * - I
     - t+4
     - The issue port shows the micro-op for one cycle.

A micro-op that is ready on arrival shows at its issue port 4 cycles after the handshake, one cycle inside the bound of 5. The dispatch compare shares W with steering, because a stage of its own would use that spare cycle. An ALU micro-op on bank 3 is the exception. Bank 3 grants no ALU entry two cycles after a multiply grant, so that a multiply result and a single-cycle result never leave port 3 together. The hold is applied after the age compare, so a held oldest ALU entry blocks younger multiplies instead of being passed by them. After multiply grants in t and t+1, the ALU micro-op taken in t is held in t+2 and t+3 and shows in t+6, one cycle over the bound. The second multiply is granted while the ALU micro-op is still in W, so the age order does not decide it. Meeting the bound would need bank 3 to defer that multiply by one cycle, from a mark made in D because steering's result comes too late for the select, and to keep a held ALU entry ahead of older entries that become ready while it waits. The block has neither, and the miss is listed with the sign-off figures.

W does fusion, steering, the dispatch compare and the predicate lookup in one cycle, so part of its work is done in D and part is kept off its critical path. As a group is taken, the dispatch buffer checks each of the three adjacent pairs against every fusion condition that depends only on the contents of the two slots, and stores the three marks with the group. Fusion in W then only checks that both halves of a marked pair are still waiting, so the decision to fuse no longer waits for tag compares. One compare is repeated in W to find which operand of the select the producer feeds, and it only steers the fields of the merged entry.

In W the four payloads and their matrix vectors leave the dispatch buffer toward all six banks at once, and each bank picks its own with the steering result. Only the few steering select wires arrive late at the banks. The dispatch buffer keeps 16 equal copies of its head pointer, one for each quarter of each slot, so that the head multiplexer's select does not reach the 640 slot bits through one buffer tree across the dispatch band. Synthesis is told to keep the copies apart, since it would otherwise merge equal registers. Steering itself is a parallel count over the group, not a chain of bank choices.

The dispatch compare matches each waiting source against the 36 resident destination tags and against the destinations of the older micro-ops of the group. A match with an older micro-op of the group needs that producer's column, which is only known once steering has placed it. The column is built from steering's one-hot bank of the producer and that bank's free slot, which is decoded from registered bank state. No encoded entry index is formed and compared against every column, so only the placement one-hot is late on this path. Both steps were added when the first placed run still had the worst path of the block in W.

An entry keeps one dependency vector for each side of a select, with a bit for every entry index. When its predicate resolves, the condition code picks the live side, and only that side gates readiness. A granted single-cycle producer drives its matrix column, one wire for each entry and without a decode, through all six banks. Its dependents can then be granted in the very next cycle, so the wakeup-select loop closes in one cycle and is the critical path of the block. Load completions are decoded to one-hot columns before they are registered in ``wakeup`` with the flags results, so a dependent of a load can be granted in the cycle after its index arrives. The wakeup time of every kind of entry is given in the interface.

The sensor's droop warning is valid 150 ps after the clock edge of cycle w. It is combined with a registered rotating pair pointer at the last gate of each bank's grant, so the grants of cycle w are already limited to two banks and ``iss_valid`` shows at most two micro-ops from cycle w+2.

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Instance
     - Job
   * - ``dispatch_buffer``
     - ``u_dispatch_buffer``
     - holds two groups behind the rename link, marks the adjacent pairs of a group that would fuse as it is taken, and drives the registered ``disp_ready``, which is high while a whole group fits
   * - ``fusion``
     - ``u_fusion``
     - merges each marked pair whose two halves are still waiting into one entry
   * - ``steering``
     - ``u_steering``
     - places at most one micro-op on each bank per cycle, branch and multiply first on banks 0 and 3, then ALU micro-ops in program order on the ALU banks left, and address micro-ops on banks 4 and 5
   * - ``dispatch_compare``
     - ``u_dispatch_compare``
     - compares the new sources against the resident destination tags and the older micro-ops of the same cycle, builds a same-group producer's column from its placement, and gives the two matrix vectors of each new entry
   * - ``flags_table``
     - ``u_flags_table``
     - keeps a resolved bit and NZCV for each of the 32 flags tags and looks up the predicates of the new entries
   * - ``issue_bank``
     - ``g_bank[0..5].u_bank``
     - holds the entries with their matrix rows, predicate state and age matrix, selects the oldest ready entry, reads the payload from its three ``payload_ram`` and drives its issue register
   * - ``wakeup``
     - ``u_wakeup``
     - registers the flags results and load completions and clears the matrix columns of producers whose results are available
   * - ``throttle``
     - ``u_throttle``
     - limits grants to two banks per cycle while the droop warning is high and for a few cycles after it falls, and counts warnings
   * - ``fill_stage``
     - ``u_fill_stage``
     - the 280-bit register stage of the fill bus
   * - ``ring_node``
     - ``u_ring_node``
     - register ring node in the ``ring_clk`` domain
   * - ``sensor_control``
     - ``u_sensor_control``
     - core-side registers of the ring and the sensor's trim and enable
   * - ``droop_sensor``
     - ``u_sensor``
     - the power team's droop and thermal sensor, a black box
   * - ``clock_gate``
     - one for each gated register group
     - wrapper of the kit's integrated clock gate
   * - ``synchronizer``
     - the request and the acknowledge of the ring crossing
     - wrapper of a two-flop synchronizer
   * - ``reset_sync``
     - ``u_core_reset_sync``, ``u_ring_reset_sync``
     - reset synchronizer, one for each clock domain
   * - ``payload_ram``
     - three in each bank
     - wrapper of the payload macro

Memories
--------

Each bank reads its payload from three ``fakeregfile_32x46`` macros of the kit, 18 in all, each behind ``payload_ram``. Three macros of 46 bits give exactly the 138 bits of the payload. Only rows 0 to 5 are used. A row is always written at least one cycle before it can be read, so a write and a read of one row never meet.

.. list-table::
   :header-rows: 1

   * - Property
     - Value
   * - words and bits
     - 32 x 46, one read port and one write port
   * - size
     - 6.08 x 16.8 um
   * - pins
     - 152 signal pins, all on the west edge on M4, and the supplies on M4
   * - timing view
     - a typical (0.7 V) Liberty only
   * - read time
     - 218 ps in the typical view, 240 ps derated
   * - address setup
     - 50 ps in the typical view, 55 ps derated

Because the kit has no slow or fast view of the macro, sign-off derates these instances by 10%. Every figure that rests on this view is an estimate, also after placement. The kit's Verilog model does not have the ports of its LEF and Liberty, so the project writes its own.

Sensor
------

The sensor ``u_sensor`` is about 10 x 8 um, rounded up to the site and row grid. Its pins and supplies are on M5, and its body blocks M1 to M4. It is clocked by ``core_clk``, and its outputs are valid 150 ps after its clock pin at every corner. It must sit within 20 um of the center of the wakeup matrices, with a 2 um halo that holds no cells. The floorplan places it there as described below. No signal below M5 may cross it or its halo. The trim and the temperature readout go through the register ring.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Enters
     - Drives
   * - ``core_clk``
     - 900 MHz (1.111 ns)
     - middle of the north edge
     - the sensor and every unit except ``ring_node``
   * - ``ring_clk``
     - 100 MHz (10 ns)
     - east edge
     - ``ring_node`` and its ``reset_sync``

The two clocks are asynchronous, and the register ring must work at any ratio of the two, because the sensor is trimmed through it while ``core_clk`` runs slow or is being brought up. The clocks meet only between ``ring_node`` and ``sensor_control``, which use a four-phase request and acknowledge handshake. ``ring_node`` raises ``req_q`` one ``ring_clk`` edge after the edge that takes a request, never at that edge, and ``sensor_control`` performs the access and raises ``ack_q``. ``ring_node`` then takes the read data and drops ``req_q``, and ``sensor_control`` drops ``ack_q``. Every step waits for the last step of the other side, so the handshake itself does not depend on the clock ratio. The address, write data and read data are held stable from before the request or acknowledge that qualifies them until the handshake has moved on. Every path between the domains is bounded by a maximum delay of one ``core_clk`` period. This keeps the held data settled before the synchronized request or acknowledge can be seen.

The sign-off crossing check must find exactly these crossings:

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Scheme
   * - ``req_q`` in ``ring_node``
     - ``u_req_sync`` in ``sensor_control``
     - synchronizer
   * - ``held_write_q``, ``held_word_q``, ``held_data_q`` in ``ring_node``
     - ``access`` and the CONTROL, TRIM, ``rdata`` and ``error`` registers in ``sensor_control``
     - qualified data, enabled by ``access`` (``req_seen``, ``armed_q`` and ``ring_held_n``)
   * - ``ack_q`` in ``sensor_control``
     - ``u_ack_sync`` in ``ring_node``
     - synchronizer
   * - ``rdata``, ``error`` in ``sensor_control``
     - ``held_data_q``, ``held_error_q`` in ``ring_node``
     - qualified data, enabled by ``ack_seen`` through ``capture``
   * - ``core_reset_n`` from ``u_core_reset_sync``
     - ``u_core_reset_capture`` in ``ring_node``
     - reset
   * - ``ring_reset_n`` from ``u_ring_reset_sync``
     - ``u_ring_reset_capture`` in ``sensor_control``
     - reset

Each reset pin is synchronized in its own domain by ``reset_sync``, which asserts asynchronously and releases synchronously. It is built from the kit's DFFASRHQNx1, is kept out of the scan chains and is bypassed by ``test_mode``. Its output is used as a synchronous reset everywhere else, because the kit's scan flip-flops have no asynchronous reset. It also gates the ports directly, so a port takes nothing from the moment its reset pin falls until the release latency given in the interface has passed.

A reset of one domain leaves the other running, and each side learns of the reset of the other at once through a ``reset_sync`` of its own with ``test_mode`` tied low. ``u_core_reset_capture`` in ``ring_node`` takes ``core_reset_n`` into the ``ring_clk`` domain as ``core_held_n``, and ``u_ring_reset_capture`` in ``sensor_control`` takes ``ring_reset_n`` into the ``core_clk`` domain as ``ring_held_n``. A reset never clears the held address or data, nor ``rdata`` and ``error``. The synchronizers ``u_req_sync``, ``u_ack_sync`` and ``u_core_running_sync`` have no reset and keep sampling through both resets, so that each shows the true level of its signal as soon as a reset ends.

On a core reset, ``ring_node`` stops raising requests as soon as ``core_held_n`` falls. It fails the open access once ``core_running``, which is ``core_held_n`` through ``u_core_running_sync``, is low. An access open during a core reset therefore fails even when the whole reset lies between two ``ring_clk`` edges. After the reset, ``sensor_control`` sets ``armed_q`` only once it has seen the request low, so a request left high from before the reset is never taken as a new one.

On a ring reset, ``ring_node`` clears ``busy_q``, ``req_q`` and ``done_q``, and it can take a new request and load the held registers in its first cycle after the reset. ``sensor_control`` performs an access only while ``ring_held_n`` is high, which holds the core side from the moment ``ring_rst_n`` falls until the second ``core_clk`` edge after ``ring_reset_n`` rises. The gate is needed because with a slow ``core_clk`` the first ``core_clk`` edge after a ring reset can come after the held registers have taken the new request, while ``u_req_sync`` still shows the old request high. Without it, that edge performs the old request with the new address and data and sends an acknowledge that ``ring_node`` takes for the new one. The hold also refills ``u_req_sync``, so the first ``req_seen`` that the core side acts on was sampled after ``req_q`` was cleared. An ``ack_q`` left high from before the reset drops when ``sensor_control`` sees the request low, and ``ring_node`` raises no new request until ``ack_seen`` is low, so both sides resume in step.

Note that ``ring_held_n`` falls asynchronously into the access enable. A ring reset that falls within the setup window of the ``core_clk`` edge that performs a write can leave CONTROL or TRIM partly written. The interface therefore has the master read back a register whose write was open at a ring reset.

For the ECO on the routed layout, the change is one ``reset_sync`` (two DFFASRHQNx1 in the ``core_clk`` domain) and one more input on the AND that forms ``access``. Every existing register keeps its name, ``ring_node`` is unchanged, and no synchronizer or block port is added. ``sensor_control`` gains the input ``ring_reset_n``, which ``issue_scheduler`` wires from ``u_ring_reset_sync``. Like every reset synchronizer, the two new flip-flops are kept out of the scan chains, so the chain lengths do not change.

Modes and scan
--------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``core_clk``
     - ``ring_clk``
     - ``scan_en``, ``test_mode``
     - Other port budgets
   * - ``func``
     - 1.111 ns
     - 10 ns
     - 0, 0
     - 50% of the period
   * - ``shift``
     - 10 ns
     - 10 ns
     - 1, 1
     - 40% of 10 ns

Scan is full. After the floorplan, a database script of the project replaces every flip-flop outside the reset synchronizers with an SDFH scan cell, and after global placement the chains are stitched in placement order. Once the clock tree is built they are cut again in the order of the tree, with the same lengths, so that consecutive flip-flops share a leaf clock buffer wherever they can and the shift paths need few hold buffers. There are 15 chains in the ``core_clk`` domain and one short chain in the ``ring_clk`` domain. With the 6,485 flip-flops of the first synthesis this gives about 430 on each core chain. No chain mixes clocks, and none ends on the first stage of a synchronizer. In ``shift``, ``test_mode`` bypasses the reset synchronizers and the clock gates' SE pins follow ``scan_en``. Clock gates are inferred for the dispatch buffer, the payload macro clocks, the issue registers, the fill data and the ring registers.

Floorplan
---------

The outline is a rectangle of 1.6:1 whose long edges face rename (north) and the register file (south). The floorplan stage sizes the core from the synthesized netlist, so that the standard cells, counted with each flip-flop at the size of its scan cell, the macros and the sensor fill 48% of it. The die keeps the aspect ratio with a margin of 2.16 um on every side, and the core is a whole number of rows tall and at least as wide as the macro row. These values are ``target_utilization``, ``aspect_ratio`` and ``core_margin`` in ``flow/settings.tcl``, and the derivation for the first synthesis is given in `Area and outline`_. The bands below run from north to south. Their heights are also set in ``flow/settings.tcl``, and the bank band takes the height that is left.

.. list-table::
   :header-rows: 1

   * - Band
     - Height
     - Contents
   * - dispatch
     - 21.60 um below the north core edge
     - ``disp_*`` pins, dispatch buffer, fusion, steering, dispatch compare with the resident destination tag registers that it reads, flags table
   * - fill
     - 19.44 um below the dispatch band
     - the fill bus from west to east on M4 and M6, with ``fill_stage`` at the edges (see `Fill stage`_)
   * - banks
     - the rest
     - the six banks side by side with bank 0 in the west, each above its own macros, and the sensor with its halo and an M1 to M4 routing blockage
   * - macros
     - 8.64 um to 29.70 um above the south core edge
     - 18 macros in one row 10.80 um above the south core edge, three under each bank, each facing a pin channel at least 3 um wide on its west
   * - issue
     - the lowest 8.64 um
     - the issue registers and ``iss_*`` pins of each bank under that bank, and the ``flag_*`` and ``ldc_*`` pins in a 12 um window at mid-width, between the pins of banks 2 and 3

Each bank is placed over its own macros. Global placement starts with a quick placement that fences every bank into its column, which runs through the bank and fill bands above the bank's three macros and leaves a channel of ``bank_channel`` (2.16 um) between columns for the cells that no bank owns. The timing-driven placement then starts from there without the fences, so the banks keep their order from west to east, and legalization, repair and the clock tree are not fenced either. Synthesis flattens the block, so a bank's cells are found from the names of its registers and nets and then, round by round, from the cells that they share nets with. A cell that serves several banks equally joins none of them.

The sensor is placed near the center of the wakeup matrices as placement finds them, not at a fixed point. The macro stage first runs a quick global placement with the macros fixed, the sensor at the center of the bank band and each bank fenced into its column. It takes the mean position of the matrix registers (``vec_a_q`` and ``vec_b_q`` of every bank, 2,592 flip-flops) and unplaces the cells again. The sensor's center is then moved to the nearest point of the power lattice, which is the center of an M9 strap pair (every 20 um across) on a row of feed points (every 20 um up) that keeps the sensor and its halo inside the bank band. When the nearest row fits inside the band, this leaves the sensor at most about 15 um from the matrix center, within the 20 um limit. Last, the sensor is snapped to the site grid and moved east by at most eight sites until its first M5 pin lies on an M5 track. The floorplan check measures the distance from the sensor to the center of the placed matrix registers against the 20 um limit. The position that the flow reached is recorded in ``runs/``.

The flags-result and load-completion registers are not fenced, so their place is left to placement. The placed wakeup-select paths in ``runs/`` include the paths from these registers.

Grant columns run from west to east through all six banks, and those that pass the sensor cross it on M5 or above, because M1 to M4 are blocked over it and its halo. The W-stage wires from the dispatch band to the banks cross the fill band on the vertical layers M5 and M7, which the fill bus leaves free. ``fill_in_*`` enters the west edge and ``fill_out_*`` leaves the east edge at the same heights, both within the fill band. ``ring_*``, ``ring_clk``, ``ring_rst_n``, ``scan_*`` and ``test_mode`` are on the east edge beside the bank band. Pins on the north and south edges use M5 and M7, and pins on the east and west edges use M4 and M6. The pin sides are listed in `Integration notes <integration.rst>`_.

Signals route on M2 to M7. M8 and M9 carry power only.

Fill stage
~~~~~~~~~~

``fill_stage`` was planned at mid-width, so that each half of the fill bus would cross about 85 um of the block in its half period of 555.5 ps. The flow gives the stage no region of its own, and the release layout does not place it there. In run 13 (release 1.0, commit 814c691) the data register sits at the west edge next to ``fill_in_data``, and the control register sits at the east edge next to ``fill_out_ctrl``. Each register therefore has one half of the bus short and the other half about 165 um long. The core runs from x = 2.16 um to 171.07 um.

.. list-table::
   :header-rows: 1

   * - Register
     - Flip-flops
     - x (um)
     - y (um)
     - Long half
   * - data, with its clock gate ``u_data_gate`` at x = 7.56 um
     - 256
     - 2.27 to 13.99
     - 65.07 to 83.97
     - flip-flops to ``fill_out_data``
   * - control
     - 24
     - 164.21 to 169.24
     - 79.65 to 84.51
     - ``fill_in_ctrl`` to flip-flops

The global placement stage put the registers there. When its fenced start placement was repeated on the scan database of run 13, the data flip-flops were spread from x = 2.5 um to 72 um and the control flip-flops from 34 um to 146 um. The timing-driven placement that follows without the fences then moved the data flip-flops and their clock gate to the west pins and the control flip-flops to the east pins. Note that a pass-through register costs the same wire length anywhere on the line between its input and output pins, so nothing holds it at mid-width. Later stages of run 13 moved only four data flip-flops, each by one row, and the clock gate, which the clock tree stage moved from x = 12.04 um to 7.56 um.

Both halves still meet their budgets. ``make check-fill`` times each half on the final database of run 13 with the sign-off constraints and sign-off's SS and FF parasitics, and reports the placement above. The table gives the worst slack of each half in ps. Sign-off's own timing tables of run 13 agree within 5 ps wherever they list the same path.

.. list-table::
   :header-rows: 1

   * - Half
     - Setup at SS
     - Setup at FF
     - Hold at SS
     - Hold at FF
   * - ``fill_in_data`` to the data flip-flops (short)
     - 242.5
     - 375.2
     - 50.9
     - 17.7
   * - data flip-flops to ``fill_out_data`` (long)
     - 162.9
     - 305.5
     - 207.4
     - 111.1
   * - ``fill_in_ctrl`` to the control flip-flops and the data clock gate (long)
     - 198.8
     - 327.5
     - 73.2
     - 41.8
   * - control flip-flops to ``fill_out_ctrl`` (short)
     - 331.1
     - 417.6
     - 128.7
     - 69.6

The worst setup endpoint of the control input half is the enable of the data clock gate at the west edge. Its clock arrives about 145 ps before the registers' mean arrival, from which the input budget counts. It therefore has less setup slack than the control flip-flops at the far end (247.5 ps at SS).

Release 1.2's re-implementation placed the stage at mid-width to measure it (runs 17 and 18, ``runs/10_power_recovery.rst``). After timing-driven placement, each flip-flop was moved to the middle of the core at its pins' height, and detailed placement legalized it. Both halves met their budgets at the clock tree stage, but the stage brings 280 flip-flops, their port buffers and their hold cells into the middle of the fill band, where the W stage's wires cross it. A global route of three congestion iterations on the clock tree database gave these overflows:

.. list-table::
   :header-rows: 1

   * - Placement of the stage
     - Overflows, three iterations
     - Hold at the fill inputs before repair, worst and median (ps)
   * - west and east edges (release 1.1, run 16)
     - 52
     - not recorded
   * - mid-width, four flip-flops side by side in a row (run 17)
     - 571, most of them at x = 40 to 100 um in the fill and bank bands
     - 4.9 and 6.7
   * - mid-width, columns 8 um apart (run 18)
     - 318
     - -4.9 and 2.7

Run 17's full global route had not converged after 50 iterations when it was stopped. The stage needs hold cells at its inputs at mid-width as well (256 in both runs), and its wire length is the same anywhere between its pins, so mid-width gains neither hold cells nor power. The power of the mid-width placement was not measured, because neither run was routed. The stage therefore stays where placement puts it, at the edges, and both halves keep their budgets as the table above shows. ``make check-scripts-bad`` also runs the check with the fill budgets raised to 1,000 ps, where it must fail.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
   * - M1, M2
     - rails along the cell rows
   * - M5, M6
     - straps over the logic. Each macro also gets M5 straps over its M4 supply pins, and M6 is widened over the macro band
   * - M7
     - sparse straps over the logic, and a VDD and VSS pair over every macro column
   * - M8
     - pairs of 1.5 um straps every 5 um, power only
   * - M9
     - pairs of 2 um straps every 20 um, power only, which take the feed points
   * - over the sensor
     - M6 straps across its M5 supply pins and M7 straps up to the M8 pairs above it

Sign-off feeds the block on its M9 straps, at points every 20 um along each strap. The rows of feed points run through M8 pair centres, with one row over the macro band and a VDD and a VSS point directly over the sensor. Each feed point is a 1.6 um square on its strap.

The grid is sized from the current that each band draws on the workload and from the kit's resistances. These are the platform's wire resistances per um at each layer's minimum width: 0.40 ohm per square on M7 to M9, 0.38 on M6 and 0.46 on M5, and 8.2 ohm per cut on V6 and V7, 6.3 on V8, 11.8 on V4 and V5 and 17.2 on V1 to V3. A 1.6 um strap of M8 or M9 thus has 0.25 ohm/um. The band figures are from the routed database of the first routed run, with each macro at its kit view's own power. The drops are the worst of each band in a static solve on the placed database of the frozen RTL, with the earlier grid (M8 pairs of 1.6 um straps every 10 um, M9 straps of 1.6 um) and with this one.

.. list-table::
   :header-rows: 1

   * - Band
     - Power
     - Current
     - Path to the feed points
     - VDD drop, earlier and this grid
     - VSS rise, earlier and this grid
   * - issue
     - 3.8 mW
     - 5.5 mA
     - M2 rails, M5 and M6 to the nearest M7 strap, then M8 and M9
     - 21.4 mV, 10.1 mV
     - 10.1 mV, 8.7 mV
   * - macro
     - 53.9 mW
     - 77.0 mA
     - the macros' M4 bars, M5, M6 and the M7 pair over each macro column, then M8 and M9
     - 22.9 mV, 8.3 mV
     - 15.9 mV, 8.3 mV
   * - bank, with the sensor
     - 10.4 mW
     - 14.8 mA
     - as the issue band
     - 13.5 mV, 9.9 mV
     - 11.0 mV, 9.4 mV
   * - fill
     - 5.0 mW
     - 7.2 mA
     - as the issue band
     - 15.8 mV, 12.6 mV
     - 13.3 mV, 11.6 mV
   * - dispatch
     - 6.8 mW
     - 9.7 mA
     - as the issue band
     - 15.1 mV, 12.1 mV
     - 12.8 mV, 11.1 mV

The macro band sets the grid. Its 77 mA come mostly from the two rows of feed points on either side of it, about 5 mA for each point and up to about 7 mA in the columns of banks 0 and 1, which draw about 4.3 mW per macro. With M8 pairs every 10 um, the nearest M8 strap of each rail lay 2.3 um to one side of a row, outside the feed point's square. The whole current of a feed point then ran 0.7 um to 3 um along its M9 strap before it could spread, which is up to 0.75 ohm, or about 5 mV at 7 mA. Lowering the M9 resistance a hundredfold in the solve takes the worst VDD drop of that grid from 22.9 mV to 12.5 mV. With M8 pairs every 5 um, each strap's centre lies 1.25 um from the pair centre, so both the VDD and the VSS strap of a feed row reach 0.3 um under the feed points' squares. The current goes down into M8 at once, and M8 covers 60% of the height instead of 32%. M8 and M9 carry no signals, so this costs no routing. The wider M9 straps lower the rest of the run from the rows to the macro band.

The rest of the grid keeps the earlier pitches, so the supply straps cover 4.2% of the M7 tracks and 6.8% of the M5 tracks of the core, as before. Halving the M7 pitch over the logic to 20 um would lower the worst drop to 8.2 mV (1.2%), most of it at the east edge, but would double the M7 share to 8.2%.

A static solve on the placed database reads within 0.1% of the supply of sign-off's solve on the routed one (3.21% against 3.30% on VDD with the earlier grid, with the same feed points and workload), so you can judge a grid change at placement.

Sizes and margins
-----------------

The plan started from ``ENTRIES`` = 8 and a hand estimate of about 50,000 cells at that size. The first synthesis (``flow/1_synth.tcl``, LVT at SS) was then run at 6, 7 and 8 entries per bank, and 6 came nearest the planned cell count. The cell and flip-flop figures below are the hand estimate re-derived for 6, next to the measured synthesis figures. Timing, power and IR drop are still hand estimates, and the placed and routed runs replace them. You will find every measured value in ``runs/``.

Cells and flip-flops
~~~~~~~~~~~~~~~~~~~~

The cells of each part are the planned estimate scaled by the part's size at 6 entries, and parts whose size does not depend on ``ENTRIES`` keep the planned figure.

.. list-table::
   :header-rows: 1

   * - Part (``ENTRIES`` = 6)
     - Flip-flops
     - Cells
     - Basis
   * - dependency matrix
     - 2,592
     - 7,900
     - 36 rows x 36 columns x 2 sides
   * - dispatch compare
     - 
     - 4,900
     - 4 micro-ops x 3 sources x 36 tags, 432 comparators of 8 bits, and 18 against the older micro-ops of the group. The third comparator of each micro-op is shared between source 3 and side B, because a micro-op with a side B never waits on a third side A source
   * - entry state, destination tags, predicates
     - 1,050
     - 2,600
     - about 29 bits for each of 36 entries
   * - age matrices and selects
     - 180
     - 1,100
     - 6 banks x 6 x 6 = 216 bits, of which the 36 on the diagonals are constant
   * - dispatch buffer
     - 1,296
     - 1,500
     - 2 groups x 4 slots x 160 bits, 8 waiting bits, 6 pair marks, the ready and head bits
   * - steering and payload write multiplexers
     - 
     - 3,500
     - 
   * - issue registers
     - 870
     - 900
     - 6 ports x (138 + 6 + 1) bits
   * - fill stage, flags table, ring, throttle
     - 700
     - 1,500
     - 280 fill bits and 32 x 5 flags bits, the rest in the ring and throttle
   * - buffers and inverters from synthesis
     - 
     - 7,000
     - 
   * - total
     - about 6,700
     - 30,900
     - about 37,600 cells with the flip-flops

The synthesis figures are recorded in ``runs/``. Their cell count includes the 18 macros.

.. list-table::
   :header-rows: 1

   * - ``ENTRIES``
     - Hand estimate, cells with flip-flops
     - Synthesis, cells
     - Synthesis, flip-flops
   * - 6
     - about 37,600
     - 46,443
     - 6,485
   * - 8
     - about 49,650, the planned starting point
     - 65,563
     - 8,988

The hand estimate is within about 3% on the flip-flops but short on logic by about 9,000 cells at 6 and 16,000 at 8. The floorplan is therefore sized from the synthesized netlist rather than from the estimate.

Area and outline
~~~~~~~~~~~~~~~~

The synthesis report gives 7,274 um2 of cell area at 6 entries. This counts the macros at the area of their Liberty view and the flip-flops before scan replacement, so the floorplan stage works from the footprints instead.

.. list-table::
   :header-rows: 1

   * - Part
     - Arithmetic
     - Area
   * - standard cells at synthesis
     - 7,274 um2 less 18 x 82.4 um2 for the macros' Liberty area
     - 5,790 um2
   * - scan replacement
     - 6,485 x 0.073 um2 (SDFHx1 at 1.35 x 0.27 um replaces DFFHQNx1 at 1.08 x 0.27 um)
     - 473 um2
   * - payload macros
     - 18 x 6.08 x 16.8 um
     - 1,839 um2
   * - sensor
     - 10.044 x 8.1 um, its LEF size on the site and row grid
     - 81 um2
   * - total
     - 
     - about 8,180 um2

At the 48% of ``target_utilization`` this needs a core of about 17,050 um2. The die has the ``aspect_ratio`` of 1.6 with a ``core_margin`` of 2.16 um on every side, so the core comes out about 167 um wide and 103 um (380 rows) tall. The floorplan stage repeats this sum for every new netlist and prints the core that it makes, and ``runs/`` records it. At this height the dispatch, fill, macro and issue bands take 70.7 um, which leaves about 32 um for the bank band. The sensor with its halo is 12.1 um tall.

The macros fit the south edge. A macro and its 3 um pin channel take 9.126 um, rounded up to whole sites of 0.054 um. Three take 27.4 um under a bank that is about 167 / 6 = 27.8 um wide, and all 18 take 164.3 um. The floorplan stage never makes the core narrower than this macro row. The grant column runs from the middle of bank 0 to the middle of bank 5, about 5 x 27.8 = 139 um.

Timing
~~~~~~

The period of 1,111 ps loses 33 ps to setup uncertainty, about 50 ps to the 5% OCV derate on a path of about 1,000 ps, and about 25 ps that is allowed for clock skew. This leaves about 1,000 ps for logic and wire on a path between two registers. Hold is checked at SS and at FF (0.77 V, 0 C) with 8 ps of uncertainty. The flow repairs hold to 10 ps above this (``hold_margin``), because hold slack fell by up to 6.9 ps from the global route's estimate to the extracted wires of run 6, on the endpoints that were within 20 ps of failing, and by 8.0 ps at two payload macro read address pins in run 9. Hold is padded with the kit's RVT delay cell ``HB4xp67``, which delays about 41 ps at FF, where the LVT ``BUFx2`` of earlier releases gave about 12 ps.

The path estimates were made for the plan at 8 entries and have not been redone by hand for 6. The placed runs in ``runs/`` replace them.

.. list-table::
   :header-rows: 1

   * - Path
     - Estimate at 8 entries
     - Left of about 1,000 ps
     - At 6 entries
   * - wakeup-select loop (grant register, column wire across the banks, column clear, a reduction for each side, live side and ready, age select, encode, read address setup of 55 ps derated)
     - 760 ps
     - 240 ps
     - shorter, with 36-bit instead of 48-bit reductions, a 6-entry instead of an 8-entry age select, and about 139 um instead of 145 um of column wire
   * - W stage, with the payloads and vectors travelling ahead of the steering select
     - 750 ps
     - 250 ps
     - shorter, with the pair marks made in D and a same-group producer's column built from its placement one-hot
   * - R stage, payload read of 240 ps derated and the wire to the issue register below the macros
     - 240 ps for the read
     - 760 ps for the wire and setup
     - unchanged

A load completion, decoded before its register, enters the same loop as a grant. With a decode of the grant index the loop would take about 850 ps at 8 entries, and completions registered at the south edge would add about 150 ps more. The droop warning starts 150 ps after the clock and has at most half the block's width to travel to a bank's grant gate, which is a shorter path than the loop.

The port budgets leave the rest of the period to the path inside the block. Uncertainty and OCV come off this figure as they do for a path between registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget (``func``)
     - Left in the block
     - Path inside
   * - ``disp_valid``, ``disp_uop``
     - 500 ps input
     - 1,111 - 500 = 611 ps
     - pin to the dispatch buffer
   * - ``flag_*``, ``ldc_*``
     - 555 ps input
     - 1,111 - 555 = 556 ps
     - pin at mid-width on the south edge, completion decode, register
   * - ``iss_*``
     - 445 ps output
     - 1,111 - 445 = 666 ps
     - issue register to the pin below it
   * - ``fill_in_*``
     - 50% input
     - 555 ps
     - west pin to ``fill_stage``, planned at mid-width (about 85 um). Run 13 has the data register at the west pin and the control register about 165 um away (see `Fill stage`_)
   * - ``fill_out_*``
     - 50% output
     - 555 ps
     - ``fill_stage`` to the east pin, planned at about 85 um. Run 13 has the control register at the east pin and the data register about 165 um away
   * - ``disp_ready`` and the other ports
     - 50% input or output
     - 555 ps
     - 
   * - ``ring_in_*``, ``ring_out_*``
     - 4 ns input or output on ``ring_clk``
     - 10 - 4 = 6 ns
     - east pins to and from ``ring_node``
   * - every port in ``shift``
     - 40% of 10 ns
     - 6 ns
     - 

Every input is driven by ``BUFx4_ASAP7_75t_L`` and every output drives 10 fF. Budgets count from the mean clock arrival at the registers.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - Plan
   * - dispatch to issue, for a micro-op ready on arrival
     - at most 5 cycles
     - 4 cycles (D, W, S, R to I), 6 for an ALU micro-op on bank 3 after multiply grants in t and t+1
   * - throttle, from the warning's cycle to the first cycle with at most two ``iss_valid`` bits
     - at most 3 cycles
     - 2 cycles
   * - sustained dispatch
     - at least 4.0 per cycle
     - 4 per cycle
   * - peak issue
     - at least 6 per cycle
     - 6 per cycle

The bench prints these as ``FIGURE dispatch_to_issue_cycles``, ``FIGURE throttle_cycles``, ``FIGURE dispatch_per_cycle`` and ``FIGURE issue_peak``. The sustained dispatch is that of the bench's workload. A stream that puts a multiply on bank 3 in two of every three groups is slower, because a held oldest ALU entry leaves bank 3 idle in its held cycles. Repeated groups of a multiply and three ALU micro-ops, twice, then four ALU micro-ops, dispatch 2.40 micro-ops per cycle in the design review's own model of banks 0 to 3, against 3.69 when the hold was applied ahead of the age compare. The bench does not run such a stream.

Power
~~~~~

.. list-table::
   :header-rows: 1

   * - Part
     - Planned
     - Workload, run 6
   * - payload macros
     - 18 x 2 mW, 36 mW
     - 54.7 mW, 3.0 mW a macro on average
   * - sensor
     - 0.4 mW
     - 0.4 mW
   * - logic and clock
     - about 30 mW
     - 25.0 mW
   * - total
     - about 66 mW, about 95 mA at 0.7 V
     - 80.1 mW, about 114 mA at 0.7 V

The planned logic figure is a hand estimate made at 8 entries. The workload column is sign-off's power of run 6's routed block on the bench's workload activity, in which each payload macro counts the power of the kit's typical view and the sensor the 0.4 mW of its own Liberty view. The macros draw more than the 2 mW that the plan took for them, so the grid is derived from the workload figures. Across the 96 cores the issue schedulers draw about 7.7 W.

IR drop
~~~~~~~

Static IR drop is taken at the typical corner (0.7 V) from the block's M9 feed points.

.. list-table::
   :header-rows: 1

   * - Where
     - Limit
   * - VDD and VSS, each rail, anywhere in the block
     - 3%, 21 mV
   * - the sensor's supply pins, VDD drop plus VSS rise
     - 1%, 7 mV

The grid that meets these limits is derived in `Power grid`_.

The sensor draws 0.4 mW, about 0.57 mA. A stack of single cuts from M8 down to M5 would drop about 20 mV at that current alone, which is three times the sensor's limit. Its supply pins therefore take M6 straps over the sensor, which reach the M8 pairs above it through M7 straps and via arrays of many cuts, with a feed point of each rail directly over it. The via arrays keep a 78 nm cut pitch, because V6 and V7 cuts need 45 nm between them, and no M6 shape is taller than the 0.64 um that M6 allows. Most of the sensor's drop is not its own but that of the M9 run from its feed points. This is why the M8 straps reach under them.

Threshold voltage
~~~~~~~~~~~~~~~~~

Synthesis, placement, the clock tree and routing use LVT cells, with SLVT where repair needs the speed, on at most 28% of the cells (about 13,000 of the 46,443 of the first synthesis), because its leakage is paid in all 96 cores. The hold delay cells are RVT. At the typical corner an RVT cell leaks about a tenth of its LVT twin and an SLVT cell about ten times, and at SS an RVT cell is about a third slower than LVT (a chain of NAND2 and INV cells: 381 ps RVT, 284 ps LVT, 232 ps SLVT).

After detailed routing, the last setup and slew misses are repaired by swapping LVT cells for their SLVT twins, against the slew limit less 7 ps. Then every SLVT and LVT cell outside the clock trees whose slack allows it is swapped for its next slower twin (SLVT to LVT, LVT to RVT), in rounds from the most setup slack down. A swap is taken back when it brings an endpoint under 15 ps of setup or 10 ps of hold (or under its slack before the swaps, where that was lower), or a pin over the slew limit less 7 ps. Setup is timed in ``func`` and hold with ``scan_en`` released, so that the scan hops are judged too. A swap changes a cell's input capacitance as well as its delay, so the swaps taken back are those of every cell on the nets of the failing paths, and a round that still leaves an endpoint under its floor is taken back half by half from its swaps of least slack. Flip-flops stay LVT. With them in the recovery, most of the first rounds were taken back for scan hops whose hold fell just under the floor. The flavours share the same abstract and differ only in the implant layers, so the routed wires and their parasitics stay valid and nothing is routed again. The kit's RVT Liberty at FF is a later release than at SS and TT, and its XOR2, XNOR2 and HAxp5 arcs do not match the SS view's, so those cells stay LVT.

Power and area recovery
-----------------------

Release 1.2 implements the block again from synthesis, on release 1.1's function with bank 3's hold after the age compare, with the aim of lower power and area at every target of the specification and no margin given away. Each issue scheduler is paid 96 times on the processor, so a milliwatt here is about 0.1 W on the chip.

Breakdown of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~

The table is release 1.1's routed block rebuilt from its commit (run 16, identical in figures to run 15), with sign-off's power of each instance at TT on the workload's activity (``scripts/power_breakdown.py``). Cells are grouped by what placed them. Repair buffers are the buffers that placement and repair inserted for timing, slew, load and wire length, and port buffers those on every port but the clocks.

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - Area (um2)
     - Leakage (mW)
     - Internal (mW)
     - Switching (mW)
     - Total (mW)
   * - clock tree and clock gates
     - 799
     - 154.5
     - 0.004
     - 2.163
     - 2.532
     - 4.699
   * - registers
     - 6,514
     - 2,374.5
     - 0.017
     - 6.525
     - 0.286
     - 6.829
   * - combinational logic
     - 38,446
     - 3,845.1
     - 0.043
     - 1.921
     - 1.934
     - 3.898
   * - hold buffers
     - 4,151
     - 302.7
     - 0.004
     - 0.695
     - 0.568
     - 1.266
   * - repair buffers
     - 7,487
     - 936.5
     - 0.029
     - 1.512
     - 4.647
     - 6.189
   * - port buffers
     - 2,176
     - 222.2
     - 0.003
     - 0.505
     - 0.703
     - 1.211
   * - standard cells
     - 59,573
     - 7,835.5
     - 0.100
     - 13.321
     - 10.671
     - 24.092
   * - payload macros (kit view)
     - 18
     - 1,838.6
     - 2.320
     - 51.457
     - 0.099
     - 53.876
   * - sensor
     - 1
     - 81.4
     - 0.400
     -
     -
     - 0.400
   * - block
     -
     -
     - 2.820
     -
     -
     - 78.368

Leakage is almost all in the macros. The standard cells leak 0.100 mW, 0.079 mW in 58,280 LVT cells and 0.021 mW in 1,293 SLVT cells, so the flavour is the only lever on it and a small one on the total. The large groups are the registers, the repair buffers and the clock tree. Of the registers, 4,131 take the clock without a gate and draw 4.86 mW, most of it clock pin power. The dependency matrices alone (``vec_a_q``, ``vec_b_q``, 2,592 flip-flops) draw 2.93 mW. 6,658 of the repair buffers were inserted at placement, and they draw 5.35 mW, mostly the switching of the long nets that they drive.

Of the 4,151 hold buffers, 3,957 pad the paths from the input ports. The budgets count from the mean clock arrival at the registers, with a 0 ps hold budget. At FF the dispatch registers' clocks arrive 3.5 ps before the mean and the fill and flags registers' 10 to 13 ps before it, which makes their hold easier, not harder, so a late clock is not the cause. The path from a port is one port buffer long, and the hold check adds the 8 ps uncertainty, the 5% OCV on the capture clock against the reference register's (about 18 ps of the 183 ps mean insertion delay at FF) and the flow's 10 ps repair margin. The paths therefore need 20 to 30 ps each, and the repair padded them with LVT ``BUFx2`` cells of about 12 ps, two to four a path, at the clock tree stage and again in every repair round on the global route.

Changes
~~~~~~~

Each change names the group that it works on. All of them go into one run, judged at the clock tree stage and on the global route before detailed routing.

.. list-table::
   :header-rows: 1

   * - Group
     - Change
     - Expected effect
   * - hold buffers
     - Hold is padded with the kit's RVT delay cell ``HB4xp67`` (41 ps at FF, 0.102 um2) instead of LVT ``BUFx2`` (12 ps, 0.073 um2). The repair takes the least leaky flavour and the best delay per area among the cells that it may use. A second pass pads what is left with ``HB1xp67`` (17 ps at FF), for endpoints whose setup slack has no room for the long cell, such as the payload macros' read address pins.
     - about a third as many hold cells, with about a third of their power; the input paths keep their 10 ps repair margin
   * - standard-cell leakage
     - After the SLVT swap on the routed database, SLVT and LVT cells with slack are swapped for their slower twins (see `Threshold voltage`_), with floors of 15 ps setup and 10 ps hold and the slew limit less 7 ps.
     - standard-cell leakage 37% lower on run 19's block (89 to 56 uW at TT), short of the 40% target, because the flip-flops (17 uW) stay LVT; combinational internal power about 5% lower
   * - slew margin
     - Slew repair on the global route aims 15% inside the limit, and the swap stage counts a pin over 313 ps as over the limit.
     - at least 5 ps of slew margin at SS, against 0.3 ps in release 1.1
   * - fill stage
     - Placed at mid-width in runs 17 and 18, the stage raised the global route's overflows from 52 to 318 or more (`Fill stage`_), so it stays at the edges.
     - none
   * - repair buffers
     - The placement estimate's wire values were compared with the routed block. Weighted by the routed length on each layer, the fitted layer values give 0.0266 kohm/um and 0.186 fF/um, against the 0.0323 kohm/um and 0.173 fF/um that placement uses. The estimate is 7% low on capacitance and 21% high on resistance, which does not explain the 200 ps between the clock tree stage and the global route, so the values are not changed. The gap was on nets whose routing detours and on hold buffers that drove large loads (`Timing`_).
     - none in this release; the recovery of repair buffers is open
   * - registers and clock tree
     - No change in this release. Clock gates on registers that are written only at dispatch, such as ``dst_q``, ``tag_q`` and ``cond_q`` (612 flip-flops, 0.71 mW), would take their enables from the steering result late in the W stage, which has the least slack in the block, and need a change of the RTL and its review.
     - none in this release

The release targets, against release 1.1, are ``power_mw`` at most 76.0 mW (a goal of the sign-off configuration), standard-cell leakage at least 40% lower, the input ports' hold padding cut by at least two thirds, standard-cell area and routed cell count (59,573) at most release 1.1's, setup at least +8.2 ps and hold at least +8.4 ps, slew at least 5 ps inside its limit at SS, SLVT at most 28% of cells, and every other target of the specification. The power target needs 2.4 mW from the standard cells. The hold cells are worth about 0.8 mW of it and the flavour change much less, so the run is expected to fall short of it, and the registers and repair buffers are the next causes to take on.

Sign-off and the project's checks
---------------------------------

``make signoff`` builds every stage from synthesis to the GDS and the hand-off views, runs the ``signoff`` command on ``signoff/issue_scheduler.toml`` in ``func`` and ``shift`` at SS, TT and FF, and then runs the project's own checks of the targets that the command does not measure. These read the final database and netlist and the command's parasitics, voltage files and bench figures, print every file they read and every item with its figure and limit, and end with their own PASS or FAIL.

.. list-table::
   :header-rows: 1

   * - Make target
     - Script
     - Target
   * - ``scan-sim``
     - ``scripts/scan_shift.py``
     - all-0, all-1, random, single-clock and 0011 patterns pass through all 16 chains at 100 MHz in Icarus, each ``scan_out`` showing its ``scan_in`` delayed by the chain's length and inverted when that length is odd
   * - ``reset-x``
     - ``scripts/reset_x.py``
     - in a four-state Icarus run of the RTL and the final netlist, ``disp_ready``, ``iss_valid``, ``fill_out_ctrl`` and ``ring_out_valid`` are known from the first cycle of reset on, and the data outputs whenever their valid bit is high
   * - ``check-slvt``
     - ``scripts/check_slvt.py``
     - SLVT cells at most 28% of the standard cells (taps, fill, macros and the sensor left out)
   * - ``check-sensor``
     - ``scripts/check_sensor.py``
     - the sensor within 20 um of the matrix registers' centre, no cell in its 2 um halo, and no signal or clock wire or via on M1 to M4 over it or its halo
   * - ``report-clock``
     - ``scripts/report_clock.py``
     - utilization against the 48% start, and insertion delay and skew of both clocks at SS and FF, macro and sensor clock pins listed apart
   * - ``check-ir-sensor``
     - ``scripts/check_ir_sensor.py``
     - VDD drop plus VSS rise at the sensor's supply pins at most 7 mV (1%), and the worst drop of each rail at most 3%, from sign-off's voltage files
   * - ``check-throttle``
     - ``scripts/throttle_timing.py``
     - setup and hold slack of every path from ``u_sensor/droop_warn`` not negative, with the bench's ``throttle_cycles`` at most 3
   * - ``views-test``
     - ``tests/views/run_views_test.py``
     - every hand-off view present and consistent, the abstract placed and routed to at a test level with no violation, and the Liberty within 2 ps of the netlist and SPEF at SS, TT and FF for 24 sampled ports

``make check-scripts-bad`` runs each of these on a bad input (an SLVT swap, a wire in the halo, a sensor far from the matrices, a database without a tree, an edited voltage file, a late warning, a broken chain, no reset) and passes only when every one ends on its own FAIL. ``make views-test-bad`` does the same for the views test with a moved pin, a scaled arc and an SDC that sources a tool's file.

References
----------

.. [A76] WikiChip, "Cortex-A76 - Microarchitectures - ARM", section Pipeline, subsections Front-end and Back-end (Execution Units, Memory subsystem).
