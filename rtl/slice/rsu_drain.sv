module rsu_drain (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        next_valid,
  input  logic [2:0]  next_context,
  input  logic [6:0]  next_first_quad,
  input  logic [6:0]  next_last_quad,
  input  logic [2:0]  next_slot,
  output logic        next_take,
  input  logic [7:0]  context_busy,
  input  logic        start_allowed,
  output logic        issue,
  output logic [1:0]  issue_row,
  output logic [7:0]  issue_address,
  output logic        head_ready,
  output logic [1:0]  head_row,
  output logic        head_first,
  output logic        head_last,
  output logic [2:0]  head_slot,
  input  logic        head_take,
  output logic        quiet,
  output logic        job_done,
  output logic [2:0]  job_done_context
);

  logic       active;
  logic [2:0] job_context;
  logic [6:0] quad;
  logic [6:0] last_quad;
  logic [2:0] slot;
  logic       first;

  logic [3:0] recent_1;
  logic [3:0] recent_2;
  logic [3:0] recent_3;
  logic [3:0] blocked;
  logic       start;
  logic       issue_first;
  logic       issue_last;
  logic [2:0] issue_slot;
  logic [2:0] issue_context;
  logic [6:0] issue_quad;

  logic       stage_a_valid;
  logic [1:0] stage_a_row;
  logic       stage_b_valid;
  logic [1:0] stage_b_row;
  logic [3:0] row_full;
  logic [3:0] row_arrived;
  logic [3:0][1:0] order_row;
  logic [3:0] order_first;
  logic [3:0] order_last;
  logic [3:0][2:0] order_slot;
  logic [1:0] order_write;
  logic [1:0] order_read;
  logic [2:0] order_count;

  // start rows refused by the row spacing
  // A macro is read at most once in four cycles, which bounds every write queue. A job that
  // starts on row r reads r, r+1 and r+2 in its first three cycles, so each must be clear of
  // the rows read in the last three cycles.
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      blocked[r] = recent_1[r] || recent_1[(r + 1) % 4] || recent_1[(r + 2) % 4]
                || recent_2[r] || recent_2[(r + 1) % 4]
                || recent_3[r];
    end
  end

  // job start
  assign start = !active
              && next_valid
              && !context_busy[next_context]
              && !blocked[next_first_quad[1:0]]
              && !row_full[next_first_quad[1:0]]
              && start_allowed;

  assign next_take = start;
  assign issue     = start || (active && !row_full[quad[1:0]]);

  // read issued this cycle
  assign issue_context = active ? job_context : next_context;
  assign issue_quad    = active ? quad : next_first_quad;
  assign issue_first   = active ? first : 1'b1;
  assign issue_last    = active ? (quad == last_quad) : (next_first_quad == next_last_quad);
  assign issue_slot    = active ? slot : next_slot;
  assign issue_row     = issue_quad[1:0];
  assign issue_address = {issue_context, issue_quad[6:2]};

  // job state
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (issue) begin
      active <= !issue_last;
    end
  end

  always_ff @(posedge core_clk) begin
    if (issue) begin
      job_context <= issue_context;
      quad    <= issue_quad + 7'd1;
      slot    <= issue_slot;
      first   <= 1'b0;
    end
    if (start) begin
      last_quad <= next_last_quad;
    end
  end

  // row history
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      recent_1 <= '0;
      recent_2 <= '0;
      recent_3 <= '0;
    end else begin
      recent_1 <= issue ? (4'd1 << issue_row) : 4'd0;
      recent_2 <= recent_1;
      recent_3 <= recent_2;
    end
  end

  // read pipeline, in step with the grant and the macro read
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      stage_a_valid <= 1'b0;
      stage_b_valid <= 1'b0;
    end else begin
      stage_a_valid <= issue;
      stage_b_valid <= stage_a_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    stage_a_row <= issue_row;
    stage_b_row <= stage_a_row;
  end

  // beats held in the lane read registers
  // Each row's read registers keep their beat until it moves to the output, so a row is
  // read again only once its previous beat has left. The four rows are the drain's store.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      row_full    <= '0;
      row_arrived <= '0;
      order_write <= '0;
      order_read  <= '0;
      order_count <= '0;
    end else begin
      for (int r = 0; r < 4; r++) begin
        if (issue && (issue_row == 2'(r))) begin
          row_full[r] <= 1'b1;
        end else if (head_take && (head_row == 2'(r))) begin
          row_full[r] <= 1'b0;
        end
        if (stage_b_valid && (stage_b_row == 2'(r))) begin
          row_arrived[r] <= 1'b1;
        end else if (head_take && (head_row == 2'(r))) begin
          row_arrived[r] <= 1'b0;
        end
      end
      if (issue) begin
        order_write <= order_write + 2'd1;
      end
      if (head_take) begin
        order_read <= order_read + 2'd1;
      end
      order_count <= order_count + 3'(issue) - 3'(head_take);
    end
  end

  always_ff @(posedge core_clk) begin
    if (issue) begin
      order_row[order_write]   <= issue_row;
      order_first[order_write] <= issue_first;
      order_last[order_write]  <= issue_last;
      order_slot[order_write]  <= issue_slot;
    end
  end

  assign head_row   = order_row[order_read];
  assign head_first = order_first[order_read];
  assign head_last  = order_last[order_read];
  assign head_slot  = order_slot[order_read];
  assign head_ready = (order_count != 3'd0) && row_arrived[head_row];

  // no job beat left to reach the output
  assign quiet = !active && (order_count == 3'd0);

  // job done at its last read
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      job_done <= 1'b0;
    end else begin
      job_done <= issue && issue_last;
    end
  end

  always_ff @(posedge core_clk) begin
    if (issue && issue_last) begin
      job_done_context <= issue_context;
    end
  end

endmodule
