module rsu_buffer (
  input  logic          core_clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          wq_valid,
  input  logic [2:0]    wq_context,
  input  logic [8:0]    wq_unit,
  input  logic [3:0]    wq_group_enable,
  input  logic [255:0]  wq_data,
  output logic          wq_stall,
  input  logic          job_valid,
  output logic          job_ready,
  input  logic [2:0]    job_context,
  input  logic [8:0]    job_first_unit,
  input  logic [12:0]   job_end_byte,
  input  logic          job_slow,
  input  logic          job_more,
  input  logic [15:0]   job_tunnel,
  input  logic [31:0]   job_ident,
  output logic          job_done,
  output logic [2:0]    job_done_context,
  input  logic          fw_valid,
  output logic          fw_ready,
  input  logic [255:0]  fw_data,
  input  logic [31:0]   fw_keep,
  input  logic          fw_last,
  input  logic [15:0]   fw_tunnel,
  input  logic [31:0]   fw_ident,
  input  logic [12:0]   fw_offset,
  input  logic          fw_more,
  input  logic          bist_hold,
  input  logic          bist_active,
  input  logic          bist_ce,
  input  logic          bist_we,
  input  logic [7:0]    bist_addr,
  input  logic [63:0]   bist_wdata,
  output logic [1023:0] bist_rdata,
  output logic          buffer_idle,
  output logic [255:0]  dr_tdata,
  output logic [31:0]   dr_tkeep,
  output logic          dr_tlast,
  output logic          dr_tvalid,
  output logic          dr_slow,
  output logic [15:0]   dr_tunnel,
  output logic [31:0]   dr_ident,
  output logic [12:0]   dr_offset,
  output logic          dr_more,
  input  logic          dr_tready
);

  logic [3:0]            lane_valid;
  logic [3:0][1:0]       lane_row;
  logic [3:0][7:0]       lane_address;
  logic [3:0][63:0]      lane_data;

  logic [3:0][3:0]       macro_ce;
  logic [3:0][3:0]       macro_we;
  logic [3:0][3:0][7:0]  macro_address;
  logic [3:0][3:0][63:0] macro_wdata;
  logic [3:0][3:0][63:0] macro_rdata;
  logic [3:0][3:0][63:0] read_data;
  logic [3:0][63:0]      read_word;
  logic [3:0][7:0]       lane_pending;
  logic [3:0]            lane_stall;

  logic [7:0]            arriving;
  logic [7:0]            pending;
  logic [7:0]            context_busy;

  logic                  next_valid;
  logic [2:0]            next_context;
  logic [6:0]            next_first_quad;
  logic [6:0]            next_last_quad;
  logic [2:0]            next_slot;
  logic                  next_take;
  logic                  queue_empty;

  logic                  issue;
  logic [1:0]            issue_row;
  logic [7:0]            issue_address;
  logic                  head_ready;
  logic [1:0]            head_row;
  logic                  head_first;
  logic                  head_last;
  logic [2:0]            head_slot;
  logic                  head_take;
  logic                  drain_quiet;
  logic                  start_allowed;
  logic                  forward_owner;
  logic                  output_empty;

  logic                  header_slow;
  logic                  header_more;
  logic [15:0]           header_tunnel;
  logic [31:0]           header_ident;
  logic [8:0]            header_first_unit;
  logic [4:0]            header_last_byte;

  // the hold needs no action here: queued jobs are finished and buffer_idle reports it
  logic                  unused_hold;
  assign unused_hold = bist_hold;

  // write words into lanes
  rsu_write_rotate u_write_rotate (
    .wq_valid        (wq_valid),
    .wq_context      (wq_context),
    .wq_unit         (wq_unit),
    .wq_group_enable (wq_group_enable),
    .wq_data         (wq_data),
    .lane_valid      (lane_valid),
    .lane_row        (lane_row),
    .lane_address    (lane_address),
    .lane_data       (lane_data)
  );

  // lanes
  for (genvar l = 0; l < 4; l++) begin : g_lane
    rsu_lane u_lane (
      .core_clk       (core_clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .issue          (issue),
      .issue_row      (issue_row),
      .issue_address  (issue_address),
      .arrive_valid   (lane_valid[l]),
      .arrive_row     (lane_row[l]),
      .arrive_address (lane_address[l]),
      .arrive_data    (lane_data[l]),
      .bist_active    (bist_active),
      .bist_ce        (bist_ce),
      .bist_we        (bist_we),
      .bist_addr      (bist_addr),
      .bist_wdata     (bist_wdata),
      .macro_ce       (macro_ce[l]),
      .macro_we       (macro_we[l]),
      .macro_address  (macro_address[l]),
      .macro_wdata    (macro_wdata[l]),
      .macro_rdata    (macro_rdata[l]),
      .read_row       (head_row),
      .read_word      (read_word[l]),
      .read_data      (read_data[l]),
      .pending_next   (lane_pending[l]),
      .stall_next     (lane_stall[l])
    );

    for (genvar r = 0; r < 4; r++) begin : g_bist
      assign bist_rdata[64*(4*r+l) +: 64] = read_data[l][r];
    end
  end

  // macros, row r and lane l
  rsu_sram u_sram_r0_l0 (
    .clk   (core_clk),
    .ce    (macro_ce[0][0]),
    .we    (macro_we[0][0]),
    .addr  (macro_address[0][0]),
    .wdata (macro_wdata[0][0]),
    .rdata (macro_rdata[0][0])
  );

  rsu_sram u_sram_r0_l1 (
    .clk   (core_clk),
    .ce    (macro_ce[1][0]),
    .we    (macro_we[1][0]),
    .addr  (macro_address[1][0]),
    .wdata (macro_wdata[1][0]),
    .rdata (macro_rdata[1][0])
  );

  rsu_sram u_sram_r0_l2 (
    .clk   (core_clk),
    .ce    (macro_ce[2][0]),
    .we    (macro_we[2][0]),
    .addr  (macro_address[2][0]),
    .wdata (macro_wdata[2][0]),
    .rdata (macro_rdata[2][0])
  );

  rsu_sram u_sram_r0_l3 (
    .clk   (core_clk),
    .ce    (macro_ce[3][0]),
    .we    (macro_we[3][0]),
    .addr  (macro_address[3][0]),
    .wdata (macro_wdata[3][0]),
    .rdata (macro_rdata[3][0])
  );

  rsu_sram u_sram_r1_l0 (
    .clk   (core_clk),
    .ce    (macro_ce[0][1]),
    .we    (macro_we[0][1]),
    .addr  (macro_address[0][1]),
    .wdata (macro_wdata[0][1]),
    .rdata (macro_rdata[0][1])
  );

  rsu_sram u_sram_r1_l1 (
    .clk   (core_clk),
    .ce    (macro_ce[1][1]),
    .we    (macro_we[1][1]),
    .addr  (macro_address[1][1]),
    .wdata (macro_wdata[1][1]),
    .rdata (macro_rdata[1][1])
  );

  rsu_sram u_sram_r1_l2 (
    .clk   (core_clk),
    .ce    (macro_ce[2][1]),
    .we    (macro_we[2][1]),
    .addr  (macro_address[2][1]),
    .wdata (macro_wdata[2][1]),
    .rdata (macro_rdata[2][1])
  );

  rsu_sram u_sram_r1_l3 (
    .clk   (core_clk),
    .ce    (macro_ce[3][1]),
    .we    (macro_we[3][1]),
    .addr  (macro_address[3][1]),
    .wdata (macro_wdata[3][1]),
    .rdata (macro_rdata[3][1])
  );

  rsu_sram u_sram_r2_l0 (
    .clk   (core_clk),
    .ce    (macro_ce[0][2]),
    .we    (macro_we[0][2]),
    .addr  (macro_address[0][2]),
    .wdata (macro_wdata[0][2]),
    .rdata (macro_rdata[0][2])
  );

  rsu_sram u_sram_r2_l1 (
    .clk   (core_clk),
    .ce    (macro_ce[1][2]),
    .we    (macro_we[1][2]),
    .addr  (macro_address[1][2]),
    .wdata (macro_wdata[1][2]),
    .rdata (macro_rdata[1][2])
  );

  rsu_sram u_sram_r2_l2 (
    .clk   (core_clk),
    .ce    (macro_ce[2][2]),
    .we    (macro_we[2][2]),
    .addr  (macro_address[2][2]),
    .wdata (macro_wdata[2][2]),
    .rdata (macro_rdata[2][2])
  );

  rsu_sram u_sram_r2_l3 (
    .clk   (core_clk),
    .ce    (macro_ce[3][2]),
    .we    (macro_we[3][2]),
    .addr  (macro_address[3][2]),
    .wdata (macro_wdata[3][2]),
    .rdata (macro_rdata[3][2])
  );

  rsu_sram u_sram_r3_l0 (
    .clk   (core_clk),
    .ce    (macro_ce[0][3]),
    .we    (macro_we[0][3]),
    .addr  (macro_address[0][3]),
    .wdata (macro_wdata[0][3]),
    .rdata (macro_rdata[0][3])
  );

  rsu_sram u_sram_r3_l1 (
    .clk   (core_clk),
    .ce    (macro_ce[1][3]),
    .we    (macro_we[1][3]),
    .addr  (macro_address[1][3]),
    .wdata (macro_wdata[1][3]),
    .rdata (macro_rdata[1][3])
  );

  rsu_sram u_sram_r3_l2 (
    .clk   (core_clk),
    .ce    (macro_ce[2][3]),
    .we    (macro_we[2][3]),
    .addr  (macro_address[2][3]),
    .wdata (macro_wdata[2][3]),
    .rdata (macro_rdata[2][3])
  );

  rsu_sram u_sram_r3_l3 (
    .clk   (core_clk),
    .ce    (macro_ce[3][3]),
    .we    (macro_we[3][3]),
    .addr  (macro_address[3][3]),
    .wdata (macro_wdata[3][3]),
    .rdata (macro_rdata[3][3])
  );

  // contexts with queued words, after this cycle
  always_comb begin
    arriving = '0;
    arriving[wq_context] = wq_valid && (wq_group_enable != 4'd0);
  end

  assign pending = lane_pending[0] | lane_pending[1] | lane_pending[2] | lane_pending[3] | arriving;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      context_busy <= '0;
    end else begin
      context_busy <= pending;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      wq_stall <= 1'b0;
    end else begin
      wq_stall <= |lane_stall;
    end
  end

  // drain jobs
  rsu_completion_queue u_completion_queue (
    .core_clk          (core_clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .job_valid         (job_valid),
    .job_ready         (job_ready),
    .job_context       (job_context),
    .job_first_unit    (job_first_unit),
    .job_end_byte      (job_end_byte),
    .job_slow          (job_slow),
    .job_more          (job_more),
    .job_tunnel        (job_tunnel),
    .job_ident         (job_ident),
    .next_valid        (next_valid),
    .next_context      (next_context),
    .next_first_quad   (next_first_quad),
    .next_last_quad    (next_last_quad),
    .next_slot         (next_slot),
    .next_take         (next_take),
    .header_slot       (head_slot),
    .header_release    (head_take && head_last),
    .header_slow       (header_slow),
    .header_more       (header_more),
    .header_tunnel     (header_tunnel),
    .header_ident      (header_ident),
    .header_first_unit (header_first_unit),
    .header_last_byte  (header_last_byte),
    .empty             (queue_empty)
  );

  // a job also waits for words of its context arriving in this cycle
  rsu_drain u_drain (
    .core_clk         (core_clk),
    .rst_n            (rst_n),
    .next_valid       (next_valid),
    .next_context     (next_context),
    .next_first_quad  (next_first_quad),
    .next_last_quad   (next_last_quad),
    .next_slot        (next_slot),
    .next_take        (next_take),
    .context_busy     (context_busy | arriving),
    .start_allowed    (start_allowed),
    .issue            (issue),
    .issue_row        (issue_row),
    .issue_address    (issue_address),
    .head_ready       (head_ready),
    .head_row         (head_row),
    .head_first       (head_first),
    .head_last        (head_last),
    .head_slot        (head_slot),
    .head_take        (head_take),
    .quiet            (drain_quiet),
    .job_done         (job_done),
    .job_done_context (job_done_context)
  );

  // output
  rsu_drain_output u_drain_output (
    .core_clk          (core_clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .drain_quiet       (drain_quiet),
    .start_allowed     (start_allowed),
    .head_ready        (head_ready),
    .head_take         (head_take),
    .head_data         (read_word),
    .head_first        (head_first),
    .head_last         (head_last),
    .header_slow       (header_slow),
    .header_more       (header_more),
    .header_tunnel     (header_tunnel),
    .header_ident      (header_ident),
    .header_first_unit (header_first_unit),
    .header_last_byte  (header_last_byte),
    .fw_valid          (fw_valid),
    .fw_ready          (fw_ready),
    .fw_data           (fw_data),
    .fw_keep           (fw_keep),
    .fw_last           (fw_last),
    .fw_tunnel         (fw_tunnel),
    .fw_ident          (fw_ident),
    .fw_offset         (fw_offset),
    .fw_more           (fw_more),
    .dr_tdata          (dr_tdata),
    .dr_tkeep          (dr_tkeep),
    .dr_tlast          (dr_tlast),
    .dr_tvalid         (dr_tvalid),
    .dr_slow           (dr_slow),
    .dr_tunnel         (dr_tunnel),
    .dr_ident          (dr_ident),
    .dr_offset         (dr_offset),
    .dr_more           (dr_more),
    .dr_tready         (dr_tready),
    .forward_owner     (forward_owner),
    .empty             (output_empty)
  );

  // idle for the bist start
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      buffer_idle <= 1'b0;
    end else begin
      buffer_idle <= (pending == 8'd0) && queue_empty && drain_quiet && !forward_owner && output_empty;
    end
  end

endmodule
