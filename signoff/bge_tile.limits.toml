# tile level of the specification: about 22,000 cells planned
kind = "block"
kit = "asap7"
cells = 44000

# drop shared with the engine level: 1% here, 2% at the engine
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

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

# outline at the specification's 58% starting utilization: 68.032 um square (4,628.35 um2), fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 4629
