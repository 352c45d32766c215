# Floorplan

source flow/load.tcl

# Read the netlist
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_verilog $build/1_synth.v
link_design $design

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set site_master [[$db findMaster $tap_cell] getSite]
set site_width [expr {[$site_master getWidth] / double($dbu)}]
set row_height [expr {[$site_master getHeight] / double($dbu)}]

proc area_of {master} {
  global dbu
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Sum the area that placement starts from
# Plain flops count at the size of the scan flops that replace them.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area_of $master]}]
    continue
  }
  set index [lsearch -exact $scan_cells [$master getName]]
  if {$index >= 0 && $index % 2 == 0} {
    set master [$db findMaster [lindex $scan_cells [expr {$index + 1}]]]
  }
  set cell_area [expr {$cell_area + [area_of $master]}]
}
set needed [expr {($cell_area + $macro_area) / $target_utilization}]

# Size the core
# The core is a whole number of rows tall, and the die keeps the aspect ratio
# with the margin on every side. The core also grows until the macro row fits
# under the banks with its pin channels.
set macro_width [expr {[[$db findMaster $macro_master] getWidth] / double($dbu)}]
set macro_pitch [expr {ceil(($macro_channel + $macro_width) / $site_width) * $site_width}]
set macro_row [expr {$banks * $rams_per_bank * $macro_pitch}]
set rows [expr {max(1, int(sqrt($needed / $aspect_ratio) / $row_height) - 20)}]
while 1 {
  set core_height [expr {$rows * $row_height}]
  set die_height [expr {$core_height + 2 * $core_margin}]
  set core_width [expr {floor(($aspect_ratio * $die_height - 2 * $core_margin) / $site_width + 1e-6) * $site_width}]
  if {$core_width * $core_height >= $needed && $core_width >= $macro_row} {
    break
  }
  incr rows
}
set die_width [expr {$core_width + 2 * $core_margin}]
puts [format "flow: cells %.1f um2 after scan, macros and sensor %.1f um2, core needs %.1f um2" \
  $cell_area $macro_area $needed]
puts [format "flow: core %.3f x %.3f um (%d rows), die %.3f x %.3f um, utilization %.2f%%" \
  $core_width $core_height $rows $die_width $die_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Make the outline, rows and tracks
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] \
    [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# Place the pins
source flow/pins.tcl

save_stage 2_floorplan
