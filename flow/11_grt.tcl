# Global routing and repair

source flow/load.tcl
source flow/settings_route.tcl
open_stage 10_cts
set_parasitics
set ::clock_tree_built 1
read_constraints
set_dont_use $dont_use

# Hold the payload macros' pins further inside
# Pin uncertainty replaces the clock's own, so the specification's is
# added to the extra margin.
set macros [get_cells -filter "ref_name == $macro_master"]
set_clock_uncertainty -setup [expr {$core_setup_uncertainty + $macro_setup_margin}] \
  [get_pins -of_objects $macros -filter "name == wclk"]
set_clock_uncertainty -hold [expr {$core_hold_uncertainty + $macro_hold_margin}] \
  [get_pins -of_objects $macros -filter "name == rclk"]
set reports $build/reports

# Print the time of each step
set step_start [clock seconds]
proc report_step {name} {
  global step_start
  set now [clock seconds]
  puts "flow: $name took [expr {$now - $step_start}] s"
  set step_start $now
}

# Route globally on M2 to M7
set_global_routing_layer_adjustment M2 $route_adjustment_m2
set_global_routing_layer_adjustment M3-$max_routing_layer $route_adjustment
global_route -congestion_iterations 50 -congestion_report_file $reports/11_grt_congestion.rpt -verbose
estimate_parasitics -global_routing
report_step "global route"
report_worst_slack -max
report_worst_slack -min
report_tns

# Print the slack and the electrical misses after each repair step
proc report_repair {name} {
  set setup [sta::worst_slack -max -corner slow]
  set tns [sta::total_negative_slack -max -corner slow]
  set hold [sta::worst_slack -min -corner fast]
  set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  puts [format "flow: after %s setup %.1f ps, TNS %.1f ps, hold %.1f ps, slew and capacitance %d" \
    $name $setup $tns $hold $electrical]
}

# Repair in rounds, each ended by an incremental route
# Buffers and resized cells that a repair adds are timed on estimated wires
# until the incremental route gives them guides, and on the first round that
# route took back 35 ps of setup. Each round repairs again on the new guides.
# Slew and capacitance are repaired after setup, whose resizing leaves nets
# over the limit.
for {set round 1} {$round <= $route_repair_rounds} {incr round} {
  estimate_parasitics -global_routing
  repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
  report_repair "round $round slew repair"
  repair_timing -setup -setup_margin $route_setup_margin -repair_tns $route_repair_tns_percent
  report_repair "round $round setup repair"
  repair_hold
  report_repair "round $round hold repair"
  repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
  report_repair "round $round second slew repair"
  report_step "round $round repair"

  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/11_grt_congestion_round$round.rpt
  estimate_parasitics -global_routing
  report_repair "round $round incremental route"
  report_step "round $round incremental route"
}

# Repair slew and capacitance on the last guides
# The last incremental route gives some nets longer guides than the repair
# saw. Their few buffers are routed by one more incremental route.
estimate_parasitics -global_routing
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
if {$electrical > 0} {
  repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
  report_repair "last slew repair"
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/11_grt_congestion_last.rpt
  estimate_parasitics -global_routing
  report_repair "last incremental route"
  report_step "last slew repair"
}
check_placement -verbose

# Check antennas on the guides
# The kit's technology file states no antenna rules, so this finds nothing
# unless rules are added.
repair_antennas
check_antennas -report_file $reports/11_grt_antennas.rpt
report_step "antennas"

# Report timing, cells and area
estimate_parasitics -global_routing
report_stage 11_grt

save_stage 11_grt
