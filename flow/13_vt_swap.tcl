# Threshold voltage swap on the routed database

source flow/load.tcl
source flow/settings_route.tcl
source flow/report_routed.tcl
open_stage 12_route
set block [ord::get_db_block]
set db [ord::get_db]
set reports $build/reports

# Time both corners on the wires extracted from this database
foreach corner {slow fast} {
  read_spef -corner $corner $build/12_route.spef
}
set ::clock_tree_built 1
read_constraints
report_routed_stage 13_vt_swap_before

# Swap margins
# An LVT cell and its SLVT twin differ only in their implant layers, so a
# swap moves no pin and keeps every routed wire and its extracted parasitics.
# Timing here then equals sign-off's on the same wires (run 11: -4.8 ps and
# 7.7 ps in both), and the margins only keep the result off zero. A swap is
# taken back when it brings a hold path at the fast corner under 7 ps, about
# what the routed database holds before any swap.
set swap_setup_margin 2
set swap_hold_margin 7
set swap_passes 10

# Hold slew 7 ps inside the Liberty limit of 320 ps
# The swap passes treat a pin over 313 ps as over the limit, so that the
# block keeps at least 5 ps of slew margin at SS.
set slew_limit 320
set swap_slew_margin 7
set_max_transition [expr {$slew_limit - $swap_slew_margin}] [current_design]

# Return the twin of an LVT cell in another flavour, or nothing
proc lvt_twin {inst suffix} {
  global db
  set name [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_L $name]} {
    return ""
  }
  set twin [$db findMaster [regsub {_L$} $name $suffix]]
  if {$twin eq "NULL"} {
    return ""
  }
  return $twin
}

# Return the cells that drive the data part of a path
proc data_path_cells {path} {
  set cells {}
  foreach pin [$path pins] {
    if {[sta::is_clock $pin] || ![$pin is_driver]} {
      continue
    }
    set inst [$pin instance]
    if {$inst eq "NULL"} {
      continue
    }
    set inst [sta::sta_to_db_inst $inst]
    if {$inst ne "NULL"} {
      lappend cells $inst
    }
  }
  return $cells
}

# Return the drivers of the pins over the slew limit at the slow corner
# The report is read line by line, and a line that fits none of its forms
# stops the stage.
proc slew_violation_drivers {} {
  global block
  utl::teeStringBegin
  report_check_types -max_slew -violators -corner slow
  set report [utl::teeStringEnd]
  set drivers {}
  foreach line [split $report "\n"] {
    if {[regexp {^\s*$} $line] || [regexp {^max slew$} $line]
        || [regexp {^Pin\s+Limit\s+Slew\s+Slack$} $line] || [regexp {^-+$} $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> pin_name]} {
      error "vt_swap: unparsed slew report line: $line"
    }
    set pins [get_pins -quiet $pin_name]
    if {$pins ne ""} {
      set net [[sta::sta_to_db_pin $pins] getNet]
    } else {
      set net [[$block findBTerm $pin_name] getNet]
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      }
    }
  }
  return [lsort -unique $drivers]
}

# Swap a cell and note it
set swapped [dict create]
set kept_lvt [dict create]
proc swap_cell {inst twin} {
  global swapped
  dict set swapped [$inst getName] [list $inst [[$inst getMaster] getName] [$twin getName]]
  $inst swapMaster $twin
}

# Swap LVT cells on failing paths to SLVT, and take back hold failures
# Each pass swaps every LVT cell that drives a path under the setup margin
# and every LVT driver of a net over the slew limit, then undoes a swap on
# any hold path that it brought under the hold margin, and keeps that cell
# LVT from then on.
for {set pass 1} {$pass <= $swap_passes} {incr pass} {
  set candidates [dict create]
  set setup_ends [find_timing_paths -path_delay max -corner slow -group_path_count 10000 \
    -endpoint_path_count 1 -slack_max $swap_setup_margin]
  foreach path_end $setup_ends {
    foreach inst [data_path_cells [$path_end path]] {
      dict set candidates [$inst getName] $inst
    }
  }
  foreach inst [slew_violation_drivers] {
    dict set candidates [$inst getName] $inst
  }
  set count 0
  dict for {name inst} $candidates {
    if {[dict exists $kept_lvt $name]} {
      continue
    }
    set twin [lvt_twin $inst _SL]
    if {$twin ne ""} {
      swap_cell $inst $twin
      incr count
    }
  }
  puts "vt_swap: pass $pass, [llength $setup_ends] endpoints under the setup margin, $count cells swapped"
  if {$count == 0} {
    break
  }

  # Undo swaps on short hold paths
  set undone 0
  set hold_ends [find_timing_paths -path_delay min -corner fast -group_path_count 10000 \
    -endpoint_path_count 1 -slack_max $swap_hold_margin]
  foreach path_end $hold_ends {
    foreach inst [data_path_cells [$path_end path]] {
      set name [$inst getName]
      if {[dict exists $swapped $name]} {
        lassign [dict get $swapped $name] inst original twin_name
        $inst swapMaster [$db findMaster $original]
        dict unset swapped $name
        dict set kept_lvt $name 1
        incr undone
      }
    }
  }
  if {$undone > 0} {
    puts "vt_swap: pass $pass, $undone swaps undone for hold"
  }
}

puts "vt_swap: [dict size $swapped] cells swapped to SLVT, [dict size $kept_lvt] kept LVT for hold"
report_routed_stage 13_vt_swap_slvt

# Recover leakage on SLVT and LVT cells with slack
# An RVT cell leaks about a tenth of its LVT twin and is about a third
# slower at SS, and an LVT cell about a tenth of its SLVT twin. Twins have
# the same pins and outline, so a swap keeps every wire. Cells are swapped in rounds from the most setup slack down,
# clock tree cells excepted. After a round, every endpoint that fell under
# its floor, or under its slack before the recovery where that was lower,
# has the round's swaps on the nets of its paths taken back, and those
# cells stay LVT.
# A round that does not settle so is taken back half by half, from the
# swaps of least slack.
# Drivers that the round brought over the slew limit are taken back too.
set recover_thresholds {320 250 200 150 110 80 60 45 35}
set recover_setup_floor 15
set recover_hold_floor 10
set recover_checks 6
set recover_paths 20
# The kit's RVT Liberty at FF is a later release than those at SS and TT,
# and its XOR2, XNOR2 and HAxp5 arcs do not match the SS view's, so OpenSTA
# drops those arcs at FF. These cells stay LVT. So do the flip-flops. With
# them in the recovery, run 19 took back most of its first rounds half by
# half for scan hops whose hold fell just under the floor.
set recover_kept {HAxp5_* XOR2* XNOR2* SDF* DFF*}

# Return the cells on a net
proc net_cells {net} {
  set cells {}
  foreach other [get_pins -quiet -of_objects $net] {
    set inst [$other instance]
    if {$inst eq "NULL"} {
      continue
    }
    set inst [sta::sta_to_db_inst $inst]
    if {$inst ne "NULL"} {
      lappend cells $inst
    }
  }
  return $cells
}

# Return the cells on a path's nets, its own and the other loads
# A load's input capacitance changes with its flavour and so moves the
# path's delay. In run 19 a scan hop fell from over 10 ps of hold to 9.39 ps
# with no swapped cell on its path.
proc path_net_cells {path} {
  set cells {}
  foreach pin [$path pins] {
    if {[sta::is_clock $pin] || ![$pin is_driver] || [$pin net] eq "NULL"} {
      continue
    }
    lappend cells {*}[net_cells [$pin net]]
  }
  return $cells
}

# Return the endpoints under a floor with their worst slack and the cells
# on the nets of their paths under it, up to paths paths for each endpoint
# The cells are read at once, because the next search frees the paths.
proc endpoints_under {side corner floor {paths 1}} {
  set found [dict create]
  foreach path_end [find_timing_paths -path_delay $side -corner $corner -group_path_count 1000000 \
      -endpoint_path_count $paths -slack_max $floor] {
    set end [get_full_name [[$path_end vertex] pin]]
    set cells [path_net_cells [$path_end path]]
    set slack [sta::time_sta_ui [$path_end slack]]
    if {[dict exists $found $end]} {
      lassign [dict get $found $end] known worst
      set cells [concat $known $cells]
      set slack [expr {min($slack, $worst)}]
    }
    dict set found $end [list $cells $slack]
  }
  return $found
}

# Return the worst setup slack at a list of output pins
proc output_slack {pins} {
  set worst 1e6
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack]} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

# Return the next slower and less leaky twin of a cell, or nothing
# SLVT goes to LVT, and LVT to RVT where the cell may be RVT.
proc slower_twin {inst} {
  global db recover_kept
  set name [[$inst getMaster] getName]
  if {[string match *_ASAP7_75t_SL $name]} {
    set twin [$db findMaster [regsub {_SL$} $name _L]]
    return [expr {$twin eq "NULL" ? "" : $twin}]
  }
  foreach pattern $recover_kept {
    if {[string match $pattern $name]} {
      return ""
    }
  }
  return [lvt_twin $inst _R]
}

# Find the SLVT and LVT cells that are not in a clock tree, with their outputs
set recover_cells [dict create]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {![string match *_ASAP7_75t_L $master] && ![string match *_ASAP7_75t_SL $master]} {
    continue
  }
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  set clock 0
  foreach pin $outputs {
    if {[sta::is_clock $pin]} {
      set clock 1
    }
  }
  if {!$clock} {
    set inst [sta::sta_to_db_inst $cell]
    dict set recover_cells [$inst getName] [list $inst $outputs]
  }
}
puts "vt_swap: [dict size $recover_cells] SLVT and LVT cells outside the clock trees"

# Return the endpoints under a floor in the mode that judges them
# Setup is judged with scan_en at 0, as the functional constraints hold it.
# Hold is judged with scan_en released, so that the scan paths count too.
# With scan_en released, OpenSTA did not report the W stage's paths into
# the payload macros that fell under the setup floor.
proc judged_under {side corner floor {paths 1}} {
  global scan_enable_port
  if {$side eq "min"} {
    unset_case_analysis [get_ports $scan_enable_port]
  }
  set found [endpoints_under $side $corner $floor $paths]
  if {$side eq "min"} {
    set_case_analysis 0 [get_ports $scan_enable_port]
  }
  return $found
}

set setup_before [judged_under max slow $recover_setup_floor]
set hold_before [judged_under min fast $recover_hold_floor]
set recovered [dict create]
set kept_for_slack [dict create]
# Take back round swaps of cells and keep those cells LVT
proc take_back {names} {
  global round kept_for_slack db
  foreach name $names {
    lassign [dict get $round $name] inst original
    $inst swapMaster [$db findMaster $original]
    dict unset round $name
    dict set kept_for_slack $name 1
  }
  return [llength $names]
}

# Take back the round's swaps on the nets of paths under their floors
# Returns 1 once no endpoint is under its floor, and 0 when the failing
# paths hold none of the round's swaps, because a swap beside them moved
# them.
proc settle_round {} {
  global round recover_checks recover_paths recover_setup_floor recover_hold_floor
  global setup_before hold_before undone failing_ends
  for {set check 1} {$check <= $recover_checks} {incr check} {
    set back {}
    set failing_ends {}
    foreach {side corner floor before} [list max slow $recover_setup_floor $setup_before \
        min fast $recover_hold_floor $hold_before] {
      dict for {end entry} [judged_under $side $corner $floor [expr {$check == 1 ? 1 : $recover_paths}]] {
        lassign $entry cells slack
        if {[dict exists $before $end] && $slack >= [lindex [dict get $before $end] 1] - 0.05} {
          continue
        }
        lappend back {*}$cells
        lappend failing_ends [format "%s %s %.2f" $side $end $slack]
      }
    }
    foreach inst [slew_violation_drivers] {
      lappend back $inst
    }
    set names {}
    foreach inst [lsort -unique $back] {
      if {[dict exists $round [$inst getName]]} {
        lappend names [$inst getName]
      }
    }
    incr undone [take_back $names]
    if {![llength $names]} {
      return [expr {![llength $failing_ends]}]
    }
  }
  return 0
}

foreach threshold $recover_thresholds {
  # Swap every LVT cell with this much slack
  set round [dict create]
  dict for {name entry} $recover_cells {
    lassign $entry inst outputs
    if {[dict exists $kept_for_slack $name] || [dict exists $recovered $name]} {
      continue
    }
    set slack [output_slack $outputs]
    if {[slower_twin $inst] eq "" || $slack < $threshold} {
      continue
    }
    dict set round $name [list $inst [[$inst getMaster] getName] $slack]
  }
  dict for {name entry} $round {
    set inst [lindex $entry 0]
    $inst swapMaster [slower_twin $inst]
  }

  # Settle the round, halving it from its least slack while it does not
  set undone 0
  while {![settle_round]} {
    if {![dict size $round]} {
      error "vt_swap: endpoints stay under their floors with every swap of the round taken back"
    }
    set ranked [lsort -real -index 1 [lmap {name entry} $round {list $name [lindex $entry 2]}]]
    set half [lrange $ranked 0 [expr {max(0, [llength $ranked] / 2 - 1)}]]
    puts "vt_swap: recovery at $threshold ps takes back [llength $half] swaps of the least slack, under the floors: [lrange $failing_ends 0 2]"
    incr undone [take_back [lmap item $half {lindex $item 0}]]
  }
  dict for {name entry} $round {
    dict set recovered $name [lindex $entry 1]
  }
  puts [format "vt_swap: recovery at %d ps slack, %d cells to RVT, %d taken back, setup %.1f ps, hold %.1f ps" \
    $threshold [dict size $round] $undone [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]]
}
puts "vt_swap: [dict size $recovered] cells swapped to RVT, [dict size $kept_for_slack] kept LVT for slack"

# List the swaps
set listing [open $reports/13_vt_swap_list.rpt w]
dict for {name entry} $swapped {
  lassign $entry inst original twin_name
  puts $listing "$name $original $twin_name"
}
dict for {name original} $recovered {
  puts $listing "$name $original [[[$block findInst $name] getMaster] getName]"
}
close $listing

report_routed_stage 13_vt_swap
save_stage 13_vt_swap
