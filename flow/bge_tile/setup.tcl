# A trial run names its own build folder.
if {[info exists ::env(BLOCK_BUILD)]} {
  set build $::env(BLOCK_BUILD)
}

# design
set design(name) bge_tile
set design(rtl) {rtl/bge_pkg.sv rtl/clock_gate.sv rtl/fp8_multiplier.sv rtl/fp32_adder.sv
  rtl/dgrad_pe.sv rtl/wgrad_pe.sv rtl/bge_tile.sv}
set design(func_sdc) constraints/bge_tile_func.sdc

# kit
set kit(vt) {LVT RVT}
set kit(corner) SS
set kit(supply) 0.63
set kit(site) asap7sc7p5t

# synthesis
set synth(delay) 1000
set synth(flops) {DFFHQNx1 DFFHQNx2}
set synth(dont_use) {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQNx3* DFFHQx4* DFFL* DFFASR* DHL* DLL*}
set synth(abc_driver) BUFx2_ASAP7_75t_L
set synth(abc_load) 3.9

# floorplan
set floorplan(utilization) 0.58
set floorplan(margin) 1.08
set floorplan(pin_depth) 0.192

# m6 bands
# A period of 27 M6 tracks keeps 9 of them in each band. The engine places tiles with
# 8 um channels, and the die is sized so that the tile pitch is a whole number of periods.
set floorplan(band_layer) M6
set floorplan(band_period) 1.728
set floorplan(channel) 8

# taps and power grid
set floorplan(tap_cell) TAPCELL_ASAP7_75t_R
set floorplan(tap_distance) 25
set floorplan(rail_width) 0.018
set floorplan(m5_width) 0.12
set floorplan(m5_spacing) 0.072
set floorplan(m5_pitch) 5.4
set floorplan(m6_width) 0.288

# scan
set scan(enable) scan_en
set scan(inputs) scan_in
set scan(outputs) scan_out
set scan(swap) {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2}
# first stages of synchronizers, never the end of a chain
set scan(not_last) {}
set scan(strip) 1.08

# placement
set place(density) 0.70
set place(global_dont_use) $synth(dont_use)
set place(layers) M2-M6
set place(scan_buffer) BUFx2_ASAP7_75t_L
# Repair may swap to SLVT and resize the scan flops, which synthesis keeps out.
set place(vt) SLVT
set place(dont_use) {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQNx3* DFFHQx4* DFFL* DFFASR* DHL* DLL*}
set place(setup_margin) 40

# clock tree, and repair at the slow and fast corners
set cts(corners) {slow SS fast FF}
set cts(layer) M5
set cts(route_layers) M4-M6
set cts(root_buffer) BUFx12f_ASAP7_75t_L
set cts(buffers) {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts(setup_margin) 20
set cts(hold_margin) 15

# routing, with M1 left to the cell pins and rails
set route(layers) M2-M6
# Heavy derating of M2 and M3 moves the longer nets onto M4 and M5. With a flat 0.25 the global
# route left M4 and M5 under 10% used, and detailed routing stalled on M2 end-of-line rules.
set route(adjustments) {M2 0.75 M3 0.6 M4 0.1 M5 0.1 M6 0.1}
set route(congestion_iterations) 50
set route(setup_margin) 10
set route(hold_margin) 10
set route(setup_limit) 10
set route(passes) 64
set route(markers_left) 0

# fill
set final(routed) 6_route
set final(fill_cells) {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
