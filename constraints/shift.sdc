# Scan shift mode

# Core clock
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 33 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Ring clock
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 33 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# Test controls
# The tester holds scan_en and test_mode at 1 for the whole shift, so the
# flops take their scan inputs and the resets bypass their synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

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

# Tester timing counts from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# Ring domain ports and chain 15
set ring_inputs [get_ports {ring_in_* scan_in[15]}]
set ring_outputs [get_ports {ring_out_* scan_out[15]}]
set_input_delay {*}$ring_outside -max 4000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 4000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# Core domain ports and chains 0 to 14
set core_inputs [get_ports {scan_en test_mode disp_valid* disp_uop* flag_* ldc_* fill_in_*}]
set core_outputs [get_ports {disp_ready iss_* fill_out_*}]
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside -max 4000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 4000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# Resets
# core_rst_n and ring_rst_n clear their synchronizer flops without a clock,
# test_mode passes them around the synchronizers, and the tester holds both
# pins high while it shifts. As in the functional mode, each is bounded to
# one period and has no hold or removal check.
set_max_delay 10000 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# Ring and core crossing
# Chains never cross between the clocks, and the functional crossing through
# the handshake synchronizers is not used while shifting. Every path between
# the clocks is bounded to one period and has no hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
