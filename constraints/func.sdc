# Functional mode

# Core clock
create_clock -name core_clk -period 1111 [get_ports core_clk]
set_clock_uncertainty -setup 33 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Ring clock
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 33 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# Test controls
# scan_en and test_mode are 0 in functional use. Holding them here leaves the
# scan shift and the reset synchronizer bypass to the shift mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
# The payload macro has only a typical view, so its arcs take 10% in place of
# 5%, and its setup and hold checks are both raised by 10%. A check factor
# below one would shrink the hold checks. The sensor's output arcs take the
# same 10%, while its setup and hold are budgets that hold at every corner
# and take no derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_32x46 */droop_sensor}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_32x46 */droop_sensor}]
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeregfile_32x46]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# Rename, north
set_input_delay {*}$core_outside -max 500 [get_ports {disp_valid* disp_uop*}]
set_input_delay {*}$core_outside -min 0 [get_ports {disp_valid* disp_uop*}]
set_output_delay {*}$core_outside -max 555.5 [get_ports disp_ready]
set_output_delay {*}$core_outside -min 0 [get_ports disp_ready]

# Issue ports, flags results and load completions, south
set_output_delay {*}$core_outside -max 445 [get_ports iss_*]
set_output_delay {*}$core_outside -min 0 [get_ports iss_*]
set_input_delay {*}$core_outside -max 555 [get_ports {flag_* ldc_*}]
set_input_delay {*}$core_outside -min 0 [get_ports {flag_* ldc_*}]

# Fill bus, west to east
set_input_delay {*}$core_outside -max 555.5 [get_ports fill_in_*]
set_input_delay {*}$core_outside -min 0 [get_ports fill_in_*]
set_output_delay {*}$core_outside -max 555.5 [get_ports fill_out_*]
set_output_delay {*}$core_outside -min 0 [get_ports fill_out_*]

# Register ring, east
set_input_delay {*}$ring_outside -max 4000 [get_ports ring_in_*]
set_input_delay {*}$ring_outside -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_outside -max 4000 [get_ports ring_out_*]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_out_*]

# Test ports, east, on the clock of their chains
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside -max 555.5 [concat [get_ports {scan_en test_mode}] $core_scan_in]
set_input_delay {*}$core_outside -min 0 [concat [get_ports {scan_en test_mode}] $core_scan_in]
set_output_delay {*}$core_outside -max 555.5 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$ring_outside -max 5000 [get_ports {scan_in[15]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring_outside -max 5000 [get_ports {scan_out[15]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[15]}]

# Resets
# core_rst_n and ring_rst_n clear the reset synchronizers without a clock and
# are released through them, so they have no input delay. Each is bounded to
# one period of the clock that it resets and has no hold check.
set_max_delay 1111 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# Ring and core crossing
# ring_node and sensor_control meet through a four-phase handshake whose
# request and acknowledge pass two-flop synchronizers, and the address and
# data that they qualify are held until the handshake moves on. Every path
# between the clocks is bounded to one core_clk period, which keeps the held
# data settled before the synchronized request or acknowledge is seen, and
# has no hold check.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
