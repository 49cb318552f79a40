module rsu_ingress (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [255:0] in_tdata,
  input  logic [31:0]  in_tkeep,
  input  logic         in_tlast,
  input  logic         in_tvalid,
  output logic         in_tready,
  input  logic [15:0]  in_tunnel,
  input  logic [31:0]  in_ident,
  input  logic [12:0]  in_offset,
  input  logic         in_more,

  output logic         beat_valid,
  input  logic         beat_ready,
  output logic [350:0] beat_data,
  output logic [2:0]   beat_slice
);

  localparam int WIDTH = 351;
  localparam int LAST_BIT = 288;

  logic [WIDTH-1:0] skid_in_data;
  logic             beat_fire;
  logic             first_beat;
  logic [47:0]      key;
  logic [2:0]       hash;
  logic [2:0]       held_slice;

  // in_tready is the skid's own ready register, low in reset
  assign skid_in_data = {in_tunnel, in_ident, in_offset, in_more, in_tlast, in_tkeep, in_tdata};

  rsu_skid #(
    .WIDTH (WIDTH)
  ) u_skid (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .test_enable (scan_en),
    .in_valid  (in_tvalid),
    .in_ready  (in_tready),
    .in_data   (skid_in_data),
    .out_valid (beat_valid),
    .out_ready (beat_ready),
    .out_data  (beat_data)
  );

  // slice hash
  assign key = beat_data[350:303];

  always_comb begin
    hash = 3'd0;
    for (int i = 0; i < 16; i++) begin
      hash = hash ^ key[3*i +: 3];
    end
  end

  // first beat of a fragment
  assign beat_fire = beat_valid && beat_ready;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      first_beat <= 1'b1;
    end else if (beat_fire) begin
      first_beat <= beat_data[LAST_BIT];
    end
  end

  always_ff @(posedge core_clk) begin
    if (beat_fire && first_beat) begin
      held_slice <= hash;
    end
  end

  assign beat_slice = first_beat ? hash : held_slice;

endmodule
