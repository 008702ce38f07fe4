# engine level of the specification: 16,000 own cells planned, tiles counted as macros
kind = "block"
kit = "asap7"
cells = 32000

# drop shared with the tile level: 1% inside the tile, 2% here
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeram_256x128 = 3.5

# compute clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.040]

# ring clock, asynchronous to clk
[[timing.clock]]
name = "ring_clk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.040]

# operand input, west edge
[[timing.port]]
name = "op_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# data-gradient output, south edge
[[timing.port]]
name = "dg_*"
modes = ["func"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.560]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# weight-gradient read-back, south edge
[[timing.port]]
name = "wg_*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# register ring, north edge, on ring_clk
[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# clocks, resets and scan in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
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

# a 256-row pass with weight load and write-back
[[goal]]
figure = "bench_max_pass_cycles"
max = 340

# first data gradient after the first buffer read
[[goal]]
figure = "bench_max_first_dgrad_cycles"
max = 30

# one gradient row per cycle, sustained
[[goal]]
figure = "bench_rows_per_cycle"
min = 0.99

# engine outline at RTL freeze: 352.89 um square (124,531.35 um2), sixteen tiles at 58% with 8 um channels, the memory column and the strips
[[goal]]
figure = "die_area_um2"
max = 124532
