// One fakeram_256x64 with every pin on a port, for a power experiment.
module one_macro (
  input        clk,
  input        we,
  input        ce,
  input [7:0]  addr,
  input [63:0] wdata,
  output [63:0] rdata
);
  fakeram_256x64 u_macro (.clk(clk), .we_in(we), .ce_in(ce), .addr_in(addr), .wd_in(wdata),
                          .rd_out(rdata));
endmodule
