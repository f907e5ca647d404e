include = "signoff/lucca_cms.limits.toml"
design = "designs/lucca_cms.json"

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/fakeram7_2048x39.sv"]
