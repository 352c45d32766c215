# ECO routing on the released layout

source flow/load.tcl
source flow/settings_route.tcl
source flow/report_routed.tcl
open_stage 11_eco_logic
set block [ord::get_db_block]
set reports $build/reports
set_parasitics
set ::clock_tree_built 1
read_constraints

# Connect the new cells' supplies
global_connect

# Read the cells and nets of the logic change
proc read_list {path} {
  set file [open $path]
  set names [split [string trim [read $file]] "\n"]
  close $file
  return $names
}
set eco_cells [read_list $build/eco_cells.txt]
set eco_nets {}
foreach name [read_list $build/eco_nets.txt] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: listed net $name is not in the database"
  }
  lappend eco_nets $net
}
puts "eco: [llength $eco_cells] new cells, [llength $eco_nets] nets to route"

# Note the wires of every other net
proc wire_signature {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  set signature {}
  for {set i 0} {$i < [$wire count]} {incr i} {
    lappend signature [$wire getOpcode $i] [$wire getData $i]
  }
  return $signature
}
set dirty [dict create]
foreach net $eco_nets {
  dict set dirty [$net getName] 1
}
set wires_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && ![dict exists $dirty [$net getName]]
      && [$net getWire] ne "NULL"} {
    dict set wires_before [$net getName] [wire_signature $net]
  }
}

# Route the changed nets globally
# Only the changed nets lose their wires. Every other net keeps its wire and
# its guides, so that the detailed router can rip up a neighbour where it
# must and routes nothing else. Connecting each pin again marks the net for
# the incremental global route.
global_route -start_incremental
set routed_nets {}
foreach net $eco_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }

  # Make the new nets again
  # The incremental global route takes no net that had no guides when it
  # started, so each net that the logic stage made is made again here.
  if {[llength [$net getGuides]] == 0} {
    set name [$net getName]
    $net rename ${name}_before_route
    set fresh [odb::dbNet_create $block $name]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $fresh
    }
    odb::dbNet_destroy $net
    lappend routed_nets $fresh
    continue
  }
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
  lappend routed_nets $net
}
set eco_nets $routed_nets
global_route -end_incremental

# Stop on a net without guides
set unguided {}
foreach net $eco_nets {
  if {[$net getITermCount] + [$net getBTermCount] > 1 && [llength [$net getGuides]] == 0} {
    lappend unguided [$net getName]
  }
}
if {[llength $unguided] > 0} {
  error "eco: [llength $unguided] changed nets have no guides, first [lrange $unguided 0 9]"
}

# Time the changed logic on its guides
# The guides carry the fitted layer values of the flow, so these paths are
# an estimate of what the extraction after detailed routing will show.
estimate_parasitics -global_routing
set eco_pins [get_pins -of_objects [get_cells $eco_cells]]
proc eco_slack {pins delay corner} {
  set ends [find_timing_paths -through $pins -path_delay $delay -corner $corner -group_path_count 1]
  if {[llength $ends] == 0} {
    error "eco: no $delay path through the new cells at $corner"
  }
  return [format %.1f [get_property [lindex $ends 0] slack]]
}
set guide_setup [eco_slack $eco_pins max slow]
set guide_hold [eco_slack $eco_pins min fast]
puts "eco: new logic on guides: setup $guide_setup ps at slow, hold $guide_hold ps at fast"
report_checks -through $eco_pins -path_delay max -corner slow -group_path_count 10 -sort_by_slack \
  -fields {slew cap fanout} -format full_clock_expanded > $reports/eco_guides_setup.rpt
report_checks -through $eco_pins -path_delay min -corner fast -group_path_count 10 -sort_by_slack \
  -fields {slew cap fanout} -format full_clock_expanded > $reports/eco_guides_hold.rpt

# Route the changed nets in detail
# The router's result does not depend on its thread count.
set route_thread_count 14
set_thread_count [expr {min($route_thread_count, $::env(THREADS))}]
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer
detailed_route -output_drc $reports/eco_route_drc.rpt -drc_report_iter_step 10 -verbose 1
set violations [drt::detailed_route_num_drvs]

# Find the other nets whose wires changed
set others {}
dict for {name signature} $wires_before {
  set net [$block findNet $name]
  if {$net eq "NULL" || [wire_signature $net] ne $signature} {
    lappend others $name
  }
}
set nets_rerouted [expr {[llength $eco_nets] + [llength $others]}]
puts "eco: $nets_rerouted nets routed again, [llength $eco_nets] changed and [llength $others] neighbours"

# Report the change
set summary [open $reports/eco_route.rpt w]
puts $summary "new cells: [llength $eco_cells]"
puts $summary "changed nets: [llength $eco_nets]"
puts $summary "neighbour nets whose wires changed: [llength $others]"
puts $summary "nets rerouted: $nets_rerouted"
puts $summary "new logic on guides, setup at slow (ps): $guide_setup"
puts $summary "new logic on guides, hold at fast (ps): $guide_hold"
puts $summary "routing violations: $violations"
close $summary
set neighbours [open $reports/eco_route_neighbours.txt w]
puts $neighbours [join $others "\n"]
close $neighbours

# Stop on open nets or violations
if {![design_is_routed -verbose]} {
  error "eco: some nets are not routed"
}
if {$violations > 0} {
  error "eco: $violations routing violations, see $reports/eco_route_drc.rpt"
}
check_placement -verbose

save_stage 12_route
