module rsu_egress (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         packet_valid,
  output logic         packet_ready,
  input  logic [351:0] packet_data,

  output logic [255:0] out_tdata,
  output logic [31:0]  out_tkeep,
  output logic         out_tlast,
  output logic         out_tvalid,
  input  logic         out_tready,
  output logic         out_slow,
  output logic [15:0]  out_tunnel,
  output logic [31:0]  out_ident,
  output logic [12:0]  out_offset,
  output logic         out_more
);

  rsu_skid #(
    .WIDTH (352)
  ) u_skid (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .test_enable (scan_en),
    .in_valid  (packet_valid),
    .in_ready  (packet_ready),
    .in_data   (packet_data),
    .out_valid (out_tvalid),
    .out_ready (out_tready),
    .out_data  ({out_tlast, out_slow, out_tunnel, out_ident, out_offset, out_more, out_tkeep, out_tdata})
  );

endmodule
