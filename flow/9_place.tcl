# Detailed placement and timing repair

source flow/load.tcl
open_stage 8_stitch
set_parasitics
read_constraints
set_dont_use $dont_use

set block [ord::get_db_block]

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

# Report timing, cells and area
estimate_parasitics -placement
report_stage 9_place

save_stage 9_place
