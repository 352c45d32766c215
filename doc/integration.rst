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
     - Fills slots in program order with slot 0 oldest, keeps the reserved bits ``[159:148]`` at zero, and gives every select class ALU and a flags read.
   * - rename
     - Never reallocates a physical tag as a destination while an earlier writer of that tag may still be resident in the block.
   * - rename
     - Gives the destination of a producer that is followed by an inserted select to no reader other than that select.
   * - rename and execution
     - Keep at most one flags result in flight for each flags tag.
   * - execution
     - Accepts a micro-op on every issue port in every cycle, because the issue ports have no ready signal.
   * - load/store unit
     - Returns a load completion with the entry index shown on ``iss_entry``, and never returns one for a load issued before a core reset.
   * - ring master
     - Keeps one packet outstanding and waits for it to return before it sends the next.

Clocks and resets
-----------------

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
   * - ``core_rst_n``
     - north
     - core domain reset, active low
   * - ``ring_rst_n``
     - east
     - ring domain reset, active low

Port budgets count from the mean arrival of the clock at the block's registers. Each reset may be asserted on its own, at any time and without a clock, and the other domain keeps running. The release is synchronized inside the block, so the first cycle in which a domain's ports take a transfer again begins at the second rising edge of its clock after the pin rises. In functional mode ``test_mode`` and ``scan_en`` must be 0. The scan shift mode and its chains are described in the interface.

Pin sides
---------

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - north
     - ``disp_valid``, ``disp_uop``, ``disp_ready``, ``core_clk``, ``core_rst_n``
   * - south
     - ``iss_valid``, ``iss_payload`` and ``iss_entry`` of each port under its bank, with port 0 in the west
   * - south, at mid-width
     - ``flag_valid``, ``flag_result``, ``ldc_valid``, ``ldc_entry``
   * - west
     - ``fill_in_data``, ``fill_in_ctrl``
   * - east
     - ``fill_out_data`` and ``fill_out_ctrl`` at the height of ``fill_in_*``, ``ring_clk``, ``ring_rst_n``, ``ring_in_*``, ``ring_out_*``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``

The LEF abstract gives the exact pin positions and layers. The fill bus has one ``core_clk`` register stage inside the block and half a period on each side of it.

Power
-----

VDD and VSS are pins on the block's M9 straps. M8 and M9 carry power only, and signals use M2 to M7. Your grid must land its vias on the M9 straps at the feed points that sign-off uses, which the plan gives in its power grid section. They include points over the macro band along the south edge and one directly over the sensor. The plan estimates the block's power at about 66 mW at the typical corner, over half of it in the macro band.

The block's own limits of 3% static drop on each rail, and 1% for the VDD drop plus VSS rise at the sensor's pins, are measured from these feed points. The drop of the grid above the block adds to them, so your share must be budgeted at the core level.

Sensor
------

The droop and thermal sensor ``u_sensor`` sits in the bank band within 20 um of the center of the wakeup matrices, directly under a feed point of the block's grid, and its trim and temperature are read and written through the register ring (addresses ``0x300`` to ``0x3FF``). Its views and their budgets are described in `Droop sensor <sensor.rst>`_ and are handed over with the block.

Hand-off views
--------------

The Makefile builds every view from a clean checkout with the installed tools (``make views``, into ``build/flow/views/``). The views built from run 6 are first versions: they come from a database that does not meet timing, IR drop or DRC yet, and none has been read back into a test level.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - GDS
     - ``issue_scheduler.gds``
     - the routed and filled block, cells as instances of the kit's layouts, streamed with the kit's layer map; the payload macros and the sensor are empty cells to be replaced by their owners' layouts
   * - LEF abstract
     - ``issue_scheduler.lef``
     - outline, signal pins, the VDD and VSS pins and obstructions on every layer that the block uses
   * - Liberty
     - ``issue_scheduler_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - the block's timing at SS 0.63 V 100 C, TT 0.7 V 25 C and FF 0.77 V 0 C, each written in a session with its corner alone, from the functional constraints without a driving cell on the clocks
   * - netlist
     - ``issue_scheduler.v``
     - the final Verilog netlist, without taps and fill
   * - SPEF
     - ``issue_scheduler.spef``
     - parasitics extracted by the flow from the routed block with the kit's one rule set
   * - SDC
     - ``issue_scheduler_func.sdc``, ``_shift.sdc``
     - the block's constraints as committed; they source the sign-off command's ``sdc.tcl`` for the mean clock arrival

The payload macros have only a typical view in the kit, so every timing and power figure in these views that passes through a macro is an estimate.
