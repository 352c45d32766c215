# Hand-off constraints read in plain OpenSTA

source flow/settings.tcl
set views $::env(VIEWS)
set sdc $::env(VIEW_SDC)

# Read the block at SS without parasitics
foreach lib [concat [corner_libs SS] [list $macro_lib views/droop_sensor_ss.lib]] {
  read_liberty $lib
}
read_verilog $views/issue_scheduler.v
link_design issue_scheduler

# Read the constraints
read_sdc $sdc
puts "views_test: sdc: read $sdc"
puts "views_test: sdc: [llength [all_clocks]] clocks"
