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
reason = "scan flops replace the plain flops after the floorplan; the chains are stitched by placement and again by clock root and leaf after the tree"

[power]
workload = "test=virus"
# The requirements take 3.0 mW for each SRAM accessed every cycle. At the
# virus's activity the kit's Liberty charges 2.992 to 2.994 mW a macro
# (run sram-1: 2.853 mW at the clock pin, 0.129 mW leakage, about 0.01 mW
# at the other pins), and 3.0 mW needs most of the 74 input pins to toggle
# nearly every cycle (3.007 mW with all of them at 0.93 a cycle), which a
# march with two accesses to each word does not do. Each SRAM therefore
# gets the shortfall, rounded up to 0.01 mW, on top of its Liberty power.
macro_mw.fakeram_256x64 = 0.01
