# The top after the functional ECO of eco/ (flow/eco.mk): the RTL and bench as patched, the netlist edits and their
# route on the database that signoff/lucca_cms.toml signs off
include = "signoff/lucca_cms.limits.toml"
name = "lucca_cms"
design = "designs/lucca_cms_eco.json"

# The top with eight lanes flat is about 180,000 cells, so every tool gets three times its time-out
patience = 3

[[macro]]
name = "fakeram7_2048x39"
model = ["build/eco/source/tb/fakeram7_2048x39.sv"]

# Flow outputs
[files]
synth = "build/eco/synth.v"
odb = "build/eco/final.odb"
gds = "build/eco/final.gds"

# The ECO keeps the top's ports, pin shapes, outline, clock tree and every placed cell
[frozen]
start = "build/cms/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["u_rotation.rot[0]$_DFF_P_"]
reason = "rot[0] is a register that the ECO adds beside rot_slot[0], on its clock net"

# The ECO's own targets: its seven cells and nothing else moved or removed, and the top's timing kept
[[goal]]
figure = "cells_added"
max = 7

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "setup_slack_ns"
min = 0.0

[[goal]]
figure = "hold_slack_ns"
min = 0.0

# Modes
[[mode]]
name = "func"
sdc = ["constraints/lucca_cms.func.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/lucca_cms.scan.sdc"]

# The hardened lane, by its own views
[[macro]]
name = "lucca_lane"
lef = "build/lane/views/lucca_lane.lef"
gds = "build/lane/final.gds"
lib = { slow = "build/lane/views/lucca_lane_slow.lib", typical = "build/lane/views/lucca_lane_typical.lib", fast = "build/lane/views/lucca_lane_fast.lib" }

# Scan that the flow adds: the top's flops swapped and stitched into four chains, and the lanes' chains passed through
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop but the divider for a scan flop after the floorplan and stitches the top's four chains after global placement"

# AXI ports that the register map leaves alone
[[allow]]
what = "constant_output"
names = ["s_axi_bresp", "s_axi_rresp"]
reason = "every response is OKAY"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_wstrb"]
reason = "registers are whole 32-bit words, so the byte offset within a word is unread and the write strobes are ignored"

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_clocking.u_core_reset_sync.stage1"]
modes = ["func"]
reason = "core_rst_n is asynchronous and is synchronized to the core clock by two flops"

[[crossing]]
scheme = "reset"
from = ["axi_aresetn"]
to = ["u_clocking.u_axi_reset_sync.stage1"]
modes = ["func"]
reason = "axi_aresetn is asynchronous and is synchronized to the half clock by two flops"

[[crossing]]
scheme = "other"
from = ["lane*_rst_n"]
to = ["u_lane*.port_rst_n"]
modes = ["func"]
reason = "each lane reset goes straight to its lane's port_rst_n, where the lane's two-flop synchronizer on the quarter clock takes it; the lane's own sign-off checks that crossing"

# Lockup latches stand where a chain steps from one clock tree to another
[[allow]]
what = "latch"
names = ["scan_chain*_lockup_*"]
reason = "each holds the launching tree's bit for half a scan cycle, so that a later capture on the other tree takes the old bit"

# Clocks that the scan mode adds: the returned scan clock at each lane's qclk and the forwarded copies of it
[[timing.clock]]
name = ["scan_qclk*", "scan_lane*_pclk", "scan_qdr*_clk", "scan_axi_clk"]
modes = ["scan"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.110]

# Scan ports in the functional mode, where no shift data moves: a tenth of the core cycle outside
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.0938]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.0938]

# Every data port in shift, against the tester's clock
[[timing.port]]
name = ["lane*_key_*", "lane*_rst_n", "s_axi_*", "axi_aresetn", "core_rst_n", "sync", "qdr*_rd_data*", "scan_in*"]
modes = ["scan"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["lane*_rpt_*", "s_axi_*", "qdr*_rd_en", "qdr*_rd_addr*", "qdr*_wr_*", "scan_out*"]
modes = ["scan"]
output_ns = [0.0, 2.0]

# Code that no input reaches
[[coverage.exclude]]
module = "epoch_ctrl"
text = ["age <= (age_now == '1) ? age_now : age_now + 1'b1;"]
reason = "a clear goes only when age_now is at most 14, so the arm that holds an age of 15 on a clear is never taken"
