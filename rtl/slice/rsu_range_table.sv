module rsu_range_table #(
  parameter int RANGES = 8
) (
  input  logic            core_clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            advance,

  input  logic [7:0]      alloc_commit,

  input  logic [2:0]      compare_context,
  input  logic [9:0]      compare_start,
  input  logic [9:0]      compare_end,
  input  logic [9:0]      compare_units_table,
  input  logic [9:0]      compare_units_ahead,

  input  logic [2:0]      update_context,
  input  logic [9:0]      update_start,
  input  logic [9:0]      update_end,
  input  logic            update_ahead_total,
  input  logic            update_commit,
  output logic            update_overlap,
  output logic            update_beyond,
  output logic            update_no_room,
  output logic            update_covered,

  input  logic [2:0]      flush_context,
  input  logic [2:0]      flush_clear_context,
  input  logic            flush_clear,
  output logic [8:0]      flush_start,
  output logic [9:0]      flush_end,
  output logic [7:0]      range_present
);

  logic [7:0][RANGES-1:0]       entry_valid;
  logic [7:0][RANGES-1:0][8:0]  entry_start;
  logic [7:0][RANGES-1:0][9:0]  entry_end;
  logic [7:0][RANGES-1:0]       entry_zero;
  logic [7:0]                   spill_valid;
  logic [7:0][8:0]              spill_start;
  logic [7:0][9:0]              spill_end;
  logic [7:0]                   bank_clk;

  logic [RANGES-1:0]            compare_valid;
  logic [RANGES-1:0][8:0]       compare_entry_start;
  logic [RANGES-1:0][9:0]       compare_entry_end;
  logic [RANGES-1:0]            compare_zero;
  logic                         start_zero;
  logic                         own_equal_table;
  logic                         own_equal_ahead;

  logic [RANGES-1:0]            table_valid;
  logic [RANGES-1:0]            table_overlap;
  logic [RANGES-1:0]            table_left;
  logic [RANGES-1:0]            table_right;
  logic [RANGES-1:0]            table_beyond;
  logic [RANGES-1:0]            table_zero;
  logic [RANGES-1:0]            table_equal_table;
  logic [RANGES-1:0]            table_equal_ahead;
  logic [RANGES-1:0]            forward_valid;
  logic [RANGES-1:0]            forward_overlap;
  logic [RANGES-1:0]            forward_left;
  logic [RANGES-1:0]            forward_right;
  logic [RANGES-1:0]            forward_beyond;
  logic [RANGES-1:0]            forward_zero;
  logic [RANGES-1:0]            forward_equal_table;
  logic [RANGES-1:0]            forward_equal_ahead;

  // per variant: 0 is the table as registered, 1 adds the merge of the fragment ahead
  logic [1:0][RANGES-1:0]       valid_variant;
  logic [1:0][RANGES-1:0]       overlap_variant;
  logic [1:0][RANGES-1:0]       left_variant;
  logic [1:0][RANGES-1:0]       right_variant;
  logic [1:0][RANGES-1:0]       beyond_variant;
  logic [1:0][RANGES-1:0]       zero_variant;
  logic [1:0][RANGES-1:0]       equal_table_variant;
  logic [1:0][RANGES-1:0]       equal_ahead_variant;
  logic [1:0]                   any_overlap;
  logic [1:0]                   any_beyond;
  logic [1:0]                   any_left;
  logic [1:0]                   any_right;
  logic [1:0]                   no_room;
  logic [1:0]                   merged_zero;
  logic [1:0]                   covered_table;
  logic [1:0]                   covered_ahead;
  logic [1:0][RANGES-1:0]       free_variant;
  logic [1:0][9:0]              right_end_variant;
  logic [9:0]                   ahead_new_end;

  logic                         ahead_overlap;
  logic                         ahead_left;
  logic                         ahead_right;
  logic                         ahead_beyond;
  logic                         ahead_zero;
  logic                         ahead_equal_table;
  logic                         ahead_equal_ahead;
  logic [RANGES-1:0]            ahead_target;
  logic [RANGES-1:0]            ahead_freed;
  logic [RANGES-1:0]            ahead_mask;

  logic [1:0][RANGES-1:0]       held_left;
  logic [1:0][RANGES-1:0]       held_right;
  logic [1:0]                   held_overlap;
  logic [1:0]                   held_beyond;
  logic [1:0]                   held_any_left;
  logic [1:0]                   held_any_right;
  logic [1:0]                   held_no_room;
  logic [1:0]                   held_covered_table;
  logic [1:0]                   held_covered_ahead;
  logic [1:0][RANGES-1:0]       held_free;
  logic [1:0][9:0]              held_right_end;
  logic                         held_same;
  logic                         last_valid;
  logic                         adjusted;

  logic [RANGES-1:0]            hit_left;
  logic [RANGES-1:0]            hit_right;
  logic [RANGES-1:0]            free_first;
  logic                         merge_left;
  logic                         merge_right;
  logic [9:0]                   right_end;
  logic [RANGES-1:0]            write_end;
  logic [RANGES-1:0]            write_start;
  logic [RANGES-1:0]            set_valid;
  logic [RANGES-1:0]            clear_valid;
  logic [9:0]                   end_data;
  logic                         write_spill;
  logic                         write_main;

  logic [RANGES-1:0]            flush_valid;
  logic [RANGES-1:0]            flush_first;
  logic [RANGES-1:0]            clear_valid_bits;
  logic [RANGES-1:0]            clear_first;

  // cycle 3: compare against the table as registered
  assign compare_valid = entry_valid[compare_context];
  assign compare_entry_start = entry_start[compare_context];
  assign compare_entry_end = entry_end[compare_context];
  assign compare_zero = entry_zero[compare_context];
  assign start_zero = compare_start == 10'd0;
  assign own_equal_table = compare_end == compare_units_table;
  assign own_equal_ahead = compare_end == compare_units_ahead;

  always_comb begin
    for (int i = 0; i < RANGES; i++) begin
      table_valid[i] = compare_valid[i];
      table_overlap[i] = compare_valid[i] && compare_start < compare_entry_end[i] && {1'b0, compare_entry_start[i]} < compare_end;
      table_left[i] = compare_valid[i] && compare_entry_end[i] == compare_start;
      table_right[i] = compare_valid[i] && {1'b0, compare_entry_start[i]} == compare_end;
      table_beyond[i] = compare_valid[i] && compare_entry_end[i] > compare_end;
      table_zero[i] = compare_zero[i];
      table_equal_table[i] = compare_entry_end[i] == compare_units_table;
      table_equal_ahead[i] = compare_entry_end[i] == compare_units_ahead;
    end
  end

  // The fragment ahead in cycle 4 may merge into the same context at this edge. Its
  // merge is applied here to a second copy of the results, and cycle 4 picks the copy,
  // so the forwarding costs one multiplexer in the update cycle.
  assign ahead_overlap = compare_start < update_end && update_start < compare_end;
  assign ahead_left = update_end == compare_start;
  assign ahead_right = update_start == compare_end;
  assign ahead_beyond = update_end > compare_end;
  assign ahead_zero = update_start == 10'd0;
  assign ahead_equal_table = update_end == compare_units_table;
  assign ahead_equal_ahead = update_end == compare_units_ahead;
  assign ahead_target = merge_left ? hit_left : (merge_right ? hit_right : free_first);
  assign ahead_freed = merge_left && merge_right ? hit_right : '0;
  assign ahead_mask = hit_left | hit_right;
  assign ahead_new_end = merge_right ? right_end : update_end;

  always_comb begin
    for (int i = 0; i < RANGES; i++) begin
      if (ahead_freed[i]) begin
        forward_valid[i] = 1'b0;
        forward_overlap[i] = 1'b0;
        forward_left[i] = 1'b0;
        forward_right[i] = 1'b0;
        forward_beyond[i] = 1'b0;
        forward_zero[i] = 1'b0;
        forward_equal_table[i] = 1'b0;
        forward_equal_ahead[i] = 1'b0;
      end else if (ahead_target[i]) begin
        forward_valid[i] = 1'b1;
        forward_overlap[i] = ahead_overlap || |(table_overlap & ahead_mask);
        forward_left[i] = merge_right ? |(table_left & hit_right) : ahead_left;
        forward_right[i] = merge_left ? |(table_right & hit_left) : ahead_right;
        forward_beyond[i] = merge_right ? |(table_beyond & hit_right) : ahead_beyond;
        forward_zero[i] = merge_left ? |(table_zero & hit_left) : ahead_zero;
        forward_equal_table[i] = merge_right ? |(table_equal_table & hit_right) : ahead_equal_table;
        forward_equal_ahead[i] = merge_right ? |(table_equal_ahead & hit_right) : ahead_equal_ahead;
      end else begin
        forward_valid[i] = table_valid[i];
        forward_overlap[i] = table_overlap[i];
        forward_left[i] = table_left[i];
        forward_right[i] = table_right[i];
        forward_beyond[i] = table_beyond[i];
        forward_zero[i] = table_zero[i];
        forward_equal_table[i] = table_equal_table[i];
        forward_equal_ahead[i] = table_equal_ahead[i];
      end
    end
  end

  // Keep one driver per variant array. Verilator orders a packed array as a single
  // variable, so two blocks writing its halves, one reading the other's, can run in
  // the wrong order (seen with line coverage on).
  assign valid_variant = {forward_valid, table_valid};
  assign overlap_variant = {forward_overlap, table_overlap};
  assign left_variant = {forward_left, table_left};
  assign right_variant = {forward_right, table_right};
  assign beyond_variant = {forward_beyond, table_beyond};
  assign zero_variant = {forward_zero, table_zero};
  assign equal_table_variant = {forward_equal_table, table_equal_table};
  assign equal_ahead_variant = {forward_equal_ahead, table_equal_ahead};

  // merged range and coverage for each variant
  always_comb begin
    for (int v = 0; v < 2; v++) begin
      any_overlap[v] = |overlap_variant[v];
      any_beyond[v] = |beyond_variant[v];
      any_left[v] = |left_variant[v];
      any_right[v] = |right_variant[v];
      no_room[v] = &valid_variant[v] && !any_left[v] && !any_right[v];
      merged_zero[v] = any_left[v] ? |(left_variant[v] & zero_variant[v]) : start_zero;
      covered_table[v] = merged_zero[v] && (any_right[v] ? |(right_variant[v] & equal_table_variant[v]) : own_equal_table);
      covered_ahead[v] = merged_zero[v] && (any_right[v] ? |(right_variant[v] & equal_ahead_variant[v]) : own_equal_ahead);
    end
  end

  // free entry and right neighbour's end for the merge write
  always_comb begin
    for (int v = 0; v < 2; v++) begin
      free_variant[v] = '0;
      for (int i = RANGES - 1; i >= 0; i--) begin
        if (!valid_variant[v][i]) begin
          free_variant[v] = '0;
          free_variant[v][i] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    right_end_variant = '0;
    for (int i = 0; i < RANGES; i++) begin
      right_end_variant[0] = right_end_variant[0] | (right_variant[0][i] ? compare_entry_end[i] : 10'd0);
      right_end_variant[1] = right_end_variant[1] | (right_variant[1][i] ? (ahead_target[i] ? ahead_new_end : compare_entry_end[i]) : 10'd0);
    end
  end

  always_ff @(posedge core_clk) begin
    if (advance) begin
      held_left <= left_variant;
      held_right <= right_variant;
      held_overlap <= any_overlap;
      held_beyond <= any_beyond;
      held_any_left <= any_left;
      held_any_right <= any_right;
      held_no_room <= no_room;
      held_covered_table <= covered_table;
      held_covered_ahead <= covered_ahead;
      held_free <= free_variant;
      held_right_end <= right_end_variant;
      held_same <= update_context == compare_context;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      last_valid <= 1'b0;
    end else if (advance) begin
      last_valid <= write_main;
    end
  end

  // cycle 4
  assign adjusted = held_same && last_valid;
  assign hit_left = held_left[adjusted];
  assign hit_right = held_right[adjusted];
  assign merge_left = held_any_left[adjusted];
  assign merge_right = held_any_right[adjusted];
  assign update_overlap = held_overlap[adjusted];
  assign update_beyond = held_beyond[adjusted];
  assign update_no_room = held_no_room[adjusted];
  assign update_covered = update_ahead_total ? held_covered_ahead[adjusted] : held_covered_table[adjusted];

  assign free_first = held_free[adjusted];
  assign right_end = held_right_end[adjusted];

  // merge
  assign write_spill = update_commit && update_no_room;
  assign write_main = update_commit && !update_no_room;
  assign end_data = merge_right ? right_end : update_end;
  assign write_end = merge_left ? hit_left : (merge_right ? '0 : free_first);
  assign write_start = merge_left ? '0 : (merge_right ? hit_right : free_first);
  assign set_valid = merge_left || merge_right ? '0 : free_first;
  assign clear_valid = merge_left && merge_right ? hit_right : '0;

  // flush select, lowest entry first and the spill entry last
  assign flush_valid = entry_valid[flush_context];

  always_comb begin
    flush_first = '0;
    for (int i = RANGES - 1; i >= 0; i--) begin
      if (flush_valid[i]) begin
        flush_first = '0;
        flush_first[i] = 1'b1;
      end
    end
  end

  // the entry read a cycle ago is still the lowest one when its job issues
  assign clear_valid_bits = entry_valid[flush_clear_context];

  always_comb begin
    clear_first = '0;
    for (int i = RANGES - 1; i >= 0; i--) begin
      if (clear_valid_bits[i]) begin
        clear_first = '0;
        clear_first[i] = 1'b1;
      end
    end
  end

  always_comb begin
    flush_start = |flush_valid ? 9'd0 : spill_start[flush_context];
    flush_end = |flush_valid ? 10'd0 : spill_end[flush_context];
    for (int i = 0; i < RANGES; i++) begin
      flush_start = flush_start | (flush_first[i] ? entry_start[flush_context][i] : 9'd0);
      flush_end = flush_end | (flush_first[i] ? entry_end[flush_context][i] : 10'd0);
    end
  end

  for (genvar c = 0; c < 8; c++) begin : g_context
    logic                     write_here;
    logic                     flush_here;
    logic [RANGES-1:0][8:0]   start_bank;
    logic [RANGES-1:0][9:0]   end_bank;
    logic [RANGES-1:0]        zero_bank;
    logic [8:0]               spill_start_bank;
    logic [9:0]               spill_end_bank;

    assign write_here = update_commit && update_context == 3'(c);
    assign flush_here = flush_clear && flush_clear_context == 3'(c);
    assign range_present[c] = |entry_valid[c] || spill_valid[c];

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        entry_valid[c] <= '0;
        spill_valid[c] <= 1'b0;
      end else if (alloc_commit[c]) begin
        entry_valid[c] <= '0;
        spill_valid[c] <= 1'b0;
      end else if (write_here) begin
        entry_valid[c] <= (entry_valid[c] | (write_main ? set_valid : '0)) & ~(write_main ? clear_valid : '0);
        spill_valid[c] <= spill_valid[c] || write_spill;
      end else if (flush_here) begin
        entry_valid[c] <= entry_valid[c] & ~clear_first;
        spill_valid[c] <= spill_valid[c] && |clear_valid_bits;
      end
    end

    // range bounds change only at a merge
    rsu_clock_gate u_bank_gate (
      .clk         (core_clk),
      .enable      (write_here),
      .test_enable (scan_en),
      .gated_clk   (bank_clk[c])
    );

    always_ff @(posedge bank_clk[c]) begin
      for (int i = 0; i < RANGES; i++) begin
        if (write_main && write_start[i]) begin
          start_bank[i] <= update_start[8:0];
          zero_bank[i] <= update_start == 10'd0;
        end
        if (write_main && write_end[i]) begin
          end_bank[i] <= end_data;
        end
      end
    end

    always_ff @(posedge bank_clk[c]) begin
      if (write_spill) begin
        spill_start_bank <= update_start[8:0];
        spill_end_bank <= update_end;
      end
    end

    assign entry_start[c] = start_bank;
    assign entry_end[c] = end_bank;
    assign entry_zero[c] = zero_bank;
    assign spill_start[c] = spill_start_bank;
    assign spill_end[c] = spill_end_bank;
  end

endmodule
