# Tap cells

source flow/load.tcl
open_stage 4_pdn

# Place taps and end caps on every row
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# Connect the new cells to the grid
global_connect
check_supplies

save_stage 5_taps
