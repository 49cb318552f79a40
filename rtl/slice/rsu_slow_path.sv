module rsu_slow_path (
  input  logic             core_clk,
  input  logic             rst_n,

  input  logic             fw_load,
  input  logic [31:0]      fw_beat_keep,
  input  logic             fw_beat_last,
  input  logic [47:0]      fw_beat_key,
  input  logic [12:0]      fw_beat_offset,
  input  logic             fw_beat_more,
  output logic             fw_slot_free,

  output logic             fw_valid,
  input  logic             fw_ready,
  output logic [31:0]      fw_keep,
  output logic             fw_last,
  output logic [15:0]      fw_tunnel,
  output logic [31:0]      fw_ident,
  output logic [12:0]      fw_offset,
  output logic             fw_more,

  input  logic             job_reserve,
  input  logic             job_complete,
  input  logic [2:0]       job_complete_context,
  input  logic [12:0]      job_complete_end,
  input  logic [47:0]      job_complete_key,
  output logic             drain_waiting,

  input  logic [7:0]       flushing,
  input  logic [7:0]       job_busy,
  input  logic [7:0]       range_present,
  input  logic [7:0]       total_known,
  input  logic [7:0][12:0] total_bytes,
  input  logic [7:0][9:0]  total_units,
  input  logic [7:0][47:0] context_key,
  output logic [2:0]       flush_context,
  input  logic [8:0]       flush_start,
  input  logic [9:0]       flush_end,
  output logic [2:0]       flush_clear_context,
  output logic             flush_clear,
  output logic             issue_flush,
  output logic [2:0]       issue_context,

  output logic             job_valid,
  input  logic             job_ready,
  output logic [2:0]       job_context,
  output logic [8:0]       job_first_unit,
  output logic [12:0]      job_end_byte,
  output logic             job_slow,
  output logic             job_more,
  output logic [15:0]      job_tunnel,
  output logic [31:0]      job_ident
);

  logic [7:0] flush_ready;
  logic [2:0] flush_index;
  logic       job_free;
  logic       direct;
  logic       drain_push;
  logic       issue_drain;
  logic [7:0][2:0] drain_queue;
  logic [3:0] drain_write;
  logic [3:0] drain_read;
  logic [2:0] drain_index;
  logic       drain_any;
  logic       flush_any;
  logic       flush_at_total;
  logic       flush_pick_valid;
  logic [2:0] flush_pick;
  logic        candidate_valid;
  logic [2:0]  candidate_context;
  logic [8:0]  candidate_start;
  logic [12:0] candidate_end;
  logic        candidate_more;

  // forwarded beat register
  assign fw_slot_free = !fw_valid || fw_ready;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      fw_valid <= 1'b0;
    end else if (fw_load) begin
      fw_valid <= 1'b1;
    end else if (fw_ready) begin
      fw_valid <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (fw_load) begin
      fw_keep <= fw_beat_keep;
      fw_last <= fw_beat_last;
      fw_tunnel <= fw_beat_key[47:32];
      fw_ident <= fw_beat_key[31:0];
      fw_offset <= fw_beat_offset;
      fw_more <= fw_beat_more;
    end
  end

  // job sources in priority order: waiting drains, completion in cycle 4, flush
  assign job_free = !job_valid || job_ready;
  assign flush_ready = flushing & ~job_busy & range_present;

  always_comb begin
    flush_index = 3'd0;
    for (int c = 7; c >= 0; c--) begin
      if (flush_ready[c]) begin
        flush_index = 3'(c);
      end
    end
  end

  // waiting drains
  // Completions that find the job register busy, or drains already waiting, queue
  // their context here, so jobs leave in order of completion. A context completes
  // at most once before its drain, so eight entries never overflow.
  assign drain_any = drain_write != drain_read;
  assign drain_waiting = drain_any;
  assign drain_index = drain_queue[drain_read[2:0]];
  assign direct = job_reserve && !drain_any;
  assign drain_push = job_complete && !(job_free && !drain_any);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      drain_write <= 4'd0;
      drain_read <= 4'd0;
    end else begin
      if (drain_push) begin
        drain_write <= drain_write + 4'd1;
      end
      if (issue_drain) begin
        drain_read <= drain_read + 4'd1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (drain_push) begin
      drain_queue[drain_write[2:0]] <= job_complete_context;
    end
  end

  // A flush job is built over two cycles: the context is picked, then its lowest range
  // is read. The job issues only if the context is still waiting for one at that time.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      flush_pick_valid <= 1'b0;
      flush_pick <= 3'd0;
      candidate_valid <= 1'b0;
      candidate_context <= 3'd0;
    end else begin
      flush_pick_valid <= |flush_ready;
      flush_pick <= flush_index;
      candidate_valid <= flush_pick_valid;
      candidate_context <= flush_pick;
    end
  end

  assign flush_context = flush_pick;
  assign flush_at_total = total_known[flush_pick] && flush_end == total_units[flush_pick];

  always_ff @(posedge core_clk) begin
    candidate_start <= flush_start;
    candidate_end <= flush_at_total ? total_bytes[flush_pick] : {flush_end, 3'b000};
    candidate_more <= !flush_at_total;
  end

  assign flush_any = candidate_valid && flush_ready[candidate_context];
  assign flush_clear_context = candidate_context;

  assign issue_context = candidate_context;
  assign issue_drain = job_free && drain_any;
  assign issue_flush = job_free && !job_reserve && !drain_any && flush_any;
  assign flush_clear = issue_flush;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      job_valid <= 1'b0;
    end else if (job_free) begin
      job_valid <= direct ? job_complete : (issue_drain || issue_flush);
    end
  end

  always_ff @(posedge core_clk) begin
    if (job_free && direct) begin
      job_context <= job_complete_context;
      job_first_unit <= 9'd0;
      job_end_byte <= job_complete_end;
      job_slow <= 1'b0;
      job_more <= 1'b0;
      job_tunnel <= job_complete_key[47:32];
      job_ident <= job_complete_key[31:0];
    end else if (issue_drain) begin
      job_context <= drain_index;
      job_first_unit <= 9'd0;
      job_end_byte <= total_bytes[drain_index];
      job_slow <= 1'b0;
      job_more <= 1'b0;
      job_tunnel <= context_key[drain_index][47:32];
      job_ident <= context_key[drain_index][31:0];
    end else if (issue_flush) begin
      job_context <= candidate_context;
      job_first_unit <= candidate_start;
      job_end_byte <= candidate_end;
      job_slow <= 1'b1;
      job_more <= candidate_more;
      job_tunnel <= context_key[candidate_context][47:32];
      job_ident <= context_key[candidate_context][31:0];
    end
  end

endmodule
