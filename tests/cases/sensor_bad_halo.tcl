# Sensor halo with a cell and a wire in it

# Plant two faults in a copy of a placed database
# check_sensor.py must fail on a standard cell moved into the 2 um halo and
# on a short M2 wire of a signal net drawn inside it.
read_db $::env(DATABASE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set sensor [$block findInst u_sensor]
set box [$sensor getBBox]

# Move the first standard cell into the halo, west of the sensor
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} {
    break
  }
}
$inst setLocation [expr {[$box xMin] - [[$inst getMaster] getWidth] - $dbu}] [$box yMin]
puts "sensor_bad_halo: moved [$inst getName] into the halo"

# Draw an M2 wire of droop_warn along the south edge of the sensor, 1 um off
set net [$block findNet droop_warn]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
set y [expr {[$box yMin] - $dbu}]
$encoder begin $wire
$encoder newPath [$tech findLayer M2] ROUTED
$encoder addPoint [$box xMin] $y
$encoder addPoint [expr {[$box xMin] + 2 * $dbu}] $y
$encoder end
puts "sensor_bad_halo: drew 2 um of [$net getName] on M2 inside the halo"

write_db $::env(BAD_DATABASE)
puts "sensor_bad_halo: wrote $::env(BAD_DATABASE)"
