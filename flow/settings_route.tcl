# Flow settings from the clock tree on

# Clock tree
# Clock wires are estimated on M5, whose resistance is a third of the
# platform's default clock wire.
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_wire_layer M5

# Sink clusters
# Clusters are capped at 16 flops within 20 um. Left to choose, the tool
# took a 50 um diameter, and in the thin dispatch band that let a leftover
# cluster of seven flops string out over more than 100 um of leaf wire.
set clock_cluster_size 16
set clock_cluster_diameter 20

# Read clock gates
# Each bank's read clock gate takes three buffers of about 25 ps at SS ahead
# of its clock pin, which brings it to about the registers' mean arrival.
set read_clock_gates {*u_read_gate.u_icg}
set read_clock_delay_cell BUFx4_ASAP7_75t_L
set read_clock_delay_stages 3

# Hold repair
# Hold slack at two payload macro read address pins fell by at least 8.0 ps
# from the global route's estimate to the extracted wires of the routed block,
# so repair aims 10 ps above the constraints.
set hold_margin 10
# Hold buffers are the kit's RVT delay cells. Repair takes the least leaky
# flavour and the best delay per area, HB4xp67 at about 41 ps at FF, where
# an LVT BUFx2 gives 12 ps, so a path needs about a third as many cells.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set short_hold_cell HB1xp67_ASAP7_75t_R

# Global routing
# M2 is derated most, because its tracks also serve the cells' pin access.
set route_adjustment_m2 0.5
set route_adjustment 0.25

# Setup repair on the global route
# Every failing endpoint is repaired, to a margin that covers what the
# estimate still misses against extraction on the worst paths.
set route_repair_tns_percent 100
set route_setup_margin 15
set route_repair_rounds 2

# Payload macro pins on the global route
# On run 9 the routed wires took 17.0 ps of setup at a write data pin and
# 12.3 ps of hold at a read address pin from the global route's estimate,
# beyond the margins above, so the repair there sees 8 ps more clock
# uncertainty at the macros' write and read clock pins. The specification's
# uncertainty is repeated because pin uncertainty replaces the clock's.
set core_setup_uncertainty 33
set core_hold_uncertainty 8
set macro_setup_margin 8
set macro_hold_margin 8

# Slew and capacitance repair on the global route
# The fitted layer capacitance matches extraction on average, and single
# nets spread around it, so repair aims inside the limits. Release 1.1
# reached 319.7 ps of slew at SS after extraction on nets that repair had
# left under 288 ps (10% inside), so slew repair aims 15% inside, for at
# least 5 ps of margin on the routed block.
set route_slew_margin 15
set route_cap_margin 10

# Fill and netlist
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
set physical_cells {TAPCELL* FILLER*}
