include = ["signoff/rsu_top.limits.toml", "flow/top/bump_sources.toml"]
design = "designs/rsu_top.json"

[files]
synth = "build/rsu_top/1_synth.v"
odb = "build/rsu_top/6_final.odb"
gds = "build/rsu_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rsu_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rsu_top.sdc"]

[[macro]]
name = "rsu_slice"
lef = "build/rsu_top/slice/rsu_slice.lef"
gds = "build/rsu_slice/6_final.gds"
lib = { slow = "build/rsu_top/slice/rsu_slice_slow.lib", typical = "build/rsu_top/slice/rsu_slice_typical.lib", fast = "build/rsu_top/slice/rsu_slice_fast.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["model/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan and are stitched by placement"

# register port, reg_clk into core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.cross_request", "u_reg_block.cross_ack"]
reason = "request and acknowledge of the four-phase register-port handshake"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.cross_write", "u_reg_port.cross_index", "u_reg_port.cross_wdata", "u_reg_block.cross_rdata"]
reason = "held stable from before the request rises until after the acknowledge falls, and used only behind the synchronized request or acknowledge"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asserted asynchronously at the pins and released through a two-stage synchronizer in each domain"

[power]
workload = "test=virus"
