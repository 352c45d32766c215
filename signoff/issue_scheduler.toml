# Sign-off of issue_scheduler
include = "signoff/issue_scheduler.limits.toml"
design = "design.json"

# Flow names the build folder and placed a stage of the flow, so that a run can
# judge another build or an earlier database (-D flow=build/run8, -D placed=9_place).
[vars]
flow = "build/flow"
placed = "final"

[files]
synth = "$flow/1_synth.v"
odb = "$flow/$placed.odb"
gds = "$flow/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Macros
[[macro]]
name = "droop_sensor"
lef = "views/droop_sensor.lef"
lib = { slow = "views/droop_sensor_ss.lib", typical = "views/droop_sensor_tt.lib", fast = "views/droop_sensor_ff.lib" }
model = ["views/droop_sensor_model.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["views/fakeregfile_32x46.v"]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop and stitches the chains after placement, and scan_out is tied low in the RTL until then; scan_en and test_mode are 0 in functional use"

# Structure
[[allow]]
what = "constant_output"
names = [
  "iss_entry[3]", "iss_entry[4]", "iss_entry[5]", "iss_entry[10]", "iss_entry[11]", "iss_entry[17]",
  "iss_entry[22]", "iss_entry[23]", "iss_entry[27]", "iss_entry[28]", "iss_entry[29]",
]
reason = "iss_entry of port k is the entry index k * 6 + slot, so the bits that the bank number fixes are constant on ports 0 to 4"

[[allow]]
what = "unread_input"
names = [
  "disp_uop[148]", "disp_uop[149]", "disp_uop[150]", "disp_uop[151]", "disp_uop[152]", "disp_uop[153]",
  "disp_uop[154]", "disp_uop[155]", "disp_uop[156]", "disp_uop[157]", "disp_uop[158]", "disp_uop[159]",
  "disp_uop[308]", "disp_uop[309]", "disp_uop[310]", "disp_uop[311]", "disp_uop[312]", "disp_uop[313]",
  "disp_uop[314]", "disp_uop[315]", "disp_uop[316]", "disp_uop[317]", "disp_uop[318]", "disp_uop[319]",
  "disp_uop[468]", "disp_uop[469]", "disp_uop[470]", "disp_uop[471]", "disp_uop[472]", "disp_uop[473]",
  "disp_uop[474]", "disp_uop[475]", "disp_uop[476]", "disp_uop[477]", "disp_uop[478]", "disp_uop[479]",
  "disp_uop[628]", "disp_uop[629]", "disp_uop[630]", "disp_uop[631]", "disp_uop[632]", "disp_uop[633]",
  "disp_uop[634]", "disp_uop[635]", "disp_uop[636]", "disp_uop[637]", "disp_uop[638]", "disp_uop[639]",
]
reason = "bits 148 to 159 of each rename slot are reserved and must be zero; the scheduler does not read them"

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset pin asserts its own reset_sync at once and is released through its two stages"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, and the tester holds both resets static while it shifts"

[[crossing]]
scheme = "reset"
from = ["u_ring_reset_sync.u_second"]
reason = "the ring reset state holds off the core side of the handshake at once through u_sensor_control.u_ring_reset_capture, and is released into the core domain through its two stages"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.u_second"]
reason = "the core reset state sets the ring node's capture stage at once and is released into the ring domain through u_core_running_sync"

# Ring and core handshake
[[crossing]]
scheme = "synchroniser"
from = ["ring_req"]
reason = "request of the four-phase handshake from ring_node, synchronized by u_sensor_control.u_req_sync"

[[crossing]]
scheme = "synchroniser"
from = ["core_ack"]
reason = "acknowledge of the four-phase handshake from sensor_control, synchronized by u_ring_node.u_ack_sync"

[[crossing]]
scheme = "qualified"
from = ["ring_req_write", "ring_req_addr", "ring_req_wdata"]
reason = "held by ring_node while the request is up; sensor_control reads them only after its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["core_rdata", "core_error"]
reason = "held by sensor_control while the acknowledge is up; ring_node captures them only after its synchronized acknowledge"

# Feed points
# Every M9 strap is fed every 20 um along its length, on rows through the M8
# pair centres, which puts a row over the macros and a VDD and a VSS point
# directly over the sensor. The lattice is set in flow/settings.tcl, and
# scripts/check_floorplan.py holds these points to the placed grid.
[power]
sources.VDD = [
  ["M9", 9.86, 7.16], ["M9", 9.86, 27.16], ["M9", 9.86, 47.16], ["M9", 9.86, 67.16], ["M9", 9.86, 87.16],
  ["M9", 29.86, 7.16], ["M9", 29.86, 27.16], ["M9", 29.86, 47.16], ["M9", 29.86, 67.16], ["M9", 29.86, 87.16],
  ["M9", 49.86, 7.16], ["M9", 49.86, 27.16], ["M9", 49.86, 47.16], ["M9", 49.86, 67.16], ["M9", 49.86, 87.16],
  ["M9", 69.86, 7.16], ["M9", 69.86, 27.16], ["M9", 69.86, 47.16], ["M9", 69.86, 67.16], ["M9", 69.86, 87.16],
  ["M9", 89.86, 7.16], ["M9", 89.86, 27.16], ["M9", 89.86, 47.16], ["M9", 89.86, 67.16], ["M9", 89.86, 87.16],
  ["M9", 109.86, 7.16], ["M9", 109.86, 27.16], ["M9", 109.86, 47.16], ["M9", 109.86, 67.16], ["M9", 109.86, 87.16],
  ["M9", 129.86, 7.16], ["M9", 129.86, 27.16], ["M9", 129.86, 47.16], ["M9", 129.86, 67.16], ["M9", 129.86, 87.16],
  ["M9", 149.86, 7.16], ["M9", 149.86, 27.16], ["M9", 149.86, 47.16], ["M9", 149.86, 67.16], ["M9", 149.86, 87.16],
]
sources.VSS = [
  ["M9", 14.46, 7.16], ["M9", 14.46, 27.16], ["M9", 14.46, 47.16], ["M9", 14.46, 67.16], ["M9", 14.46, 87.16],
  ["M9", 34.46, 7.16], ["M9", 34.46, 27.16], ["M9", 34.46, 47.16], ["M9", 34.46, 67.16], ["M9", 34.46, 87.16],
  ["M9", 54.46, 7.16], ["M9", 54.46, 27.16], ["M9", 54.46, 47.16], ["M9", 54.46, 67.16], ["M9", 54.46, 87.16],
  ["M9", 74.46, 7.16], ["M9", 74.46, 27.16], ["M9", 74.46, 47.16], ["M9", 74.46, 67.16], ["M9", 74.46, 87.16],
  ["M9", 94.46, 7.16], ["M9", 94.46, 27.16], ["M9", 94.46, 47.16], ["M9", 94.46, 67.16], ["M9", 94.46, 87.16],
  ["M9", 114.46, 7.16], ["M9", 114.46, 27.16], ["M9", 114.46, 47.16], ["M9", 114.46, 67.16], ["M9", 114.46, 87.16],
  ["M9", 134.46, 7.16], ["M9", 134.46, 27.16], ["M9", 134.46, 47.16], ["M9", 134.46, 67.16], ["M9", 134.46, 87.16],
  ["M9", 154.46, 7.16], ["M9", 154.46, 27.16], ["M9", 154.46, 47.16], ["M9", 154.46, 67.16], ["M9", 154.46, 87.16],
]

# Release targets
# Release 1.2 recovers power: at most 76.0 mW at TT on the workload, against
# 78.37 mW in release 1.1.
[[goal]]
figure = "power_mw"
max = 76.0
