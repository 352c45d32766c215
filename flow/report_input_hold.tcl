# Hold at the input registers

# Report hold from the input ports at the fast corner, by interface
# For each register that an input port reaches, the report gives the worst
# hold slack of the paths from the ports and the register's clock arrival
# less the registers' mean, from which the ports' budgets count.
proc report_input_hold {file} {
  global hold_margin
  set groups {
    dispatch {disp_valid* disp_uop*}
    fill {fill_in_*}
    flags_and_completions {flag_* ldc_*}
    ring {ring_in_*}
    scan {scan_in*}
  }
  set mean [mean_clock_arrival core_clk fast]
  set report [open $file w]
  puts $report "hold at fast from the input ports, margin $hold_margin ps, core_clk mean arrival [format %.1f $mean] ps"
  puts $report "interface, registers, worst slack, median slack, under the margin, mean clock arrival less the mean (ps)"
  dict for {name patterns} $groups {
    set ends [find_timing_paths -from [get_ports $patterns] -path_delay min -corner fast \
      -group_path_count 100000 -endpoint_path_count 1]
    set slacks {}
    set cells {}
    set under 0
    foreach path_end $ends {
      set slack [sta::time_sta_ui [$path_end slack]]
      lappend slacks $slack
      if {$slack < $hold_margin} {
        incr under
      }
      lappend cells [get_cells -of_objects [[$path_end vertex] pin]]
    }

    # Read the clock arrivals after the paths, which a new search frees
    set offsets {}
    foreach cell $cells {
      foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin lib_pin_name] eq "CLK"} {
          lappend offsets [expr {[get_property $pin arrival_min_rise] - $mean}]
        }
      }
    }
    if {![llength $slacks]} {
      error "report_input_hold: no path from $name"
    }
    set sorted [lsort -real $slacks]
    set median [lindex $sorted [expr {[llength $sorted] / 2}]]
    set offset [expr {[llength $offsets] ? [tcl::mathop::+ {*}$offsets] / [llength $offsets] : 0.0}]
    set line [format "%s %d %.1f %.1f %d %.1f" $name [llength $slacks] [lindex $sorted 0] $median $under $offset]
    puts $report $line
    puts "input_hold: $line"
  }
  close $report
}
