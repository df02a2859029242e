include = "signoff/rse_lane.limits.toml"
design = "designs/rse_lane.json"

# The layout's folder; another run's can be named with -D layout=FOLDER
[vars]
layout = "build/rse_lane"

[files]
synth = "$layout/synth/1_synth.v"
odb = "$layout/9_final.odb"
gds = "$layout/9_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/rse_lane/rse_lane.sdc"]
vars = { rse_mode = "func" }

[[mode]]
name = "mbist"
sdc = ["constraints/rse_lane/rse_lane.sdc"]
vars = { rse_mode = "mbist" }

[[mode]]
name = "shift"
sdc = ["constraints/rse_lane/rse_lane.sdc"]
vars = { rse_mode = "shift" }

# Port budgets, derived from the floorplan in the partition constraints
[timing]
max_delay_ns = 0.25               # feedthrough bound inside the lane

[[timing.port]]
name = ["bc_word*", "tw_word*"]
modes = ["func", "mbist"]
input_ns = [0.02, 0.2]

[[timing.port]]
name = ["rst_n", "mbist_en", "mbist_start", "mbist_sel*", "cfg_weight_row*", "cfg_weight_col*",
        "rr_valid", "rr_parity", "rr_addr*"]
modes = ["func", "mbist"]
input_ns = [0.02, 0.5]

[[timing.port]]
name = ["mbist_done", "mbist_pass", "mbist_result*", "lr_valid", "lr_parity", "lr_cost*", "lr_resid*",
        "rr_data*"]
modes = ["func", "mbist"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["test_mode", "scan_en", "scan_in*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["scan_out*"]
modes = ["func", "mbist"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["bc_word*", "tw_word*", "rst_n", "mbist_en", "mbist_start", "mbist_sel*", "cfg_weight_row*", "cfg_weight_col*",
        "rr_valid", "rr_parity", "rr_addr*"]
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

# Memories, with the capture's SRAMs for the top's bench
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
reason = "the lane has no test-mode logic of its own, and the port keeps the common test interface"

[[allow]]
what = "unread_input"
names = ["bc_word[0]", "bc_word[1]", "bc_word[2]", "bc_word[3]", "bc_word[4]", "bc_word[5]", "bc_word[6]", "bc_word[7]",
         "bc_word[8]", "bc_word[9]", "bc_word[10]", "bc_word[11]", "bc_word[12]", "bc_word[13]", "bc_word[14]", "bc_word[15]",
         "bc_word[16]", "bc_word[17]", "bc_word[18]", "bc_word[19]", "bc_word[20]", "bc_word[21]", "bc_word[22]", "bc_word[23]",
         "bc_word[24]", "bc_word[25]", "bc_word[26]", "bc_word[27]", "bc_word[28]", "bc_word[29]", "bc_word[30]", "bc_word[31]",
         "bc_word[64]", "bc_word[65]", "bc_word[66]", "bc_word[67]", "bc_word[68]", "bc_word[69]", "bc_word[70]", "bc_word[71]",
         "bc_word[72]", "bc_word[73]", "bc_word[74]", "bc_word[75]", "bc_word[76]", "bc_word[77]", "bc_word[78]", "bc_word[79]",
         "bc_word[80]", "bc_word[81]", "bc_word[82]", "bc_word[83]", "bc_word[84]", "bc_word[85]", "bc_word[86]", "bc_word[87]",
         "bc_word[88]", "bc_word[89]", "bc_word[90]", "bc_word[91]", "bc_word[92]", "bc_word[93]", "bc_word[94]", "bc_word[95]",
         "bc_word[128]", "bc_word[129]", "bc_word[130]", "bc_word[131]", "bc_word[132]", "bc_word[133]", "bc_word[134]", "bc_word[135]",
         "bc_word[136]", "bc_word[137]", "bc_word[138]", "bc_word[139]", "bc_word[140]", "bc_word[141]", "bc_word[142]", "bc_word[143]",
         "bc_word[144]", "bc_word[145]", "bc_word[146]", "bc_word[147]", "bc_word[148]", "bc_word[149]", "bc_word[150]", "bc_word[151]",
         "bc_word[152]", "bc_word[153]", "bc_word[154]", "bc_word[155]", "bc_word[156]", "bc_word[157]", "bc_word[158]", "bc_word[159]",
         "bc_word[192]", "bc_word[193]", "bc_word[194]", "bc_word[195]", "bc_word[196]", "bc_word[197]", "bc_word[198]", "bc_word[199]",
         "bc_word[200]", "bc_word[201]", "bc_word[202]", "bc_word[203]", "bc_word[204]", "bc_word[205]", "bc_word[206]", "bc_word[207]",
         "bc_word[208]", "bc_word[209]", "bc_word[210]", "bc_word[211]", "bc_word[212]", "bc_word[213]", "bc_word[214]", "bc_word[215]",
         "bc_word[216]", "bc_word[217]", "bc_word[218]", "bc_word[219]", "bc_word[220]", "bc_word[221]", "bc_word[222]", "bc_word[223]",
         "bc_word[256]", "bc_word[257]", "bc_word[258]", "bc_word[259]", "bc_word[260]", "bc_word[261]", "bc_word[262]", "bc_word[263]",
         "bc_word[264]", "bc_word[265]", "bc_word[266]", "bc_word[267]", "bc_word[268]", "bc_word[269]", "bc_word[270]", "bc_word[271]",
         "bc_word[272]", "bc_word[273]", "bc_word[274]", "bc_word[275]", "bc_word[276]", "bc_word[277]", "bc_word[278]", "bc_word[279]",
         "bc_word[280]", "bc_word[281]", "bc_word[282]", "bc_word[283]", "bc_word[284]", "bc_word[285]", "bc_word[286]", "bc_word[287]",
         "bc_word[320]", "bc_word[321]", "bc_word[322]", "bc_word[323]", "bc_word[324]", "bc_word[325]", "bc_word[326]", "bc_word[327]",
         "bc_word[328]", "bc_word[329]", "bc_word[330]", "bc_word[331]", "bc_word[332]", "bc_word[333]", "bc_word[334]", "bc_word[335]",
         "bc_word[336]", "bc_word[337]", "bc_word[338]", "bc_word[339]", "bc_word[340]", "bc_word[341]", "bc_word[342]", "bc_word[343]",
         "bc_word[344]", "bc_word[345]", "bc_word[346]", "bc_word[347]", "bc_word[348]", "bc_word[349]", "bc_word[350]", "bc_word[351]",
         "bc_word[384]", "bc_word[385]", "bc_word[386]", "bc_word[387]", "bc_word[388]", "bc_word[389]", "bc_word[390]", "bc_word[391]",
         "bc_word[392]", "bc_word[393]", "bc_word[394]", "bc_word[395]", "bc_word[396]", "bc_word[397]", "bc_word[398]", "bc_word[399]",
         "bc_word[400]", "bc_word[401]", "bc_word[402]", "bc_word[403]", "bc_word[404]", "bc_word[405]", "bc_word[406]", "bc_word[407]",
         "bc_word[408]", "bc_word[409]", "bc_word[410]", "bc_word[411]", "bc_word[412]", "bc_word[413]", "bc_word[414]", "bc_word[415]",
         "bc_word[448]", "bc_word[449]", "bc_word[450]", "bc_word[451]", "bc_word[452]", "bc_word[453]", "bc_word[454]", "bc_word[455]",
         "bc_word[456]", "bc_word[457]", "bc_word[458]", "bc_word[459]", "bc_word[460]", "bc_word[461]", "bc_word[462]", "bc_word[463]",
         "bc_word[464]", "bc_word[465]", "bc_word[466]", "bc_word[467]", "bc_word[468]", "bc_word[469]", "bc_word[470]", "bc_word[471]",
         "bc_word[472]", "bc_word[473]", "bc_word[474]", "bc_word[475]", "bc_word[476]", "bc_word[477]", "bc_word[478]", "bc_word[479]"]
reason = "the broadcast carries whole records, but the lane scores on bank, row and column and takes slot validity from the slot-valid field"

[[allow]]
what = "constant_output"
names = ["mbist_result[6]", "mbist_result[7]"]
reason = "lane addresses are 6 bits, zero-extended in the 8-bit field (Partition interfaces, Common ports)"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and the clock gates' test enables are added at layout"
