# Endpoint slack of one database
# DATABASE is the odb; with SPEF set its wires are read from that file,
# otherwise they are estimated from the global route's guides. The setup
# slack at slow and the hold slack at fast of every endpoint go to OUT.

source flow/load.tcl
source flow/settings_route.tcl
read_db $::env(DATABASE)
set_parasitics

# Read or estimate the wires
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(SPEF)
  }
} else {
  estimate_parasitics -global_routing
}
set ::clock_tree_built 1
read_constraints

# Write every endpoint's worst slack
puts "endpoint_slack: timing $::env(DATABASE)"
report_checks -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 \
  -format end > $::env(OUT).setup
report_checks -path_delay min -corner fast -group_path_count 100000 -endpoint_path_count 1 \
  -format end > $::env(OUT).hold
puts "endpoint_slack: wrote $::env(OUT).setup and $::env(OUT).hold"
