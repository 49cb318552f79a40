module rsu_top (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  input  logic [255:0] in_tdata,
  input  logic [31:0]  in_tkeep,
  input  logic         in_tlast,
  input  logic         in_tvalid,
  output logic         in_tready,
  input  logic [15:0]  in_tunnel,
  input  logic [31:0]  in_ident,
  input  logic [12:0]  in_offset,
  input  logic         in_more,

  output logic [255:0] out_tdata,
  output logic [31:0]  out_tkeep,
  output logic         out_tlast,
  output logic         out_tvalid,
  input  logic         out_tready,
  output logic         out_slow,
  output logic [15:0]  out_tunnel,
  output logic [31:0]  out_ident,
  output logic [12:0]  out_offset,
  output logic         out_more,

  input  logic         reg_req,
  input  logic         reg_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]   scan_out
);

  logic         core_sync_rst_n;
  logic         reg_sync_rst_n;
  logic         spine_rst_n;
  logic         port_rst_n;
  logic         cross_core_rst_n;

  logic         ingress_valid;
  logic         ingress_ready;
  logic [350:0] ingress_data;
  logic [2:0]   ingress_slice;

  logic         dispatch_valid [5];
  logic         dispatch_ready [5];
  logic [350:0] dispatch_data [5];
  logic [2:0]   dispatch_slice [5];
  logic [350:0] stage_data [4];
  logic [2:0]   stage_slice [4];
  logic [7:0]   wr_tvalid;
  logic [7:0]   wr_tready;

  logic [351:0] drain_beat [8];
  logic [7:0]   dr_tvalid;
  logic [7:0]   dr_tready;
  logic         drain_valid [5];
  logic         drain_ready [5];
  logic [351:0] drain_data [5];
  logic [7:0]   drain_request;
  logic [7:0]   drain_done;
  logic [7:0]   drain_token;

  logic         cross_request;
  logic         cross_write;
  logic [5:0]   cross_index;
  logic [15:0]  cross_wdata;
  logic         cross_ack;
  logic [31:0]  cross_rdata;
  logic         age_tick;
  logic [7:0]   age_limit;
  logic         bist_start;
  logic         bist_loop;

  logic         ctl_age_tick [4];
  logic [7:0]   ctl_age_limit [4];
  logic         ctl_bist_start [4];
  logic         ctl_bist_loop [4];
  logic [7:0]   slice_rst_n;
  logic [7:0]   ctl_bist_done;
  logic [7:0]   ctl_bist_fail;
  logic [7:0]   ctl_event_done;
  logic [7:0]   ctl_event_overlap;
  logic [7:0]   ctl_event_duplicate;
  logic [7:0]   ctl_event_slow;
  logic [7:0]   ctl_event_aged;
  logic [7:0]   ctl_event_invalid;
  logic [7:0]   bist_done;
  logic [7:0]   bist_fail;
  logic [47:0]  events;

  // scan_out[3] of each slice ends its chain until the top registers are stitched
  logic [3:0]   slice_scan_in [8];
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]   slice_scan_out [8];
  /* verilator lint_on UNUSEDSIGNAL */

  // resets
  rsu_reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .sync_rst_n  (core_sync_rst_n)
  );

  rsu_reset_sync u_reg_reset_sync (
    .clk         (reg_clk),
    .async_rst_n (reg_rst_n),
    .sync_rst_n  (reg_sync_rst_n)
  );

  // Each synchronizer's output falls at once with its pin, at any moment of
  // the cycle, so no logic but one register of its own clock takes it as a
  // reset: the core reset takes one register to the ingress, egress, spine
  // and register block and a second, in each column, to the slices, and the
  // register reset one register to the register port, whose reg_ack alone
  // also falls with the pin.
  always_ff @(posedge core_clk) begin
    spine_rst_n <= core_sync_rst_n;
  end

  always_ff @(posedge reg_clk) begin
    port_rst_n <= reg_sync_rst_n;
  end

  // ingress
  rsu_ingress u_ingress (
    .core_clk   (core_clk),
    .rst_n      (spine_rst_n),
    .scan_en    (scan_en),
    .in_tdata   (in_tdata),
    .in_tkeep   (in_tkeep),
    .in_tlast   (in_tlast),
    .in_tvalid  (in_tvalid),
    .in_tready  (in_tready),
    .in_tunnel  (in_tunnel),
    .in_ident   (in_ident),
    .in_offset  (in_offset),
    .in_more    (in_more),
    .beat_valid (ingress_valid),
    .beat_ready (ingress_ready),
    .beat_data  (ingress_data),
    .beat_slice (ingress_slice)
  );

  assign dispatch_valid[0] = ingress_valid;
  assign ingress_ready     = dispatch_ready[0];
  assign dispatch_data[0]  = ingress_data;
  assign dispatch_slice[0] = ingress_slice;

  // dispatch and drain columns
  // column c serves slice 2c in the north row and slice 2c+1 in the south row.
  for (genvar c = 0; c < 4; c++) begin : g_column
    rsu_dispatch_stage #(
      .COLUMN (c)
    ) u_dispatch (
      .core_clk    (core_clk),
      .rst_n       (spine_rst_n),
      .scan_en     (scan_en),
      .west_valid  (dispatch_valid[c]),
      .west_ready  (dispatch_ready[c]),
      .west_data   (dispatch_data[c]),
      .west_slice  (dispatch_slice[c]),
      .stage_data  (stage_data[c]),
      .stage_slice (stage_slice[c]),
      .east_valid  (dispatch_valid[c+1]),
      .east_ready  (dispatch_ready[c+1]),
      .slice_valid (wr_tvalid[2*c +: 2]),
      .slice_ready (wr_tready[2*c +: 2])
    );

    assign dispatch_data[c+1]  = stage_data[c];
    assign dispatch_slice[c+1] = stage_slice[c];

    rsu_drain_stage #(
      .HAS_WEST (c != 0)
    ) u_drain (
      .core_clk        (core_clk),
      .rst_n           (spine_rst_n),
      .scan_en         (scan_en),
      .west_valid      (drain_valid[c]),
      .west_ready      (drain_ready[c]),
      .west_data       (drain_data[c]),
      .slice_valid     (dr_tvalid[2*c +: 2]),
      .slice_ready     (dr_tready[2*c +: 2]),
      .slice_data_even (drain_beat[2*c]),
      .slice_data_odd  (drain_beat[2*c+1]),
      .token           (drain_token[2*c +: 2]),
      .request         (drain_request[2*c +: 2]),
      .done            (drain_done[2*c +: 2]),
      .east_valid      (drain_valid[c+1]),
      .east_ready      (drain_ready[c+1]),
      .east_data       (drain_data[c+1])
    );

    rsu_column_control u_control (
      .core_clk            (core_clk),
      .rst_n               (spine_rst_n),
      .age_tick            (age_tick),
      .age_limit           (age_limit),
      .bist_start          (bist_start),
      .bist_loop           (bist_loop),
      .ctl_age_tick        (ctl_age_tick[c]),
      .ctl_age_limit       (ctl_age_limit[c]),
      .ctl_bist_start      (ctl_bist_start[c]),
      .ctl_bist_loop       (ctl_bist_loop[c]),
      .slice_rst_n         (slice_rst_n[2*c +: 2]),
      .ctl_bist_done       (ctl_bist_done[2*c +: 2]),
      .ctl_bist_fail       (ctl_bist_fail[2*c +: 2]),
      .ctl_event_done      (ctl_event_done[2*c +: 2]),
      .ctl_event_overlap   (ctl_event_overlap[2*c +: 2]),
      .ctl_event_duplicate (ctl_event_duplicate[2*c +: 2]),
      .ctl_event_slow      (ctl_event_slow[2*c +: 2]),
      .ctl_event_aged      (ctl_event_aged[2*c +: 2]),
      .ctl_event_invalid   (ctl_event_invalid[2*c +: 2]),
      .bist_done           (bist_done[2*c +: 2]),
      .bist_fail           (bist_fail[2*c +: 2]),
      .events              (events[12*c +: 12])
    );
  end

  // the last dispatch column never passes a beat east
  assign dispatch_ready[4] = 1'b0;

  // the first drain column has no west stream
  assign drain_valid[0] = 1'b0;
  assign drain_data[0]  = '0;

  rsu_drain_arbiter u_drain_arbiter (
    .core_clk (core_clk),
    .rst_n    (spine_rst_n),
    .request  (drain_request),
    .done     (drain_done),
    .token    (drain_token)
  );

  // egress
  rsu_egress u_egress (
    .core_clk     (core_clk),
    .rst_n        (spine_rst_n),
    .scan_en      (scan_en),
    .packet_valid (drain_valid[4]),
    .packet_ready (drain_ready[4]),
    .packet_data  (drain_data[4]),
    .out_tdata    (out_tdata),
    .out_tkeep    (out_tkeep),
    .out_tlast    (out_tlast),
    .out_tvalid   (out_tvalid),
    .out_tready   (out_tready),
    .out_slow     (out_slow),
    .out_tunnel   (out_tunnel),
    .out_ident    (out_ident),
    .out_offset   (out_offset),
    .out_more     (out_more)
  );

  // register port
  rsu_reg_port u_reg_port (
    .reg_clk       (reg_clk),
    .rst_n         (port_rst_n),
    .rst_async_n   (reg_sync_rst_n),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_index     (reg_addr[7:2]),
    .reg_wdata     (reg_wdata[15:0]),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .cross_request (cross_request),
    .cross_write   (cross_write),
    .cross_index   (cross_index),
    .cross_wdata   (cross_wdata),
    .cross_ack     (cross_ack),
    .cross_rdata   (cross_rdata),
    .cross_core_rst_n (cross_core_rst_n)
  );

  rsu_reg_block u_reg_block (
    .core_clk      (core_clk),
    .rst_n         (spine_rst_n),
    .cross_request (cross_request),
    .cross_write   (cross_write),
    .cross_index   (cross_index),
    .cross_wdata   (cross_wdata),
    .cross_ack     (cross_ack),
    .cross_rdata   (cross_rdata),
    .cross_core_rst_n (cross_core_rst_n),
    .age_tick      (age_tick),
    .age_limit     (age_limit),
    .bist_start    (bist_start),
    .bist_loop     (bist_loop),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail),
    .events        (events)
  );

  // scan chains
  assign scan_out = 9'd0;

  for (genvar s = 0; s < 8; s++) begin : g_scan
    assign slice_scan_in[s] = {slice_scan_out[s][2:0], scan_in[s]};
  end

  // slices
  rsu_slice u_slice0 (
    .core_clk            (core_clk),
    .core_rst_n          (slice_rst_n[0]),
    .wr_tdata            (stage_data[0][255:0]),
    .wr_tkeep            (stage_data[0][287:256]),
    .wr_tlast            (stage_data[0][288]),
    .wr_tvalid           (wr_tvalid[0]),
    .wr_tunnel           (stage_data[0][350:335]),
    .wr_ident            (stage_data[0][334:303]),
    .wr_offset           (stage_data[0][302:290]),
    .wr_more             (stage_data[0][289]),
    .wr_tready           (wr_tready[0]),
    .dr_tdata            (drain_beat[0][255:0]),
    .dr_tkeep            (drain_beat[0][287:256]),
    .dr_tlast            (drain_beat[0][351]),
    .dr_tvalid           (dr_tvalid[0]),
    .dr_slow             (drain_beat[0][350]),
    .dr_tunnel           (drain_beat[0][349:334]),
    .dr_ident            (drain_beat[0][333:302]),
    .dr_offset           (drain_beat[0][301:289]),
    .dr_more             (drain_beat[0][288]),
    .dr_tready           (dr_tready[0]),
    .ctl_age_tick        (ctl_age_tick[0]),
    .ctl_age_limit       (ctl_age_limit[0]),
    .ctl_bist_start      (ctl_bist_start[0]),
    .ctl_bist_loop       (ctl_bist_loop[0]),
    .ctl_bist_done       (ctl_bist_done[0]),
    .ctl_bist_fail       (ctl_bist_fail[0]),
    .ctl_event_done      (ctl_event_done[0]),
    .ctl_event_overlap   (ctl_event_overlap[0]),
    .ctl_event_duplicate (ctl_event_duplicate[0]),
    .ctl_event_slow      (ctl_event_slow[0]),
    .ctl_event_aged      (ctl_event_aged[0]),
    .ctl_event_invalid   (ctl_event_invalid[0]),
    .scan_en             (scan_en),
    .scan_in             (slice_scan_in[0]),
    .scan_out            (slice_scan_out[0])
  );

  rsu_slice u_slice1 (
    .core_clk            (core_clk),
    .core_rst_n          (slice_rst_n[1]),
    .wr_tdata            (stage_data[0][255:0]),
    .wr_tkeep            (stage_data[0][287:256]),
    .wr_tlast            (stage_data[0][288]),
    .wr_tvalid           (wr_tvalid[1]),
    .wr_tunnel           (stage_data[0][350:335]),
    .wr_ident            (stage_data[0][334:303]),
    .wr_offset           (stage_data[0][302:290]),
    .wr_more             (stage_data[0][289]),
    .wr_tready           (wr_tready[1]),
    .dr_tdata            (drain_beat[1][255:0]),
    .dr_tkeep            (drain_beat[1][287:256]),
    .dr_tlast            (drain_beat[1][351]),
    .dr_tvalid           (dr_tvalid[1]),
    .dr_slow             (drain_beat[1][350]),
    .dr_tunnel           (drain_beat[1][349:334]),
    .dr_ident            (drain_beat[1][333:302]),
    .dr_offset           (drain_beat[1][301:289]),
    .dr_more             (drain_beat[1][288]),
    .dr_tready           (dr_tready[1]),
    .ctl_age_tick        (ctl_age_tick[0]),
    .ctl_age_limit       (ctl_age_limit[0]),
    .ctl_bist_start      (ctl_bist_start[0]),
    .ctl_bist_loop       (ctl_bist_loop[0]),
    .ctl_bist_done       (ctl_bist_done[1]),
    .ctl_bist_fail       (ctl_bist_fail[1]),
    .ctl_event_done      (ctl_event_done[1]),
    .ctl_event_overlap   (ctl_event_overlap[1]),
    .ctl_event_duplicate (ctl_event_duplicate[1]),
    .ctl_event_slow      (ctl_event_slow[1]),
    .ctl_event_aged      (ctl_event_aged[1]),
    .ctl_event_invalid   (ctl_event_invalid[1]),
    .scan_en             (scan_en),
    .scan_in             (slice_scan_in[1]),
    .scan_out            (slice_scan_out[1])
  );

  rsu_slice u_slice2 (
    .core_clk            (core_clk),
    .core_rst_n          (slice_rst_n[2]),
    .wr_tdata            (stage_data[1][255:0]),
    .wr_tkeep            (stage_data[1][287:256]),
    .wr_tlast            (stage_data[1][288]),
    .wr_tvalid           (wr_tvalid[2]),
    .wr_tunnel           (stage_data[1][350:335]),
    .wr_ident            (stage_data[1][334:303]),
    .wr_offset           (stage_data[1][302:290]),
    .wr_more             (stage_data[1][289]),
    .wr_tready           (wr_tready[2]),
    .dr_tdata            (drain_beat[2][255:0]),
    .dr_tkeep            (drain_beat[2][287:256]),
    .dr_tlast            (drain_beat[2][351]),
    .dr_tvalid           (dr_tvalid[2]),
    .dr_slow             (drain_beat[2][350]),
    .dr_tunnel           (drain_beat[2][349:334]),
    .dr_ident            (drain_beat[2][333:302]),
    .dr_offset           (drain_beat[2][301:289]),
    .dr_more             (drain_beat[2][288]),
    .dr_tready           (dr_tready[2]),
    .ctl_age_tick        (ctl_age_tick[1]),
    .ctl_age_limit       (ctl_age_limit[1]),
    .ctl_bist_start      (ctl_bist_start[1]),
    .ctl_bist_loop       (ctl_bist_loop[1]),
    .ctl_bist_done       (ctl_bist_done[2]),
    .ctl_bist_fail       (ctl_bist_fail[2]),
    .ctl_event_done      (ctl_event_done[2]),
    .ctl_event_overlap   (ctl_event_overlap[2]),
    .ctl_event_duplicate (ctl_event_duplicate[2]),
    .ctl_event_slow      (ctl_event_slow[2]),
    .ctl_event_aged      (ctl_event_aged[2]),
    .ctl_event_invalid   (ctl_event_invalid[2]),
    .scan_en             (scan_en),
    .scan_in             (slice_scan_in[2]),
    .scan_out            (slice_scan_out[2])
  );

  rsu_slice u_slice3 (
    .core_clk            (core_clk),
    .core_rst_n          (slice_rst_n[3]),
    .wr_tdata            (stage_data[1][255:0]),
    .wr_tkeep            (stage_data[1][287:256]),
    .wr_tlast            (stage_data[1][288]),
    .wr_tvalid           (wr_tvalid[3]),
    .wr_tunnel           (stage_data[1][350:335]),
    .wr_ident            (stage_data[1][334:303]),
    .wr_offset           (stage_data[1][302:290]),
    .wr_more             (stage_data[1][289]),
    .wr_tready           (wr_tready[3]),
    .dr_tdata            (drain_beat[3][255:0]),
    .dr_tkeep            (drain_beat[3][287:256]),
    .dr_tlast            (drain_beat[3][351]),
    .dr_tvalid           (dr_tvalid[3]),
    .dr_slow             (drain_beat[3][350]),
    .dr_tunnel           (drain_beat[3][349:334]),
    .dr_ident            (drain_beat[3][333:302]),
    .dr_offset           (drain_beat[3][301:289]),
    .dr_more             (drain_beat[3][288]),
    .dr_tready           (dr_tready[3]),
    .ctl_age_tick        (ctl_age_tick[1]),
    .ctl_age_limit       (ctl_age_limit[1]),
    .ctl_bist_start      (ctl_bist_start[1]),
    .ctl_bist_loop       (ctl_bist_loop[1]),
    .ctl_bist_done       (ctl_bist_done[3]),
    .ctl_bist_fail       (ctl_bist_fail[3]),
    .ctl_event_done      (ctl_event_done[3]),
    .ctl_event_overlap   (ctl_event_overlap[3]),
    .ctl_event_duplicate (ctl_event_duplicate[3]),
    .ctl_event_slow      (ctl_event_slow[3]),
    .ctl_event_aged      (ctl_event_aged[3]),
    .ctl_event_invalid   (ctl_event_invalid[3]),
    .scan_en             (scan_en),
    .scan_in             (slice_scan_in[3]),
    .scan_out            (slice_scan_out[3])
  );

  rsu_slice u_slice4 (
    .core_clk            (core_clk),
    .core_rst_n          (slice_rst_n[4]),
    .wr_tdata            (stage_data[2][255:0]),
    .wr_tkeep            (stage_data[2][287:256]),
    .wr_tlast            (stage_data[2][288]),
    .wr_tvalid           (wr_tvalid[4]),
    .wr_tunnel           (stage_data[2][350:335]),
    .wr_ident            (stage_data[2][334:303]),
    .wr_offset           (stage_data[2][302:290]),
    .wr_more             (stage_data[2][289]),
    .wr_tready           (wr_tready[4]),
    .dr_tdata            (drain_beat[4][255:0]),
    .dr_tkeep            (drain_beat[4][287:256]),
    .dr_tlast            (drain_beat[4][351]),
    .dr_tvalid           (dr_tvalid[4]),
    .dr_slow             (drain_beat[4][350]),
    .dr_tunnel           (drain_beat[4][349:334]),
    .dr_ident            (drain_beat[4][333:302]),
    .dr_offset           (drain_beat[4][301:289]),
    .dr_more             (drain_beat[4][288]),
    .dr_tready           (dr_tready[4]),
    .ctl_age_tick        (ctl_age_tick[2]),
    .ctl_age_limit       (ctl_age_limit[2]),
    .ctl_bist_start      (ctl_bist_start[2]),
    .ctl_bist_loop       (ctl_bist_loop[2]),
    .ctl_bist_done       (ctl_bist_done[4]),
    .ctl_bist_fail       (ctl_bist_fail[4]),
    .ctl_event_done      (ctl_event_done[4]),
    .ctl_event_overlap   (ctl_event_overlap[4]),
    .ctl_event_duplicate (ctl_event_duplicate[4]),
    .ctl_event_slow      (ctl_event_slow[4]),
    .ctl_event_aged      (ctl_event_aged[4]),
    .ctl_event_invalid   (ctl_event_invalid[4]),
    .scan_en             (scan_en),
    .scan_in             (slice_scan_in[4]),
    .scan_out            (slice_scan_out[4])
  );

  rsu_slice u_slice5 (
    .core_clk            (core_clk),
    .core_rst_n          (slice_rst_n[5]),
    .wr_tdata            (stage_data[2][255:0]),
    .wr_tkeep            (stage_data[2][287:256]),
    .wr_tlast            (stage_data[2][288]),
    .wr_tvalid           (wr_tvalid[5]),
    .wr_tunnel           (stage_data[2][350:335]),
    .wr_ident            (stage_data[2][334:303]),
    .wr_offset           (stage_data[2][302:290]),
    .wr_more             (stage_data[2][289]),
    .wr_tready           (wr_tready[5]),
    .dr_tdata            (drain_beat[5][255:0]),
    .dr_tkeep            (drain_beat[5][287:256]),
    .dr_tlast            (drain_beat[5][351]),
    .dr_tvalid           (dr_tvalid[5]),
    .dr_slow             (drain_beat[5][350]),
    .dr_tunnel           (drain_beat[5][349:334]),
    .dr_ident            (drain_beat[5][333:302]),
    .dr_offset           (drain_beat[5][301:289]),
    .dr_more             (drain_beat[5][288]),
    .dr_tready           (dr_tready[5]),
    .ctl_age_tick        (ctl_age_tick[2]),
    .ctl_age_limit       (ctl_age_limit[2]),
    .ctl_bist_start      (ctl_bist_start[2]),
    .ctl_bist_loop       (ctl_bist_loop[2]),
    .ctl_bist_done       (ctl_bist_done[5]),
    .ctl_bist_fail       (ctl_bist_fail[5]),
    .ctl_event_done      (ctl_event_done[5]),
    .ctl_event_overlap   (ctl_event_overlap[5]),
    .ctl_event_duplicate (ctl_event_duplicate[5]),
    .ctl_event_slow      (ctl_event_slow[5]),
    .ctl_event_aged      (ctl_event_aged[5]),
    .ctl_event_invalid   (ctl_event_invalid[5]),
    .scan_en             (scan_en),
    .scan_in             (slice_scan_in[5]),
    .scan_out            (slice_scan_out[5])
  );

  rsu_slice u_slice6 (
    .core_clk            (core_clk),
    .core_rst_n          (slice_rst_n[6]),
    .wr_tdata            (stage_data[3][255:0]),
    .wr_tkeep            (stage_data[3][287:256]),
    .wr_tlast            (stage_data[3][288]),
    .wr_tvalid           (wr_tvalid[6]),
    .wr_tunnel           (stage_data[3][350:335]),
    .wr_ident            (stage_data[3][334:303]),
    .wr_offset           (stage_data[3][302:290]),
    .wr_more             (stage_data[3][289]),
    .wr_tready           (wr_tready[6]),
    .dr_tdata            (drain_beat[6][255:0]),
    .dr_tkeep            (drain_beat[6][287:256]),
    .dr_tlast            (drain_beat[6][351]),
    .dr_tvalid           (dr_tvalid[6]),
    .dr_slow             (drain_beat[6][350]),
    .dr_tunnel           (drain_beat[6][349:334]),
    .dr_ident            (drain_beat[6][333:302]),
    .dr_offset           (drain_beat[6][301:289]),
    .dr_more             (drain_beat[6][288]),
    .dr_tready           (dr_tready[6]),
    .ctl_age_tick        (ctl_age_tick[3]),
    .ctl_age_limit       (ctl_age_limit[3]),
    .ctl_bist_start      (ctl_bist_start[3]),
    .ctl_bist_loop       (ctl_bist_loop[3]),
    .ctl_bist_done       (ctl_bist_done[6]),
    .ctl_bist_fail       (ctl_bist_fail[6]),
    .ctl_event_done      (ctl_event_done[6]),
    .ctl_event_overlap   (ctl_event_overlap[6]),
    .ctl_event_duplicate (ctl_event_duplicate[6]),
    .ctl_event_slow      (ctl_event_slow[6]),
    .ctl_event_aged      (ctl_event_aged[6]),
    .ctl_event_invalid   (ctl_event_invalid[6]),
    .scan_en             (scan_en),
    .scan_in             (slice_scan_in[6]),
    .scan_out            (slice_scan_out[6])
  );

  rsu_slice u_slice7 (
    .core_clk            (core_clk),
    .core_rst_n          (slice_rst_n[7]),
    .wr_tdata            (stage_data[3][255:0]),
    .wr_tkeep            (stage_data[3][287:256]),
    .wr_tlast            (stage_data[3][288]),
    .wr_tvalid           (wr_tvalid[7]),
    .wr_tunnel           (stage_data[3][350:335]),
    .wr_ident            (stage_data[3][334:303]),
    .wr_offset           (stage_data[3][302:290]),
    .wr_more             (stage_data[3][289]),
    .wr_tready           (wr_tready[7]),
    .dr_tdata            (drain_beat[7][255:0]),
    .dr_tkeep            (drain_beat[7][287:256]),
    .dr_tlast            (drain_beat[7][351]),
    .dr_tvalid           (dr_tvalid[7]),
    .dr_slow             (drain_beat[7][350]),
    .dr_tunnel           (drain_beat[7][349:334]),
    .dr_ident            (drain_beat[7][333:302]),
    .dr_offset           (drain_beat[7][301:289]),
    .dr_more             (drain_beat[7][288]),
    .dr_tready           (dr_tready[7]),
    .ctl_age_tick        (ctl_age_tick[3]),
    .ctl_age_limit       (ctl_age_limit[3]),
    .ctl_bist_start      (ctl_bist_start[3]),
    .ctl_bist_loop       (ctl_bist_loop[3]),
    .ctl_bist_done       (ctl_bist_done[7]),
    .ctl_bist_fail       (ctl_bist_fail[7]),
    .ctl_event_done      (ctl_event_done[7]),
    .ctl_event_overlap   (ctl_event_overlap[7]),
    .ctl_event_duplicate (ctl_event_duplicate[7]),
    .ctl_event_slow      (ctl_event_slow[7]),
    .ctl_event_aged      (ctl_event_aged[7]),
    .ctl_event_invalid   (ctl_event_invalid[7]),
    .scan_en             (scan_en),
    .scan_in             (slice_scan_in[7]),
    .scan_out            (slice_scan_out[7])
  );

endmodule
