include = "signoff/bge_engine.limits.toml"
design = "designs/bge_engine.json"

[files]
synth = "build/bge_engine/synth.v"
odb = "build/bge_engine/final.odb"
gds = "build/bge_engine/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bge_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bge_engine_shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "bge_tile"
lef = "build/bge_tile/views/bge_tile.lef"
gds = "build/bge_tile/final.gds"
lib = { slow = "build/bge_tile/views/bge_tile_ss.lib", typical = "build/bge_tile/views/bge_tile_tt.lib", fast = "build/bge_tile/views/bge_tile_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"
