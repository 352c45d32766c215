# SLVT share over the limit

# Swap every third LVT cell of a copy for its SLVT twin
# check_slvt.py must fail on the copy, with about 33% SLVT against 28%.
read_db $::env(DATABASE)
set db [ord::get_db]
set swapped 0
set seen 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)_L$} $name -> stem] || [[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  incr seen
  if {$seen % 3 != 0} {
    continue
  }
  set twin [$db findMaster ${stem}_SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}
puts "slvt_bad_swap: $swapped of $seen LVT cells swapped to SLVT"
write_db $::env(BAD_DATABASE)
puts "slvt_bad_swap: wrote $::env(BAD_DATABASE)"
