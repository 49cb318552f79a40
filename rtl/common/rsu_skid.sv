module rsu_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             main_valid;
  logic [WIDTH-1:0] main_data;
  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             in_fire;
  logic             main_free;
  logic             main_load;
  logic             skid_load;
  logic             main_clk;
  logic             skid_clk;

  assign in_fire   = in_valid && in_ready;
  assign main_free = !main_valid || out_ready;
  assign main_load = main_free && (skid_valid || in_fire);
  assign skid_load = !main_free && in_fire;

  // ready is a flop of its own, low in reset, so nothing is taken while the logic is in reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready   <= 1'b0;
    end else if (main_free) begin
      main_valid <= skid_valid || in_fire;
      skid_valid <= 1'b0;
      in_ready   <= 1'b1;
    end else if (in_fire) begin
      skid_valid <= 1'b1;
      in_ready   <= 1'b0;
    end else begin
      in_ready   <= !skid_valid;
    end
  end

  // data registers
  // Gated clocks load the wide data registers, so the incoming ready drives
  // two gate enables instead of a hold multiplexer on every bit.
  rsu_clock_gate u_main_gate (
    .clk         (clk),
    .enable      (main_load),
    .test_enable (test_enable),
    .gated_clk   (main_clk)
  );

  rsu_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (test_enable),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge main_clk) begin
    main_data <= skid_valid ? skid_data : in_data;
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= in_data;
  end

  assign out_valid = main_valid;
  assign out_data  = main_data;

endmodule
