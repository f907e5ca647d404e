include = "signoff/lucca_lane.limits.toml"
design = "designs/lucca_lane.json"

# The quarter clock is the core clock divided by four, returned through the top at a fixed phase
related_clocks = [["core_clk", "quarter_clk"], ["scan_clk", "scan_qclk"]]

# The top's bloom macros stand in the bench that tests the lane in place
[[macro]]
name = "fakeram7_2048x39"
model = ["tb/fakeram7_2048x39.sv"]

# Flow outputs
[files]
synth = "build/lane/synth.v"
odb = "build/lane/final.odb"
gds = "build/lane/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/lucca_lane.func.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/lucca_lane.scan.sdc"]

# The scan clock as the top returns it on qclk
[[timing.clock]]
name = "scan_qclk"
modes = ["scan"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.110]

# Lane port budgets: parser ports against the quarter clock, core ports against the core clock
[[timing.port]]
name = "key_*"
modes = ["func"]
input_ns = [0.0, 1.7]

[[timing.port]]
name = "rpt_*"
modes = ["func"]
output_ns = [0.0, 1.5]

[[timing.port]]
name = ["rot_slot*", "sync_phase", "core_rst", "bl_rsp_old*", "sk_rsp_*", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.3752]

[[timing.port]]
name = ["bl_req_*", "sk_req_*", "key_drop", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.5628]

[[timing.port]]
name = "*"
modes = ["scan"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# The quarter divider, the register of its next level and its arming flop take the core clock at the pin, ahead of
# the rest of the tree, so that the quarter clock comes back on qclk with the core registers' edge
[[timing.offset]]
name = ["u_clocking.u_divider.u_flop", "u_clocking.u_divider_next.u_flop", "u_clocking.u_divider_arm.u_flop"]
reason = "the divider drives pclk, whose loop through the top to qclk stands in for the core tree's insertion delay, and its next level and arming flop are registered from rot_slot on the same early tap so that the paths between them stay on one clock net"

# The lane reset meets only its two-flop synchronizer on the quarter clock
[[crossing]]
scheme = "reset"
from = ["port_rst_n"]
to = ["u_ingress.u_port_reset.stage1"]
modes = ["func"]
reason = "port_rst_n is asynchronous and is synchronized to the quarter clock by two flops"

# Lockup latches stand where a chain steps from one clock tree to another
[[allow]]
what = "latch"
names = ["scan_chain*_lockup_*"]
reason = "each holds the launching tree's bit for half a scan cycle, so that a later capture on the other tree takes the old bit"

# Scan flops and chains come in after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop but the divider for a scan flop after the floorplan and stitches two chains after global placement"

# The lane alone against its boundary with the top, whose request ports the top's bench cannot see
[[extra_bench]]
top = "lucca_lane_tb"
files = ["tb/lucca_tb_pkg.sv", "tb/lucca_lane_tb.sv"]
plusargs = ["+test=boundary", "+test=resets", "+test=short_reset"]
