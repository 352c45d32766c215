# Functional mode with a late droop warning

# Take the functional constraints, then move the warning to 900 ps after clk
# The slow corner's setup paths from u_sensor/droop_warn then miss the cycle,
# so throttle_timing.py must fail.
source constraints/func.sdc
set_assigned_delay -cell -scene slow -max -from [get_pins u_sensor/clk] -to [get_pins u_sensor/droop_warn] 900
