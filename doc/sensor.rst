Droop sensor
============

The droop and thermal sensor ``u_sensor`` is a black box of the power team. It raises ``droop_warn``, synchronous to ``core_clk``, when the supply droops, and it sends a 10-bit temperature code at intervals. Its trim and enable come from the ring's TRIM and CONTROL registers, which you can read and write at any ratio of ``core_clk`` to ``ring_clk`` from release 1.1 on, also while ``core_clk`` runs slow during bring-up. Release 1.0 needed ``core_clk`` at least as fast as ``ring_clk``. The block is built and signed off with the views below, which this project writes from the sensor's budgets. The power team's design must meet the same budgets.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``views/droop_sensor.lef``
     - abstract: outline, pins, supply stripes and obstructions
   * - ``views/droop_sensor_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - timing and power at SS (0.63 V, 100 C), TT (0.7 V, 25 C) and FF (0.77 V, 0 C)
   * - ``views/make_sensor_views.py``
     - the script that writes the LEF and the three Liberty files
   * - ``views/droop_sensor_model.sv``
     - behavioural model for simulation
   * - ``tb/droop_sensor_pkg.sv``
     - bench package through which a testbench drives the model
   * - ``rtl/droop_sensor.sv``
     - ports-only stub, marked as a black box for synthesis

The LEF and Liberty files are generated. To change a figure, edit the script and run ``python3 views/make_sensor_views.py``, then commit the script with its outputs.

Budgets of the views
--------------------

The table lists every budget of the sensor, where it is written, and what the block measured against it. Run 8 is the first routed run of the frozen RTL (flow of commit 6108c45) and run 12 the run of release 1.0 (run 11's routed database taken through the threshold voltage swap stage), both recorded in ``runs/``.

.. list-table::
   :header-rows: 1

   * - Budget
     - Value
     - Written in
     - Run 8
     - Run 12
   * - size
     - 10.044 x 8.100 um, ``CLASS BLOCK``
     - LEF ``SIZE``
     - fixed by the view
     - fixed by the view
   * - pins
     - every signal pin and both supplies on M5
     - LEF ``PIN``
     - fixed by the view
     - fixed by the view
   * - obstructions
     - M1 to M4 over the whole body
     - LEF ``OBS``
     - fixed by the view
     - fixed by the view
   * - placement halo
     - 2 um on every side, free of cells
     - floorplan (``sensor_halo``)
     - halo empty
     - halo empty
   * - routing blockage
     - no signal wire or via on M1 to M4 over the body and its halo
     - floorplan (``sensor_blocked_layers``)
     - none found
     - none found
   * - distance from the centre of the wakeup matrices
     - at most 20 um
     - floorplan check
     - 2.93 um
     - 2.93 um
   * - ``clk`` rising to ``droop_warn``
     - 150 ps at every corner
     - Liberty ``rising_edge``
     - fixed by the view
     - fixed by the view
   * - ``trim``, ``enable`` setup
     - 30 ps to ``clk`` rising
     - Liberty ``setup_rising``
     - fixed by the view
     - fixed by the view
   * - ``trim``, ``enable`` hold
     - 10 ps after ``clk`` rising
     - Liberty ``hold_rising``
     - fixed by the view
     - fixed by the view
   * - power
     - 0.4 mW at every corner
     - Liberty ``cell_leakage_power``
     - fixed by the view
     - fixed by the view
   * - supply at the pins
     - VDD drop plus VSS rise at most 1%, 7 mV at 0.7 V, from the M9 feed points
     - calibration assumption
     - 0.644 mV
     - 0.648 mV

The measured figures come from ``scripts/check_sensor.py`` and ``scripts/check_ir_sensor.py`` on each run (recorded in ``runs/``). A budget that the view fixes is not measured in the block. The views themselves are read back as described in `Checks of the views`_.

Body and pins
-------------

The sensor is about 10 x 8 um. Rounded up to the ASAP7 site (0.054 um) and row (0.270 um), the body is 186 sites by 30 rows, 10.044 x 8.100 um (81.36 um2). It is a LEF ``CLASS BLOCK`` with ``SYMMETRY X Y``.

Every pin is on M5. The signal pins are 0.024 um wide and 0.216 um long, and they end on the north edge of the body. Their centres lie on the M5 track grid, 0.012 um plus a multiple of 0.048 um from the macro origin, four tracks (0.192 um) apart. The pins lie on the block's M5 tracks when the macro's x origin is a multiple of 0.048 um from the die origin, where the tracks start. A multiple of 0.432 um, the least common multiple of the M5 pitch and the site width, also keeps the body on the site grid when the rows start at a multiple of 0.054 um. The floorplan must place the sensor on such an x.

.. list-table::
   :header-rows: 1

   * - Pin
     - Direction
     - Centre x (um)
     - Use
   * - ``trim[7]`` to ``trim[0]``
     - in
     - 2.988 to 4.332
     - trim code from TRIM, sampled on ``clk``
   * - ``enable``
     - in
     - 4.524
     - sensor enable from CONTROL bit 1, sampled on ``clk``
   * - ``clk``
     - in
     - 4.716
     - ``core_clk``
   * - ``droop_warn``
     - out
     - 4.908
     - droop warning, registered in the sensor
   * - ``temp_valid``
     - out
     - 5.100
     - high for one cycle with each temperature code
   * - ``temp_code[0]`` to ``temp_code[9]``
     - out
     - 5.292 to 7.020
     - temperature code
   * - ``VDD``, ``VSS``
     - supply
     - stripes, below
     - 0.7 V supply and ground

VDD and VSS are five M5 stripes each, 0.504 um wide, alternating from VDD at x = 0.684 um to VSS at x = 9.324 um on a 0.96 um pitch, and running from y = 0.270 um to 7.560 um. They stop 0.324 um short of the signal pins.

Keep-outs and placement
-----------------------

.. list-table::
   :header-rows: 1

   * - Budget
     - Value
   * - placement
     - within 20 um of the centre of the wakeup matrices, in the bank band
   * - placement halo, free of cells
     - 2 um on every side, so the keep-out is 14.044 x 12.100 um
   * - routing keep-out
     - no signal on M1 to M4 over the body and its halo
   * - routing over the body
     - M5 and above, clear of the sensor's pins and stripes

The LEF obstructs M1 to M4 over the whole body. The floorplan must add the halo and an M1 to M4 routing blockage over the halo itself. The block's own M5 straps must stop at the halo, because the sensor uses M5 for its pins and stripes. Grant columns that pass the sensor cross it on M5 or above.

Power and supply
----------------

The sensor draws 0.4 mW, the figure that the specification takes. The Liberty files give it as a leakage of 4.0e8 pW at every corner, with no internal power on any pin, so power analysis counts exactly 0.4 mW. At 0.7 V this is about 0.57 mA.

The sensor's calibration assumes that the VDD drop plus the VSS rise at its pins stays within 1% of the supply, 7 mV at the typical corner, measured from the block's M9 feed points. A stack of single cuts from M8 to M5 would drop about 20 mV at this current, so the supplies must come down to the M5 stripes through via arrays of many cuts from the M8 and M9 straps directly above the body, with a feed point over it.

Timing
------

All figures are the same at SS, TT and FF, because they are budgets that the sensor's design must hold at every corner.

.. list-table::
   :header-rows: 1

   * - Arc or pin
     - Budget
   * - ``clk`` rising to ``droop_warn``, ``temp_valid``, ``temp_code``
     - 150 ps, output transition 30 ps, up to 20 fF load
   * - ``trim``, ``enable`` setup to ``clk`` rising
     - 30 ps
   * - ``trim``, ``enable`` hold after ``clk`` rising
     - 10 ps
   * - ``clk`` capacitance
     - 1 fF
   * - ``trim``, ``enable`` capacitance
     - 0.5 fF each

The 150 ps is counted from the ``clk`` pin of the sensor, so clock tree synthesis must treat that pin as an ordinary sink and balance it with the bank registers. ``droop_warn`` is not registered again in the block. It passes through two gates of ``throttle`` (an OAI21 and an OR2 in a trial mapping with Yosys on the SS LVT cells) into the last gate of each bank's grant, in the same cycle. The warning therefore has the rest of the cycle, less those gates, the grant gate and the setup of the grant register, to travel from the sensor to the farthest bank.

Simulation model
----------------

``views/droop_sensor_model.sv`` has the stub's ports and registers every output on ``clk``. A testbench drives it through the variables of ``droop_sensor_pkg``.

.. list-table::
   :header-rows: 1

   * - Variable
     - Set by
     - Use
   * - ``droop_request``
     - bench
     - level that ``droop_warn`` takes at the next ``clk`` edge while ``enable`` is high
   * - ``temperature``
     - bench
     - code sent on ``temp_code``
   * - ``temp_period``
     - bench
     - cycles between temperature codes, 64 unless set
   * - ``trim_applied``, ``enable_applied``
     - model
     - the ``trim`` and ``enable`` inputs seen at the last edge, so that a bench can check what reaches the sensor

While ``enable`` is low, ``droop_warn`` and ``temp_valid`` are low. While it is high, ``temp_valid`` pulses once every ``temp_period`` cycles with ``temp_code`` equal to ``temperature``.

The RTL holds only the stub ``rtl/droop_sensor.sv``, with its ports and the ``blackbox`` attribute, so that synthesis keeps ``u_sensor`` as a cell of the Liberty view. The bench files must list ``tb/droop_sensor_pkg.sv`` ahead of the model. The sign-off configuration names the views in a ``[[macro]]`` entry for ``droop_sensor``: the LEF, the three Liberty files by role (slow, typical, fast) and the model. ``signoff validate`` accepts a configuration with such an entry.

Measurements on run 12
----------------------

Two figures decide whether the sensor works in this block: the supply at its pins, and the time from a warning to the throttle. Both were measured on run 12, the run of release 1.0, with run 8 beside them.

IR drop at the supply pins
~~~~~~~~~~~~~~~~~~~~~~~~~~

Static IR drop is taken at the typical corner (0.7 V) from the block's M9 feed points, from sign-off's voltage files (``make check-ir-sensor``). The sensor's figure is the VDD drop plus the VSS rise at its pins. The rail figures are the worst of each rail anywhere in the block.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Run 8
     - Run 12
   * - sensor's VDD drop plus VSS rise
     - 7 mV (1%)
     - 0.644 mV (0.09%)
     - 0.648 mV (0.09%)
   * - worst VDD drop
     - 21 mV (3%)
     - 9.64 mV (1.38%)
     - 9.93 mV (1.42%)
   * - worst VSS rise
     - 21 mV (3%)
     - 9.48 mV (1.35%)
     - 9.73 mV (1.39%)

Throttle latency
~~~~~~~~~~~~~~~~

The latency is counted from the cycle in which ``droop_warn`` is high to the first cycle with at most two ``iss_valid`` bits high. The bench reports it as ``FIGURE throttle_cycles`` in its ``droop`` test, on the RTL and in sign-off's gate simulation of the synthesized and final netlists. Static timing checks setup at SS and hold at FF on every path from ``u_sensor/droop_warn``, with the sensor's 150 ps clock-to-output arc (``make check-throttle``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Run 8
     - Run 12
   * - throttle latency, RTL bench
     - 3 cycles
     - 2 cycles
     - 2 cycles
   * - throttle latency, gate simulation
     - 3 cycles
     - 2 cycles in all 8 runs of the ``droop`` test (synthesized and final netlists)
     - 2 cycles in all 8 runs of the ``droop`` test (synthesized and final netlists)
   * - worst setup slack of the paths from ``droop_warn``, SS
     - not negative
     - +230.7 ps, at a payload macro's read address
     - +196.0 ps, at a payload macro's read address
   * - worst hold slack of the paths from ``droop_warn``, FF
     - not negative
     - +159.4 ps, at the throttle's warning register
     - +170.3 ps, at the throttle's warning register

Checks of the views
-------------------

The views were read back with the installed tools. Each Liberty file was loaded into OpenSTA with a netlist that holds one sensor, and reported the 150 ps clock-to-output arc, 30 ps setup, 10 ps hold and 0.4 mW total power at each corner. OpenROAD reads the LEF with the kit's technology LEF as a 10.044 x 8.100 um block with 22 signal pins and both supplies on M5, and obstructions on M1 to M4. Yosys reads the three Liberty files. The model is checked by ``tests/unit/tb_droop_sensor.sv``.

Because the sensor is a black box, there is no layout to hold the LEF against. Sign-off's ``macros`` check compares the sensor's pins across its LEF, Liberty and model, and found no difference on run 12.
