# A trial run names its own build folder.
if {[info exists ::env(BLOCK_BUILD)]} {
  set build $::env(BLOCK_BUILD)
}

# design
set design(name) bge_engine
set design(clock) clk
set design(func_sdc) constraints/bge_engine_func.sdc

# hardened tile
set tile(name) bge_tile
set tile(setup) flow/bge_tile/setup.tcl
set tile(views) build/bge_tile/views
if {[info exists ::env(TILE_VIEWS)]} {
  set tile(views) $::env(TILE_VIEWS)
}

# kit
set kit(vt) {LVT RVT}
set kit(corner) SS
set kit(site) asap7sc7p5t
set kit(macros) {fakeram_256x64 fakeram_256x128}

# synthesis, with the tile's cell rules
set synth(delay) 1250
set synth(flops) {DFFHQNx1 DFFHQNx2}
set synth(dont_use) {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQNx3* DFFHQx4* DFFL* DFFASR* DHL* DLL*}
set synth(abc_driver) BUFx2_ASAP7_75t_L
set synth(abc_load) 3.9

# floorplan
set floorplan(tile_rows) 4
# tile origins on a common multiple of the track pitches from M1 to M7
set floorplan(tile_grid) 0.576
set floorplan(channel) 8
set floorplan(channel_max) 10
set floorplan(west_strip) 36
set floorplan(north_strip) 16
set floorplan(south_strip) 40
set floorplan(east_margin) 2
set floorplan(halo) 2
set floorplan(margin) 1.08
set floorplan(row_min_width) 14
set floorplan(pin_depth) 0.192
set floorplan(readback_pins) 30
set floorplan(scan_pins) 10
set floorplan(tap_cell) TAPCELL_ASAP7_75t_R
set floorplan(tap_distance) 25

# power grid
set pdn(rail_width) 0.018
set pdn(m5_width) 0.12
set pdn(m5_spacing) 0.072
set pdn(m5_pitch) 5.4
set pdn(m6_width) 0.288
set pdn(m7_width) 0.544
set pdn(m7_pitch) 10.8
set pdn(mesh_width) 1.6
set pdn(mesh_pitch) 10.8
set pdn(m6_cut_pitch) 0.078
set pdn(m8_cut_pitch) 0.114
set pdn(bump_pitch) 50
set pdn(pad_size) 16

# scan
set scan(enable) scan_en
set scan(inputs) scan_in
set scan(outputs) scan_out
set scan(swap) {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2}
set scan(not_last) {*_sync.meta*}
set scan(strip) 1.08
set scan(buffer) BUFx2_ASAP7_75t_L

# placement
set place(density) 0.55
set place(layers) M2-M7
set place(dont_use) {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQNx3* DFFHQx4* DFFL* DFFASR* DHL* DLL*}
set place(setup_margin) 40
set place(global_dont_use) $place(dont_use)

# The later stages read their settings from a file of their own, so that a change there reruns only them.
source flow/bge_engine/backend.tcl
