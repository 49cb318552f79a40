module rsu_fragment_pipe (
  input  logic             core_clk,
  input  logic             rst_n,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [255:0]     in_tdata,
  input  logic [31:0]      in_tkeep,
  input  logic             in_tlast,
  input  logic [15:0]      in_tunnel,
  input  logic [31:0]      in_ident,
  input  logic [12:0]      in_offset,
  input  logic             in_more,
  input  logic             wq_stall,
  output logic             advance,
  output logic             pipe_empty,

  output logic [47:0]      early_key,
  output logic             early_load,
  output logic [47:0]      lookup_key,
  output logic             lookup_commit,
  input  logic [1:0]       lookup_kind,
  input  logic [2:0]       lookup_context,

  input  logic [7:0][1:0]  context_state,
  input  logic [7:0]       total_known,
  input  logic [7:0][12:0] total_bytes,
  input  logic [7:0][9:0]  total_units,

  output logic             update_commit,
  output logic [2:0]       update_context,
  output logic             update_free,
  output logic             update_slow,
  output logic             update_complete,
  output logic             update_total_write,
  output logic [12:0]      update_total,
  output logic [9:0]       update_total_units,

  output logic [2:0]       compare_context,
  output logic [9:0]       compare_start,
  output logic [9:0]       compare_end,
  output logic [9:0]       compare_units_table,
  output logic [9:0]       compare_units_ahead,
  output logic [9:0]       update_start,
  output logic [9:0]       update_end,
  output logic             range_ahead_total,
  output logic             range_commit,
  input  logic             range_overlap,
  input  logic             range_beyond,
  input  logic             range_no_room,
  input  logic             range_covered,

  input  logic             fw_slot_free,
  output logic             fw_load,
  output logic [31:0]      fw_beat_keep,
  output logic             fw_beat_last,
  output logic [47:0]      fw_beat_key,
  output logic [12:0]      fw_beat_offset,
  output logic             fw_beat_more,

  output logic             job_reserve,
  output logic             job_complete,
  output logic [2:0]       job_complete_context,
  output logic [12:0]      job_complete_end,
  output logic [47:0]      job_complete_key,

  output logic             wq_valid,
  output logic [2:0]       wq_context,
  output logic [8:0]       wq_unit,
  output logic [3:0]       wq_group_enable,
  output logic [255:0]     wq_data,

  output logic             event_done,
  output logic             event_overlap,
  output logic             event_duplicate,
  output logic             event_slow,
  output logic             event_invalid
);

  localparam logic [1:0] STATE_FREE = 2'd0;
  localparam logic [1:0] STATE_OPEN = 2'd1;
  localparam logic [1:0] STATE_SLOW = 2'd2;

  localparam logic [1:0] KIND_FORWARD = 2'd0;
  localparam logic [1:0] KIND_CONTEXT = 2'd1;
  localparam logic [1:0] KIND_DUPLICATE = 2'd2;

  localparam logic [1:0] MODE_STORE = 2'd0;
  localparam logic [1:0] MODE_FORWARD = 2'd1;
  localparam logic [1:0] MODE_DUPLICATE = 2'd2;
  localparam logic [1:0] MODE_INVALID = 2'd3;

  // cycle 0: skid output
  logic        take;
  logic        fragment_start;
  logic [13:0] next_unit;
  logic [13:0] s0_unit;

  // cycle 1: key match
  logic         s1_valid;
  logic         s1_first;
  logic         s1_last;
  logic [13:0]  s1_unit;
  logic [47:0]  s1_key;
  logic [9:0]   s1_offset;
  logic         s1_more;
  logic [31:0]  s1_keep;
  logic [255:0] s1_data;
  logic [1:0]   s1_kind;
  logic [2:0]   s1_context;
  logic [1:0]   fragment_kind;
  logic [2:0]   fragment_context;
  logic [5:0]   s1_bytes;
  logic [3:0]   s1_groups;
  logic         s1_whole_units;

  // cycle 2: fragment extent
  logic         s2_valid;
  logic         s2_first;
  logic         s2_last;
  logic [13:0]  s2_unit;
  logic [47:0]  s2_key;
  logic [9:0]   s2_offset;
  logic         s2_more;
  logic [31:0]  s2_keep;
  logic [255:0] s2_data;
  logic [1:0]   s2_kind;
  logic [2:0]   s2_context;
  logic [5:0]   s2_bytes;
  logic [3:0]   s2_groups;
  logic         s2_whole_units;
  logic [2:0]   s2_group_count;
  logic [13:0]  s2_beat_end;
  logic         s2_storable;
  logic [16:0]  s2_total;
  logic [9:0]   stored_end_now;
  logic         has_stored_now;
  logic         has_forward_now;
  logic [9:0]   track_end;
  logic         track_stored;
  logic         track_forward;

  // cycle 3: range compare
  logic         s3_valid;
  logic         s3_first;
  logic         s3_last;
  logic [12:0]  s3_unit;
  logic [47:0]  s3_key;
  logic         s3_more;
  logic [31:0]  s3_keep;
  logic [255:0] s3_data;
  logic [1:0]   s3_kind;
  logic [2:0]   s3_context;
  logic [3:0]   s3_groups;
  logic         s3_whole_units;
  logic         s3_storable;
  logic [9:0]   s3_stored_start;
  logic [9:0]   s3_stored_end;
  logic         s3_has_stored;
  logic         s3_has_forward;
  logic [12:0]  s3_total;
  logic         s3_total_big;
  logic [13:0]  s3_full_end;

  // cycle 4: merge and update
  logic         s4_valid;
  logic         s4_first;
  logic         s4_last;
  logic [12:0]  s4_unit;
  logic [47:0]  s4_key;
  logic         s4_more;
  logic [31:0]  s4_keep;
  logic [255:0] s4_data;
  logic [1:0]   s4_kind;
  logic [2:0]   s4_context;
  logic [3:0]   s4_groups;
  logic         s4_whole_units;
  logic         s4_storable;
  logic [9:0]   s4_stored_start;
  logic [9:0]   s4_stored_end;
  logic         s4_has_stored;
  logic         s4_has_forward;
  logic [12:0]  s4_total;
  logic         s4_total_big;
  logic [9:0]   s4_full_end;
  logic         s4_same_context;
  logic         s4_known_table;
  logic         s4_bad_total_table;
  logic         s4_bad_total_ahead;
  logic         s4_beyond_table;
  logic         s4_beyond_ahead;
  logic [12:0]  s4_end_table;
  logic [12:0]  s4_end_ahead;

  logic         known_table;
  logic [12:0]  bytes_table;
  logic [9:0]   units_table;
  logic         last_total_write;
  logic         ahead_total;

  logic [1:0]   state_now;
  logic [1:0]   first_mode;
  logic [1:0]   fragment_mode;
  logic [1:0]   mode_now;
  logic         beat_forward;
  logic         beat_store;
  logic         commit_last;
  logic         context_kind;
  logic         known_now;
  logic         overlap;
  logic         bad_size;
  logic         bad_total;
  logic         bad_beyond;
  logic         invalid;
  logic         slow;
  logic         store_ok;
  logic         complete;
  logic         forward_started;
  logic [12:0]  forward_offset;

  assign in_ready = advance && !wq_stall;
  assign take = in_valid && in_ready;
  assign early_key = {in_tunnel, in_ident};
  assign early_load = take;
  assign pipe_empty = !s1_valid && !s2_valid && !s3_valid && !s4_valid;

  // cycle 0
  assign s0_unit = fragment_start ? {1'b0, in_offset} : next_unit;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      fragment_start <= 1'b1;
    end else if (take) begin
      fragment_start <= in_tlast;
    end
  end

  always_ff @(posedge core_clk) begin
    if (take) begin
      next_unit <= s0_unit + 14'd4;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else if (advance) begin
      s1_valid <= take;
    end
  end

  always_ff @(posedge core_clk) begin
    if (take) begin
      s1_first <= fragment_start;
      s1_last <= in_tlast;
      s1_unit <= s0_unit;
      s1_key <= {in_tunnel, in_ident};
      s1_offset <= in_offset[9:0];
      s1_more <= in_more;
      s1_keep <= in_tkeep;
      s1_data <= in_tdata;
    end
  end

  // cycle 1
  assign lookup_key = s1_key;
  assign lookup_commit = advance && s1_valid && s1_first;
  assign s1_kind = s1_first ? lookup_kind : fragment_kind;
  assign s1_context = s1_first ? lookup_context : fragment_context;
  assign s1_groups = {s1_keep[24], s1_keep[16], s1_keep[8], s1_keep[0]};
  assign s1_whole_units = s1_keep[31] || (s1_keep[23] && !s1_keep[24]) || (s1_keep[15] && !s1_keep[16]) || (s1_keep[7] && !s1_keep[8]);

  always_comb begin
    s1_bytes = 6'd0;
    for (int i = 0; i < 32; i++) begin
      s1_bytes = s1_bytes + 6'(s1_keep[i]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      fragment_kind <= KIND_FORWARD;
      fragment_context <= 3'd0;
    end else if (lookup_commit) begin
      fragment_kind <= lookup_kind;
      fragment_context <= lookup_context;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else if (advance) begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (advance && s1_valid) begin
      s2_first <= s1_first;
      s2_last <= s1_last;
      s2_unit <= s1_unit;
      s2_key <= s1_key;
      s2_offset <= s1_offset;
      s2_more <= s1_more;
      s2_keep <= s1_keep;
      s2_data <= s1_data;
      s2_kind <= s1_kind;
      s2_context <= s1_context;
      s2_bytes <= s1_bytes;
      s2_groups <= s1_groups;
      s2_whole_units <= s1_whole_units;
    end
  end

  // cycle 2
  // a beat with any unit at or above 512 is forwarded whole, so the stored
  // units of a fragment always form one range from its offset
  assign s2_group_count = s2_groups[3] ? 3'd4 : (s2_groups[2] ? 3'd3 : (s2_groups[1] ? 3'd2 : 3'd1));
  assign s2_beat_end = s2_unit + 14'(s2_group_count);
  assign s2_storable = s2_beat_end <= 14'd512;
  assign s2_total = {s2_unit, 3'b000} + 17'(s2_bytes);
  assign stored_end_now = s2_storable ? s2_beat_end[9:0] : (s2_first ? s2_unit[9:0] : track_end);
  assign has_stored_now = s2_storable || (!s2_first && track_stored);
  assign has_forward_now = !s2_storable || (!s2_first && track_forward);

  always_ff @(posedge core_clk) begin
    if (advance && s2_valid) begin
      track_end <= stored_end_now;
      track_stored <= has_stored_now;
      track_forward <= has_forward_now;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else if (advance) begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (advance && s2_valid) begin
      s3_first <= s2_first;
      s3_last <= s2_last;
      s3_unit <= s2_unit[12:0];
      s3_key <= s2_key;
      s3_more <= s2_more;
      s3_keep <= s2_keep;
      s3_data <= s2_data;
      s3_kind <= s2_kind;
      s3_context <= s2_context;
      s3_groups <= s2_groups;
      s3_whole_units <= s2_whole_units;
      s3_storable <= s2_storable;
      s3_stored_start <= s2_offset;
      s3_stored_end <= stored_end_now;
      s3_has_stored <= has_stored_now;
      s3_has_forward <= has_forward_now;
      s3_total <= s2_total[12:0];
      s3_total_big <= s2_total > 17'd4096;
      s3_full_end <= s2_beat_end;
    end
  end

  // cycle 3
  // the total is read here, and the total that the fragment ahead may record at this
  // edge is checked as a second case, picked in cycle 4
  assign compare_context = s3_context;
  assign compare_start = s3_stored_start;
  assign compare_end = s3_stored_end;
  assign known_table = total_known[s3_context];
  assign bytes_table = total_bytes[s3_context];
  assign units_table = total_units[s3_context];
  assign compare_units_table = s3_more ? units_table : s3_full_end[9:0];
  assign compare_units_ahead = s3_more ? s4_full_end : s3_full_end[9:0];

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
    end else if (advance) begin
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (advance && s3_valid) begin
      s4_first <= s3_first;
      s4_last <= s3_last;
      s4_unit <= s3_unit;
      s4_key <= s3_key;
      s4_more <= s3_more;
      s4_keep <= s3_keep;
      s4_data <= s3_data;
      s4_kind <= s3_kind;
      s4_context <= s3_context;
      s4_groups <= s3_groups;
      s4_whole_units <= s3_whole_units;
      s4_storable <= s3_storable;
      s4_stored_start <= s3_stored_start;
      s4_stored_end <= s3_stored_end;
      s4_has_stored <= s3_has_stored;
      s4_has_forward <= s3_has_forward;
      s4_total <= s3_total;
      s4_total_big <= s3_total_big;
      s4_full_end <= s3_full_end[9:0];
      s4_same_context <= s3_context == s4_context;
      s4_known_table <= known_table;
      s4_bad_total_table <= !s3_more && known_table && (s3_total_big || s3_total != bytes_table);
      s4_bad_total_ahead <= !s3_more && (s3_total_big || s3_total != s4_total);
      s4_beyond_table <= known_table && s3_full_end > {4'd0, units_table};
      s4_beyond_ahead <= s3_full_end > {4'd0, s4_full_end};
      s4_end_table <= known_table ? bytes_table : s3_total;
      s4_end_ahead <= s4_total;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      last_total_write <= 1'b0;
    end else if (advance) begin
      last_total_write <= update_commit && update_total_write;
    end
  end

  // cycle 4: the context state is read here, after every earlier update
  assign state_now = context_state[s4_context];
  assign context_kind = s4_kind == KIND_CONTEXT;

  always_comb begin
    if (s4_kind == KIND_FORWARD) begin
      first_mode = MODE_FORWARD;
    end else if (s4_kind == KIND_DUPLICATE) begin
      first_mode = MODE_DUPLICATE;
    end else if (state_now == STATE_OPEN) begin
      first_mode = MODE_STORE;
    end else if (state_now == STATE_SLOW) begin
      first_mode = MODE_FORWARD;
    end else if (state_now == STATE_FREE) begin
      first_mode = MODE_INVALID;
    end else begin
      first_mode = MODE_DUPLICATE;
    end
  end

  assign mode_now = s4_first ? first_mode : fragment_mode;
  assign beat_forward = mode_now == MODE_FORWARD || (mode_now == MODE_STORE && !s4_storable);
  assign beat_store = mode_now == MODE_STORE && s4_storable;
  // store beats also wait behind a held forwarded beat, because both leave from one data register
  assign advance = !s4_valid || fw_slot_free;
  assign commit_last = advance && s4_valid && s4_last;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      fragment_mode <= MODE_STORE;
    end else if (advance && s4_valid) begin
      fragment_mode <= mode_now;
    end
  end

  // range outcome at the last beat
  assign ahead_total = s4_same_context && last_total_write;
  assign known_now = ahead_total || s4_known_table;

  assign update_start = s4_stored_start;
  assign update_end = s4_stored_end;
  assign range_ahead_total = ahead_total;

  // a fragment that reached the slow path skips the checks, and a length fault hides an overlap
  assign bad_size = s4_more && !s4_whole_units;
  assign bad_total = ahead_total ? s4_bad_total_ahead : s4_bad_total_table;
  assign bad_beyond = (!s4_more && !s4_total_big && range_beyond) || (ahead_total ? s4_beyond_ahead : s4_beyond_table);
  assign invalid = !s4_has_forward && (bad_size || bad_total || bad_beyond);
  assign overlap = !s4_has_forward && s4_has_stored && range_overlap && !invalid;
  assign slow = s4_has_forward || range_no_room;
  assign store_ok = mode_now == MODE_STORE && !overlap && !invalid;
  assign complete = store_ok && !slow && (known_now || !s4_more) && range_covered;

  assign update_commit = commit_last && context_kind;
  assign update_context = s4_context;
  assign update_free = mode_now == MODE_STORE && (overlap || invalid);
  assign update_slow = store_ok && slow;
  assign update_complete = complete;
  assign update_total_write = store_ok && !s4_more && !s4_total_big;
  assign update_total = s4_total;
  assign update_total_units = s4_full_end;
  assign range_commit = update_commit && store_ok && s4_has_stored;

  // drain job of a completed datagram
  assign job_reserve = s4_valid && s4_last && context_kind && mode_now == MODE_STORE;
  assign job_complete = update_commit && complete;
  assign job_complete_context = s4_context;
  assign job_complete_end = ahead_total ? s4_end_ahead : s4_end_table;
  assign job_complete_key = s4_key;

  // forwarded beats keep the unit of the first forwarded beat
  assign fw_load = advance && s4_valid && beat_forward;
  assign fw_beat_keep = s4_keep;
  assign fw_beat_last = s4_last;
  assign fw_beat_key = s4_key;
  assign fw_beat_offset = forward_started ? forward_offset : s4_unit;
  assign fw_beat_more = s4_more;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      forward_started <= 1'b0;
    end else if (fw_load) begin
      forward_started <= !s4_last;
    end
  end

  always_ff @(posedge core_clk) begin
    if (fw_load && !forward_started) begin
      forward_offset <= s4_unit;
    end
  end

  // write words
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      wq_valid <= 1'b0;
    end else begin
      wq_valid <= advance && s4_valid && beat_store;
    end
  end

  always_ff @(posedge core_clk) begin
    if (advance && s4_valid && beat_store) begin
      wq_context <= s4_context;
      wq_unit <= s4_unit[8:0];
      wq_group_enable <= s4_groups;
    end
  end

  always_ff @(posedge core_clk) begin
    if (advance && s4_valid) begin
      wq_data <= s4_data;
    end
  end

  // events
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      event_done <= 1'b0;
      event_overlap <= 1'b0;
      event_duplicate <= 1'b0;
      event_slow <= 1'b0;
      event_invalid <= 1'b0;
    end else begin
      event_done <= job_complete;
      event_overlap <= update_commit && mode_now == MODE_STORE && overlap;
      event_duplicate <= commit_last && mode_now == MODE_DUPLICATE;
      event_slow <= commit_last && (s4_kind == KIND_FORWARD || (context_kind && update_slow));
      event_invalid <= update_commit && (mode_now == MODE_INVALID || (mode_now == MODE_STORE && invalid));
    end
  end

endmodule
