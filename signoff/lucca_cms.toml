include = "signoff/lucca_cms.limits.toml"
design = "designs/lucca_cms.json"

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/fakeram7_2048x39.sv"]

# Flow outputs
[files]
synth = "build/cms/synth.v"
odb = "build/cms/final.odb"
gds = "build/cms/final.gds"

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
