module rsu_reg_port (
  input  logic        reg_clk,
  input  logic        rst_n,
  input  logic        rst_async_n,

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
  input  logic [31:0] cross_rdata,
  input  logic        cross_core_rst_n
);

  logic ack_sync;
  logic core_rst_sync_n;
  logic ack_held;
  logic answered;
  logic withdrawn;
  logic capture;
  logic complete;

  // rst_n is the register reset after its synchronizer and one more register,
  // so it changes only at reg_clk edges, and so does every capture.
  // rst_async_n is the synchronizer's output, which falls with the pin: it
  // only forces reg_ack low, so reg_ack is low whenever reg_rst_n is, from
  // power-up on.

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

  // core reset, low while the core is in reset
  rsu_sync #(
    .WIDTH (1)
  ) u_core_reset_sync (
    .clk      (reg_clk),
    .rst_n    (1'b1),
    .async_in (cross_core_rst_n),
    .sync_out (core_rst_sync_n)
  );

  // answered: reg_ack was high at a reg_clk edge for the request still held,
  // so the requester has seen it and is to lower reg_req. It samples the port
  // itself, as the requester does, and is kept through a register reset,
  // blocking a capture until reg_req falls. It is cleared while reg_ack is
  // low and the core is in reset, so the power-on resets leave it clear
  // whatever its power-up value.
  always_ff @(posedge reg_clk) begin
    if (!reg_req) begin
      answered <= 1'b0;
    end else if (reg_ack) begin
      answered <= 1'b1;
    end else if (!core_rst_sync_n) begin
      answered <= 1'b0;
    end
  end

  assign capture  = rst_n && reg_req && !answered && !cross_request && !ack_held && !ack_sync;
  assign complete = cross_request && ack_sync;

  // withdrawn: reg_req was low at an edge since the request in flight was
  // taken, so the requester has ended that request, and its completion is not
  // acknowledged: a later reg_ack would answer the requester's next request.
  always_ff @(posedge reg_clk) begin
    if (capture) begin
      withdrawn <= 1'b0;
    end else if (!reg_req) begin
      withdrawn <= 1'b1;
    end
  end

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
      // acknowledged only while the request that was taken is still held
      if (complete) begin
        ack_held <= reg_req && !withdrawn;
      end else if (!reg_req) begin
        ack_held <= 1'b0;
      end
    end
  end

  assign reg_ack = ack_held && rst_async_n;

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
