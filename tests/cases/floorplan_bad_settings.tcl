# Floorplan settings with two faults

# Take the flow's settings, then spoil two of them
# The check must fail on the halo below 2 um and on signal routing up to M8.
source flow/settings.tcl
set sensor_halo 1.0
set max_routing_layer M8
