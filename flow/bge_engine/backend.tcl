# clock tree
set clock(layer) M5
set clock(root_buffer) BUFx16f_ASAP7_75t_L
set clock(row_buffer) BUFx12f_ASAP7_75t_L
set clock(buffers) {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock(cluster_size) 30
set clock(cluster_diameter) 50
# tile tree buffers sit this far above the clock pins, inside the channel's rows
set clock(channel_offset) 3
set clock(repeater_distance) 100
# register regions on each side of the array
set clock(region_parts) {north 1 west 2 south 4}
# levels that a clock gate moves up the register tree, for the branch below it
set clock(gate_lift) 2
set clock(delay_buffer) BUFx2_ASAP7_75t_L
set clock(trim_step) 10
# about the delay of one trim buffer, so that a far branch takes several in one round
set clock(trim_delay) 18
set clock(trim_rounds) 30
set clock(tile_pin_latency) 245
set clock(tile_pin_spread) 20
set clock(flop_latency) 595
set clock(skew) 100

# repair after the tree, at the slow and fast corners
set cts(corners) {slow SS fast FF}
set cts(layer) M5
set cts(route_layers) M4-M7
set cts(setup_margin) 20
# Most hold misses after the tree are scan hops between flops on one leaf, whose estimate hardly changes
# once routed; a 15 ps margin here gave each of them a delay cell, and global route repairs again anyway.
set cts(hold_margin) 10
# Hold repair may use the kit's delay cells, which the placement list bars for their weak drive: they give
# more delay per area than BUFx2. Most hold misses here are scan shift paths between neighbouring flops on
# the same clock leaf, where clock to output at FF leaves a few ps short of the margin.
set cts(hold_cells) {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# routing on M2 to M7, the m6 bands kept free by obstructions
set route(layers) M2-M7
set route(adjustments) {M2 0.5 M3 0.4 M4 0.15 M5 0.15 M6 0.15 M7 0.15}
set route(congestion_iterations) 50
set route(setup_margin) 10
set route(hold_margin) 10
# Extraction after detailed routing read hold at FF up to 24 ps worse than the global route's estimate on
# the top registers behind the tiles' outputs, whose clock comes down the long south trunk. They alone are
# repaired with this hold uncertainty in place of the constraints' 10 ps; a margin of 25 ps for every
# endpoint took the hold buffers to 13% of the cell area.
set route(tile_load_hold_uncertainty) 25
set route(setup_limit) 20
set route(repair_rounds) 3
# The router fixes its last few markers slowly or not at all: at the engine, three M4 spacing markers
# beside the memories stood from the fifth pass to the sixteenth, at half a minute a pass. It stops
# after these passes. Routing a few nets again costs as much as the whole first pass, since the router
# then takes every net afresh (seen on the tile: 52 markers and the full pass time after five nets'
# wires were removed), so what is left goes on to sign-off, whose routing check judges it.
set route(passes) 20
set route(markers_left) 1

# fill
set final(routed) 6_hold
set final(fill_cells) {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
