module rsu_drain_output (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         drain_quiet,
  output logic         start_allowed,
  input  logic         head_ready,
  output logic         head_take,
  input  logic [255:0] head_data,
  input  logic         head_first,
  input  logic         head_last,
  input  logic         header_slow,
  input  logic         header_more,
  input  logic [15:0]  header_tunnel,
  input  logic [31:0]  header_ident,
  input  logic [8:0]   header_first_unit,
  input  logic [4:0]   header_last_byte,
  input  logic         fw_valid,
  output logic         fw_ready,
  input  logic [255:0] fw_data,
  input  logic [31:0]  fw_keep,
  input  logic         fw_last,
  input  logic [15:0]  fw_tunnel,
  input  logic [31:0]  fw_ident,
  input  logic [12:0]  fw_offset,
  input  logic         fw_more,
  output logic [255:0] dr_tdata,
  output logic [31:0]  dr_tkeep,
  output logic         dr_tlast,
  output logic         dr_tvalid,
  output logic         dr_slow,
  output logic [15:0]  dr_tunnel,
  output logic [31:0]  dr_ident,
  output logic [12:0]  dr_offset,
  output logic         dr_more,
  input  logic         dr_tready,
  output logic         forward_owner,
  output logic         empty
);

  localparam int WIDTH = 352;

  typedef struct packed {
    logic [255:0] data;
    logic [31:0]  keep;
    logic         last;
    logic         slow;
    logic         more;
    logic [12:0]  offset;
    logic [15:0]  tunnel;
    logic [31:0]  ident;
  } beat_t;

  logic       fw_accept;
  logic       skid_in_ready;
  logic [31:0] keep_low;
  logic [31:0] keep_high;
  beat_t      job_beat;
  beat_t      forward_beat;
  beat_t      skid_in;
  beat_t      skid_out;

  // source selection, forwarded packets first, switching only between packets
  assign start_allowed = !forward_owner && !fw_valid;
  assign fw_ready      = forward_owner && skid_in_ready;
  assign fw_accept     = fw_valid && fw_ready;
  assign head_take     = !forward_owner && head_ready && skid_in_ready;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      forward_owner <= 1'b0;
    end else if (forward_owner) begin
      forward_owner <= !(fw_accept && fw_last);
    end else begin
      forward_owner <= fw_valid && drain_quiet;
    end
  end

  // job beat with its packet header
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      keep_low[i]  = !head_first || (5'(i) >= {header_first_unit[1:0], 3'b000});
      keep_high[i] = !head_last || (5'(i) <= header_last_byte);
    end
  end

  assign job_beat.data   = head_data;
  assign job_beat.keep   = keep_low & keep_high;
  assign job_beat.last   = head_last;
  assign job_beat.slow   = header_slow;
  assign job_beat.more   = header_more;
  assign job_beat.offset = {4'd0, header_first_unit[8:2], 2'b00};
  assign job_beat.tunnel = header_tunnel;
  assign job_beat.ident  = header_ident;

  assign forward_beat.data   = fw_data;
  assign forward_beat.keep   = fw_keep;
  assign forward_beat.last   = fw_last;
  assign forward_beat.slow   = 1'b1;
  assign forward_beat.more   = fw_more;
  assign forward_beat.offset = fw_offset;
  assign forward_beat.tunnel = fw_tunnel;
  assign forward_beat.ident  = fw_ident;

  assign skid_in = forward_owner ? forward_beat : job_beat;

  // registered outputs, advanced on dr_tready
  rsu_skid #(
    .WIDTH (WIDTH)
  ) u_skid (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .test_enable (scan_en),
    .in_valid  (head_take || fw_accept),
    .in_ready  (skid_in_ready),
    .in_data   (skid_in),
    .out_valid (dr_tvalid),
    .out_ready (dr_tready),
    .out_data  (skid_out)
  );

  assign dr_tdata  = skid_out.data;
  assign dr_tkeep  = skid_out.keep;
  assign dr_tlast  = skid_out.last;
  assign dr_slow   = skid_out.slow;
  assign dr_more   = skid_out.more;
  assign dr_offset = skid_out.offset;
  assign dr_tunnel = skid_out.tunnel;
  assign dr_ident  = skid_out.ident;

  assign empty = !dr_tvalid && skid_in_ready;

endmodule
