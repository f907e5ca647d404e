# Lucca-CMS top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 38000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw = { fakeram7_2048x39 = 4.5 }

# Clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.938
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["half_clk", "qdr*_clk", "axi_clk"]
modes = ["func"]
period_ns = 1.876
uncertainty_ns = [0.008, 0.055]

[[timing.clock]]
name = "*pclk"
modes = ["func"]
period_ns = 3.752
uncertainty_ns = [0.008, 0.110]

# The quarter clocks are generated inside the lanes, so the top may see them only through the lane's views
[[timing.clock]]
name = "quarter_clk*"
modes = ["func"]
period_ns = 3.752
uncertainty_ns = [0.008, 0.110]
optional = true

[[timing.clock]]
name = "scan_clk"
modes = ["scan"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.110]

# Ports
[[timing.port]]
name = "lane*_key_*"
modes = ["func"]
input_ns = [0.0, 1.7]

[[timing.port]]
name = "lane*_rpt_*"
modes = ["func"]
output_ns = [0.0, 1.5]

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.84]
output_ns = [0.0, 0.84]

[[timing.port]]
name = "sync"
modes = ["func"]
input_ns = [0.0, 0.42]

[[timing.port]]
name = ["qdr*_rd_*", "qdr*_wr_*"]
modes = ["func"]
input_ns = [0.15, 0.9]
output_ns = [0.06, 0.84]
against = "pin"

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Outline set at RTL freeze: the south edge's lanes, channels and keep-out set the width, and the height is half of it
[[goal]]
figure = "die_area_um2"
max = 207200

# Throughput and latency from the workload run
[[goal]]
figure = "bench_throughput_mkeys"
min = 533.0

[[goal]]
figure = "bench_latency_qcycles"
max = 24
