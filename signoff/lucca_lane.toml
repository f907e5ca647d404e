include = "signoff/lucca_lane.limits.toml"
design = "designs/lucca_lane.json"

# The top's bloom macros stand in the bench that tests the lane in place
[[macro]]
name = "fakeram7_2048x39"
model = ["tb/fakeram7_2048x39.sv"]
