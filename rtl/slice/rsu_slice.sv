module rsu_slice #(
  parameter int RANGES = 6
) (
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic [255:0] wr_tdata,
  input  logic [31:0]  wr_tkeep,
  input  logic         wr_tlast,
  input  logic         wr_tvalid,
  input  logic [15:0]  wr_tunnel,
  input  logic [31:0]  wr_ident,
  input  logic [12:0]  wr_offset,
  input  logic         wr_more,
  output logic         wr_tready,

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

  input  logic         ctl_age_tick,
  input  logic [7:0]   ctl_age_limit,
  input  logic         ctl_bist_start,
  input  logic         ctl_bist_loop,
  output logic         ctl_bist_done,
  output logic         ctl_bist_fail,
  output logic         ctl_event_done,
  output logic         ctl_event_overlap,
  output logic         ctl_event_duplicate,
  output logic         ctl_event_slow,
  output logic         ctl_event_aged,
  output logic         ctl_event_invalid,

  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out
);

  localparam int BEAT_WIDTH = 256 + 32 + 1 + 16 + 32 + 13 + 1;

  logic                  rst_n;
  logic                  age_tick;
  logic [7:0]            age_limit;
  logic                  bist_start;
  logic                  bist_loop;

  logic                  accept_open;
  logic                  in_mid;
  logic                  in_mid_next;
  logic                  wr_fire;
  logic                  skid_in_ready;
  logic                  skid_out_valid;
  logic                  skid_out_ready;
  logic [BEAT_WIDTH-1:0] skid_out_data;

  logic [255:0]          beat_data;
  logic [31:0]           beat_keep;
  logic                  beat_last;
  logic [15:0]           beat_tunnel;
  logic [31:0]           beat_ident;
  logic [12:0]           beat_offset;
  logic                  beat_more;

  logic                  advance;
  logic                  pipe_empty;
  logic [47:0]           early_key;
  logic                  early_load;
  logic [47:0]           lookup_key;
  logic                  lookup_commit;
  logic [1:0]            lookup_kind;
  logic [2:0]            lookup_context;
  logic [7:0]            lookup_hit;
  logic [7:0]            alloc_commit;

  logic                  update_commit;
  logic [2:0]            update_context;
  logic                  update_free;
  logic                  update_slow;
  logic                  update_complete;
  logic                  update_total_write;
  logic [12:0]           update_total;
  logic [9:0]            update_total_units;

  logic [2:0]            compare_context;
  logic [9:0]            compare_start;
  logic [9:0]            compare_end;
  logic [9:0]            update_start;
  logic [9:0]            update_end;
  logic [9:0]            compare_units_table;
  logic [9:0]            compare_units_ahead;
  logic                  range_ahead_total;
  logic                  range_commit;
  logic                  range_overlap;
  logic                  range_beyond;
  logic                  range_no_room;
  logic                  range_covered;
  logic [7:0]            range_present;

  logic [7:0][1:0]       context_state;
  logic [7:0]            count_zero;
  logic [7:0][7:0]       context_age;
  logic [7:0]            flushing;
  logic [7:0]            job_busy;
  logic                  drain_waiting;
  logic [7:0]            aged;
  logic [7:0]            total_known;
  logic [7:0][12:0]      total_bytes;
  logic [7:0][9:0]       total_units;
  logic [7:0][47:0]      context_key;

  logic                  fw_slot_free;
  logic                  fw_load;
  logic [31:0]           fw_beat_keep;
  logic                  fw_beat_last;
  logic [47:0]           fw_beat_key;
  logic [12:0]           fw_beat_offset;
  logic                  fw_beat_more;

  logic                  job_reserve;
  logic                  job_complete;
  logic [2:0]            job_complete_context;
  logic [12:0]           job_complete_end;
  logic [47:0]           job_complete_key;
  logic [2:0]            flush_context;
  logic [8:0]            flush_start;
  logic [9:0]            flush_end;
  logic                  flush_clear;
  logic [2:0]            flush_clear_context;
  logic                  issue_flush;
  logic [2:0]            issue_context;

  logic                  sweep_commit;
  logic [2:0]            sweep_context;

  logic                  wq_valid;
  logic [2:0]            wq_context;
  logic [8:0]            wq_unit;
  logic [3:0]            wq_group_enable;
  logic [255:0]          wq_data;
  logic                  wq_stall;

  logic                  job_valid;
  logic                  job_ready;
  logic [2:0]            job_context;
  logic [8:0]            job_first_unit;
  logic [12:0]           job_end_byte;
  logic                  job_slow;
  logic                  job_more;
  logic [15:0]           job_tunnel;
  logic [31:0]           job_ident;
  logic                  job_done;
  logic [2:0]            job_done_context;

  logic                  fw_valid;
  logic                  fw_ready;
  logic [31:0]           fw_keep;
  logic                  fw_last;
  logic [15:0]           fw_tunnel;
  logic [31:0]           fw_ident;
  logic [12:0]           fw_offset;
  logic                  fw_more;

  logic                  bist_hold;
  logic                  bist_drop;
  logic                  bist_freeze;
  logic                  bist_active;
  logic                  bist_ce;
  logic                  bist_we;
  logic [7:0]            bist_addr;
  logic [63:0]           bist_wdata;
  logic [1023:0]         bist_rdata;
  logic                  buffer_idle;
  logic                  control_idle;

  logic                  event_done;
  logic                  event_overlap;
  logic                  event_duplicate;
  logic                  event_slow;
  logic                  event_invalid;
  logic                  event_aged;

  assign scan_out = '0;

  // pin registers
  always_ff @(posedge core_clk) begin
    rst_n <= core_rst_n;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      age_tick <= 1'b0;
      age_limit <= 8'd0;
      bist_start <= 1'b0;
      bist_loop <= 1'b0;
    end else begin
      age_tick <= ctl_age_tick;
      age_limit <= ctl_age_limit;
      bist_start <= ctl_bist_start;
      bist_loop <= ctl_bist_loop;
    end
  end

  // ingress, closed at a fragment boundary while BIST holds and while in reset
  assign wr_fire = wr_tvalid && wr_tready;
  assign in_mid_next = wr_fire ? !wr_tlast : in_mid;
  assign wr_tready = skid_in_ready && accept_open;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      in_mid <= 1'b0;
      accept_open <= 1'b0;
    end else begin
      in_mid <= in_mid_next;
      accept_open <= !(bist_hold && !in_mid_next);
    end
  end

  rsu_skid #(
    .WIDTH (BEAT_WIDTH)
  ) u_ingress_skid (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .test_enable (scan_en),
    .in_valid  (wr_tvalid && accept_open),
    .in_ready  (skid_in_ready),
    .in_data   ({wr_tdata, wr_tkeep, wr_tlast, wr_tunnel, wr_ident, wr_offset, wr_more}),
    .out_valid (skid_out_valid),
    .out_ready (skid_out_ready),
    .out_data  (skid_out_data)
  );

  assign {beat_data, beat_keep, beat_last, beat_tunnel, beat_ident, beat_offset, beat_more} = skid_out_data;

  assign control_idle = !accept_open && !in_mid && skid_in_ready && !skid_out_valid && pipe_empty && !fw_valid && !job_valid && !drain_waiting && !(|flushing);

  rsu_fragment_pipe u_fragment_pipe (
    .core_clk             (core_clk),
    .rst_n                (rst_n),
    .in_valid             (skid_out_valid),
    .in_ready             (skid_out_ready),
    .in_tdata             (beat_data),
    .in_tkeep             (beat_keep),
    .in_tlast             (beat_last),
    .in_tunnel            (beat_tunnel),
    .in_ident             (beat_ident),
    .in_offset            (beat_offset),
    .in_more              (beat_more),
    .wq_stall             (wq_stall),
    .advance              (advance),
    .pipe_empty           (pipe_empty),
    .early_key            (early_key),
    .early_load           (early_load),
    .lookup_key           (lookup_key),
    .lookup_commit        (lookup_commit),
    .lookup_kind          (lookup_kind),
    .lookup_context       (lookup_context),
    .context_state        (context_state),
    .total_known          (total_known),
    .total_bytes          (total_bytes),
    .total_units          (total_units),
    .update_commit        (update_commit),
    .update_context       (update_context),
    .update_free          (update_free),
    .update_slow          (update_slow),
    .update_complete      (update_complete),
    .update_total_write   (update_total_write),
    .update_total         (update_total),
    .update_total_units   (update_total_units),
    .compare_context      (compare_context),
    .compare_start        (compare_start),
    .compare_end          (compare_end),
    .compare_units_table  (compare_units_table),
    .compare_units_ahead  (compare_units_ahead),
    .update_start         (update_start),
    .update_end           (update_end),
    .range_ahead_total    (range_ahead_total),
    .range_commit         (range_commit),
    .range_overlap        (range_overlap),
    .range_beyond         (range_beyond),
    .range_no_room        (range_no_room),
    .range_covered        (range_covered),
    .fw_slot_free         (fw_slot_free),
    .fw_load              (fw_load),
    .fw_beat_keep         (fw_beat_keep),
    .fw_beat_last         (fw_beat_last),
    .fw_beat_key          (fw_beat_key),
    .fw_beat_offset       (fw_beat_offset),
    .fw_beat_more         (fw_beat_more),
    .job_reserve          (job_reserve),
    .job_complete         (job_complete),
    .job_complete_context (job_complete_context),
    .job_complete_end     (job_complete_end),
    .job_complete_key     (job_complete_key),
    .wq_valid             (wq_valid),
    .wq_context           (wq_context),
    .wq_unit              (wq_unit),
    .wq_group_enable      (wq_group_enable),
    .wq_data              (wq_data),
    .event_done           (event_done),
    .event_overlap        (event_overlap),
    .event_duplicate      (event_duplicate),
    .event_slow           (event_slow),
    .event_invalid        (event_invalid)
  );

  rsu_context_table u_context_table (
    .core_clk           (core_clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .early_key          (early_key),
    .early_load         (early_load),
    .lookup_key         (lookup_key),
    .lookup_commit      (lookup_commit),
    .lookup_kind        (lookup_kind),
    .lookup_context     (lookup_context),
    .lookup_hit         (lookup_hit),
    .alloc_commit       (alloc_commit),
    .update_commit      (update_commit),
    .update_context     (update_context),
    .update_free        (update_free),
    .update_slow        (update_slow),
    .update_complete    (update_complete),
    .update_total_write (update_total_write),
    .update_total       (update_total),
    .update_total_units (update_total_units),
    .issue_flush        (issue_flush),
    .issue_context      (issue_context),
    .job_done           (job_done),
    .job_done_context   (job_done_context),
    .sweep_commit       (sweep_commit),
    .sweep_context      (sweep_context),
    .range_present      (range_present),
    .age_tick           (age_tick),
    .bist_drop          (bist_drop),
    .context_state      (context_state),
    .count_zero         (count_zero),
    .context_age        (context_age),
    .flushing           (flushing),
    .job_busy           (job_busy),
    .aged               (aged),
    .total_known        (total_known),
    .total_bytes        (total_bytes),
    .total_units        (total_units),
    .context_key        (context_key)
  );

  rsu_range_table #(
    .RANGES (RANGES)
  ) u_range_table (
    .core_clk           (core_clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .advance            (advance),
    .alloc_commit       (alloc_commit),
    .compare_context    (compare_context),
    .compare_start      (compare_start),
    .compare_end         (compare_end),
    .compare_units_table (compare_units_table),
    .compare_units_ahead (compare_units_ahead),
    .update_context     (update_context),
    .update_start       (update_start),
    .update_end         (update_end),
    .update_ahead_total (range_ahead_total),
    .update_commit      (range_commit),
    .update_overlap     (range_overlap),
    .update_beyond      (range_beyond),
    .update_no_room     (range_no_room),
    .update_covered     (range_covered),
    .flush_context       (flush_context),
    .flush_clear_context (flush_clear_context),
    .flush_clear        (flush_clear),
    .flush_start        (flush_start),
    .flush_end          (flush_end),
    .range_present      (range_present)
  );

  rsu_slow_path u_slow_path (
    .core_clk             (core_clk),
    .rst_n                (rst_n),
    .fw_load              (fw_load),
    .fw_beat_keep         (fw_beat_keep),
    .fw_beat_last         (fw_beat_last),
    .fw_beat_key          (fw_beat_key),
    .fw_beat_offset       (fw_beat_offset),
    .fw_beat_more         (fw_beat_more),
    .fw_slot_free         (fw_slot_free),
    .fw_valid             (fw_valid),
    .fw_ready             (fw_ready),
    .fw_keep              (fw_keep),
    .fw_last              (fw_last),
    .fw_tunnel            (fw_tunnel),
    .fw_ident             (fw_ident),
    .fw_offset            (fw_offset),
    .fw_more              (fw_more),
    .job_reserve          (job_reserve),
    .job_complete         (job_complete),
    .job_complete_context (job_complete_context),
    .job_complete_end     (job_complete_end),
    .job_complete_key     (job_complete_key),
    .drain_waiting        (drain_waiting),
    .flushing             (flushing),
    .job_busy             (job_busy),
    .range_present        (range_present),
    .total_known          (total_known),
    .total_bytes          (total_bytes),
    .total_units          (total_units),
    .context_key          (context_key),
    .flush_context        (flush_context),
    .flush_start          (flush_start),
    .flush_end            (flush_end),
    .flush_clear_context  (flush_clear_context),
    .flush_clear          (flush_clear),
    .issue_flush          (issue_flush),
    .issue_context        (issue_context),
    .job_valid            (job_valid),
    .job_ready            (job_ready),
    .job_context          (job_context),
    .job_first_unit       (job_first_unit),
    .job_end_byte         (job_end_byte),
    .job_slow             (job_slow),
    .job_more             (job_more),
    .job_tunnel           (job_tunnel),
    .job_ident            (job_ident)
  );

  rsu_aging u_aging (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .age_limit     (age_limit),
    .context_state (context_state),
    .count_zero    (count_zero),
    .context_age   (context_age),
    .flushing      (flushing),
    .job_busy      (job_busy),
    .aged          (aged),
    .lookup_hit    (lookup_commit ? lookup_hit : 8'd0),
    .bist_freeze   (bist_freeze),
    .sweep_commit  (sweep_commit),
    .sweep_context (sweep_context),
    .event_aged    (event_aged)
  );

  rsu_buffer u_buffer (
    .core_clk         (core_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .wq_valid         (wq_valid),
    .wq_context       (wq_context),
    .wq_unit          (wq_unit),
    .wq_group_enable  (wq_group_enable),
    .wq_data          (wq_data),
    .wq_stall         (wq_stall),
    .job_valid        (job_valid),
    .job_ready        (job_ready),
    .job_context      (job_context),
    .job_first_unit   (job_first_unit),
    .job_end_byte     (job_end_byte),
    .job_slow         (job_slow),
    .job_more         (job_more),
    .job_tunnel       (job_tunnel),
    .job_ident        (job_ident),
    .job_done         (job_done),
    .job_done_context (job_done_context),
    .fw_valid         (fw_valid),
    .fw_ready         (fw_ready),
    .fw_data          (wq_data),
    .fw_keep          (fw_keep),
    .fw_last          (fw_last),
    .fw_tunnel        (fw_tunnel),
    .fw_ident         (fw_ident),
    .fw_offset        (fw_offset),
    .fw_more          (fw_more),
    .bist_hold        (bist_hold),
    .bist_active      (bist_active),
    .bist_ce          (bist_ce),
    .bist_we          (bist_we),
    .bist_addr        (bist_addr),
    .bist_wdata       (bist_wdata),
    .bist_rdata       (bist_rdata),
    .buffer_idle      (buffer_idle),
    .dr_tdata         (dr_tdata),
    .dr_tkeep         (dr_tkeep),
    .dr_tlast         (dr_tlast),
    .dr_tvalid        (dr_tvalid),
    .dr_slow          (dr_slow),
    .dr_tunnel        (dr_tunnel),
    .dr_ident         (dr_ident),
    .dr_offset        (dr_offset),
    .dr_more          (dr_more),
    .dr_tready        (dr_tready)
  );

  rsu_bist u_bist (
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .ctl_bist_start (bist_start),
    .ctl_bist_loop  (bist_loop),
    .control_idle   (control_idle),
    .buffer_idle    (buffer_idle),
    .bist_hold      (bist_hold),
    .bist_drop      (bist_drop),
    .bist_freeze    (bist_freeze),
    .bist_active    (bist_active),
    .bist_ce        (bist_ce),
    .bist_we        (bist_we),
    .bist_addr      (bist_addr),
    .bist_wdata     (bist_wdata),
    .bist_rdata     (bist_rdata),
    .ctl_bist_done  (ctl_bist_done),
    .ctl_bist_fail  (ctl_bist_fail)
  );

  assign ctl_event_done = event_done;
  assign ctl_event_overlap = event_overlap;
  assign ctl_event_duplicate = event_duplicate;
  assign ctl_event_slow = event_slow;
  assign ctl_event_aged = event_aged;
  assign ctl_event_invalid = event_invalid;

endmodule
