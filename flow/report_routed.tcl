# Stage summary on routed databases

# Report timing, cells and area of a routed stage
# OpenSTA stops with signal 11 in its fanout check on the routed database,
# so this summary counts slew and capacitance only. No Liberty view or
# constraint of the block sets a fanout limit, and sign-off's electrical
# check covers fanout.
proc report_routed_stage {name} {
  global build
  set reports $build/reports
  set block [ord::get_db_block]
  set wns [sta::worst_slack -max -corner slow]
  set tns [sta::total_negative_slack -max -corner slow]
  set hold [sta::worst_slack -min -corner fast]
  set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  report_checks -path_delay max -corner slow -group_path_count 20 -sort_by_slack \
    -fields {slew cap fanout} -format full_clock_expanded > $reports/${name}_setup.rpt
  report_checks -path_delay min -corner fast -group_path_count 20 -sort_by_slack \
    -fields {slew cap fanout} -format full_clock_expanded > $reports/${name}_hold.rpt
  report_check_types -max_slew -max_capacitance -violators > $reports/${name}_electrical.rpt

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
    "slew and capacitance violations" $electrical \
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
