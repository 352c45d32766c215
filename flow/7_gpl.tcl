# Global placement

source flow/load.tcl
open_stage 6_scan
set_parasitics
read_constraints

# Place for wire length and timing
set_dont_use $dont_use
global_placement -timing_driven -density $place_density \
  -pad_left $place_pad -pad_right $place_pad

# Legalize, so that the chains follow real places and the keep-outs hold
detailed_placement
check_placement -verbose

# Report the estimate after placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

save_stage 7_gpl
