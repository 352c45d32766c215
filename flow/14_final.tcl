# Fill and final database

source flow/load.tcl
source flow/settings_route.tcl
source flow/report_routed.tcl

# Open the routed database after its threshold voltage swap
# The routing ECO stage is not in the chain. On run 11 its routing of every
# net from the guides ended clean, but moved the W stage from -4.8 ps to
# -20.6 ps and left 61 pins over the slew limit where the routed database
# had 3.
open_stage 13_vt_swap
set reports $build/reports

# Fill every empty site
# Fill goes in after routing because the kit's fill cells have no pins.
# Rows that hold RVT or SLVT cells take fill of those implants as well.
lappend fill_cells FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies

# Write the database, DEF and netlist
set final $build/final
write_db $final.odb
write_def $final.def
write_verilog -remove_cells $physical_cells $final.v
puts "flow: wrote $final.odb, $final.def and $final.v"

# Extract parasitics once and time both corners on them
# The kit has one extraction rule set, so the slow and fast corners read the
# same SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $final.spef
}
set ::clock_tree_built 1
read_constraints
report_routed_stage 14_final
report_clock_skew > $reports/14_final_skew.rpt
