module rsu_drain_arbiter (
  input  logic       core_clk,
  input  logic       rst_n,
  input  logic [7:0] request,
  input  logic [7:0] done,
  output logic [7:0] token
);

  logic       busy;
  logic       free;
  logic [2:0] last_grant;
  logic [2:0] pick;
  logic       found;
  logic [2:0] candidate;

  // round robin from the slice after the last grant
  always_comb begin
    pick  = last_grant;
    found = 1'b0;
    for (int i = 1; i <= 8; i++) begin
      candidate = last_grant + 3'(i);
      if (!found && request[candidate]) begin
        pick  = candidate;
        found = 1'b1;
      end
    end
  end

  // one token at a time, returned with the packet's last beat
  assign free = !busy || (done != 8'd0);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      busy       <= 1'b0;
      last_grant <= 3'd7;
      token      <= 8'd0;
    end else begin
      token <= 8'd0;
      if (free) begin
        busy <= found;
        if (found) begin
          last_grant   <= pick;
          token[pick]  <= 1'b1;
        end
      end
    end
  end

endmodule
