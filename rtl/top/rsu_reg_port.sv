module rsu_reg_port (
  input  logic        reg_clk,
  input  logic        rst_n,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [5:0]  reg_index,
  input  logic [15:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        cross_request,
  output logic        cross_write,
  output logic [5:0]  cross_index,
  output logic [15:0] cross_wdata,
  input  logic        cross_ack,
  input  logic [31:0] cross_rdata
);

  logic ack_sync;
  logic ack_held;
  logic armed;
  logic reset_seen;
  logic reset_start;
  logic capture;
  logic complete;

  // core acknowledge
  // the synchronizer keeps running in reset, so that a core acknowledge left
  // from an abandoned request is seen before a new request is raised.
  rsu_sync #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk      (reg_clk),
    .rst_n    (1'b1),
    .async_in (cross_ack),
    .sync_out (ack_sync)
  );

  // request edge
  // armed is set by reg_req low and cleared by a capture. At the first edge of
  // a reset it is set again unless reg_ack had risen, so a request that was
  // not acknowledged and is still held when the reset ends is taken again.
  always_ff @(posedge reg_clk) begin
    reset_seen <= !rst_n;
  end

  assign reset_start = !rst_n && !reset_seen;

  always_ff @(posedge reg_clk) begin
    if (!reg_req) begin
      armed <= 1'b1;
    end else if (reset_start) begin
      armed <= !ack_held;
    end else if (capture) begin
      armed <= 1'b0;
    end
  end

  assign capture  = rst_n && armed && reg_req && !cross_request && !ack_held && !ack_sync;
  assign complete = cross_request && ack_sync;

  // handshake
  always_ff @(posedge reg_clk) begin
    if (!rst_n) begin
      cross_request <= 1'b0;
      ack_held      <= 1'b0;
    end else begin
      if (capture) begin
        cross_request <= 1'b1;
      end else if (complete) begin
        cross_request <= 1'b0;
      end
      if (complete) begin
        ack_held <= 1'b1;
      end else if (!reg_req) begin
        ack_held <= 1'b0;
      end
    end
  end

  // the reset synchronizer asserts at once, so reg_ack falls with reg_rst_n
  assign reg_ack = ack_held && rst_n;

  // request fields, held while the request crosses
  always_ff @(posedge reg_clk) begin
    if (capture) begin
      cross_write <= reg_write;
      cross_index <= reg_index;
      cross_wdata <= reg_wdata;
    end
  end

  // read data, held while reg_ack is high
  always_ff @(posedge reg_clk) begin
    if (rst_n && complete) begin
      reg_rdata <= cross_rdata;
    end
  end

endmodule
