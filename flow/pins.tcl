# Pin placement

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# Ports whose names match the patterns, in pattern and bit order
proc ports_like {args} {
  global block
  set found {}
  foreach pattern $args {
    set matched {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name]} {
        set bit 0
        regexp {\[([0-9]+)\]$} $name -> bit
        lappend matched [list $name $bit]
      }
    }
    if {![llength $matched]} {
      error "pins: no port matches $pattern"
    }
    foreach pair [lsort -integer -index 1 $matched] {
      lappend found [lindex $pair 0]
    }
  }
  return $found
}

# Nearest track of a layer
proc on_track {layer_name along position} {
  global block tech dbu
  set grid [$block findTrackGrid [$tech findLayer $layer_name]]
  set lines [expr {$along eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  set origin [lindex $lines 0]
  set step [expr {[lindex $lines 1] - $origin}]
  set index [expr {round(($position * $dbu - $origin) / double($step))}]
  return [expr {($origin + $index * $step) / double($dbu)}]
}

# Spread ports evenly along one edge, alternating between the edge's layers
# Positions along the edge are core coordinates, from the core's west or south edge.
proc spread_pins {names edge from to} {
  global tech dbu pin_layers_ns pin_layers_ew pin_length die_width die_height core_margin
  set count [llength $names]
  set step [expr {double($to - $from) / $count}]
  set layers [expr {$edge in {north south} ? $pin_layers_ns : $pin_layers_ew}]
  for {set i 0} {$i < $count} {incr i} {
    set layer [lindex $layers [expr {$i % [llength $layers]}]]
    set width [expr {[[$tech findLayer $layer] getWidth] / double($dbu)}]
    set position [expr {$core_margin + $from + ($i + 0.5) * $step}]
    set inside [expr {$pin_length / 2}]
    switch $edge {
      north {
        set location [list [on_track $layer x $position] [expr {$die_height - $inside}]]
        set size [list $width $pin_length]
      }
      south {
        set location [list [on_track $layer x $position] $inside]
        set size [list $width $pin_length]
      }
      west {
        set location [list $inside [on_track $layer y $position]]
        set size [list $pin_length $width]
      }
      east {
        set location [list [expr {$die_width - $inside}] [on_track $layer y $position]]
        set size [list $pin_length $width]
      }
    }
    place_pin -pin_name [lindex $names $i] -layer $layer -location $location \
      -pin_size $size -force_to_die_boundary
  }
  puts [format "pins: %d on the %s edge from %.2f to %.2f um" $count $edge $from $to]
}

set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
set middle [expr {$core_width / 2}]
set fill_band_top [expr {$core_height - $dispatch_band_height}]
set bank_band_top [expr {$fill_band_top - $fill_band_height}]

# Rename, north, with the clock and reset at the middle
set dispatch [ports_like disp_valid* disp_uop* disp_ready]
set half [expr {[llength $dispatch] / 2}]
spread_pins [lrange $dispatch 0 [expr {$half - 1}]] north \
  $pin_corner_keepout [expr {$middle - $clock_pin_gap}]
spread_pins [lrange $dispatch $half end] north \
  [expr {$middle + $clock_pin_gap}] [expr {$core_width - $pin_corner_keepout}]
spread_pins [ports_like core_clk] north [expr {$middle - 0.5}] [expr {$middle + 0.5}]
spread_pins [ports_like core_rst_n] north [expr {$middle + 0.5}] [expr {$middle + 1.5}]

# Issue ports, south, each under its own bank
# Banks 2 and 3 leave the middle to the flags results and load completions.
set column [expr {$core_width / $banks}]
set inset 0.5
for {set bank 0} {$bank < $banks} {incr bank} {
  set from [expr {$bank * $column + $inset}]
  set to [expr {($bank + 1) * $column - $inset}]
  if {$bank == $banks / 2 - 1} {
    set to [expr {$middle - $south_middle_window / 2}]
  }
  if {$bank == $banks / 2} {
    set from [expr {$middle + $south_middle_window / 2}]
  }
  set issue {}
  foreach base {iss_valid iss_entry iss_payload} {
    set bus [ports_like $base*]
    set width [expr {[llength $bus] / $banks}]
    lappend issue {*}[lrange $bus [expr {$bank * $width}] [expr {($bank + 1) * $width - 1}]]
  }
  spread_pins $issue south $from $to
}
spread_pins [ports_like flag_valid* flag_result* ldc_valid* ldc_entry*] south \
  [expr {$middle - $south_middle_window / 2}] [expr {$middle + $south_middle_window / 2}]

# Fill bus, west to east at the same heights
set fill_in [ports_like fill_in_data* fill_in_ctrl*]
set fill_out [ports_like fill_out_data* fill_out_ctrl*]
spread_pins $fill_in west [expr {$bank_band_top + $pin_band_inset}] [expr {$fill_band_top - $pin_band_inset}]
spread_pins $fill_out east [expr {$bank_band_top + $pin_band_inset}] [expr {$fill_band_top - $pin_band_inset}]

# Ring and test, east, beside the bank band
spread_pins [ports_like ring_clk ring_rst_n ring_in_* ring_out_* scan_en test_mode scan_in* scan_out*] east \
  [expr {$macro_band_top + $pin_band_inset}] [expr {$bank_band_top - $pin_band_inset}]
