include = ["signoff/rsu_top.limits.toml", "flow/top/bump_sources.toml"]
design = "designs/rsu_top.json"
# The deck runs on a fifth of the top's 10 um windows, about 3 h at 7
# cores (run signoff-3 read about 4 windows a minute): every tool's time-out
# is tripled.
patience = 3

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

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]",
  "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]",
  "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the registers sit at word-aligned byte addresses, so reg_addr[1:0] is ignored, and no register has a writable bit above bit 15 (a write to a counter clears it whatever its data)"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan and are stitched by placement"

# register port, reg_clk into core_clk
# The handshake registers are named by their nets in the top's netlist,
# where synthesis gives them the names of the wires between the two blocks.
[[crossing]]
scheme = "synchroniser"
from = ["cross_request", "cross_ack", "cross_core_rst_n"]
reason = "request and acknowledge of the four-phase register-port handshake, and the core reset that the register port reads to clear its record of an acknowledge seen"

[[crossing]]
scheme = "qualified"
from = ["cross_write", "cross_index", "cross_wdata", "cross_rdata"]
reason = "held stable from before the request rises until after the acknowledge falls, and used only behind the synchronized request or acknowledge"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asserted asynchronously at the pins and released through a two-stage synchronizer in each domain; each synchronizer's output is the reset of no logic but one register of its own clock, which resets all other logic, so every other register sees the reset change at a clock edge; the register reset synchronizer's output also forces reg_ack low, and one register records reg_ack as the requester sees it"

[power]
workload = "test=virus"
