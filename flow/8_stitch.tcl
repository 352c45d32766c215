# Scan chain stitching

source flow/load.tcl
open_stage 7_gpl
set_parasitics
read_constraints

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Root clock port of a flop
# Clock gates, buffers and inverters are followed to the port that feeds them.
proc clock_root {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[string match BUF* $master] || [string match INV* $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  error "stitch: no clock port reaches [$flop getName]"
}

# Location of an instance's center in um
proc center {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Order flops along a serpentine over horizontal bands
proc serpentine {flops} {
  global chain_bin
  set keyed {}
  foreach flop $flops {
    lassign [center $flop] x y
    set band [expr {int($y / $chain_bin)}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $flop]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $entry 2}]
}

# Group the scan flops by clock
set domains {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict lappend domains [clock_root $inst] $inst
  }
}
foreach clock [dict keys $domains] {
  if {![info exists chain_clock($clock)]} {
    error "stitch: flops on clock $clock have no chains"
  }
  puts "stitch: [llength [dict get $domains $clock]] flops on $clock"
}

# Cut each clock's serpentine into chains of equal length
set chains {}
foreach clock [lsort [array names chain_clock]] {
  lassign $chain_clock($clock) first last
  set order [serpentine [dict get $domains $clock]]
  set count [expr {$last - $first + 1}]
  set total [llength $order]
  for {set index 0} {$index < $count} {incr index} {
    set from [expr {$index * $total / $count}]
    set to [expr {($index + 1) * $total / $count - 1}]
    dict set chains [expr {$first + $index}] [list $clock [lrange $order $from $to]]
  }
}

# Keep every chain from ending on a synchronizer's first stage
# The last flop of a chain drives scan_out, so it must be neither such a
# stage nor a flop whose output already reaches a port.
dict for {chain entry} $chains {
  lassign $entry clock flops
  set end [expr {[llength $flops] - 1}]
  for {set index $end} {$index >= 0} {incr index -1} {
    set flop [lindex $flops $index]
    if {![string match $synchronizer_first_stage [$flop getName]] &&
        ![llength [[[$flop findITerm QN] getNet] getBTerms]]} {
      break
    }
  }
  if {$index < 0} {
    error "stitch: chain $chain has no flop that can end it"
  }
  if {$index != $end} {
    set flop [lindex $flops $index]
    set flops [lreplace $flops $index $index]
    lappend flops $flop
    dict set chains $chain [list $clock $flops]
  }
}

# Connect each chain from its scan_in to its scan_out
file mkdir $build/chains
dict for {chain entry} $chains {
  lassign $entry clock flops
  set input [$block findBTerm "scan_in\[$chain\]"]
  set output [$block findBTerm "scan_out\[$chain\]"]
  if {$input eq "NULL" || $output eq "NULL"} {
    error "stitch: no scan_in or scan_out port for chain $chain"
  }

  # Feed the first flop from scan_in
  set net [$input getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $input connect $net
  }
  foreach flop $flops {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $net
    set net [[$flop findITerm QN] getNet]
  }

  # Drive scan_out from the last flop in place of its tie cell
  # Synthesis ties scan_out low, through a buffer where the tie net had other
  # names, so the tie and any such buffer go.
  set old [$output getNet]
  $output disconnect
  while {$old ne "NULL" && ![llength [$old getBTerms]]} {
    set loads 0
    set driver ""
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads || $driver eq ""} {
      break
    }
    set master [[$driver getMaster] getName]
    if {![string match TIELO* $master] && ![string match BUF* $master]} {
      error "stitch: scan_out\[$chain\] is driven by [$driver getName], not a tie cell"
    }
    set next [expr {[string match BUF* $master] ? [[$driver findITerm A] getNet] : "NULL"}]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old
    set old $next
  }
  $output connect $net

  # Write the order and polarity for the shift simulation
  # SDFH drives QN, so a flop holds the bit from scan_in inverted once for
  # every flop ahead of it in the chain.
  set count [llength $flops]
  set file [open [format "%s/chains/chain_%02d.txt" $build $chain] w]
  puts $file "# Scan chain $chain of issue_scheduler, written by flow/8_stitch.tcl"
  puts $file "# clock $clock, scan_in\[$chain\] to scan_out\[$chain\], $count flops"
  puts $file "# scan_out shows the bit from scan_in inverted $count times"
  puts $file "# position instance inverted"
  for {set index 0} {$index < $count} {incr index} {
    puts $file "$index [[lindex $flops $index] getName] [expr {$index % 2}]"
  }
  close $file
  puts "stitch: chain $chain on $clock, $count flops, ends on [[lindex $flops end] getName]"
}

# Check the chains against the scan flops
set stitched 0
dict for {chain entry} $chains {
  incr stitched [llength [lindex $entry 1]]
}
set flops 0
foreach clock [dict keys $domains] {
  incr flops [llength [dict get $domains $clock]]
}
if {[dict size $chains] != $scan_chains || $stitched != $flops} {
  error "stitch: [dict size $chains] chains hold $stitched of $flops flops"
}
puts "stitch: [dict size $chains] chains hold all $flops scan flops"
check_timing_setup

save_stage 8_stitch
