# Flow settings

set design issue_scheduler
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set thread_count 6

# Technology and cells
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list \
  $platform_dir/lef/fakeregfile_32x46.lef \
  views/droop_sensor.lef]
set site asap7sc7p5t

# Corners
# The payload macro ships one typical view, which stands in at both corners
# under the 10% derate of the constraints.
proc cell_libs {vt corner} {
  global lib_dir
  return [list \
    $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
}

# Every flavour that the netlist may use, at one corner
# RVT leaks about a tenth of LVT and is about a third slower at SS. SLVT
# leaks about ten times LVT.
set flavours {RVT LVT SLVT}
proc corner_libs {corner} {
  global flavours
  set libs {}
  foreach vt $flavours {
    set libs [concat $libs [cell_libs $vt $corner]]
  }
  return $libs
}
set macro_lib $lib_dir/fakeregfile_32x46.lib
set slow_libs [concat [corner_libs SS] [list $macro_lib views/droop_sensor_ss.lib]]
set fast_libs [concat [corner_libs FF] [list $macro_lib views/droop_sensor_ff.lib]]
set flow_sdc constraints/func.sdc
set asynchronous_inputs {core_rst_n ring_rst_n}

# Cells kept out of mapping and repair
# DFFHQx4 has no scan twin, so flops must map to DFFHQN.
# RVT cells come in only as hold buffers and through the swap on the routed
# database.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* DFFL* DHL* DLL* DFFASRHQN* *_ASAP7_75t_R}

# Synthesis
set synth_libs [cell_libs LVT SS]
set synth_macro_libs [list $macro_lib]
set synth_blackboxes {droop_sensor}
set abc_driver BUFx2_ASAP7_75t_L
set abc_load_ff 3.898
set core_period_ps 1111
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set pass_buffer {BUFx2_ASAP7_75t_L A Y}

# Floorplan
# The floorplan stage sizes the core from the synthesized netlist, so that
# the cells after scan replacement, the payload macros and the sensor fill
# target_utilization of it, in a die of aspect_ratio with core_margin on
# every side.
set target_utilization 0.48
set aspect_ratio 1.6
set core_margin 2.16

# Bands
# The issue and macro bands are measured up from the core's south edge, and
# the dispatch and fill bands down from its north edge. The bank band takes
# what is left between the macro band and the fill band.
set issue_band_top 8.64
set macro_band_top 29.70
set dispatch_band_height 21.60
set fill_band_height 19.44

# Pins
# Windows along an edge are measured from the core's west or south edge.
set pin_layers_ns {M5 M7}
set pin_layers_ew {M4 M6}
set pin_length 0.2
set pin_corner_keepout 3.0
set clock_pin_gap 2.0
set south_middle_window 12.0
set pin_band_inset 0.27

# Macros
set banks 6
set rams_per_bank 3
set macro_master fakeregfile_32x46
set macro_channel 3.0
set macro_pin_side west
# Macro rows start a multiple of 2.16 um above the core's south edge, which
# is on both the row grid and the M4 track pitch of their pins.
set macro_row_y 10.80
set sensor_master droop_sensor
set sensor_instance u_sensor
set sensor_halo 2.0
set sensor_blocked_layers {M1 M2 M3 M4}
set matrix_registers {*u_bank.vec_*}
set estimate_overflow 0.3
set row_halo 2.0
set row_min_width 5.0

# Power grid
# Straps over the logic, by layer
set rail_width 0.018
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set m5_offset 0.3
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
set m6_offset 0.513
set m7_width 0.544
set m7_spacing 1.0
set m7_pitch 40.0
set m7_offset 10.0

# M8 pairs are 5 um apart, so that on every row of feed points the VDD and
# VSS straps reach under the feed points' boxes and the current goes down to
# M8 at once. M9 straps are at the 2 um that the layer allows, with their
# centres, where the feed points lie, still 2.3 um from the pair's centre.
set m8_width 1.5
set m8_spacing 1.0
set m9_width 2.0
set m9_spacing 2.6

# Lattice of the M8 and M9 pairs and the feed points
# Pair centres lie this far from the core's south-west corner. Sign-off feeds
# each supply at points on its M9 straps, one every source_pitch along a
# strap on rows through the M8 pair centres, which puts a row over the macro
# band. The sensor's centre is snapped to a point of this lattice, so that a
# VDD and a VSS pair of each layer and a feed point lie directly over it.
set m8_pitch 5.0
set m8_pair_offset 5.0
set m9_pitch 20.0
set m9_pair_offset 10.0
set source_pitch 20.0

# Straps over each payload macro, offsets from its pins
set macro_m5_width 0.12
set macro_m5_spacing 0.42
set macro_m5_pitch 1.08
set macro_m5_offset 0.2
set macro_m6_width 0.576
set macro_m6_spacing 0.192
set macro_m6_pitch 2.16
set macro_m6_offset 0.3
set macro_m7_spacing 1.0
set macro_m7_pitch 20.0
set macro_m7_offset 1.9

# Straps over the sensor, offsets from its south-west corner
# M6 and M7 widths are taken from the layers' width tables.
set sensor_m6_width 0.288
set sensor_m6_spacing 0.252
set sensor_m6_pitch 2.16
set sensor_m6_offset 0.5
set sensor_m7_width 0.416
set sensor_m7_spacing 0.544
set sensor_m7_pitch 3.84
set sensor_m7_offset 0.48

# Via rules above M6
# V6 and V7 cuts are 32 nm with 45 nm between them, so a 78 nm pitch.
set m6_m7_cut_pitch 0.078
set m7_m8_cut_pitch 0.078
set m8_m9_cut_pitch 0.114
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# Taps
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# Scan
# Plain flops and their scan twins, in pairs
set scan_cells {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}
set scan_enable_port scan_en
set scan_chains 16
set chain_clock(core_clk) {0 14}
set chain_clock(ring_clk) {15 15}
set synchronizer_first_stage {*first_stage_q*}
set chain_bin 10.0

# Placement and repair
set port_buffer BUFx4_ASAP7_75t_L
set case_ports {scan_en test_mode}
set place_density 0.60
set place_pad 1
set place_overflow 0.1
# Each bank's global placement starts fenced into its column, with a channel
# between columns for the cells that no bank owns. Nets with more pins than
# label_fanout give no cell a unit.
set bank_channel 2.16
set label_fanout 32
set repair_tns_percent 20

# Routing
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4

# Wire resistance (kohm/um) and capacitance (fF/um) of the routing layers
# Each capacitance is the extraction rules' value for a minimum-width wire at
# the wire density of the routed block, fitted over the routed nets of the
# first routed run. The kit's values are low by 8% to 22% on M3, M4 and M6,
# which made the global route's timing optimistic. Resistance stays at the
# kit's value, which is above the rules on M2 to M4 and so stands in for the
# detours and pin vias that the global route does not see.
set layer_rc {
  M2 4.62311E-02 1.808E-01
  M3 3.63251E-02 1.668E-01
  M4 2.03083E-02 2.075E-01
  M5 1.93005E-02 1.709E-01
  M6 1.18619E-02 2.150E-01
  M7 1.25311E-02 1.518E-01
}
