# Scan flop replacement

source flow/load.tcl
open_stage 5_taps

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable net
set enable [$block findBTerm $scan_enable_port]
if {$enable eq "NULL" || [$enable getNet] eq "NULL"} {
  error "scan: no net on port $scan_enable_port"
}
set enable_net [$enable getNet]

# Swap every plain flop for the scan flop of equal drive
# The kit's scan flop has two more pins than its plain twin, which odb's
# swapMaster refuses, so each flop is made again under its own name with its
# nets. The reset synchronizer flops are DFFASRHQN cells, which no pair
# names, so they stay plain and out of the chains.
set swapped 0
foreach inst [$block getInsts] {
  set index [lsearch -exact $scan_cells [[$inst getMaster] getName]]
  if {$index < 0 || $index % 2} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster [lindex $scan_cells [expr {$index + 1}]]] $name]
  foreach {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $enable_net

  # Hold SI on the flop's own output until the chains are stitched, so that
  # placement and timing see no floating scan input
  set output [[$flop findITerm QN] getNet]
  if {$output eq "NULL"} {
    error "scan: $name drives nothing"
  }
  [$flop findITerm SI] connect $output
  incr swapped
}
puts "scan: $swapped flops swapped, SE on $scan_enable_port"

# Every flop left must be a reset synchronizer stage
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match DFF* $name] && ![string match DFFASRHQN* $name]} {
    error "scan: [$inst getName] is still a $name"
  }
}

global_connect
check_supplies

save_stage 6_scan
