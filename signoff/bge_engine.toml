include = "signoff/bge_engine.limits.toml"
design = "designs/bge_engine.json"
# The engine holds 16 tiles beside its own cells: each tool gets three times its usual time.
patience = 3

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
report = "build/signoff/bge_tile/report.json"
lib = { slow = "build/bge_tile/views/bge_tile_ss.lib", typical = "build/bge_tile/views/bge_tile_tt.lib", fast = "build/bge_tile/views/bge_tile_ff.lib" }

# clock-domain crossings between clk and ring_clk, and the reset pins (Hornblende-BGE implementation
# plan, Clocks and resets)
[[crossing]]
scheme = "synchroniser"
from = ["ring.clear_done", "ring.clear_request", "ring.status_request", "ring.status_request_sync.q"]
reason = "request and acknowledge of the STATUS and CONTROL four-phase handshakes, each into a two-flop synchronizer of the other clock"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["ring_reset_sync.meta"]
reason = "ring_rst_n is asynchronous and passes a two-flop synchronizer of ring_clk"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["compute_reset_sync.meta"]
reason = "rst_n is asynchronous and passes a two-flop synchronizer of clk"

[[crossing]]
scheme = "reset"
from = ["compute_reset_sync.q"]
reason = "the synchronized compute reset reaches the ring domain only through a two-flop synchronizer of ring_clk, so that the ring reads the STATUS reset value while the compute side is in reset"

[[crossing]]
scheme = "qualified"
from = ["ring.status_data"]
to = ["ring.status_copy"]
reason = "STATUS data is held while the request is up; the copy register loads it only when the synchronized request is high"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"

# The clock-gate watch binds into the ICG cells, which the design's bench may not reach, so it runs
# as a bench of its own. A release counts only the design's bench.
[[extra_bench]]
top = "bge_engine_tb"
files = ["tb/bge_engine_tb.sv", "tests/clock_gates/clock_gate_watch.sv"]
plusargs = ["+test=latency"]

# The STATUS age watch fails a read younger than the crossing's two synchronizer flops and copy
# register allow, which a snapshot reloaded during the handshake gives. It reads the bench's own
# history, so it too runs as a bench of its own.
[[extra_bench]]
top = "bge_engine_tb"
files = ["tb/bge_engine_tb.sv", "tests/status_age/status_age_watch.sv"]
plusargs = ["+test=dg_ready", "+test=ring", "+test=compute_reset", "+test=ring_reset"]

# bump feed points, written by flow/bge_engine/pdn.tcl (build/bge_engine/bumps.toml)
[power]
sources.VDD = [
  ["M9", 8.100, 5.945],
  ["M9", 8.100, 13.945],
  ["M9", 8.100, 21.945],
  ["M9", 18.900, 5.945],
  ["M9", 18.900, 13.945],
  ["M9", 18.900, 21.945],
  ["M9", 8.100, 55.945],
  ["M9", 8.100, 63.945],
  ["M9", 8.100, 71.945],
  ["M9", 18.900, 55.945],
  ["M9", 18.900, 63.945],
  ["M9", 18.900, 71.945],
  ["M9", 8.100, 105.945],
  ["M9", 8.100, 113.945],
  ["M9", 8.100, 121.945],
  ["M9", 18.900, 105.945],
  ["M9", 18.900, 113.945],
  ["M9", 18.900, 121.945],
  ["M9", 8.100, 155.945],
  ["M9", 8.100, 163.945],
  ["M9", 8.100, 171.945],
  ["M9", 18.900, 155.945],
  ["M9", 18.900, 163.945],
  ["M9", 18.900, 171.945],
  ["M9", 8.100, 205.945],
  ["M9", 8.100, 213.945],
  ["M9", 8.100, 221.945],
  ["M9", 18.900, 205.945],
  ["M9", 18.900, 213.945],
  ["M9", 18.900, 221.945],
  ["M9", 8.100, 255.945],
  ["M9", 8.100, 263.945],
  ["M9", 8.100, 271.945],
  ["M9", 18.900, 255.945],
  ["M9", 18.900, 263.945],
  ["M9", 18.900, 271.945],
  ["M9", 8.100, 305.945],
  ["M9", 8.100, 313.945],
  ["M9", 8.100, 321.945],
  ["M9", 18.900, 305.945],
  ["M9", 18.900, 313.945],
  ["M9", 18.900, 321.945],
  ["M9", 62.100, 5.945],
  ["M9", 62.100, 13.945],
  ["M9", 62.100, 21.945],
  ["M9", 62.100, 55.945],
  ["M9", 62.100, 63.945],
  ["M9", 62.100, 71.945],
  ["M9", 62.100, 105.945],
  ["M9", 62.100, 113.945],
  ["M9", 62.100, 121.945],
  ["M9", 62.100, 155.945],
  ["M9", 62.100, 163.945],
  ["M9", 62.100, 171.945],
  ["M9", 62.100, 205.945],
  ["M9", 62.100, 213.945],
  ["M9", 62.100, 221.945],
  ["M9", 62.100, 255.945],
  ["M9", 62.100, 263.945],
  ["M9", 62.100, 271.945],
  ["M9", 62.100, 305.945],
  ["M9", 62.100, 313.945],
  ["M9", 62.100, 321.945],
  ["M9", 116.100, 5.945],
  ["M9", 116.100, 13.945],
  ["M9", 116.100, 21.945],
  ["M9", 116.100, 55.945],
  ["M9", 116.100, 63.945],
  ["M9", 116.100, 71.945],
  ["M9", 116.100, 105.945],
  ["M9", 116.100, 113.945],
  ["M9", 116.100, 121.945],
  ["M9", 116.100, 155.945],
  ["M9", 116.100, 163.945],
  ["M9", 116.100, 171.945],
  ["M9", 116.100, 205.945],
  ["M9", 116.100, 213.945],
  ["M9", 116.100, 221.945],
  ["M9", 116.100, 255.945],
  ["M9", 116.100, 263.945],
  ["M9", 116.100, 271.945],
  ["M9", 116.100, 305.945],
  ["M9", 116.100, 313.945],
  ["M9", 116.100, 321.945],
  ["M9", 159.300, 5.945],
  ["M9", 159.300, 13.945],
  ["M9", 159.300, 21.945],
  ["M9", 170.100, 5.945],
  ["M9", 170.100, 13.945],
  ["M9", 170.100, 21.945],
  ["M9", 159.300, 55.945],
  ["M9", 159.300, 63.945],
  ["M9", 159.300, 71.945],
  ["M9", 170.100, 55.945],
  ["M9", 170.100, 63.945],
  ["M9", 170.100, 71.945],
  ["M9", 159.300, 105.945],
  ["M9", 159.300, 113.945],
  ["M9", 159.300, 121.945],
  ["M9", 170.100, 105.945],
  ["M9", 170.100, 113.945],
  ["M9", 170.100, 121.945],
  ["M9", 159.300, 155.945],
  ["M9", 159.300, 163.945],
  ["M9", 159.300, 171.945],
  ["M9", 170.100, 155.945],
  ["M9", 170.100, 163.945],
  ["M9", 170.100, 171.945],
  ["M9", 159.300, 205.945],
  ["M9", 159.300, 213.945],
  ["M9", 159.300, 221.945],
  ["M9", 170.100, 205.945],
  ["M9", 170.100, 213.945],
  ["M9", 170.100, 221.945],
  ["M9", 159.300, 255.945],
  ["M9", 159.300, 263.945],
  ["M9", 159.300, 271.945],
  ["M9", 170.100, 255.945],
  ["M9", 170.100, 263.945],
  ["M9", 170.100, 271.945],
  ["M9", 159.300, 305.945],
  ["M9", 159.300, 313.945],
  ["M9", 159.300, 321.945],
  ["M9", 170.100, 305.945],
  ["M9", 170.100, 313.945],
  ["M9", 170.100, 321.945],
  ["M9", 213.300, 5.945],
  ["M9", 213.300, 13.945],
  ["M9", 213.300, 21.945],
  ["M9", 213.300, 55.945],
  ["M9", 213.300, 63.945],
  ["M9", 213.300, 71.945],
  ["M9", 213.300, 105.945],
  ["M9", 213.300, 113.945],
  ["M9", 213.300, 121.945],
  ["M9", 213.300, 155.945],
  ["M9", 213.300, 163.945],
  ["M9", 213.300, 171.945],
  ["M9", 213.300, 205.945],
  ["M9", 213.300, 213.945],
  ["M9", 213.300, 221.945],
  ["M9", 213.300, 255.945],
  ["M9", 213.300, 263.945],
  ["M9", 213.300, 271.945],
  ["M9", 213.300, 305.945],
  ["M9", 213.300, 313.945],
  ["M9", 213.300, 321.945],
  ["M9", 256.500, 5.945],
  ["M9", 256.500, 13.945],
  ["M9", 256.500, 21.945],
  ["M9", 267.300, 5.945],
  ["M9", 267.300, 13.945],
  ["M9", 267.300, 21.945],
  ["M9", 256.500, 55.945],
  ["M9", 256.500, 63.945],
  ["M9", 256.500, 71.945],
  ["M9", 267.300, 55.945],
  ["M9", 267.300, 63.945],
  ["M9", 267.300, 71.945],
  ["M9", 256.500, 105.945],
  ["M9", 256.500, 113.945],
  ["M9", 256.500, 121.945],
  ["M9", 267.300, 105.945],
  ["M9", 267.300, 113.945],
  ["M9", 267.300, 121.945],
  ["M9", 256.500, 155.945],
  ["M9", 256.500, 163.945],
  ["M9", 256.500, 171.945],
  ["M9", 267.300, 155.945],
  ["M9", 267.300, 163.945],
  ["M9", 267.300, 171.945],
  ["M9", 256.500, 205.945],
  ["M9", 256.500, 213.945],
  ["M9", 256.500, 221.945],
  ["M9", 267.300, 205.945],
  ["M9", 267.300, 213.945],
  ["M9", 267.300, 221.945],
  ["M9", 256.500, 255.945],
  ["M9", 256.500, 263.945],
  ["M9", 256.500, 271.945],
  ["M9", 267.300, 255.945],
  ["M9", 267.300, 263.945],
  ["M9", 267.300, 271.945],
  ["M9", 256.500, 305.945],
  ["M9", 256.500, 313.945],
  ["M9", 256.500, 321.945],
  ["M9", 267.300, 305.945],
  ["M9", 267.300, 313.945],
  ["M9", 267.300, 321.945],
  ["M9", 310.500, 5.945],
  ["M9", 310.500, 13.945],
  ["M9", 310.500, 21.945],
  ["M9", 321.300, 5.945],
  ["M9", 321.300, 13.945],
  ["M9", 321.300, 21.945],
  ["M9", 310.500, 55.945],
  ["M9", 310.500, 63.945],
  ["M9", 310.500, 71.945],
  ["M9", 321.300, 55.945],
  ["M9", 321.300, 63.945],
  ["M9", 321.300, 71.945],
  ["M9", 310.500, 105.945],
  ["M9", 310.500, 113.945],
  ["M9", 310.500, 121.945],
  ["M9", 321.300, 105.945],
  ["M9", 321.300, 113.945],
  ["M9", 321.300, 121.945],
  ["M9", 310.500, 155.945],
  ["M9", 310.500, 163.945],
  ["M9", 310.500, 171.945],
  ["M9", 321.300, 155.945],
  ["M9", 321.300, 163.945],
  ["M9", 321.300, 171.945],
  ["M9", 310.500, 205.945],
  ["M9", 310.500, 213.945],
  ["M9", 310.500, 221.945],
  ["M9", 321.300, 205.945],
  ["M9", 321.300, 213.945],
  ["M9", 321.300, 221.945],
  ["M9", 310.500, 255.945],
  ["M9", 310.500, 263.945],
  ["M9", 310.500, 271.945],
  ["M9", 321.300, 255.945],
  ["M9", 321.300, 263.945],
  ["M9", 321.300, 271.945],
  ["M9", 310.500, 305.945],
  ["M9", 310.500, 313.945],
  ["M9", 310.500, 321.945],
  ["M9", 321.300, 305.945],
  ["M9", 321.300, 313.945],
  ["M9", 321.300, 321.945]
]
sources.VSS = [
  ["M9", 35.100, 30.945],
  ["M9", 35.100, 38.945],
  ["M9", 35.100, 46.945],
  ["M9", 45.900, 30.945],
  ["M9", 45.900, 38.945],
  ["M9", 45.900, 46.945],
  ["M9", 35.100, 80.945],
  ["M9", 35.100, 88.945],
  ["M9", 35.100, 96.945],
  ["M9", 45.900, 80.945],
  ["M9", 45.900, 88.945],
  ["M9", 45.900, 96.945],
  ["M9", 35.100, 130.945],
  ["M9", 35.100, 138.945],
  ["M9", 35.100, 146.945],
  ["M9", 45.900, 130.945],
  ["M9", 45.900, 138.945],
  ["M9", 45.900, 146.945],
  ["M9", 35.100, 180.945],
  ["M9", 35.100, 188.945],
  ["M9", 35.100, 196.945],
  ["M9", 45.900, 180.945],
  ["M9", 45.900, 188.945],
  ["M9", 45.900, 196.945],
  ["M9", 35.100, 230.945],
  ["M9", 35.100, 238.945],
  ["M9", 35.100, 246.945],
  ["M9", 45.900, 230.945],
  ["M9", 45.900, 238.945],
  ["M9", 45.900, 246.945],
  ["M9", 35.100, 280.945],
  ["M9", 35.100, 288.945],
  ["M9", 35.100, 296.945],
  ["M9", 45.900, 280.945],
  ["M9", 45.900, 288.945],
  ["M9", 45.900, 296.945],
  ["M9", 35.100, 330.945],
  ["M9", 35.100, 338.945],
  ["M9", 35.100, 346.945],
  ["M9", 45.900, 330.945],
  ["M9", 45.900, 338.945],
  ["M9", 45.900, 346.945],
  ["M9", 89.100, 30.945],
  ["M9", 89.100, 38.945],
  ["M9", 89.100, 46.945],
  ["M9", 89.100, 80.945],
  ["M9", 89.100, 88.945],
  ["M9", 89.100, 96.945],
  ["M9", 89.100, 130.945],
  ["M9", 89.100, 138.945],
  ["M9", 89.100, 146.945],
  ["M9", 89.100, 180.945],
  ["M9", 89.100, 188.945],
  ["M9", 89.100, 196.945],
  ["M9", 89.100, 230.945],
  ["M9", 89.100, 238.945],
  ["M9", 89.100, 246.945],
  ["M9", 89.100, 280.945],
  ["M9", 89.100, 288.945],
  ["M9", 89.100, 296.945],
  ["M9", 89.100, 330.945],
  ["M9", 89.100, 338.945],
  ["M9", 89.100, 346.945],
  ["M9", 132.300, 30.945],
  ["M9", 132.300, 38.945],
  ["M9", 132.300, 46.945],
  ["M9", 143.100, 30.945],
  ["M9", 143.100, 38.945],
  ["M9", 143.100, 46.945],
  ["M9", 132.300, 80.945],
  ["M9", 132.300, 88.945],
  ["M9", 132.300, 96.945],
  ["M9", 143.100, 80.945],
  ["M9", 143.100, 88.945],
  ["M9", 143.100, 96.945],
  ["M9", 132.300, 130.945],
  ["M9", 132.300, 138.945],
  ["M9", 132.300, 146.945],
  ["M9", 143.100, 130.945],
  ["M9", 143.100, 138.945],
  ["M9", 143.100, 146.945],
  ["M9", 132.300, 180.945],
  ["M9", 132.300, 188.945],
  ["M9", 132.300, 196.945],
  ["M9", 143.100, 180.945],
  ["M9", 143.100, 188.945],
  ["M9", 143.100, 196.945],
  ["M9", 132.300, 230.945],
  ["M9", 132.300, 238.945],
  ["M9", 132.300, 246.945],
  ["M9", 143.100, 230.945],
  ["M9", 143.100, 238.945],
  ["M9", 143.100, 246.945],
  ["M9", 132.300, 280.945],
  ["M9", 132.300, 288.945],
  ["M9", 132.300, 296.945],
  ["M9", 143.100, 280.945],
  ["M9", 143.100, 288.945],
  ["M9", 143.100, 296.945],
  ["M9", 132.300, 330.945],
  ["M9", 132.300, 338.945],
  ["M9", 132.300, 346.945],
  ["M9", 143.100, 330.945],
  ["M9", 143.100, 338.945],
  ["M9", 143.100, 346.945],
  ["M9", 186.300, 30.945],
  ["M9", 186.300, 38.945],
  ["M9", 186.300, 46.945],
  ["M9", 186.300, 80.945],
  ["M9", 186.300, 88.945],
  ["M9", 186.300, 96.945],
  ["M9", 186.300, 130.945],
  ["M9", 186.300, 138.945],
  ["M9", 186.300, 146.945],
  ["M9", 186.300, 180.945],
  ["M9", 186.300, 188.945],
  ["M9", 186.300, 196.945],
  ["M9", 186.300, 230.945],
  ["M9", 186.300, 238.945],
  ["M9", 186.300, 246.945],
  ["M9", 186.300, 280.945],
  ["M9", 186.300, 288.945],
  ["M9", 186.300, 296.945],
  ["M9", 186.300, 330.945],
  ["M9", 186.300, 338.945],
  ["M9", 186.300, 346.945],
  ["M9", 240.300, 30.945],
  ["M9", 240.300, 38.945],
  ["M9", 240.300, 46.945],
  ["M9", 240.300, 80.945],
  ["M9", 240.300, 88.945],
  ["M9", 240.300, 96.945],
  ["M9", 240.300, 130.945],
  ["M9", 240.300, 138.945],
  ["M9", 240.300, 146.945],
  ["M9", 240.300, 180.945],
  ["M9", 240.300, 188.945],
  ["M9", 240.300, 196.945],
  ["M9", 240.300, 230.945],
  ["M9", 240.300, 238.945],
  ["M9", 240.300, 246.945],
  ["M9", 240.300, 280.945],
  ["M9", 240.300, 288.945],
  ["M9", 240.300, 296.945],
  ["M9", 240.300, 330.945],
  ["M9", 240.300, 338.945],
  ["M9", 240.300, 346.945],
  ["M9", 283.500, 30.945],
  ["M9", 283.500, 38.945],
  ["M9", 283.500, 46.945],
  ["M9", 294.300, 30.945],
  ["M9", 294.300, 38.945],
  ["M9", 294.300, 46.945],
  ["M9", 283.500, 80.945],
  ["M9", 283.500, 88.945],
  ["M9", 283.500, 96.945],
  ["M9", 294.300, 80.945],
  ["M9", 294.300, 88.945],
  ["M9", 294.300, 96.945],
  ["M9", 283.500, 130.945],
  ["M9", 283.500, 138.945],
  ["M9", 283.500, 146.945],
  ["M9", 294.300, 130.945],
  ["M9", 294.300, 138.945],
  ["M9", 294.300, 146.945],
  ["M9", 283.500, 180.945],
  ["M9", 283.500, 188.945],
  ["M9", 283.500, 196.945],
  ["M9", 294.300, 180.945],
  ["M9", 294.300, 188.945],
  ["M9", 294.300, 196.945],
  ["M9", 283.500, 230.945],
  ["M9", 283.500, 238.945],
  ["M9", 283.500, 246.945],
  ["M9", 294.300, 230.945],
  ["M9", 294.300, 238.945],
  ["M9", 294.300, 246.945],
  ["M9", 283.500, 280.945],
  ["M9", 283.500, 288.945],
  ["M9", 283.500, 296.945],
  ["M9", 294.300, 280.945],
  ["M9", 294.300, 288.945],
  ["M9", 294.300, 296.945],
  ["M9", 283.500, 330.945],
  ["M9", 283.500, 338.945],
  ["M9", 283.500, 346.945],
  ["M9", 294.300, 330.945],
  ["M9", 294.300, 338.945],
  ["M9", 294.300, 346.945],
  ["M9", 337.500, 30.945],
  ["M9", 337.500, 38.945],
  ["M9", 337.500, 46.945],
  ["M9", 337.500, 80.945],
  ["M9", 337.500, 88.945],
  ["M9", 337.500, 96.945],
  ["M9", 337.500, 130.945],
  ["M9", 337.500, 138.945],
  ["M9", 337.500, 146.945],
  ["M9", 337.500, 180.945],
  ["M9", 337.500, 188.945],
  ["M9", 337.500, 196.945],
  ["M9", 337.500, 230.945],
  ["M9", 337.500, 238.945],
  ["M9", 337.500, 246.945],
  ["M9", 337.500, 280.945],
  ["M9", 337.500, 288.945],
  ["M9", 337.500, 296.945],
  ["M9", 337.500, 330.945],
  ["M9", 337.500, 338.945],
  ["M9", 337.500, 346.945]
]
