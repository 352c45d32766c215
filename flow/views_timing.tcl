# Timing view at one corner

source flow/settings.tcl
source flow/settings_route.tcl
set build $::env(BUILD)
set corner $::env(VIEW_CORNER)
set_thread_count [expr {min($thread_count, $::env(THREADS))}]

# Read one corner alone
# With several corners in one session every view takes the slow corner's
# clock-to-output times, which would hide hold misses at the core's level.
set view_libs [dict create \
  ss [concat [corner_libs SS] [list $macro_lib views/droop_sensor_ss.lib]] \
  tt [concat [corner_libs TT] [list $macro_lib views/droop_sensor_tt.lib]] \
  ff [concat [corner_libs FF] [list $macro_lib views/droop_sensor_ff.lib]]]
foreach lib [dict get $view_libs $corner] {
  read_liberty $lib
}
read_db $build/final.odb
read_spef $build/final.spef

# Read the functional constraints without driving cells, loads and derates
# A driving cell on the clock port would be counted into every arc of the
# model, and a load on an output would be added to every load point of its
# table. The core's own drivers and loads take their place where the block
# is used. write_timing_model applies no OCV derate, so every arc is nominal.
set ::clock_tree_built 1
read_sdc $build/views_work/func_views.sdc

# Write the model
write_timing_model -library_name issue_scheduler_$corner -cell_name issue_scheduler \
  $build/views/issue_scheduler_$corner.lib
puts "views: wrote $build/views/issue_scheduler_$corner.lib"

# Measure the earliest and latest clock-to-output times
# write_timing_model keeps only the latest path to each output. The early
# view moves each of its tables by the difference between the two. Both are
# measured as the model measures the late one, from the clock edge on every
# path at the output that the edge launches, and without derates.
sta::worst_slack_cmd max
set clock_ports [dict create]
foreach clock [all_clocks] {
  dict set clock_ports [get_name $clock] [get_full_name [lindex [get_property $clock sources] 0]]
}
set times [open $build/views_work/clock_to_output_$corner.txt w]
foreach port [all_outputs] {
  set vertex [lindex [[sta::get_port_pin_error port $port] vertices] 0]
  set found [dict create]
  foreach output_edge {rise fall} {
    foreach side {min max} {
      set paths [$vertex path_iterator $output_edge $side]
      while {[$paths has_next]} {
        set path [$paths next]

        # Read the clock and its launching edge from the path's tag
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [$path tag] -> clock mark]} continue
        if {![dict exists $clock_ports $clock]} continue
        set clock_edge [expr {$mark eq "^" ? "rise" : "fall"}]

        set time [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time $clock_edge]}]]
        set key [list $clock $clock_edge $output_edge]
        if {[dict exists $found $key $side]} {
          set time [tcl::mathfunc::$side $time [dict get $found $key $side]]
        }
        dict set found $key $side $time
      }
      $paths finish
    }
  }
  dict for {key sides} $found {
    lassign $key clock clock_edge output_edge
    puts $times [format "%s %s %s %s %.5f %.5f" [get_full_name $port] [dict get $clock_ports $clock] \
      $clock_edge $output_edge [dict get $sides min] [dict get $sides max]]
  }
}
close $times
puts "views: wrote $build/views_work/clock_to_output_$corner.txt"

# Measure the registers' clock arrival as sign-off does
# The hand-off constraints name, for each clock, the register whose arrival
# is nearest the mean at every corner, as sign-off's at_mean_arrival does
# with all corners loaded. Each corner writes its mean and the rising
# arrival at every register here. The model above is already written, so
# the drivers, loads and derates added here do not reach it.
source $build/views_work/func_boundary.sdc
set insertion [open $build/views_work/insertion_$corner.txt w]
foreach clock {core_clk ring_clk} {
  lassign [::clock_arrival::measure $clock] name pins means
  set mean [sta::time_sta_ui [lindex $means 1]]
  puts $insertion "$clock [format %.3f $mean]"
  puts "views: $clock mean insertion at $corner: [format %.1f $mean] ps"
  set arrivals [open $build/views_work/arrival_${clock}_$corner.txt w]
  dict for {pin corners} $pins {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {[dict exists $rising $name]} {
      set time [sta::time_sta_ui [lindex [dict get $rising $name] 1]]
      puts $arrivals "[sta::get_full_name $pin] [format %.3f $time]"
    }
  }
  close $arrivals
}
close $insertion
