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
