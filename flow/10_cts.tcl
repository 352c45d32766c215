# Clock tree and repair

source flow/load.tcl
source flow/settings_route.tcl
open_stage 9_place
set_parasitics
read_constraints
set_dont_use $dont_use

# Build both trees
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter
repair_clock_nets

# Delay the clock of each bank's read clock gate
# The tree balances the payload macros' read clocks behind the gate against
# the registers, so the gate's own clock pin comes 80 to 120 ps early and its
# enable, which ends the wakeup-select loop, loses that time. A short chain of
# buffers ahead of the gate moves the gate and the read clocks later. The
# read stage from the macros to the issue registers has about 750 ps to spare
# and the read address gains the same time, and hold repair pads the read
# address against the later read clock.
set gate_index 0
foreach gate [get_cells -hierarchical $read_clock_gates] {
  foreach pin [get_pins -of_objects $gate] {
    if {[get_property $pin lib_pin_name] eq "CLK"} {
      set clock_pin $pin
    }
  }
  set location [[sta::sta_to_db_inst $gate] getLocation]
  set x [expr {[lindex $location 0] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
  set y [expr {[lindex $location 1] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
  for {set stage 0} {$stage < $read_clock_delay_stages} {incr stage} {
    insert_buffer -buffer_cell $read_clock_delay_cell -load_pins $clock_pin \
      -location [list $x $y] -buffer_name read_clock_delay_${gate_index}_$stage \
      -net_name read_clock_delay_${gate_index}_$stage
  }
  incr gate_index
}
detailed_placement
check_placement -verbose

# Stitch the chains again along the tree
# A hop where the order passes from one branch to another can be long, so
# the new scan nets are repaired for slew and load.
source flow/restitch.tcl
estimate_parasitics -placement
repair_design
detailed_placement

# Read the constraints again with the tree
# The port budgets now refer to the registers' mean clock arrival.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_skew > $build/reports/10_cts_skew.rpt

# Report the macro and sensor clock pins against the registers
# The latest arrival is the slow corner's and the earliest the fast one's.
set latency [open $build/reports/10_cts_latency.rpt w]
set slow_mean [mean_clock_arrival core_clk slow]
set fast_mean [mean_clock_arrival core_clk fast]
puts $latency "core_clk register mean: slow [format %.1f $slow_mean] ps, fast [format %.1f $fast_mean] ps"
puts $latency "pin, arrival less the mean at slow and at fast (ps)"
foreach pin [get_pins -hierarchical {*u_macro/rclk *u_macro/wclk u_sensor/clk}] {
  set late [expr {[get_property $pin arrival_max_rise] - $slow_mean}]
  set early [expr {[get_property $pin arrival_min_rise] - $fast_mean}]
  puts $latency "[get_full_name $pin] [format %.1f $late] [format %.1f $early]"
}
close $latency

# Repair setup at the slow corner
repair_timing -setup -repair_tns $repair_tns_percent
detailed_placement

# Repair hold at the fast corner
# The input registers' hold is reported before and after, with their clock
# arrival against the registers' mean.
source flow/report_input_hold.tcl
report_input_hold $build/reports/10_cts_input_hold_before.rpt
repair_hold
report_input_hold $build/reports/10_cts_input_hold.rpt
detailed_placement
check_placement -verbose

# Report timing, cells and area
estimate_parasitics -placement
report_stage 10_cts

save_stage 10_cts
