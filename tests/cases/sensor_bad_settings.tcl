# Sensor settings with the wrong matrix

# Take the flow's settings, then narrow the matrix to bank 0
# The centre moves into the west of the block, so check_sensor.py must fail
# the sensor's distance from it.
source flow/settings.tcl
set matrix_registers {g_bank*0*.u_bank.vec_*}
