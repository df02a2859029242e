include = "signoff/rse_top.limits.toml"
design = "designs/rse_top.json"

[[macro]]
name = "fakeram_256x64"
model = ["tb/rse_fault_pkg.sv", "tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]
