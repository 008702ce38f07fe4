include = "signoff/bge_tile.limits.toml"
design = "designs/bge_tile.json"

[files]
synth = "build/bge_tile/synth.v"
odb = "build/bge_tile/final.odb"
gds = "build/bge_tile/final.gds"

# memories of the engine bench, in which the tile is tested where it stands
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

[[mode]]
name = "func"
sdc = ["constraints/bge_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bge_tile_shift.sdc"]

# tile ports: outputs leave by 16% of the period, inputs use up to 84%, 50 ps input hold window
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [-0.050, 0.200]
output_ns = [0.0, 1.050]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# every port in scan shift, at 100 MHz
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"

# The clock-gate watch binds into the ICG cells, which the design's bench may not reach, so it runs
# as a bench of its own. A release counts only the design's bench.
[[extra_bench]]
top = "bge_engine_tb"
files = [
  "rtl/bf16_rounder.sv",
  "rtl/synchronizer.sv",
  "rtl/sram_256x64.sv",
  "rtl/sram_256x128.sv",
  "rtl/operand_buffers.sv",
  "rtl/gradient_skew.sv",
  "rtl/pass_sequencer.sv",
  "rtl/dgrad_output.sv",
  "rtl/drain_collector.sv",
  "rtl/bank_update.sv",
  "rtl/readback.sv",
  "rtl/weight_bank.sv",
  "rtl/ring_node.sv",
  "rtl/bge_engine.sv",
  "tb/bge_engine_tb.sv",
  "tests/clock_gates/clock_gate_watch.sv"
]
plusargs = ["+test=latency"]
