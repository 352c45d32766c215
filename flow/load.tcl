# Stage setup for OpenROAD

source flow/settings.tcl
set build $::env(BUILD)
set_thread_count [expr {min($thread_count, $::env(THREADS))}]
puts "flow: [thread_count] threads"

# Read both corners
# Cells are read before the macros, so that the constraints take ps and fF
# from the cell libraries.
define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}

# Open the previous stage
proc open_stage {name} {
  global build
  puts "flow: reading $build/$name.odb"
  read_db $build/$name.odb
}

# Save this stage
proc save_stage {name} {
  global build
  write_db $build/$name.odb
  puts "flow: wrote $build/$name.odb"
}

# Report timing, cells and area of a stage
# Parasitics must be set or estimated before this is called.
proc report_stage {name} {
  global build
  set reports $build/reports
  set block [ord::get_db_block]
  set wns [sta::worst_slack -max -corner slow]
  set tns [sta::total_negative_slack -max -corner slow]
  set hold [sta::worst_slack -min -corner fast]
  set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
    + [sta::max_fanout_violation_count]}]
  report_checks -path_delay max -corner slow -group_path_count 20 -sort_by_slack \
    -fields {slew cap fanout} -format full_clock_expanded > $reports/${name}_setup.rpt
  report_checks -path_delay min -corner fast -group_path_count 20 -sort_by_slack \
    -fields {slew cap fanout} -format full_clock_expanded > $reports/${name}_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${name}_electrical.rpt

  # Count cells and the SLVT and RVT shares
  set cells 0
  set slvt 0
  set rvt 0
  set area 0.0
  set macro_area 0.0
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
      continue
    }
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
    if {[string match *_R [$master getName]]} {
      incr rvt
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set core [$block getCoreArea]
  set utilization [expr {100.0 * ($area + $macro_area) * $dbu * $dbu / ([$core dx] * double([$core dy]))}]
  report_cell_usage -file $reports/${name}_cells.rpt

  set summary [open $reports/$name.rpt w]
  foreach {label value} [list \
    "setup WNS at slow (ps)" [format %.1f $wns] \
    "setup TNS at slow (ps)" [format %.1f $tns] \
    "hold WNS at fast (ps)" [format %.1f $hold] \
    "slew, capacitance and fanout violations" $electrical \
    "cells" $cells \
    "cell area (um2)" [format %.1f $area] \
    "utilization with macros (%)" [format %.1f $utilization] \
    "SLVT cells" [format "%d (%.1f%%)" $slvt [expr {100.0 * $slvt / $cells}]] \
    "RVT cells" [format "%d (%.1f%%)" $rvt [expr {100.0 * $rvt / $cells}]]] {
    puts "flow: $label: $value"
    puts $summary "$label: $value"
  }
  close $summary
}

# Read the flow's constraints
# A warning while reading them means that a name matched nothing, so it
# stops the stage. The flow times the functional mode, whose hold checks on
# the scan inputs also cover the shift paths.
proc read_constraints {} {
  global flow_sdc
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    puts "flow: clocks are propagated"
  }
  utl::teeStringBegin
  read_sdc $flow_sdc
  set log [utl::teeStringEnd]
  if {[regexp -line {^\[(WARNING|ERROR) STA-[0-9]+\].*$} $log line]} {
    error "flow: $flow_sdc: $line"
  }
  puts "flow: read $flow_sdc"
  check_timing_setup
}

# Stop on an unconstrained endpoint or any other fault that check_setup finds
# The asynchronous resets have no input delay by design, and only they may
# lack one.
proc check_timing_setup {} {
  global asynchronous_inputs
  set faults 0
  foreach fault [sta::check_timing_cmd 1 1 1 1 1 1 1] {
    set objects [lrange $fault 1 end]
    if {[string match "*missing set_input_delay*" [lindex $fault 0]]} {
      set kept {}
      foreach object $objects {
        if {$object ni $asynchronous_inputs} {
          lappend kept $object
        }
      }
      if {![llength $kept]} {
        continue
      }
      set objects $kept
    }
    puts "flow: [lindex $fault 0]"
    foreach object [lrange $objects 0 19] {
      puts "flow:   $object"
    }
    incr faults
  }
  if {$faults} {
    error "flow: check_setup found $faults kinds of fault"
  }
  puts "flow: check_setup is clean"
}

# Set wire parasitics
# The platform gives M8 and M9 no resistance, which stops the grid's drop
# analysis, so they take the extraction rules' values. The signal layers take
# the values of layer_rc. set_layer_rc clears whichever of the two values it
# is not given.
proc set_parasitics {} {
  global platform_dir m8_resistance m9_resistance layer_rc
  global min_routing_layer max_routing_layer min_clock_layer
  source $platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance $m8_resistance
  set_layer_rc -layer M9 -resistance $m9_resistance
  foreach {layer resistance capacitance} $layer_rc {
    set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
  }
  set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $min_clock_layer-$max_routing_layer
}

# Every supply pin must be on its net
proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      if {[$iterm getNet] eq "NULL"} {
        puts "flow: open supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        incr open
      }
    }
  }
  if {$open > 0} {
    error "flow: $open supply pins are not connected"
  }
  puts "flow: every supply pin is connected"
}

# Repair hold at the fast corner with the delay cells, scan paths included
# The functional constraints hold scan_en at 0, which hides the chains' short
# paths, so the repair runs again with scan_en at 1, as in shift. Released
# instead, scan_en also exposed its own paths to the flip-flops' SE pins,
# which neither mode times, and in run 20 a weak delay cell on that net left
# 22 pins at 600 ps of slew. Each repair takes the longest delay cell first,
# and then the shortest for endpoints whose setup slack had no room for the
# long one.
proc repair_hold {} {
  global hold_cells short_hold_cell hold_margin scan_enable_port
  foreach scan_enable {0 1} {
    set_case_analysis $scan_enable [get_ports $scan_enable_port]
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $hold_margin
    set_dont_use $hold_cells
    unset_dont_use $short_hold_cell
    repair_timing -hold -hold_margin $hold_margin
    set_dont_use $short_hold_cell
  }
  set_case_analysis 0 [get_ports $scan_enable_port]
}
