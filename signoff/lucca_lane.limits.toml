# Lucca-CMS lane partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 14000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.938
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "quarter_clk"
modes = ["func"]
period_ns = 3.752
uncertainty_ns = [0.008, 0.110]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 3.752
uncertainty_ns = [0.008, 0.110]

[[timing.clock]]
name = "scan_clk"
modes = ["scan"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.110]

# Outline from the 56% lane utilization, set at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 2741
