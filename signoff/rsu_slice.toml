include = "signoff/rsu_slice.limits.toml"
design = "designs/rsu_slice.json"

[files]
synth = "build/rsu_slice/1_synth.v"
odb = "build/rsu_slice/6_final.odb"
gds = "build/rsu_slice/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rsu_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rsu_slice.sdc"]

# every port faces a spine register in the top; the budgets are derived in
# the specification's slice port budgets
[[timing.port]]
name = ["*"]
input_ns = [0.02, 0.25]
output_ns = [0.02, 0.25]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 1.0

[[macro]]
name = "fakeram_256x64"
model = ["model/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan and are stitched by placement"

[power]
workload = "test=virus"
