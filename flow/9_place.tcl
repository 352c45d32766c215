# Detailed placement and timing repair

source flow/load.tcl
open_stage 8_stitch
set_parasitics
read_constraints
set_dont_use $dont_use

set block [ord::get_db_block]
set reports $build/reports

# Buffer every port but the clocks
# buffer_ports skips inputs under case analysis, so those get a buffer of
# their own.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
foreach port $case_ports {
  insert_buffer -buffer_cell $port_buffer -net [[[$block findBTerm $port] getNet] getName] \
    -buffer_name input_$port -net_name ${port}_buffered
}

# Repair slew, capacitance and long wires, then legalize
# repair_design leaves nets under case analysis alone, and scan_en reaches
# every flop, so the test controls are released while it runs and held at 0
# again after, as the functional constraints hold them.
estimate_parasitics -placement
foreach port $case_ports {
  unset_case_analysis [get_ports $port]
}
repair_design
foreach port $case_ports {
  set_case_analysis 0 [get_ports $port]
}
detailed_placement
check_placement -verbose

# Repair setup at the slow corner
# Only the worst share of the failing endpoints is repaired, because a full
# pass over every endpoint took most of an hour for little more slack.
estimate_parasitics -placement
repair_timing -setup -repair_tns $repair_tns_percent
detailed_placement
check_placement -verbose

# Report timing
estimate_parasitics -placement
set wns [sta::worst_slack -max -corner slow]
set tns [sta::total_negative_slack -max -corner slow]
set hold [sta::worst_slack -min -corner fast]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
  + [sta::max_fanout_violation_count]}]
report_checks -path_delay max -corner slow -group_path_count 20 -sort_by_slack \
  -fields {slew cap fanout} -format full_clock_expanded > $reports/9_place_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -sort_by_slack \
  -fields {slew cap fanout} -format full_clock_expanded > $reports/9_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/9_place_electrical.rpt

# Count cells and the SLVT share
set cells 0
set slvt 0
set area 0.0
set macro_area 0.0
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core [$block getCoreArea]
set utilization [expr {100.0 * ($area + $macro_area) * $dbu * $dbu / ([$core dx] * double([$core dy]))}]
report_design_area
report_cell_usage -file $reports/9_place_cells.rpt

set summary [open $reports/9_place.rpt w]
foreach {label value} [list \
  "setup WNS at slow (ps)" [format %.1f $wns] \
  "setup TNS at slow (ps)" [format %.1f $tns] \
  "hold WNS at fast (ps)" [format %.1f $hold] \
  "slew, capacitance and fanout violations" $electrical \
  "cells" $cells \
  "cell area (um2)" [format %.1f $area] \
  "utilization with macros (%)" [format %.1f $utilization] \
  "SLVT cells" [format "%d (%.1f%%)" $slvt [expr {100.0 * $slvt / $cells}]]] {
  puts "flow: $label: $value"
  puts $summary "$label: $value"
}
close $summary

save_stage 9_place
