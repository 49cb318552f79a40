module rsu_context_table (
  input  logic             core_clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [47:0]      early_key,
  input  logic             early_load,
  input  logic [47:0]      lookup_key,
  input  logic             lookup_commit,
  output logic [1:0]       lookup_kind,
  output logic [2:0]       lookup_context,
  output logic [7:0]       lookup_hit,
  output logic [7:0]       alloc_commit,

  input  logic             update_commit,
  input  logic [2:0]       update_context,
  input  logic             update_free,
  input  logic             update_slow,
  input  logic             update_complete,
  input  logic             update_total_write,
  input  logic [12:0]      update_total,
  input  logic [9:0]       update_total_units,

  input  logic             issue_flush,
  input  logic [2:0]       issue_context,
  input  logic             job_done,
  input  logic [2:0]       job_done_context,

  input  logic             sweep_commit,
  input  logic [2:0]       sweep_context,

  input  logic [7:0]       range_present,
  input  logic             age_tick,
  input  logic             bist_drop,

  output logic [7:0][1:0]  context_state,
  output logic [7:0]       count_zero,
  output logic [7:0][7:0]  context_age,
  output logic [7:0]       flushing,
  output logic [7:0]       job_busy,
  output logic [7:0]       aged,
  output logic [7:0]       total_known,
  output logic [7:0][12:0] total_bytes,
  output logic [7:0][9:0]  total_units,
  output logic [7:0][47:0] context_key
);

  localparam logic [1:0] STATE_FREE = 2'd0;
  localparam logic [1:0] STATE_OPEN = 2'd1;
  localparam logic [1:0] STATE_SLOW = 2'd2;
  localparam logic [1:0] STATE_DRAINING = 2'd3;

  localparam logic [1:0] KIND_FORWARD = 2'd0;
  localparam logic [1:0] KIND_CONTEXT = 2'd1;
  localparam logic [1:0] KIND_DUPLICATE = 2'd2;

  logic [7:0]      key_equal;
  logic [7:0]      live_hit;
  logic [7:0]      draining_hit;
  logic [7:0]      free_ready;
  logic [7:0]      free_first;
  logic [2:0]      live_index;
  logic [2:0]      free_index;
  logic [7:0][2:0] count;
  logic [7:0]      key_clk;

  // The keys are compared a cycle early, as the beat leaves the skid. A context that
  // the beat ahead allocates at the same edge is compared with that beat's key instead.
  always_ff @(posedge core_clk) begin
    if (early_load) begin
      for (int c = 0; c < 8; c++) begin
        key_equal[c] <= alloc_commit[c] ? lookup_key == early_key : context_key[c] == early_key;
      end
    end
  end

  // key match
  always_comb begin
    for (int c = 0; c < 8; c++) begin
      live_hit[c] = key_equal[c] && (context_state[c] == STATE_OPEN || context_state[c] == STATE_SLOW);
      draining_hit[c] = key_equal[c] && context_state[c] == STATE_DRAINING;
      free_ready[c] = context_state[c] == STATE_FREE && count[c] == 3'd0;
    end
  end

  always_comb begin
    live_index = 3'd0;
    for (int c = 7; c >= 0; c--) begin
      if (live_hit[c]) begin
        live_index = 3'(c);
      end
    end
  end

  // lowest free context
  always_comb begin
    free_first = '0;
    free_index = 3'd0;
    for (int c = 7; c >= 0; c--) begin
      if (free_ready[c]) begin
        free_first = 8'(1 << c);
        free_index = 3'(c);
      end
    end
  end

  always_comb begin
    alloc_commit = '0;
    if (|live_hit) begin
      lookup_kind = KIND_CONTEXT;
      lookup_context = live_index;
      lookup_hit = live_hit;
    end else if (|draining_hit) begin
      lookup_kind = KIND_DUPLICATE;
      lookup_context = 3'd0;
      lookup_hit = '0;
    end else if (|free_ready) begin
      lookup_kind = KIND_CONTEXT;
      lookup_context = free_index;
      lookup_hit = free_first;
      alloc_commit = lookup_commit ? free_first : 8'd0;
    end else begin
      lookup_kind = KIND_FORWARD;
      lookup_context = 3'd0;
      lookup_hit = '0;
    end
  end

  // per-context registers
  for (genvar c = 0; c < 8; c++) begin : g_context
    logic lookup_here;
    logic update_here;
    logic issue_here;
    logic done_here;
    logic sweep_here;
    logic update_change;
    logic [47:0] key_bank;

    assign lookup_here = lookup_commit && lookup_hit[c];
    assign update_here = update_commit && update_context == 3'(c);
    assign issue_here = issue_context == 3'(c);
    assign done_here = job_done && job_done_context == 3'(c);
    assign sweep_here = sweep_commit && sweep_context == 3'(c);
    assign update_change = update_here && (update_free || update_slow || update_complete || update_total_write);
    assign count_zero[c] = count[c] == 3'd0;

    // the key bank is written only at allocation
    rsu_clock_gate u_key_gate (
      .clk         (core_clk),
      .enable      (alloc_commit[c]),
      .test_enable (scan_en),
      .gated_clk   (key_clk[c])
    );

    always_ff @(posedge key_clk[c]) begin
      key_bank <= lookup_key;
    end

    assign context_key[c] = key_bank;

    // in-flight count
    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        count[c] <= 3'd0;
      end else if (lookup_here && !update_here) begin
        count[c] <= count[c] + 3'd1;
      end else if (update_here && !lookup_here) begin
        count[c] <= count[c] - 3'd1;
      end
    end

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        context_age[c] <= 8'd0;
      end else if (lookup_here) begin
        context_age[c] <= 8'd0;
      end else if (age_tick && context_age[c] != 8'hff) begin
        context_age[c] <= context_age[c] + 8'd1;
      end
    end

    // state and flush flags
    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        context_state[c] <= STATE_FREE;
        flushing[c] <= 1'b0;
        aged[c] <= 1'b0;
        job_busy[c] <= 1'b0;
        total_known[c] <= 1'b0;
      end else if (bist_drop) begin
        if (context_state[c] != STATE_DRAINING) begin
          context_state[c] <= STATE_FREE;
        end
        flushing[c] <= 1'b0;
        aged[c] <= 1'b0;
        job_busy[c] <= 1'b0;
      end else if (alloc_commit[c]) begin
        context_state[c] <= STATE_OPEN;
        flushing[c] <= 1'b0;
        aged[c] <= 1'b0;
        total_known[c] <= 1'b0;
      end else if (update_change) begin
        if (update_free) begin
          context_state[c] <= STATE_FREE;
        end else if (update_slow) begin
          context_state[c] <= STATE_SLOW;
          flushing[c] <= 1'b1;
        end else if (update_complete) begin
          context_state[c] <= STATE_DRAINING;
        end
        if (update_total_write) begin
          total_known[c] <= 1'b1;
        end
      end else if (sweep_here) begin
        if (context_state[c] == STATE_OPEN) begin
          context_state[c] <= STATE_SLOW;
          flushing[c] <= 1'b1;
          aged[c] <= 1'b1;
        end else begin
          context_state[c] <= STATE_FREE;
        end
      end else if (done_here) begin
        if (context_state[c] == STATE_DRAINING) begin
          context_state[c] <= STATE_FREE;
        end
        job_busy[c] <= 1'b0;
      end else if (issue_here && issue_flush) begin
        job_busy[c] <= 1'b1;
      end else if (flushing[c] && !job_busy[c] && !range_present[c]) begin
        flushing[c] <= 1'b0;
      end else if (context_state[c] == STATE_SLOW && aged[c] && !flushing[c] && count[c] == 3'd0 && !lookup_here) begin
        context_state[c] <= STATE_FREE;
      end
    end

    always_ff @(posedge core_clk) begin
      if (update_here && update_total_write) begin
        total_bytes[c] <= update_total;
        total_units[c] <= update_total_units;
      end
    end
  end

endmodule
