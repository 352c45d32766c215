# Port timing of the block at one corner

source flow/settings.tcl
set corner $::env(VIEW_CORNER)
set context $::env(VIEW_CONTEXT)
set views $::env(VIEWS)
set sdc $::env(VIEW_SDC)
set result $::env(RESULT)
set ports $::env(SAMPLE_PORTS)

# Read the corner's cells, the payload macro and the sensor
set upper [string toupper $corner]
foreach lib [concat [corner_libs $upper] \
    [list $macro_lib views/droop_sensor_$corner.lib]] {
  read_liberty $lib
}

# Read the block's netlist or its model
# The model's late view serves setup and other max analysis, and its early
# view hold and other min analysis.
if {$context eq "netlist"} {
  read_verilog $views/issue_scheduler.v
  link_design issue_scheduler
  read_spef $views/issue_scheduler.spef
} else {
  read_liberty -max $::env(MODEL_LIB)
  read_liberty -min $::env(MODEL_EARLY_LIB)
  read_verilog $::env(WRAPPER)
  link_design issue_scheduler_model
}
read_sdc $sdc
puts "views_test: timing: $context at $corner with $sdc"

# Find the worst setup and hold slack of each sampled port
proc port_slacks {ports} {
  set found {}
  foreach port $ports {
    set object [get_ports $port]
    set side [expr {[get_property $object direction] eq "input" ? "-from" : "-to"}]
    foreach delay {max min} {
      set paths [find_timing_paths $side $object -path_delay $delay -group_path_count 1]
      if {[llength $paths] == 0} {
        dict lappend found $port none
      } else {
        dict lappend found $port [format %.2f [get_property [lindex $paths 0] slack]]
      }
    }
  }
  return $found
}
set slacks [port_slacks $ports]

# Write the hold slack at every port but the clocks
# An input that reaches no cell has no edge in the timing graph, and OpenSTA
# gives its own arrival as its slack, so it is written as untimed.
set out [open $::env(HOLD_RESULT) w]
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set vertex [lindex [[sta::get_port_pin_error port $port] vertices] 0]
  if {[get_property $port direction] eq "input"} {
    set edges [$vertex out_edge_iterator]
  } else {
    set edges [$vertex in_edge_iterator]
  }
  set slack [get_property $port slack_min]
  if {![$edges has_next] || $slack eq "INF"} {
    set slack none
  } else {
    set slack [format %.2f $slack]
  }
  $edges finish
  puts $out "[get_full_name $port] $slack"
}
close $out
puts "views_test: timing: wrote $::env(HOLD_RESULT)"

# Add the OCV derates to the netlist and time it again
if {$context eq "netlist"} {
  source $::env(VIEW_DERATES)
  dict for {port values} [port_slacks $ports] {
    dict lappend slacks $port {*}$values
  }
}

# Write one line for each port
set out [open $result w]
dict for {port values} $slacks {
  puts $out "$port $values"
}
close $out
puts "views_test: timing: wrote $result"
