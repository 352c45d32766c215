# Timing repair on the routed database

source flow/load.tcl
source flow/settings_route.tcl
source flow/report_routed.tcl
open_stage 12_route
set_parasitics
set_dont_use $dont_use
set block [ord::get_db_block]

# Extract the routed wires and time both corners on them
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/13_eco_routed.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/13_eco_routed.spef
}
set ::clock_tree_built 1
read_constraints
report_routed_stage 13_eco_before

# Note every cell's master and place
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair slew and capacitance, then setup, then hold with the chains' short paths
# Every failing endpoint is repaired here, since the changes are few. New
# nets are estimated from placement until they are routed.
set eco_tns_percent 100
repair_design
repair_timing -setup -repair_tns $eco_tns_percent
unset_case_analysis [get_ports $scan_enable_port]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports $scan_enable_port]

# Find the new and resized cells
set changed {}
set changed_names [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] ||
      [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
    dict set changed_names $name 1
  }
}
puts "eco: [llength $changed] new or resized cells"

# Legalize only those cells
# Every other cell is locked, so that the routed wires around it stay valid.
# The incremental global route sees every net whose pins are connected
# again or move from here on, so the changed cells' pins are connected
# again after it starts.
global_route -start_incremental
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      $iterm disconnect
      $iterm connect $net
    }
  }
}
foreach inst [$block getInsts] {
  if {![dict exists $changed_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# Destroy the wires of every net on a changed cell, so that they are routed again
set rerouted 0
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
}
puts "eco: $rerouted nets to route again"
global_route -end_incremental

# Route the changed nets
# The router's result does not depend on its thread count.
set route_thread_count 10
set_thread_count [expr {min($route_thread_count, $::env(THREADS))}]
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer
detailed_route -output_drc $build/reports/13_eco_drc.rpt -verbose 1
if {![design_is_routed]} {
  error "eco: some nets are not routed"
}
check_placement -verbose

save_stage 13_eco
