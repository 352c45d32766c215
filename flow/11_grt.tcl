# Global routing and repair

source flow/load.tcl
source flow/settings_route.tcl
open_stage 10_cts
set_parasitics
set ::clock_tree_built 1
read_constraints
set_dont_use $dont_use
set reports $build/reports

# Route globally on M2 to M7
set_global_routing_layer_adjustment M2 $route_adjustment_m2
set_global_routing_layer_adjustment M3-$max_routing_layer $route_adjustment
global_route -congestion_iterations 50 -congestion_report_file $reports/11_grt_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Repair slew and capacitance on the routed wires
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/11_grt_congestion_repair.rpt

# Repair setup, then hold with the chains' short paths
estimate_parasitics -global_routing
repair_timing -setup -repair_tns $repair_tns_percent
unset_case_analysis [get_ports $scan_enable_port]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports $scan_enable_port]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/11_grt_congestion_timing.rpt
check_placement -verbose

# Check antennas on the guides
# The kit's technology file states no antenna rules, so this finds nothing
# unless rules are added.
repair_antennas
check_antennas -report_file $reports/11_grt_antennas.rpt

# Report timing, cells and area
estimate_parasitics -global_routing
report_stage 11_grt

save_stage 11_grt
