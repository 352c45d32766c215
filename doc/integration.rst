Integration notes
=================

``issue_scheduler`` is one flat block that sits between rename (north) and the register file and execution units (south) of each core. The L2-to-fetch fill bus crosses it from west to east, and the register ring enters and leaves on the east edge. The behaviour at every port is specified in `Interface of the issue scheduler <interface.rst>`_, and the budgets and floorplan in `Plan of the issue scheduler <plan.rst>`_. These notes list what you must provide around the block.

What the neighbours must do
---------------------------

.. list-table::
   :header-rows: 1

   * - Neighbour
     - Rule
   * - rename
     - Holds an offered group on ``disp_valid`` and ``disp_uop`` until a cycle with ``disp_ready`` high takes it. A group that has not been taken may be changed or withdrawn.
   * - rename
     - Fills slots in program order with slot 0 oldest, keeps the reserved bits ``[159:148]`` at zero, and gives every select class ALU, a flags read, valid sources 1 and 2 and no valid source 3.
   * - rename
     - Never reallocates a physical tag as a destination while an earlier writer of that tag may still be resident in the block.
   * - rename
     - Gives the destination of a producer that is followed by an inserted select to no reader other than that select.
   * - rename and execution
     - Keep at most one flags result in flight for each flags tag.
   * - execution
     - Accepts a micro-op on every issue port in every cycle, because the issue ports have no ready signal, and never returns a flags result for a micro-op issued before a core reset.
   * - load/store unit
     - Returns a load completion with the entry index shown on ``iss_entry``, and never returns one for a load issued before a core reset.
   * - ring master
     - Keeps one packet outstanding and waits for it to return before it sends the next.

Pins and budgets
----------------

The block is a rectangle of 173.232 x 108.270 um in run 14, as in release 1.0. Pins on the north and south edges are on M5 and M7, and pins on the east and west edges on M4 and M6. Every signal pin is 0.2 um deep into the outline, and the LEF abstract gives its exact shape. The table gives each group of pins with its edge, its layers, where it lies along the edge, and its budget in the functional mode.

A budget counts from the mean clock arrival at the block's registers. An input budget is the time after that clock edge by which your logic must have settled the input. An output budget is the part of the period that the block leaves to your logic, so the output settles at least that long before the next edge. Every port also has a hold budget of 0 ps. An input must not change before the registers' mean clock edge, and an output holds its value until that edge. In the scan shift mode every budget is 4 ns on the clock of its chain.

.. Written by scripts/views_tables.py (make views-tables) from the views of run 14

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Edge
     - Pins by layer
     - Position (um)
     - Budget (func)
   * - ``disp_valid (4)``
     - in
     - north
     - M5 2, M7 2
     - 5.29 to 6.03
     - input 500 ps on ``core_clk``
   * - ``disp_uop (640)``
     - in
     - north
     - M5 320, M7 320
     - 6.25 to 167.70
     - input 500 ps on ``core_clk``
   * - ``core_clk``
     - in
     - north
     - M5 1
     - 86.60
     - clock
   * - ``core_rst_n``
     - in
     - north
     - M5 1
     - 87.61
     - reset, below
   * - ``disp_ready``
     - out
     - north
     - M5 1
     - 167.96
     - output 555.5 ps on ``core_clk``
   * - ``iss_valid (6)``
     - out
     - south
     - M5 6
     - 2.75 to 143.53
     - output 445 ps on ``core_clk``
   * - ``iss_entry (36)``
     - out
     - south
     - M5 18, M7 18
     - 2.96 to 144.64
     - output 445 ps on ``core_clk``
   * - ``iss_payload (828)``
     - out
     - south
     - M5 414, M7 414
     - 4.05 to 170.46
     - output 445 ps on ``core_clk``
   * - ``flag_valid (4)``
     - in
     - south
     - M5 2, M7 2
     - 80.75 to 81.42
     - input 555 ps on ``core_clk``
   * - ``flag_result (36)``
     - in
     - south
     - M5 18, M7 18
     - 81.61 to 89.42
     - input 555 ps on ``core_clk``
   * - ``ldc_valid (2)``
     - in
     - south
     - M5 1, M7 1
     - 89.63 to 89.81
     - input 555 ps on ``core_clk``
   * - ``ldc_entry (12)``
     - in
     - south
     - M5 6, M7 6
     - 90.06 to 92.50
     - input 555 ps on ``core_clk``
   * - ``fill_in_data (256)``
     - in
     - west
     - M4 128, M6 128
     - 65.39 to 82.58
     - input 555.5 ps on ``core_clk``
   * - ``fill_in_ctrl (24)``
     - in
     - west
     - M4 12, M6 12
     - 82.67 to 84.18
     - input 555.5 ps on ``core_clk``
   * - ``ring_clk``
     - in
     - east
     - M4 1
     - 32.27
     - clock
   * - ``ring_rst_n``
     - in
     - east
     - M6 1
     - 32.53
     - reset, below
   * - ``ring_in_ack``
     - in
     - east
     - M4 1
     - 32.75
     - input 4000 ps on ``ring_clk``
   * - ``ring_in_addr (12)``
     - in
     - east
     - M6 12
     - 33.04 to 39.06
     - input 4000 ps on ``ring_clk``
   * - ``ring_in_data (32)``
     - in
     - east
     - M4 22, M6 10
     - 33.28 to 44.32
     - input 4000 ps on ``ring_clk``
   * - ``ring_in_valid``
     - in
     - east
     - M6 1
     - 33.49
     - input 4000 ps on ``ring_clk``
   * - ``ring_in_write``
     - in
     - east
     - M4 1
     - 33.76
     - input 4000 ps on ``ring_clk``
   * - ``ring_out_ack``
     - out
     - east
     - M6 1
     - 44.56
     - output 4000 ps on ``ring_clk``
   * - ``ring_out_addr (12)``
     - out
     - east
     - M4 12
     - 44.84 to 50.84
     - output 4000 ps on ``ring_clk``
   * - ``ring_out_data (32)``
     - out
     - east
     - M4 10, M6 22
     - 45.07 to 56.14
     - output 4000 ps on ``ring_clk``
   * - ``ring_out_valid``
     - out
     - east
     - M4 1
     - 45.32
     - output 4000 ps on ``ring_clk``
   * - ``ring_out_write``
     - out
     - east
     - M6 1
     - 45.58
     - output 4000 ps on ``ring_clk``
   * - ``scan_en``
     - in
     - east
     - M4 1
     - 56.36
     - input 555.5 ps on ``core_clk``
   * - ``test_mode``
     - in
     - east
     - M6 1
     - 56.66
     - input 555.5 ps on ``core_clk``
   * - ``scan_in (15)``
     - in
     - east
     - M4 8, M6 7
     - 56.89 to 60.40
     - input 555.5 ps on ``core_clk``
   * - ``scan_in``
     - in
     - east
     - M6 1
     - 60.62
     - none
   * - ``scan_out (15)``
     - out
     - east
     - M4 8, M6 7
     - 60.92 to 64.43
     - output 555.5 ps on ``core_clk``
   * - ``scan_out``
     - out
     - east
     - M6 1
     - 64.66
     - none
   * - ``fill_out_data (256)``
     - out
     - east
     - M4 128, M6 128
     - 65.39 to 82.58
     - output 555.5 ps on ``core_clk``
   * - ``fill_out_ctrl (24)``
     - out
     - east
     - M4 12, M6 12
     - 82.67 to 84.18
     - output 555.5 ps on ``core_clk``

Clocks
------

.. list-table::
   :header-rows: 1

   * - Pin
     - Edge
     - Source
   * - ``core_clk``
     - middle of the north edge
     - the core clock, 900 MHz
   * - ``ring_clk``
     - east
     - the register ring clock, 100 MHz, with no phase relation to ``core_clk``

The block has its own clock tree from each clock pin. Your tree must treat each clock pin as a sink with the insertion delay below, so that the block's registers are balanced with yours. The mean is taken over the block's registers as sign-off takes it, with the constraints' ``BUFx4_ASAP7_75t_L`` driving the pin, so it includes that buffer's delay. The Liberty's range is the tree from the pin to the earliest and the latest register with an ideal edge at the pin. The figures are from run 14 (release 1.1).

.. Written by scripts/views_tables.py (make views-tables) from the views of run 14

.. list-table::
   :header-rows: 1

   * - Clock pin
     - Corner
     - Registers' mean (ps)
     - Liberty, min to max rise (ps)
   * - ``core_clk``
     - SS
     - 306.7
     - 235.8 to 369.8
   * - ``core_clk``
     - TT
     - 227.7
     - 179.2 to 275.4
   * - ``core_clk``
     - FF
     - 183.1
     - 146.6 to 221.1
   * - ``ring_clk``
     - SS
     - 128.6
     - 110.1 to 123.6
   * - ``ring_clk``
     - TT
     - 94.9
     - 82.5 to 91.7
   * - ``ring_clk``
     - FF
     - 75.7
     - 66.3 to 73.7

Each Liberty view describes the block at its corner with the following assumptions, which you must keep in mind at the core level:

* The clock arrives at the clock pin as an ideal edge. Setup and hold times are single values that include the block's tree, and they do not depend on the slew at the pin or at the input.
* Every arc is nominal. The block's 5% OCV derate (10% on the payload macros and the sensor) is not in the arcs, because ``write_timing_model`` applies no derate.
* Each output has its latest clock-to-output path in the corner's view and its earliest path in the corner's early view (``_early.lib``), which holds the same arcs. Read the early view for hold with ``read_liberty -min`` and the view itself with ``-max``. OpenSTA keeps one arc for each pin pair and edge in a cell, so the two paths cannot share one file.
* The load on an output is the table's index, and the input capacitance of each pin is in the view. No driving cell is assumed.

The table shows what these assumptions cost on run 12, before the early views were added. Each figure is the largest, over the 24 sampled ports of the test level below, of the slack that the model shows beyond the block's netlist and SPEF timed with its derates. The last column compares the model's hold slack with the netlist's, both without derates, when the late arc served hold as well.

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup at an input (ps)
     - Hold at an input (ps)
     - Setup at an output (ps)
     - Hold at an output, late arc only (ps)
   * - SS
     - 22.8
     - 23.8
     - 38.0
     - 266.6
   * - TT
     - 17.1
     - 17.8
     - 27.7
     - 205.4
   * - FF
     - 13.8
     - 14.7
     - 22.5
     - 163.4

A late derate of 5% that your constraints apply to the model's cells covers the setup figure at the outputs, because it acts on the clock-to-output arcs. It does not act on setup and hold arcs, so keep the input figures as margin on the block's inputs. With the early views read by ``-min``, the model's hold slack at every output is within 1.51 ps of the netlist's without derates at each corner on release 1.0's views (``iss_valid[0]`` had been the worst), and within 30.6, 22.2 and 17.4 ps (SS, TT, FF) of the netlist with its derates, which the model does not carry. Apply an early derate of 5% to the model's cells at the core level to cover that.

Resets
------

.. list-table::
   :header-rows: 1

   * - Pin
     - Edge
     - Domain
     - Budget
   * - ``core_rst_n``
     - north, beside ``core_clk``
     - ``core_clk``
     - at most 1,111 ps from the pin to every register that it reaches, no hold or removal check
   * - ``ring_rst_n``
     - east, beside ``ring_clk``
     - ``ring_clk``
     - at most 10 ns from the pin to every register that it reaches, no hold or removal check

Each reset is active low, may be asserted at any time without a clock, and takes effect at once. The release is synchronized inside the block, so the first cycle in which the domain's ports take a transfer again begins at the second rising edge of its clock after the pin rises. A reset of one domain leaves the other running. At the ports it does the following:

.. list-table::
   :header-rows: 1

   * - While the pin is low
     - ``core_rst_n``
     - ``ring_rst_n``
   * - outputs held
     - ``disp_ready``, ``iss_valid`` and ``fill_out_ctrl`` are 0
     - ``ring_out_valid`` is 0
   * - inputs ignored
     - ``disp_*``, ``flag_*``, ``ldc_*``, ``fill_in_*``
     - ``ring_in_*``
   * - the other domain's ports
     - the ring keeps forwarding packets and answers ID, and accesses to the core's registers fail
     - the core keeps scheduling, and a ring access that was open gets no response

The ``ring_out_*`` fields other than valid carry no meaning while ``ring_out_valid`` is 0, and the issue and fill data outputs hold their last values. The state that each reset clears is given in `Interface of the issue scheduler <interface.rst>`_, section Resets.

Scan
----

The block has 16 scan chains. Chains 0 to 14 hold the ``core_clk`` flip-flops and chain 15 the ``ring_clk`` flip-flops, each from ``scan_in[i]`` to ``scan_out[i]``. The reset synchronizers are not in any chain. The kit's scan flip-flop has an inverting output, so a chain inverts the data at each inverting stage, and the table gives the polarity that results. The flow writes each chain's order and polarity with the database. The lengths below are from run 12, whose chains were stitched again along the clock tree.

.. Written by scripts/views_tables.py (make views-tables) from the views of run 14

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flip-flops
     - ``scan_out`` shows ``scan_in``
   * - ``scan_in[0]`` to ``scan_out[0]``
     - ``core_clk``
     - 427
     - inverted, 427 cycles later
   * - ``scan_in[1]`` to ``scan_out[1]``
     - ``core_clk``
     - 427
     - inverted, 427 cycles later
   * - ``scan_in[2]`` to ``scan_out[2]``
     - ``core_clk``
     - 428
     - true, 428 cycles later
   * - ``scan_in[3]`` to ``scan_out[3]``
     - ``core_clk``
     - 427
     - inverted, 427 cycles later
   * - ``scan_in[4]`` to ``scan_out[4]``
     - ``core_clk``
     - 428
     - true, 428 cycles later
   * - ``scan_in[5]`` to ``scan_out[5]``
     - ``core_clk``
     - 427
     - inverted, 427 cycles later
   * - ``scan_in[6]`` to ``scan_out[6]``
     - ``core_clk``
     - 428
     - true, 428 cycles later
   * - ``scan_in[7]`` to ``scan_out[7]``
     - ``core_clk``
     - 427
     - inverted, 427 cycles later
   * - ``scan_in[8]`` to ``scan_out[8]``
     - ``core_clk``
     - 428
     - true, 428 cycles later
   * - ``scan_in[9]`` to ``scan_out[9]``
     - ``core_clk``
     - 427
     - inverted, 427 cycles later
   * - ``scan_in[10]`` to ``scan_out[10]``
     - ``core_clk``
     - 428
     - true, 428 cycles later
   * - ``scan_in[11]`` to ``scan_out[11]``
     - ``core_clk``
     - 427
     - inverted, 427 cycles later
   * - ``scan_in[12]`` to ``scan_out[12]``
     - ``core_clk``
     - 428
     - true, 428 cycles later
   * - ``scan_in[13]`` to ``scan_out[13]``
     - ``core_clk``
     - 427
     - inverted, 427 cycles later
   * - ``scan_in[14]`` to ``scan_out[14]``
     - ``core_clk``
     - 428
     - true, 428 cycles later
   * - ``scan_in[15]`` to ``scan_out[15]``
     - ``ring_clk``
     - 94
     - true, 94 cycles later

To shift, hold ``scan_en`` and ``test_mode`` at 1 and both reset pins high, and run both clocks at 10 ns. ``test_mode`` passes the resets around their synchronizers, and the clock gates follow ``scan_en``. In functional use ``scan_en`` and ``test_mode`` must be 0, and ``scan_out`` shows the last flip-flop of each chain with no meaning.

Fill bus
--------

The L2-to-fetch fill bus crosses the block from ``fill_in_*`` on the west edge to ``fill_out_*`` on the east edge, at the same heights. It has exactly one ``core_clk`` register stage (``fill_stage``), so ``fill_out_*`` is ``fill_in_*`` one cycle later. The data register loads only on a beat with ``fill_in_ctrl[0]`` high and holds otherwise, and the control register loads on every cycle. Your fill logic must therefore count one cycle of latency through the block. The input and output budgets are 555.5 ps each.

The stage was planned at mid-width, but the release layout places it at the edges. In run 13 (release 1.0, commit 814c691) the 256 data flip-flops are at the west edge (x = 2.27 um to 13.99 um), next to ``fill_in_data``, and the 24 control flip-flops are at the east edge (x = 164.21 um to 169.24 um), next to ``fill_out_ctrl``. Global placement put them there. A pass-through register costs the same wire length anywhere between its two pins, so nothing held the stage at mid-width. Each register therefore has one short half and one half that crosses about 165 um of the block. Every half still meets its budget, and the budgets you must meet do not change. The table gives the worst slack of each half in ps on the final database of run 13 with sign-off's parasitics, as ``make check-fill`` reports it.

.. list-table::
   :header-rows: 1

   * - Half
     - Setup at SS
     - Setup at FF
     - Hold at SS
     - Hold at FF
   * - ``fill_in_data`` to the data flip-flops
     - 242.5
     - 375.2
     - 50.9
     - 17.7
   * - data flip-flops to ``fill_out_data``
     - 162.9
     - 305.5
     - 207.4
     - 111.1
   * - ``fill_in_ctrl`` to the control flip-flops and the data clock gate
     - 198.8
     - 327.5
     - 73.2
     - 41.8
   * - control flip-flops to ``fill_out_ctrl``
     - 331.1
     - 417.6
     - 128.7
     - 69.6

Placing the stage at mid-width changes the block's placement, so it waits for a full re-implementation of the block and is open until then. A block built that way will have other slack figures on these halves but the same budgets and the same latency.

Power
-----

VDD and VSS are pins on the block's M9 straps. M8 and M9 carry power only, and signals use M2 to M7. Your grid must land its vias on the M9 straps at the feed points that sign-off uses. Every M9 strap is fed every 20 um along its length, on rows through the centres of the M8 pairs, which puts a row over the macro band and a VDD and a VSS point directly over the sensor. The points, in um from the block's south-west corner, are:

.. Written by scripts/views_tables.py (make views-tables) from the views of run 14

.. list-table::
   :header-rows: 1

   * - Supply
     - Layer
     - Points
     - x (um)
     - y (um)
   * - VDD
     - M9
     - 40
     - 9.86, 29.86, 49.86, 69.86, 89.86, 109.86, 129.86, 149.86
     - 7.16, 27.16, 47.16, 67.16, 87.16
   * - VSS
     - M9
     - 40
     - 14.46, 34.46, 54.46, 74.46, 94.46, 114.46, 134.46, 154.46
     - 7.16, 27.16, 47.16, 67.16, 87.16

The block's own limits are 3% static drop on each rail (21 mV at 0.7 V), and 1% (7 mV) for the VDD drop plus VSS rise at the sensor's pins, both measured from these feed points. The drops of the levels add, so the block's 3% comes out of the core's budget from its bumps to a cell, and the core's grid may drop only what is left of that budget at the feed points. For a core budget of B% on each rail, your grid's share is B − 3%. The specification does not state the core's budget. The sensor's 1% is used up inside the block, so any drop of your grid at the feed point over the sensor adds to the supply error that its calibration assumes. Keep that drop as low as your grid allows.

The plan estimated the block's power at about 66 mW at the typical corner. Sign-off measured 78.4 mW at TT on the workload of run 12, of which 53.9 mW are the payload macros at their kit view's power. The block's own drop on run 12 was 1.42% on VDD and 1.39% on VSS.

What the block keeps inside its outline
---------------------------------------

The LEF abstract obstructs every layer from M1 to M9 over the whole outline, so no wire of yours may cross the block, and your grid reaches it only through the VDD and VSS pins. Inside the outline the block keeps the following, which you need not repeat:

.. list-table::
   :header-rows: 1

   * - Keep-out
     - Extent
   * - the sensor's placement halo
     - 2 um on every side of ``u_sensor``, free of cells
   * - the sensor's routing blockage
     - no signal on M1 to M4 over the sensor and its halo, 14.044 x 12.100 um in all
   * - the sensor's supply
     - M8 and M9 via arrays straight above the sensor, with a feed point over it
   * - the payload macros
     - a row of 18 macros 10.80 um above the south core edge, each with a pin channel of at least 3 um on its west

The droop and thermal sensor ``u_sensor`` sits in the bank band within 20 um of the centre of the wakeup matrices (2.93 um in run 12), directly under a feed point of the block's grid. Its trim and temperature are read and written through the register ring (addresses ``0x300`` to ``0x3FF``). From release 1.1 on the ring works at any ratio of ``core_clk`` to ``ring_clk``, and a reset of either domain alone behaves as the interface states. Each reset pin must stay low for at least three cycles of the slower clock. Release 1.0 needed ``core_clk`` at least as fast as ``ring_clk``. Its views and their budgets are described in `Droop sensor <sensor.rst>`_ and are handed over with the block.

Hand-off views
--------------

The Makefile builds every view from a clean checkout with the installed tools, and ``make views`` writes them into ``build/flow/views/``. The tables in these notes are release 1.1's, from the views of run 14, whose database ends on SIGNOFF PASS. At commit 710c68a, ``make eco-handoff`` writes release 1.1's views into ``build/eco/views/``. Release 1.2 is not signed off yet, and its views replace these tables when it is.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - GDS
     - ``issue_scheduler.gds``
     - the routed and filled block, streamed with the kit's layer map, with the layout of every standard cell merged in from the kit's GDS. The payload macros and the sensor are empty cells named ``fakeregfile_32x46`` and ``droop_sensor``, because the kit ships the macro without layout and the sensor is a black box. To merge their layouts, read the owners' GDS into the same layout, so that the cells of the same name take their shapes.
   * - LEF abstract
     - ``issue_scheduler.lef``
     - outline, signal pins, the VDD and VSS pins on M9 and obstructions on every layer over the whole outline
   * - Liberty
     - ``issue_scheduler_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - the block's nominal timing at SS 0.63 V 100 C, TT 0.7 V 25 C and FF 0.77 V 0 C with the latest clock-to-output path at each output, each written in a session with its corner alone, from the functional constraints without driving cells, output loads and derates
   * - early Liberty
     - ``issue_scheduler_ss_early.lib``, ``_tt_early.lib``, ``_ff_early.lib``
     - the same arcs with the earliest clock-to-output path at each output, for ``read_liberty -min``, written by ``flow/views_early.py`` from the times that each corner's session measures
   * - netlist
     - ``issue_scheduler.v``
     - the final Verilog netlist, without taps and fill
   * - SPEF
     - ``issue_scheduler.spef``
     - parasitics extracted by the flow from the routed block with the kit's one rule set
   * - SDC
     - ``issue_scheduler_func.sdc``, ``_shift.sdc``
     - the block's constraints for each mode, with every budget as a number counted from a named register (below). They source no file and read in plain OpenSTA.

The committed constraints count each budget from the registers' mean clock arrival through a procedure of the sign-off tool. In the hand-off SDC each budget is a number counted from a named register, as the reference pin of the input or output delay. That register is chosen as the procedure chooses it, the register nearest the mean at SS, TT and FF, from the arrivals that ``make views`` measures at each corner. The hand-off SDC therefore times the block as sign-off does, and reads in plain OpenSTA with the block's netlist. At the core level, where the register is not visible, count each budget from the clock pin by the mean insertion delay given in `Clocks`_, which the SDC also states in a comment. For example, ``disp_uop`` must arrive at most 500 + 306.7 ps after the edge at ``core_clk`` at SS in run 14.

The payload macros have only a typical view in the kit, so every timing and power figure in these views that passes through a macro is an estimate.

Test level
~~~~~~~~~~

``make views-test`` reads the views back into a test level of its own (``tests/views/``) in three stages, and ends on ``views_test: PASS`` or ``FAIL``:

.. list-table::
   :header-rows: 1

   * - Stage
     - What it checks
   * - files
     - every view is there. The abstract is a block with every port of the netlist, each Liberty view is at its corner's voltage with every port, each SDC sources no file, states every budget as a number and reads in plain OpenSTA without a warning, and the GDS has layout in every cell except the 18 macros and the sensor
   * - route
     - the abstract is placed as a macro in a die with a 25.92 um ring, four flops and ten ports of the top are connected to 16 of its pins on all four edges and on each of M4 to M7, and global and detailed routing on M2 to M7 must end with no violation and each net ending on its pins
   * - timing
     - at SS, TT and FF, one corner in each OpenSTA session, the worst setup and hold slack of 24 sampled ports on every edge and in both clock domains, on the block's netlist and SPEF and on a top that holds the block's Liberty, with the same constraints

The constraints of the timing stage are the hand-off SDC with each reference register replaced by the mean insertion delay at the session's corner, because the model has no registers to refer to. Both sides drop the driving cells and the OCV derates, because the model holds neither, and the test also times the netlist with the derates and prints how far the model is from it. The stage compares setup and hold at every sampled port within 2 ps, and hold at every input and output of the block within 2 ps, with the early view read by ``-min``. The model and the netlist then see the same clock, constraints and loads, so they can differ only where the model interpolates an output arc between two load points of its table (5.76 and 11.52 fF around the 10 fF load) and in rounding, which is about 1 ps. A scaled or misplaced arc moves a slack by tens of picoseconds. The resets are left out, because their budget is a maximum delay that ignores the clock latency, which the model cannot hold.

``make views-test-bad`` runs the test on four bad views, and passes only when each fails on its own fault: the abstract with ``disp_ready`` moved from M5 to M8, the SS Liberty with the clock-to-output arc of ``disp_ready`` scaled by 1.1, the committed SDC, which sources the sign-off tool's file, and an SS early view that holds the late arcs. The bad views are made by the scripts in ``tests/cases/``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 8
     - Run 12
     - Run 14
   * - files
     - every view present and consistent, 151 kit cells with layout in the GDS
     - every view present and consistent, 155 kit cells with layout in the GDS
     - every view present and consistent, 155 kit cells with layout in the GDS, each early view with the arcs of its view
   * - route
     - 16 of 16 pins reached, 0 violations
     - 16 of 16 pins reached, 0 violations
     - 16 of 16 pins reached, 0 violations
   * - timing
     - largest difference 1.34 ps (limit 2 ps) over SS, TT and FF
     - largest difference 1.14 ps (limit 2 ps) over SS, TT and FF
     - largest difference 1.51 ps (limit 2 ps) over SS, TT and FF, hold at all 1,045 inputs and 1,214 outputs included
   * - bad views
     - each of the three failed on its own fault
     - each of the three failed on its own fault
     - each of the four failed on its own fault

The run 8 figures come from ``make views-test`` and ``make views-test-bad`` on run 8's views (``runs/05_closure.rst``), and the run 12 figures from ``make signoff`` and ``make views-test-bad`` on run 12 (``runs/08_vt_swap.rst``), and the run 14 figures from ``make signoff`` and ``make views-test-bad`` on release 1.1 (``runs/09_eco_ring.rst``). The one more kit cell is the SLVT scan flip-flop that the swap stage brought in.
