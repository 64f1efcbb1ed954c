include = "signoff/subotica_icp.limits.toml"
design = "design.json"

[files]
synth = "build/subotica_icp/results/asap7/subotica_icp/base/1_2_yosys.v"
odb = "build/subotica_icp/results/asap7/subotica_icp/base/6_final.odb"
gds = "build/subotica_icp/results/asap7/subotica_icp/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched into 16 chains on the placed database"

[power]
workload = "test=workload"
