include = "signoff/src_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/orfs/results/asap7/src_top/base/1_2_yosys.v"
odb = "build/orfs/results/asap7/src_top/base/6_final.odb"
gds = "build/orfs/results/asap7/src_top/base/6_final.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/src_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/src_top_shift.sdc"]

# MACROS

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

# SCAN

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis; functional mode holds scan_en and test_mode at 0"
