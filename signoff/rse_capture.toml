include = "signoff/rse_capture.limits.toml"
design = "designs/rse_capture.json"

# The layout's folder; another run's can be named with -D layout=FOLDER
[vars]
layout = "build/rse_capture"

[files]
synth = "$layout/synth/1_synth.v"
odb = "$layout/9_final.odb"
gds = "$layout/9_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/rse_capture/rse_capture.sdc"]
vars = { rse_mode = "func" }

[[mode]]
name = "mbist"
sdc = ["constraints/rse_capture/rse_capture.sdc"]
vars = { rse_mode = "mbist" }

[[mode]]
name = "shift"
sdc = ["constraints/rse_capture/rse_capture.sdc"]
vars = { rse_mode = "shift" }

# Port budgets, derived from the floorplan in the partition constraints
[[timing.port]]
name = ["fail_valid", "fail_last", "fail_data*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["fail_ready"]
modes = ["func", "mbist"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["rst_n", "mbist_en", "mbist_start", "mbist_sel*", "link_hold", "sched_start"]
modes = ["func", "mbist"]
input_ns = [0.02, 0.5]

[[timing.port]]
name = ["mbist_done", "mbist_pass", "mbist_result*", "cap_ready", "cap_mask*", "cap_err*"]
modes = ["func", "mbist"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["bcw_word*", "bce_word*"]
modes = ["func", "mbist"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["test_mode", "scan_en", "scan_in*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["scan_out*"]
modes = ["func", "mbist"]
output_ns = [0.0, 0.4]

# Inputs from the top's registers keep their 20 ps registered minimum in
# shift too, as in the lane
[[timing.port]]
name = ["rst_n", "mbist_en", "mbist_start", "mbist_sel*", "link_hold", "sched_start"]
modes = ["shift"]
input_ns = [0.02, 4.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Memories, with the lanes' SRAMs for the top's bench
[[macro]]
name = "fakeram_256x64"
model = ["tb/rse_fault_pkg.sv", "tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/rse_fault_pkg.sv", "tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/rse_fault_pkg.sv", "tb/models/fakeram7_64x28.sv"]

# Structure
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the capture has no test-mode logic of its own, and the port keeps the common test interface"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and the clock gates' test enables are added at layout"
