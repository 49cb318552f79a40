`timescale 1ns / 1ps

module rsu_slice_tb;
  import rsu_model_pkg::*;

  localparam int RESET_CYCLES = 64;
  localparam int MATCH_WAIT = 64;
  localparam int ERROR_LIMIT = 40;
  localparam int MARCH_CYCLES = 2816;
  localparam int BIST_OVERHEAD = 40;
  localparam int ROW_STALL_CYCLES = 7;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;

  class tb_item;
    rsu_fragment fragment;
    int gap_before;
    int stall_beat;
    int stall_cycles;
    bit opens_context;
    int first_cycle;
    int last_cycle;

    function new(rsu_fragment fragment, int gap_before = 0);
      this.fragment = fragment;
      this.gap_before = gap_before;
      stall_beat = 0;
      stall_cycles = 0;
      opens_context = 1'b0;
      first_cycle = -1;
      last_cycle = -1;
    endfunction
  endclass

  class tb_datagram;
    bit [15:0] tunnel;
    bit [31:0] ident;
    byte unsigned bytes[];
    rsu_fragment fragments[$];
    bit started;
  endclass

  logic         core_clk;
  logic         core_rst_n;
  logic [255:0] wr_tdata;
  logic [31:0]  wr_tkeep;
  logic         wr_tlast;
  logic         wr_tvalid;
  logic [15:0]  wr_tunnel;
  logic [31:0]  wr_ident;
  logic [12:0]  wr_offset;
  logic         wr_more;
  logic         wr_tready;
  logic [255:0] dr_tdata;
  logic [31:0]  dr_tkeep;
  logic         dr_tlast;
  logic         dr_tvalid;
  logic         dr_slow;
  logic [15:0]  dr_tunnel;
  logic [31:0]  dr_ident;
  logic [12:0]  dr_offset;
  logic         dr_more;
  logic         dr_tready;
  logic         ctl_age_tick;
  logic [7:0]   ctl_age_limit;
  logic         ctl_bist_start;
  logic         ctl_bist_loop;
  logic         ctl_bist_done;
  logic         ctl_bist_fail;
  logic         ctl_event_done;
  logic         ctl_event_overlap;
  logic         ctl_event_duplicate;
  logic         ctl_event_slow;
  logic         ctl_event_aged;
  logic         ctl_event_invalid;
  logic         scan_en;
  logic [3:0]   scan_in;
  logic [3:0]   scan_out;

  rsu_slice dut (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .wr_tdata            (wr_tdata),
    .wr_tkeep            (wr_tkeep),
    .wr_tlast            (wr_tlast),
    .wr_tvalid           (wr_tvalid),
    .wr_tunnel           (wr_tunnel),
    .wr_ident            (wr_ident),
    .wr_offset           (wr_offset),
    .wr_more             (wr_more),
    .wr_tready           (wr_tready),
    .dr_tdata            (dr_tdata),
    .dr_tkeep            (dr_tkeep),
    .dr_tlast            (dr_tlast),
    .dr_tvalid           (dr_tvalid),
    .dr_slow             (dr_slow),
    .dr_tunnel           (dr_tunnel),
    .dr_ident            (dr_ident),
    .dr_offset           (dr_offset),
    .dr_more             (dr_more),
    .dr_tready           (dr_tready),
    .ctl_age_tick        (ctl_age_tick),
    .ctl_age_limit       (ctl_age_limit),
    .ctl_bist_start      (ctl_bist_start),
    .ctl_bist_loop       (ctl_bist_loop),
    .ctl_bist_done       (ctl_bist_done),
    .ctl_bist_fail       (ctl_bist_fail),
    .ctl_event_done      (ctl_event_done),
    .ctl_event_overlap   (ctl_event_overlap),
    .ctl_event_duplicate (ctl_event_duplicate),
    .ctl_event_slow      (ctl_event_slow),
    .ctl_event_aged      (ctl_event_aged),
    .ctl_event_invalid   (ctl_event_invalid),
    .scan_en             (scan_en),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );

  real period_ns;
  string test_name;
  int seed;
  int errors;
  int cycle;
  bit clock_running;
  rsu_slice_model model;

  tb_item send_queue[$];
  tb_item current;
  int beat_index;
  int gap_left;
  int stall_left;
  bit stall_done;
  bit beat_held;
  int valid_percent;
  int opening_pending;
  int wr_beats;
  int last_beat_cycle;

  rsu_fragment end_queue[$];
  int end_due[$];

  int ready_mode;
  int ready_percent;
  bit ready_percent_vary;
  rsu_packet capture;
  rsu_packet observed[$];
  int observed_wait[$];
  rsu_packet matched[$];
  bit held_valid;
  logic [255:0] held_data;
  logic [31:0] held_keep;
  logic held_last;
  logic [62:0] held_sideband;

  int unsigned seen_done;
  int unsigned seen_overlap;
  int unsigned seen_duplicate;
  int unsigned seen_slow;
  int unsigned seen_aged;
  int unsigned seen_invalid;

  bit tick_request;
  bit bist_start_request;
  int age_limit;
  bit bist_loop;

  int reset_left;
  int reset_sample;
  int release_sample;
  int release_accept;

  int key_counter;
  int ranges;
  bit verbose;
  int errors_checked;
  bit expect_no_stall;
  string no_stall_reason;
  int write_cycles[$];
  int stall_cycles;
  int stall_run;
  int stall_runs[$];

  // utility tasks
  function automatic void error(string text);
    errors++;
    $display("ERROR %s cycle %0d: %s", test_name, cycle, text);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL test=%s stopped after %0d errors", test_name, errors);
      $finish;
    end
  endfunction

  function automatic void new_key(output bit [15:0] tunnel, output bit [31:0] ident);
    key_counter++;
    tunnel = 16'($urandom);
    ident = {16'($urandom), 16'(key_counter)};
  endfunction

  function automatic tb_datagram make_datagram(int total);
    tb_datagram datagram;
    datagram = new();
    new_key(datagram.tunnel, datagram.ident);
    datagram.bytes = new[total];
    foreach (datagram.bytes[i]) begin
      datagram.bytes[i] = 8'($urandom);
    end
    datagram.started = 1'b0;
    return datagram;
  endfunction

  // the datagram's bytes from first_unit up to end_byte
  function automatic rsu_fragment piece(tb_datagram datagram, int first_unit, int end_byte);
    rsu_fragment fragment;
    fragment = new(datagram.tunnel, datagram.ident, 13'(first_unit), end_byte < datagram.bytes.size());
    fragment.data = new[end_byte - 8 * first_unit];
    foreach (fragment.data[i]) begin
      fragment.data[i] = datagram.bytes[8 * first_unit + i];
    end
    return fragment;
  endfunction

  function automatic rsu_fragment raw_fragment(bit [15:0] tunnel, bit [31:0] ident, int offset,
                                                int bytes, bit more);
    rsu_fragment fragment;
    fragment = new(tunnel, ident, 13'(offset), more);
    fragment.data = new[bytes];
    foreach (fragment.data[i]) begin
      fragment.data[i] = 8'($urandom);
    end
    return fragment;
  endfunction

  function automatic rsu_fragment copy_fragment(rsu_fragment original, bit new_data);
    rsu_fragment fragment;
    fragment = new(original.tunnel, original.ident, original.offset, original.more);
    fragment.data = new[original.data.size()];
    foreach (fragment.data[i]) begin
      fragment.data[i] = new_data ? 8'($urandom) : original.data[i];
    end
    return fragment;
  endfunction

  // boundaries in units, ascending, inside the datagram
  function automatic void split_at(tb_datagram datagram, int boundaries[$]);
    int low;
    low = 0;
    datagram.fragments.delete();
    foreach (boundaries[i]) begin
      datagram.fragments.push_back(piece(datagram, low, 8 * boundaries[i]));
      low = boundaries[i];
    end
    datagram.fragments.push_back(piece(datagram, low, datagram.bytes.size()));
  endfunction

  function automatic void split_random(tb_datagram datagram, int min_units, int max_units);
    int boundaries[$];
    int unit;
    int end_unit;
    end_unit = (datagram.bytes.size() + 7) / 8;
    unit = $urandom_range(max_units, min_units);
    while (unit < end_unit) begin
      boundaries.push_back(unit);
      unit += $urandom_range(max_units, min_units);
    end
    split_at(datagram, boundaries);
  endfunction

  function automatic void shuffle(tb_datagram datagram);
    for (int i = datagram.fragments.size() - 1; i > 0; i--) begin
      int j;
      rsu_fragment swap;
      j = $urandom_range(i, 0);
      swap = datagram.fragments[i];
      datagram.fragments[i] = datagram.fragments[j];
      datagram.fragments[j] = swap;
    end
  endfunction

  // most separate ranges that the order leaves open at once
  function automatic int open_ranges(rsu_fragment list[$]);
    int low[$];
    int high[$];
    int worst;
    worst = 0;
    foreach (list[n]) begin
      int new_low;
      int new_high;
      int i;
      new_low = int'(list[n].offset);
      new_high = list[n].end_unit();
      i = 0;
      while (i < low.size()) begin
        if (high[i] == new_low || low[i] == new_high) begin
          if (low[i] < new_low) new_low = low[i];
          if (high[i] > new_high) new_high = high[i];
          low.delete(i);
          high.delete(i);
          i = 0;
        end else begin
          i++;
        end
      end
      low.push_back(new_low);
      high.push_back(new_high);
      if (low.size() > worst) begin
        worst = low.size();
      end
    end
    return worst;
  endfunction

  // random order that the range table can hold, a window of six when the list is long
  function automatic void mix_order(tb_datagram datagram);
    rsu_fragment ascending[$];
    ascending = datagram.fragments;
    if (datagram.fragments.size() <= 2 * ranges) begin
      shuffle(datagram);
    end else begin
      rsu_fragment rest[$];
      rest = datagram.fragments;
      datagram.fragments.delete();
      while (rest.size() > 0) begin
        int pick;
        pick = $urandom_range(rest.size() < 6 ? rest.size() - 1 : 5, 0);
        datagram.fragments.push_back(rest[pick]);
        rest.delete(pick);
      end
    end
    if (open_ranges(datagram.fragments) > ranges) begin
      datagram.fragments = ascending;
    end
  endfunction

  function automatic int random_total(int low, int high);
    int total;
    total = $urandom_range(high, low);
    if ($urandom_range(3, 0) != 0 && total > 1 && (total % 2) == 0) begin
      total--;
    end
    return total;
  endfunction

  function automatic bit can_open();
    return model.free_contexts() - opening_pending > 0;
  endfunction

  // clock
  initial begin
    core_clk = 1'b0;
    wait (clock_running);
    forever begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  // drive at the falling edge, sample a quarter period before the rising edge
  always @(negedge core_clk) begin
    drive();
    #(period_ns / 4.0);
    sample();
  end

  task automatic idle_input();
    wr_tvalid = 1'b0;
    wr_tdata = {8{$urandom}};
    wr_tkeep = $urandom;
    wr_tlast = 1'($urandom);
    wr_tunnel = 16'($urandom);
    wr_ident = $urandom;
    wr_offset = 13'($urandom);
    wr_more = 1'($urandom);
  endtask

  task automatic present_beat();
    rsu_fragment fragment;
    fragment = current.fragment;
    wr_tvalid = 1'b1;
    wr_tdata = fragment.beat_data(beat_index);
    wr_tkeep = fragment.beat_keep(beat_index);
    wr_tlast = beat_index == fragment.beats() - 1;
    wr_tunnel = fragment.tunnel;
    wr_ident = fragment.ident;
    wr_offset = fragment.offset;
    wr_more = fragment.more;
  endtask

  task automatic drive_input();
    if (beat_held) begin
      return;
    end
    if (current == null && send_queue.size() > 0) begin
      current = send_queue.pop_front();
      beat_index = 0;
      gap_left = current.gap_before;
      stall_left = 0;
      stall_done = 1'b0;
    end
    if (current == null) begin
      idle_input();
      return;
    end
    if (gap_left > 0) begin
      gap_left--;
      idle_input();
      return;
    end
    if (current.stall_cycles > 0 && !stall_done && beat_index == current.stall_beat) begin
      stall_left = current.stall_cycles;
      stall_done = 1'b1;
    end
    if (stall_left > 0) begin
      stall_left--;
      idle_input();
      return;
    end
    if ($urandom_range(99, 0) >= valid_percent) begin
      idle_input();
      return;
    end
    present_beat();
  endtask

  task automatic drive_ready();
    case (ready_mode)
      READY_ALWAYS: dr_tready = 1'b1;
      READY_LOW: dr_tready = 1'b0;
      default: begin
        if (ready_percent_vary && (cycle % 64) == 0) begin
          case ($urandom_range(3, 0))
            0: ready_percent = 5;
            1: ready_percent = 40;
            2: ready_percent = 75;
            default: ready_percent = 100;
          endcase
        end
        dr_tready = $urandom_range(99, 0) < ready_percent;
      end
    endcase
  endtask

  task automatic clear_traffic();
    send_queue.delete();
    current = null;
    beat_held = 1'b0;
    end_queue.delete();
    end_due.delete();
    capture = null;
    observed.delete();
    observed_wait.delete();
    held_valid = 1'b0;
    opening_pending = 0;
  endtask

  task automatic drive();
    ctl_age_tick = 1'b0;
    ctl_bist_start = 1'b0;
    if (reset_left > 0) begin
      if (core_rst_n) begin
        reset_sample = -1;
        clear_traffic();
      end
      core_rst_n = 1'b0;
      reset_left--;
      wr_tvalid = 1'b1;
      wr_tdata = {8{$urandom}};
      wr_tkeep = '1;
      wr_tlast = 1'($urandom);
      dr_tready = 1'($urandom);
      return;
    end
    if (!core_rst_n) begin
      core_rst_n = 1'b1;
      model.reset();
      seen_done = 0;
      seen_overlap = 0;
      seen_duplicate = 0;
      seen_slow = 0;
      seen_aged = 0;
      seen_invalid = 0;
      release_sample = -1;
      release_accept = -1;
      foreach (send_queue[i]) begin
        send_queue[i].gap_before = 0;
        if (send_queue[i].opens_context) begin
          opening_pending++;
        end
      end
    end
    if (ctl_age_limit != 8'(age_limit)) begin
      ctl_age_limit = 8'(age_limit);
      model.set_age_limit(age_limit);
    end
    if (tick_request) begin
      ctl_age_tick = 1'b1;
      tick_request = 1'b0;
      model.age_tick();
    end
    if (bist_start_request) begin
      ctl_bist_start = 1'b1;
      bist_start_request = 1'b0;
    end
    ctl_bist_loop = bist_loop;
    drive_input();
    drive_ready();
  endtask

  task automatic check_reset_outputs();
    if (wr_tready !== 1'b0) begin
      error($sformatf("wr_tready is %b in reset cycle %0d", wr_tready, reset_sample));
    end
    if (dr_tvalid !== 1'b0) begin
      error($sformatf("dr_tvalid is %b in reset cycle %0d", dr_tvalid, reset_sample));
    end
    if ({ctl_event_done, ctl_event_overlap, ctl_event_duplicate, ctl_event_slow, ctl_event_aged,
         ctl_event_invalid} !== '0) begin
      error($sformatf("event pulse in reset cycle %0d", reset_sample));
    end
    if (ctl_bist_done !== 1'b0 || ctl_bist_fail !== 1'b0) begin
      error($sformatf("bist done %b fail %b in reset cycle %0d", ctl_bist_done, ctl_bist_fail,
                      reset_sample));
    end
  endtask

  task automatic count_events();
    if (verbose && {ctl_event_done, ctl_event_overlap, ctl_event_duplicate, ctl_event_slow,
                    ctl_event_aged, ctl_event_invalid} != '0) begin
      $display("EVENT cycle %0d done %b overlap %b duplicate %b slow %b aged %b invalid %b", cycle,
               ctl_event_done, ctl_event_overlap, ctl_event_duplicate, ctl_event_slow, ctl_event_aged,
               ctl_event_invalid);
    end
    if (ctl_event_done === 1'b1) seen_done++;
    if (ctl_event_overlap === 1'b1) seen_overlap++;
    if (ctl_event_duplicate === 1'b1) seen_duplicate++;
    if (ctl_event_slow === 1'b1) seen_slow++;
    if (ctl_event_aged === 1'b1) seen_aged++;
    if (ctl_event_invalid === 1'b1) seen_invalid++;
  endtask

  task automatic sample_input();
    if (wr_tvalid && !wr_tready) begin
      stall_cycles++;
      stall_run++;
      if (expect_no_stall) begin
        error($sformatf("wr_tready low %s", no_stall_reason));
      end
    end else if (stall_run > 0) begin
      stall_runs.push_back(stall_run);
      stall_run = 0;
    end
    if (wr_tvalid && wr_tready) begin
      wr_beats++;
      if (test_name == "drain4k") begin
        write_cycles.push_back(cycle);
      end
      if (release_accept < 0) begin
        release_accept = release_sample;
      end
      if (beat_index == 0) begin
        if (current.opens_context) begin
          opening_pending--;
        end
        current.first_cycle = cycle;
        model.fragment_start(current.fragment);
        if (verbose) begin
          $display("FRAGMENT cycle %0d %s action %s context %0d", cycle, current.fragment.describe(),
                   current.fragment.action.name(), current.fragment.context_index);
        end
      end
      if (beat_index == current.fragment.beats() - 1) begin
        current.last_cycle = cycle;
        last_beat_cycle = cycle;
        end_queue.push_back(current.fragment);
        end_due.push_back(cycle + 3);
        current = null;
      end else begin
        beat_index++;
      end
      beat_held = 1'b0;
    end else begin
      beat_held = wr_tvalid;
    end
    while (end_due.size() > 0 && end_due[0] <= cycle) begin
      model.fragment_end(end_queue.pop_front());
      void'(end_due.pop_front());
    end
  endtask

  task automatic sample_output();
    logic [62:0] sideband;
    sideband = {dr_slow, dr_tunnel, dr_ident, dr_offset, dr_more};
    if (held_valid) begin
      if (dr_tvalid !== 1'b1) begin
        error("dr_tvalid fell before its beat was taken");
      end else if (dr_tdata !== held_data || dr_tkeep !== held_keep || dr_tlast !== held_last
                   || sideband !== held_sideband) begin
        error("dr_ beat changed while dr_tready was low");
      end
    end
    if (dr_tvalid === 1'b1 && dr_tready) begin
      if (capture == null) begin
        capture = new();
        capture.slow = dr_slow;
        capture.tunnel = dr_tunnel;
        capture.ident = dr_ident;
        capture.offset = dr_offset;
        capture.more = dr_more;
        capture.first_cycle = cycle;
      end else if (sideband !== {capture.slow, capture.tunnel, capture.ident, capture.offset,
                                 capture.more}) begin
        error($sformatf("dr_ sideband changed inside a packet at beat %0d: slow %b key %h/%h offset %0d more %b, packet began %s",
                        capture.data.size(), dr_slow, dr_tunnel, dr_ident, dr_offset, dr_more,
                        capture.header()));
      end
      capture.data.push_back(dr_tdata);
      capture.keep.push_back(dr_tkeep);
      if (dr_tlast) begin
        capture.last_cycle = cycle;
        observed.push_back(capture);
        observed_wait.push_back(0);
        capture = null;
      end
    end
    held_valid = dr_tvalid === 1'b1 && !dr_tready;
    held_data = dr_tdata;
    held_keep = dr_tkeep;
    held_last = dr_tlast;
    held_sideband = sideband;
  endtask

  task automatic match_observed();
    int i;
    i = 0;
    while (i < observed.size()) begin
      rsu_packet found;
      string reason;
      found = model.take_match(observed[i], reason);
      if (found != null) begin
        found.first_cycle = observed[i].first_cycle;
        found.last_cycle = observed[i].last_cycle;
        if (verbose) begin
          $display("PACKET cycles %0d to %0d %s", found.first_cycle, found.last_cycle, found.header());
        end
        matched.push_back(found);
        observed.delete(i);
        observed_wait.delete(i);
      end else if (observed_wait[i] >= MATCH_WAIT) begin
        error($sformatf("unexpected packet %s (cycles %0d to %0d): %s", observed[i].header(),
                        observed[i].first_cycle, observed[i].last_cycle, reason));
        observed.delete(i);
        observed_wait.delete(i);
      end else begin
        observed_wait[i]++;
        i++;
      end
    end
  endtask

  task automatic sample();
    cycle++;
    if (!core_rst_n) begin
      reset_sample++;
      if (reset_sample >= 2) begin
        check_reset_outputs();
      end
      return;
    end
    release_sample++;
    if (release_sample == 0 && wr_tready !== 1'b0) begin
      error("wr_tready is high in the cycle that core_rst_n rises");
    end
    if (wr_tready === 1'bx || dr_tvalid === 1'bx) begin
      error("wr_tready or dr_tvalid unknown");
    end
    // scan_out is tied low in the RTL but carries each chain's last flop in
    // the scan netlist, on which the power and gate-level runs play this
    // bench, so it is not checked here.
    count_events();
    sample_input();
    sample_output();
    match_observed();
  endtask

  // sequencing, on the rising edge so as never to race the driver
  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic send_item(tb_item item);
    if (model.key_state(item.fragment.tunnel, item.fragment.ident) == CONTEXT_FREE) begin
      item.opens_context = 1'b1;
      foreach (send_queue[i]) begin
        if (send_queue[i].fragment.tunnel == item.fragment.tunnel
            && send_queue[i].fragment.ident == item.fragment.ident) begin
          item.opens_context = 1'b0;
        end
      end
      if (current != null && current.fragment.tunnel == item.fragment.tunnel
          && current.fragment.ident == item.fragment.ident) begin
        item.opens_context = 1'b0;
      end
    end
    if (item.opens_context) begin
      opening_pending++;
    end
    send_queue.push_back(item);
  endtask

  task automatic send(rsu_fragment fragment, int gap = 0);
    tb_item item;
    item = new(fragment, gap);
    send_item(item);
  endtask

  task automatic send_all(rsu_fragment list[$], int gap = 0);
    foreach (list[i]) begin
      send(list[i], gap);
    end
  endtask

  task automatic wait_sent(int limit = 50000);
    int waited;
    waited = 0;
    while (send_queue.size() > 0 || current != null || end_queue.size() > 0) begin
      if (waited >= limit) begin
        error($sformatf("input not taken after %0d cycles, %0d fragments waiting, wr_tready %b",
                        limit, send_queue.size() + (current != null), wr_tready));
        clear_traffic();
        return;
      end
      wait_cycles(1);
      waited++;
    end
  endtask

  task automatic check_counts(string label);
    if (seen_done != model.count_done) begin
      error($sformatf("%s: ctl_event_done pulses %0d, expected %0d", label, seen_done, model.count_done));
    end
    if (seen_overlap != model.count_overlap) begin
      error($sformatf("%s: ctl_event_overlap pulses %0d, expected %0d", label, seen_overlap,
                      model.count_overlap));
    end
    if (seen_duplicate != model.count_duplicate) begin
      error($sformatf("%s: ctl_event_duplicate pulses %0d, expected %0d", label, seen_duplicate,
                      model.count_duplicate));
    end
    if (seen_slow != model.count_slow) begin
      error($sformatf("%s: ctl_event_slow pulses %0d, expected %0d", label, seen_slow, model.count_slow));
    end
    if (seen_aged != model.count_aged) begin
      error($sformatf("%s: ctl_event_aged pulses %0d, expected %0d", label, seen_aged, model.count_aged));
    end
    if (seen_invalid != model.count_invalid) begin
      error($sformatf("%s: ctl_event_invalid pulses %0d, expected %0d", label, seen_invalid,
                      model.count_invalid));
    end
  endtask

  // everything sent, every expected packet seen, then the event counts
  task automatic wait_drained(string label, int limit = 60000);
    int waited;
    wait_sent(limit);
    waited = 0;
    while (model.expected.size() > 0 || observed.size() > 0 || capture != null) begin
      if (waited >= limit) begin
        error($sformatf("%s: %0d expected packets not seen after %0d cycles", label,
                        model.expected.size(), limit));
        foreach (model.expected[i]) begin
          if (i < 8) begin
            $display("  missing %s", model.expected[i].header());
          end
        end
        model.expected.delete();
        observed.delete();
        observed_wait.delete();
        capture = null;
        break;
      end
      wait_cycles(1);
      waited++;
    end
    wait_cycles(24);
    if (observed.size() > 0 || capture != null) begin
      wait_cycles(MATCH_WAIT + 2);
    end
    check_counts(label);

    // a failed step leaves the model out of step with the slice, so both start again
    if (errors > errors_checked && core_rst_n && reset_left == 0) begin
      $display("INFO %s failed, reset before the next step", label);
      apply_reset(RESET_CYCLES);
      wait_cycles(4);
    end
    errors_checked = errors;
  endtask

  task automatic apply_reset(int length);
    reset_left = length;
    wait_cycles(1);
    while (reset_left > 0) begin
      wait_cycles(1);
    end
    wait_cycles(1);
  endtask

  task automatic age_tick(int spacing = 32);
    tick_request = 1'b1;
    wait_cycles(spacing);
  endtask

  task automatic set_limit(int limit, int settle = 24);
    age_limit = limit;
    wait_cycles(settle);
  endtask

  // ages every open or slow context out through the slow path
  task automatic age_out_all(string label);
    wait_sent();
    set_limit(1);
    repeat (3) begin
      age_tick(40);
    end
    wait_drained(label);
    set_limit(0);
  endtask

  // interleaved datagrams in random order, never more than the free contexts
  task automatic random_traffic(int count, int max_open, int min_total, int max_total, int min_units,
                                int max_units, int gap_max, bit ascending = 1'b0);
    tb_datagram active[$];
    int made;
    int waited;
    made = 0;
    waited = 0;
    while (made < count || active.size() > 0) begin
      int pick;
      tb_item item;
      rsu_fragment fragment;
      if (made < count && active.size() < max_open) begin
        tb_datagram datagram;
        int total;
        case ($urandom_range(3, 0))
          0: total = random_total(min_total, min_total + (max_total - min_total) / 16);
          1, 2: total = random_total(min_total, min_total + (max_total - min_total) / 2);
          default: total = random_total(min_total, max_total);
        endcase
        datagram = make_datagram(total);
        split_random(datagram, min_units, max_units);
        if (!ascending) begin
          mix_order(datagram);
        end
        active.push_back(datagram);
        made++;
      end
      pick = -1;
      if (can_open()) begin
        pick = $urandom_range(active.size() - 1, 0);
      end else begin
        int start;
        start = $urandom_range(active.size() - 1, 0);
        for (int k = 0; k < active.size(); k++) begin
          if (pick < 0 && active[(start + k) % active.size()].started) begin
            pick = (start + k) % active.size();
          end
        end
      end
      if (pick < 0 || send_queue.size() >= 2) begin
        wait_cycles(1);
        waited++;
        if (waited > 200000) begin
          error("random traffic made no progress");
          return;
        end
        continue;
      end
      fragment = active[pick].fragments.pop_front();
      item = new(fragment, $urandom_range(gap_max, 0));
      active[pick].started = 1'b1;
      send_item(item);
      if (active[pick].fragments.size() == 0) begin
        active.delete(pick);
      end
    end
  endtask

  // every permutation of list, each as a new datagram of the same shape
  task automatic all_orders(int total, int boundaries[$], int gap);
    int count;
    int order[$];
    count = boundaries.size() + 1;
    for (int i = 0; i < count; i++) begin
      order.push_back(i);
    end
    forever begin
      tb_datagram datagram;
      int i;
      int j;
      datagram = make_datagram(total);
      split_at(datagram, boundaries);
      while (!can_open()) begin
        wait_cycles(1);
      end
      foreach (order[k]) begin
        send(datagram.fragments[order[k]], gap);
      end
      while (send_queue.size() > 4) begin
        wait_cycles(1);
      end

      // next permutation in lexical order
      i = count - 2;
      while (i >= 0 && order[i] >= order[i + 1]) begin
        i--;
      end
      if (i < 0) begin
        break;
      end
      j = count - 1;
      while (order[j] <= order[i]) begin
        j--;
      end
      begin
        int swap;
        swap = order[i];
        order[i] = order[j];
        order[j] = swap;
      end
      for (int low = i + 1, high = count - 1; low < high; low++, high--) begin
        int swap;
        swap = order[low];
        order[low] = order[high];
        order[high] = swap;
      end
    end
  endtask

  // opens count datagrams with one fragment each and returns them
  task automatic open_partial(int count, ref tb_datagram list[$], input int gap = 4);
    for (int n = 0; n < count; n++) begin
      tb_datagram datagram;
      datagram = make_datagram(random_total(200, 900));
      split_random(datagram, 6, 30);
      send(datagram.fragments.pop_front(), gap);
      list.push_back(datagram);
    end
    wait_sent();
  endtask

  task automatic test_random();
    valid_percent = 90;
    random_traffic(300, 6, 1, 4096, 1, 200, 2);
    wait_drained("random interleaved");
    valid_percent = 100;
    random_traffic(200, 8, 1, 600, 1, 8, 0);
    wait_drained("random short fragments");
    valid_percent = 80;
    random_traffic(100, 8, 1, 4096, 16, 300, 4);
    wait_drained("random long fragments");
  endtask

  task automatic test_orders();
    int shape[$];
    valid_percent = 100;
    shape = '{37, 83};
    all_orders(709, shape, 0);
    all_orders(709, shape, 12);
    shape = '{185, 370};
    all_orders(3061, shape, 0);
    shape = '{23, 28, 72};
    all_orders(653, shape, 0);
    all_orders(653, shape, 12);
    shape = '{1, 2, 3};
    all_orders(29, shape, 0);
    wait_drained("arrival orders");
  endtask

  task automatic inflight_drop();
    tb_datagram others[$];
    tb_datagram keyed;
    tb_datagram fresh;
    tb_item items[$];
    tb_item item;
    rsu_fragment list[$];
    bit [15:0] tunnel;
    bit [31:0] ident;

    // contexts 0 to 6 open, context 3 for the key under test
    open_partial(3, others);
    keyed = make_datagram(512);
    split_at(keyed, '{4, 24});
    send(keyed.fragments[0], 4);
    open_partial(3, others);
    wait_cycles(20);

    // A overlaps, X and Y elsewhere, B on the same key, C on a new key
    new_key(tunnel, ident);
    list.push_back(raw_fragment(keyed.tunnel, keyed.ident, 2, 32, 1'b1));
    list.push_back(raw_fragment(others[0].tunnel, others[0].ident, 200, 32, 1'b1));
    list.push_back(raw_fragment(others[1].tunnel, others[1].ident, 200, 32, 1'b1));
    list.push_back(raw_fragment(keyed.tunnel, keyed.ident, 40, 32, 1'b1));
    list.push_back(raw_fragment(tunnel, ident, 0, 29, 1'b0));
    foreach (list[i]) begin
      item = new(list[i], 0);
      items.push_back(item);
    end
    foreach (items[i]) begin
      send_item(items[i]);
    end
    wait_drained("fragments in flight across an overlap drop");
    $display("INFO in-flight drop, first beats at cycles %0d %0d %0d %0d %0d", items[0].first_cycle,
             items[1].first_cycle, items[2].first_cycle, items[3].first_cycle, items[4].first_cycle);

    // the key starts again in a clean context
    fresh = new();
    fresh.tunnel = keyed.tunnel;
    fresh.ident = keyed.ident;
    fresh.bytes = new[61];
    foreach (fresh.bytes[i]) begin
      fresh.bytes[i] = 8'($urandom);
    end
    split_at(fresh, '{4});
    send_all(fresh.fragments, 0);
    wait_drained("key reused after the in-flight drop");
    age_out_all("in-flight drop cleanup");
  endtask

  task automatic test_backtoback();
    tb_datagram datagram;
    tb_datagram opened[$];
    int shape[$];
    valid_percent = 100;

    // long fragment followed at once by a short last one, both orders
    datagram = make_datagram(1540);
    split_at(datagram, '{185});
    send_all(datagram.fragments, 0);
    datagram = make_datagram(1540);
    split_at(datagram, '{185});
    send(datagram.fragments[1], 0);
    send(datagram.fragments[0], 0);
    wait_drained("long then short");

    // two back-to-back first fragments take one context, so seven more datagrams still fit
    datagram = make_datagram(77);
    split_at(datagram, '{4, 8});
    send(datagram.fragments[0], 0);
    send(datagram.fragments[1], 0);
    wait_sent();
    open_partial(7, opened, 0);
    send(datagram.fragments[2], 0);
    foreach (opened[i]) begin
      send_all(opened[i].fragments, 0);
    end
    wait_drained("back-to-back first fragments");

    // one- and two-beat fragments in every order, back to back
    shape = '{4, 7, 11};
    all_orders(108, shape, 0);
    shape = '{8, 15, 23};
    all_orders(234, shape, 0);
    wait_drained("short fragments in every order");

    // overlap between two fragments in a row
    datagram = make_datagram(200);
    send(piece(datagram, 0, 32), 0);
    send(piece(datagram, 2, 48), 0);
    datagram = make_datagram(200);
    send(piece(datagram, 0, 64), 0);
    send(piece(datagram, 6, 112), 0);
    datagram = make_datagram(200);
    send(piece(datagram, 4, 40), 0);
    send(piece(datagram, 0, 40), 0);
    wait_drained("overlap in a row");

    // a fragment behind the overlap matched the dropped context
    datagram = make_datagram(200);
    send(piece(datagram, 0, 32), 0);
    send(piece(datagram, 2, 48), 0);
    send(piece(datagram, 6, 64), 0);
    wait_drained("fragment behind an overlap");
    send(piece(datagram, 0, 96), 20);
    send(piece(datagram, 13, 200), 0);
    send(piece(datagram, 12, 104), 0);
    wait_drained("key reused after overlap");

    // a copy of the first fragment right behind the completing one
    datagram = make_datagram(45);
    split_at(datagram, '{4});
    send(datagram.fragments[0], 0);
    send(datagram.fragments[1], 0);
    send(copy_fragment(datagram.fragments[0], 1'b0), 0);
    wait_drained("copy behind the completing fragment");

    // a fragment of the key at each distance behind an overlap and behind a completion
    for (int gap = 0; gap < 6; gap++) begin
      datagram = make_datagram(400);
      send(piece(datagram, 0, 64), 16);
      send(piece(datagram, 4, 96), 0);
      send(piece(datagram, 20, 192), gap);
      wait_drained($sformatf("fragment %0d idle cycles behind an overlap", gap));
      datagram = make_datagram(1000);
      split_at(datagram, '{4});
      send(datagram.fragments[0], 16);
      send(datagram.fragments[1], 0);
      send(copy_fragment(datagram.fragments[0], 1'b0), gap);
      wait_drained($sformatf("copy %0d idle cycles behind the completing fragment", gap));
    end
    age_out_all("gap sweep cleanup");

    // a fragment right behind the one that turns its context slow
    datagram = make_datagram(320);
    shape.delete();
    for (int k = 1; k < 40; k++) begin
      shape.push_back(k);
    end
    split_at(datagram, shape);
    for (int k = 1; k < 17; k += 2) begin
      send(datagram.fragments[k], 16);
    end
    wait_sent();
    wait_cycles(16);
    send(datagram.fragments[17], 0);
    send(datagram.fragments[19], 0);
    wait_drained("fragment behind a range overflow");
    datagram = make_datagram(4600);
    split_at(datagram, '{400, 540});
    send(datagram.fragments[0], 16);
    wait_sent();
    wait_cycles(16);
    send(datagram.fragments[1], 0);
    send(datagram.fragments[2], 0);
    wait_drained("fragment behind a 4 KB crossing");
    age_out_all("slow contexts after back-to-back");

    inflight_drop();

    // short unaligned fragments of several datagrams at full rate
    random_traffic(24, 7, 16, 300, 1, 8, 0);
    wait_drained("short fragments interleaved");
  endtask

  task automatic test_overlap_dup();
    tb_datagram datagram;
    rsu_fragment duplicate;
    bit [15:0] tunnel;
    bit [31:0] ident;
    valid_percent = 100;

    // overlaps of every shape against one or merged ranges
    datagram = make_datagram(800);
    split_at(datagram, '{40, 60});
    send(datagram.fragments[0], 16);
    send(piece(datagram, 30, 480), 16);
    send(datagram.fragments[1], 16);
    send(datagram.fragments[2], 16);
    datagram = make_datagram(800);
    split_at(datagram, '{40, 60});
    send(datagram.fragments[1], 16);
    send(datagram.fragments[2], 16);
    send(piece(datagram, 50, 800), 16);
    datagram = make_datagram(800);
    split_at(datagram, '{40, 60});
    send(datagram.fragments[0], 16);
    send(datagram.fragments[1], 16);
    send(piece(datagram, 10, 320), 16);
    datagram = make_datagram(800);
    split_at(datagram, '{40, 60});
    send(datagram.fragments[1], 16);
    send(piece(datagram, 35, 520), 16);
    datagram = make_datagram(800);
    split_at(datagram, '{40, 60});
    send(datagram.fragments[2], 16);
    send(copy_fragment(datagram.fragments[2], 1'b1), 16);
    wait_drained("overlaps");
    age_out_all("overlap cleanup");

    // duplicates while the datagram waits to drain behind dr_tready low
    datagram = make_datagram(1100);
    split_at(datagram, '{30, 70, 110});
    ready_mode = READY_LOW;
    send_all(datagram.fragments, 16);
    wait_sent();
    wait_cycles(30);
    send(copy_fragment(datagram.fragments[1], 1'b1), 16);
    send(copy_fragment(datagram.fragments[3], 1'b1), 16);
    send(copy_fragment(datagram.fragments[0], 1'b0), 16);
    wait_sent();
    wait_cycles(60);
    if (model.count_duplicate != 3 || seen_duplicate != 3) begin
      error($sformatf("duplicates under dr_tready low: %0d pulses, %0d expected", seen_duplicate,
                      model.count_duplicate));
    end
    ready_mode = READY_ALWAYS;
    wait_drained("duplicates while draining");

    // the same key after the drain is a new datagram
    send(copy_fragment(datagram.fragments[1], 1'b1), 30);
    wait_drained("key after its drain");
    age_out_all("duplicate cleanup");

    // inconsistent lengths
    new_key(tunnel, ident);
    send(raw_fragment(tunnel, ident, 0, 12, 1'b1), 16);
    send(raw_fragment(tunnel, ident, 2, 8, 1'b0), 16);
    new_key(tunnel, ident);
    send(raw_fragment(tunnel, ident, 4, 32, 1'b0), 16);
    send(raw_fragment(tunnel, ident, 8, 32, 1'b0), 16);
    send(raw_fragment(tunnel, ident, 0, 32, 1'b1), 16);
    new_key(tunnel, ident);
    send(raw_fragment(tunnel, ident, 8, 32, 1'b1), 16);
    send(raw_fragment(tunnel, ident, 0, 32, 1'b0), 16);
    new_key(tunnel, ident);
    send(raw_fragment(tunnel, ident, 1, 20, 1'b0), 16);
    send(raw_fragment(tunnel, ident, 4, 32, 1'b1), 16);
    new_key(tunnel, ident);
    send(raw_fragment(tunnel, ident, 4, 20, 1'b0), 16);
    send(raw_fragment(tunnel, ident, 0, 32, 1'b0), 16);
    wait_drained("inconsistent lengths");
    age_out_all("length cleanup");
  endtask

  task automatic test_slowpath();
    tb_datagram datagram;
    int boundaries[$];
    valid_percent = 100;

    // 6,000 bytes in 1,480-byte fragments, in order and out of order
    datagram = make_datagram(6000);
    split_at(datagram, '{185, 370, 555, 740});
    send_all(datagram.fragments, 16);
    wait_drained("over 4 KB in order");
    datagram = make_datagram(6000);
    split_at(datagram, '{185, 370, 555, 740});
    send(datagram.fragments[2], 16);
    send(datagram.fragments[4], 16);
    send(datagram.fragments[0], 16);
    send(datagram.fragments[3], 16);
    send(datagram.fragments[1], 16);
    wait_drained("over 4 KB out of order");

    // first fragment wholly past 4 KB, then one byte past it
    datagram = make_datagram(4500);
    split_at(datagram, '{260, 530});
    send(datagram.fragments[2], 16);
    send(datagram.fragments[0], 16);
    send(datagram.fragments[1], 16);
    datagram = make_datagram(4097);
    split_at(datagram, '{256});
    send_all(datagram.fragments, 16);
    datagram = make_datagram(4096);
    split_at(datagram, '{253});
    send_all(datagram.fragments, 16);
    wait_drained("4 KB edge");

    // range table overflow with the total known, then later fragments forwarded
    datagram = make_datagram(8 * 52 + 5);
    boundaries.delete();
    for (int k = 1; k <= 52; k++) begin
      boundaries.push_back(k * 1);
    end
    split_at(datagram, boundaries);
    send(datagram.fragments[52], 16);
    for (int k = 1; k <= 13; k++) begin
      send(datagram.fragments[4 * k - 3], 16);
    end
    send(datagram.fragments[0], 16);
    send(datagram.fragments[2], 16);
    wait_drained("range overflow");

    // holes filled before the table is full, then overflow without a total
    datagram = make_datagram(1200);
    boundaries.delete();
    for (int k = 1; k < 30; k++) begin
      boundaries.push_back(3 * k + 1);
    end
    split_at(datagram, boundaries);
    for (int k = 0; k < 8; k++) begin
      send(datagram.fragments[2 * k + 1], 16);
    end
    send(datagram.fragments[2], 16);
    send(datagram.fragments[4], 16);
    send(datagram.fragments[21], 16);
    send(datagram.fragments[23], 16);
    send(datagram.fragments[25], 16);
    send(datagram.fragments[27], 16);
    send(datagram.fragments[0], 16);
    wait_drained("range merge then overflow");
    age_out_all("slow contexts aged");

    // fragments of the aged key start a new datagram
    send(datagram.fragments[6], 30);
    send(datagram.fragments[7], 16);
    wait_drained("key after aging");

    // slow path with gaps on the input and back-pressure on the drain
    valid_percent = 60;
    ready_mode = READY_RANDOM;
    ready_percent = 40;
    datagram = make_datagram(6000);
    split_at(datagram, '{185, 370, 555, 740});
    send(datagram.fragments[1], 16);
    send(datagram.fragments[2], 16);
    send(datagram.fragments[4], 16);
    send(datagram.fragments[0], 16);
    send(datagram.fragments[3], 16);
    datagram = make_datagram(8 * 60);
    boundaries.delete();
    for (int k = 1; k < 30; k++) begin
      boundaries.push_back(2 * k);
    end
    split_at(datagram, boundaries);
    for (int k = 1; k < 30; k += 3) begin
      send(datagram.fragments[k], 16);
    end
    wait_drained("slow path under back-pressure");
    ready_mode = READY_ALWAYS;
    valid_percent = 100;
    age_out_all("slow path cleanup");
  endtask

  task automatic test_nocontext();
    tb_datagram opened[$];
    tb_datagram split_datagram;
    tb_datagram extra;
    tb_datagram last_open;
    valid_percent = 100;

    // all eight contexts open, a ninth key goes to the slow path fragment by fragment
    open_partial(8, opened);
    extra = make_datagram(777);
    split_at(extra, '{21, 50});
    send(extra.fragments[1], 16);
    send(extra.fragments[2], 16);
    send(extra.fragments[0], 16);
    wait_drained("no free context");
    valid_percent = 60;
    ready_mode = READY_RANDOM;
    ready_percent = 40;
    for (int n = 0; n < 6; n++) begin
      extra = make_datagram(random_total(300, 1500));
      split_random(extra, 5, 90);
      mix_order(extra);
      send_all(extra.fragments, $urandom_range(3, 0));
    end
    wait_drained("no free context under back-pressure");
    ready_mode = READY_ALWAYS;
    valid_percent = 100;

    // a datagram split between the slow path and a new context
    split_datagram = make_datagram(1024);
    split_at(split_datagram, '{64});
    send(split_datagram.fragments[0], 16);
    wait_drained("split datagram, first half forwarded");
    last_open = opened.pop_back();
    send_all(last_open.fragments, 8);
    wait_drained("split datagram, context freed");
    wait_cycles(30);
    send(split_datagram.fragments[1], 16);
    wait_drained("split datagram, second half stored");
    age_out_all("split datagram aged through the slow path");

    // normal service afterwards
    random_traffic(10, 8, 1, 2000, 4, 60, 1);
    wait_drained("after no free context");
    age_out_all("no context cleanup");
  endtask

  // An open context ages at the third tick while a BIST start waits for the slice to go idle. It
  // either ages, with one aged pulse and both flush packets out before BIST runs, or BIST frees it
  // with neither. The model ages it at the tick in any case, so it is brought to the slice's
  // outcome afterwards. A slow context ages at the same tick or goes with BIST, and its own aged
  // pulse cannot be told apart from the open context's.
  task automatic bist_against_aging(int offset, bit with_slow, ref int aged_offsets[$],
                                    ref int dropped_offsets[$]);
    tb_datagram datagram;
    bit [15:0] tunnel;
    bit [31:0] ident;
    string label;
    int flushes_seen;
    int flushes_left;
    int late_flushes;
    int open_aged;
    int waited;
    int done_cycle;
    int index;
    label = $sformatf("BIST start at tick offset %0d", offset);
    if (with_slow) begin
      label = {label, " beside a slow context"};
    end
    valid_percent = 100;
    ready_mode = READY_ALWAYS;
    apply_reset(RESET_CYCLES);
    wait_cycles(4);
    set_limit(2, 4);

    // units [0,20) and [40,52) in one context, then the slow context
    datagram = make_datagram(1000);
    split_at(datagram, '{20, 40, 52});
    send(datagram.fragments[0], 0);
    send(datagram.fragments[2], 0);
    if (with_slow) begin
      new_key(tunnel, ident);
      send(raw_fragment(tunnel, ident, 600, 64, 1'b1), 0);
    end
    wait_sent();
    wait_cycles(60);

    // ticks at 0, 10 and 20, the third one ages the context
    for (int t = 0; t <= 44; t++) begin
      if (t == 0 || t == 10 || t == 20) begin
        tick_request = 1'b1;
      end
      if (t == 20 + offset) begin
        bist_start_request = 1'b1;
      end
      wait_cycles(1);
    end

    waited = 0;
    while (ctl_bist_done !== 1'b1 && waited < MARCH_CYCLES + BIST_OVERHEAD + 200) begin
      wait_cycles(1);
      waited++;
    end
    done_cycle = cycle;
    if (ctl_bist_done !== 1'b1) begin
      error($sformatf("%s: ctl_bist_done not seen within %0d cycles", label, waited));
    end else if (ctl_bist_fail !== 1'b0) begin
      error($sformatf("%s: ctl_bist_fail set", label));
    end
    wait_cycles(MATCH_WAIT + 2);

    // outcome, from the aged pulses and the open datagram's flush packets
    flushes_seen = 0;
    late_flushes = 0;
    foreach (matched[i]) begin
      if (matched[i].kind == PACKET_FLUSH && matched[i].tunnel == datagram.tunnel
          && matched[i].ident == datagram.ident) begin
        flushes_seen++;
        if (matched[i].last_cycle >= done_cycle - MARCH_CYCLES) begin
          late_flushes++;
        end
      end
    end
    flushes_left = 0;
    foreach (model.expected[i]) begin
      if (model.expected[i].kind == PACKET_FLUSH && model.expected[i].tunnel == datagram.tunnel
          && model.expected[i].ident == datagram.ident) begin
        flushes_left++;
      end
    end
    open_aged = flushes_seen > 0;
    if (flushes_seen + flushes_left != 2) begin
      error($sformatf("%s: the model expected %0d flush packets, not 2", label,
                      flushes_seen + flushes_left));
    end else if (flushes_seen == 0 && seen_aged > (with_slow ? 1 : 0)) begin
      error($sformatf("%s: aged flush lost, %0d ctl_event_aged pulses but neither flush packet of the open datagram (units [0,20) and [40,52)) left",
                      label, seen_aged));
    end else if (flushes_seen == 1) begin
      error($sformatf("%s: aged flush cut, 1 of the 2 flush packets of the open datagram left with %0d ctl_event_aged pulses",
                      label, seen_aged));
    end else if (seen_aged < open_aged || seen_aged > open_aged + with_slow) begin
      error($sformatf("%s: %0d ctl_event_aged pulses with %0d flush packets of the open datagram",
                      label, seen_aged, flushes_seen));
    end else if (late_flushes > 0) begin
      error($sformatf("%s: %0d flush packets left less than a BIST pass before ctl_bist_done", label,
                      late_flushes));
    end else if (open_aged) begin
      aged_offsets.push_back(offset);
    end else begin
      dropped_offsets.push_back(offset);
    end

    // the model follows the slice: BIST took whatever the sweep left
    for (int i = model.expected.size() - 1; i >= 0; i--) begin
      if (model.expected[i].kind == PACKET_FLUSH && model.expected[i].tunnel == datagram.tunnel
          && model.expected[i].ident == datagram.ident) begin
        model.expected.delete(i);
      end
    end
    index = model.find_key(datagram.tunnel, datagram.ident, CONTEXT_AGING);
    if (index >= 0) begin
      model.contexts[index].clear();
    end
    model.bist_drop();
    model.count_aged = seen_aged;

    // the key starts anew and completes
    send_all(datagram.fragments, 0);
    wait_drained(label);
  endtask

  task automatic aged_flush_against_bist(bit with_slow);
    int aged_offsets[$];
    int dropped_offsets[$];
    string text;
    for (int offset = -8; offset <= 24; offset++) begin
      bist_against_aging(offset, with_slow, aged_offsets, dropped_offsets);
    end
    set_limit(0);
    text = ": aged at";
    if (with_slow) begin
      text = {" beside a slow context", text};
    end
    foreach (aged_offsets[i]) begin
      text = {text, $sformatf(" %0d", aged_offsets[i])};
    end
    text = {text, ", dropped at"};
    foreach (dropped_offsets[i]) begin
      text = {text, $sformatf(" %0d", dropped_offsets[i])};
    end
    $display("INFO BIST against aging%s", text);
  endtask

  // Seven three-beat ranges turn a context slow while dr_tready is low, and once it has aged the
  // drain takes one beat every nine cycles. A flush job then ends every 27 cycles, so the gaps
  // between jobs move by three cycles against the sweep's eight-cycle round and the sweep meets
  // the context in at least one of them. The context must stay slow until its last job is read.
  task automatic slow_flush_between_jobs();
    tb_datagram slow_datagram;
    int flushes_seen;
    int pulses;
    set_limit(1);
    ready_mode = READY_LOW;
    slow_datagram = make_datagram(1000);
    for (int k = 0; k < 7; k++) begin
      send(piece(slow_datagram, 16 * k, 128 * k + 96), 2);
    end
    wait_sent();
    repeat (3) begin
      age_tick(40);
    end

    // single beats until four of the seven flush packets have left
    flushes_seen = 0;
    pulses = 0;
    while (flushes_seen < 4 && pulses < 40) begin
      ready_mode = READY_ALWAYS;
      wait_cycles(1);
      ready_mode = READY_LOW;
      wait_cycles(8);
      pulses++;
      flushes_seen = 0;
      foreach (matched[i]) begin
        if (matched[i].kind == PACKET_FLUSH && matched[i].tunnel == slow_datagram.tunnel
            && matched[i].ident == slow_datagram.ident) begin
          flushes_seen++;
        end
      end
    end
    if (flushes_seen < 4) begin
      error($sformatf("%0d of 7 flush packets left after %0d single beats", flushes_seen, pulses));
    end

    // a whole datagram of the key is forwarded, not stored and completed
    send(raw_fragment(slow_datagram.tunnel, slow_datagram.ident, 0, 40, 1'b0), 0);
    wait_sent();
    wait_cycles(16);
    ready_mode = READY_ALWAYS;
    wait_drained("fragment between the flush jobs of an aged slow context");
    repeat (2) begin
      age_tick(40);
    end
    wait_drained("slow context aged after its flush jobs");
    set_limit(0);
  endtask

  task automatic test_aging();
    tb_datagram first;
    tb_datagram second;
    tb_datagram third;
    tb_datagram slow_datagram;
    tb_datagram opened[$];
    tb_item item;
    bit [15:0] tunnel;
    bit [31:0] ident;
    int flush_units[$];
    valid_percent = 100;
    flush_units = '{2, 5, 9, 13, 17, 21, 25};

    // threshold: aged only once the age passes the limit, and a key match clears the age
    open_partial(3, opened);
    set_limit(3);
    age_tick();
    age_tick();
    send(opened[1].fragments.pop_front(), 0);
    wait_sent();
    wait_cycles(16);
    for (int n = 0; n < 6; n++) begin
      age_tick();
      wait_drained($sformatf("threshold tick %0d", n + 3));
    end
    set_limit(0);

    // saturation, the limit change alone ages a context
    opened.delete();
    open_partial(1, opened);
    for (int n = 0; n < 120; n++) begin
      age_tick(3);
    end
    open_partial(1, opened);
    for (int n = 0; n < 180; n++) begin
      age_tick(3);
    end
    wait_cycles(30);
    set_limit(254, 40);
    wait_drained("saturated age against 254");
    set_limit(179, 40);
    wait_drained("age 180 against 179");
    set_limit(0);

    // a fragment stalled across the sweep completes its datagram
    first = make_datagram(700);
    split_at(first, '{8});
    send(first.fragments[0], 0);
    third = make_datagram(300);
    split_at(third, '{10});
    send(third.fragments[0], 0);
    wait_sent();
    set_limit(2);
    item = new(first.fragments[1], 0);
    item.stall_beat = 3;
    item.stall_cycles = 260;
    send_item(item);
    wait_cycles(30);
    repeat (5) begin
      age_tick(40);
    end
    wait_drained("stalled fragment completes");

    // a stalled fragment that leaves the datagram open is aged after its update
    second = make_datagram(900);
    split_at(second, '{8, 48});
    send(second.fragments[0], 0);
    wait_sent();
    item = new(second.fragments[1], 0);
    item.stall_beat = 2;
    item.stall_cycles = 260;
    send_item(item);
    wait_cycles(30);
    repeat (5) begin
      age_tick(40);
    end
    wait_drained("stalled fragment then aged");
    set_limit(0);

    // a fragment of the key while the aged context's flush is held at the drain
    first = make_datagram(3000);
    split_at(first, '{250});
    send(first.fragments[0], 0);
    wait_sent();
    set_limit(1);
    ready_mode = READY_LOW;
    age_tick(40);
    age_tick(40);
    send(first.fragments[1], 0);
    wait_cycles(60);
    ready_mode = READY_ALWAYS;
    wait_drained("fragment during an aged flush");
    set_limit(0);
    send(first.fragments[1], 30);
    wait_drained("key after the aged flush");
    age_out_all("aged flush cleanup");

    // a slow context held at the drain is not aged or reused before its flush ends
    slow_datagram = make_datagram(3000);
    split_at(slow_datagram, '{12, 16, 28, 32, 44, 48, 60, 64, 76, 80, 92, 96, 108, 112, 124, 128,
                              140});
    for (int k = 0; k < 16; k += 2) begin
      send(slow_datagram.fragments[k], 16);
    end
    wait_drained("ranges stored");
    set_limit(2);
    ready_mode = READY_LOW;
    send(slow_datagram.fragments[16], 16);
    wait_sent();
    wait_cycles(20);
    repeat (4) begin
      age_tick(40);
    end
    new_key(tunnel, ident);
    send(raw_fragment(tunnel, ident, 0, 96, 1'b0), 0);
    wait_sent();
    wait_cycles(60);
    repeat (2) begin
      age_tick(40);
    end
    ready_mode = READY_ALWAYS;
    wait_drained("slow flush held past the limit");
    set_limit(0);

    // three slow contexts with seven flushes each, held past a limit of 1 and then read slowly
    set_limit(1);
    ready_mode = READY_LOW;
    for (int n = 0; n < 3; n++) begin
      slow_datagram = make_datagram(320);
      foreach (flush_units[i]) begin
        send(piece(slow_datagram, flush_units[i], 8 * flush_units[i] + 8), 2);
      end
    end
    wait_sent();
    repeat (6) begin
      age_tick(40);
    end
    check_counts("slow flushes held past a limit of 1");
    ready_mode = READY_RANDOM;
    ready_percent = 10;
    repeat (40) begin
      age_tick(20);
    end
    ready_mode = READY_ALWAYS;
    wait_drained("slow flushes read under back-pressure");
    repeat (2) begin
      age_tick(40);
    end
    wait_drained("slow contexts aged after their flushes");
    set_limit(0);
    slow_flush_between_jobs();

    // aged flushes under random back-pressure
    opened.delete();
    open_partial(6, opened);
    foreach (opened[i]) begin
      if (opened[i].fragments.size() > 1) begin
        send(opened[i].fragments.pop_back(), 2);
      end
    end
    wait_sent();
    ready_mode = READY_RANDOM;
    ready_percent = 30;
    age_out_all("aged under back-pressure");
    ready_mode = READY_ALWAYS;

    // an aged flush against BIST, one start offset after each reset
    aged_flush_against_bist(1'b0);
    aged_flush_against_bist(1'b1);
  endtask

  // Seven one-beat flushes of a slow context fill the completion queue while dr_tready is low,
  // so the last completions behind them find the job register busy and wait in the drain queue.
  task automatic completion_backlog();
    tb_datagram slow_datagram;
    tb_datagram waiting[$];
    int units[$];
    int done_before;
    int position;
    ready_mode = READY_LOW;
    valid_percent = 100;
    done_before = seen_done;
    slow_datagram = make_datagram(320);
    units = '{2, 5, 9, 13, 17, 21, 25};
    foreach (units[i]) begin
      send(piece(slow_datagram, units[i], 8 * units[i] + 8), 2);
    end
    for (int n = 0; n < 7; n++) begin
      tb_datagram datagram;
      datagram = make_datagram(random_total(9, 200));
      split_at(datagram, '{1});
      send(datagram.fragments[0], 2);
      waiting.push_back(datagram);
    end
    wait_sent();
    wait_cycles(60);

    // completions in an order unlike the context order
    waiting.shuffle();
    foreach (waiting[i]) begin
      send(waiting[i].fragments[1], $urandom_range(2, 0));
    end
    wait_sent();
    wait_cycles(60);
    check_counts("completions held behind dr_tready low");
    if (seen_done - done_before != 7 || observed.size() != 0 || capture != null) begin
      error($sformatf("%0d completions and %0d packets seen while dr_tready was low",
                      seen_done - done_before, observed.size()));
    end

    // released, the seven datagrams leave in completion order
    matched.delete();
    ready_mode = READY_RANDOM;
    wait_drained("completions behind a full completion queue");
    position = 0;
    foreach (matched[i]) begin
      if (matched[i].kind == PACKET_COMPLETE) begin
        if (position >= waiting.size() || matched[i].ident != waiting[position].ident) begin
          error($sformatf("complete datagram %0d left as %h/%h, out of completion order", position,
                          matched[i].tunnel, matched[i].ident));
        end
        position++;
      end
    end
    if (position != 7) begin
      error($sformatf("%0d of 7 held completions left the slice", position));
    end
    age_out_all("completion backlog cleanup");
  endtask

  task automatic test_backpressure();
    tb_datagram datagram;
    valid_percent = 60;
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    ready_percent_vary = 1'b1;
    random_traffic(150, 7, 1, 4096, 1, 120, 3);
    wait_drained("random back-pressure");
    valid_percent = 100;
    random_traffic(100, 8, 1, 400, 1, 8, 0);
    wait_drained("short fragments under back-pressure");
    // eight completions and a slow flush waiting behind dr_tready low
    ready_mode = READY_LOW;
    for (int n = 0; n < 8; n++) begin
      datagram = make_datagram(random_total(33, 700));
      split_random(datagram, 2, 20);
      mix_order(datagram);
      send_all(datagram.fragments, 0);
    end
    wait_sent();
    wait_cycles(50);
    ready_mode = READY_RANDOM;
    wait_drained("full completion queue");
    completion_backlog();

    valid_percent = 70;
    datagram = make_datagram(5200);
    split_at(datagram, '{100, 300, 500, 600});
    send(datagram.fragments[1], 16);
    send(datagram.fragments[2], 16);
    send(datagram.fragments[0], 16);
    send(datagram.fragments[4], 16);
    send(datagram.fragments[3], 16);
    wait_drained("slow path under back-pressure");
    age_out_all("back-pressure cleanup");
    ready_mode = READY_ALWAYS;
    ready_percent_vary = 1'b0;
  endtask

  // Two datagrams written in turn in 64-byte pieces give every lane two words of one row in
  // consecutive cycles and then move to the next row. A row then holds at most one stored word,
  // so the input must not stall while the drain reads.
  task automatic paired_rows();
    tb_datagram big;
    tb_datagram first;
    tb_datagram second;
    int stalls_before;
    valid_percent = 100;
    big = make_datagram(4096);
    split_at(big, '{508});
    send(big.fragments[0], 0);
    first = make_datagram(4096);
    second = make_datagram(4096);
    wait_sent();
    wait_cycles(30);
    stalls_before = stall_cycles;
    expect_no_stall = 1'b1;
    no_stall_reason = "while no row of a write store can hold two words";
    send(big.fragments[1], 0);
    for (int k = 0; k < 63; k++) begin
      send(piece(first, 8 * k, 64 * k + 64), 0);
      send(piece(second, 8 * k + 4, 64 * k + 96), 0);
    end
    send(piece(first, 504, 4096), 0);
    wait_sent();
    expect_no_stall = 1'b0;
    send(piece(second, 508, 4096), 0);
    send(piece(second, 0, 32), 0);
    wait_drained("paired rows against a 4 KB drain");
    $display("INFO paired rows: %0d input stall cycles", stall_cycles - stalls_before);
  endtask

  // A 1 KB drain ends on row 3, so the next complete datagram can start on row 0 at once. Row 0
  // writes of six other contexts keep that row's stores full, and the fragment [0, 3) that
  // completes the datagram of the context under test lands among them, so its words can still
  // be queued when its job comes up.
  task automatic queued_word_trial(int target, int position);
    tb_datagram big;
    tb_datagram late;
    tb_datagram fillers[$];
    rsu_fragment stream[$];
    int drain_context;
    valid_percent = 100;
    drain_context = target == 0 ? 1 : 0;

    // contexts 0 to 7 taken in order
    for (int c = 0; c < 8; c++) begin
      if (c == target) begin
        late = make_datagram(random_total(40, 160));
        split_at(late, '{3});
        send(late.fragments[1], 0);
      end else if (c == drain_context) begin
        big = make_datagram(1024);
        split_at(big, '{124});
        send(big.fragments[0], 0);
      end else begin
        tb_datagram filler;
        filler = make_datagram(4096);
        fillers.push_back(filler);
        send(piece(filler, 0, 32), 0);
      end
    end
    wait_sent();
    wait_cycles(20);

    for (int k = 1; k < 6; k++) begin
      foreach (fillers[j]) begin
        stream.push_back(piece(fillers[j], 16 * k, 128 * k + 32));
      end
    end
    stream.insert(position, late.fragments[0]);
    send(big.fragments[1], 0);
    send_all(stream, 0);
    wait_drained($sformatf("context %0d completed among row 0 writes at position %0d", target,
                           position));
    age_out_all("row 0 writers aged");
  endtask

  task automatic test_drain4k();
    int worst;
    int store_rows[$];
    worst = 0;
    store_rows = '{0, 3};
    for (int round = 0; round < 2; round++) begin
      tb_datagram big;
      rsu_packet packet;
      int writes_during;
      int drain_cycles;
      bit found;
      valid_percent = 100;
      big = make_datagram(4096);
      split_at(big, '{round == 0 ? 510 : 507});
      send(big.fragments[0], 0);
      wait_sent();
      wait_cycles(40);
      matched.delete();
      write_cycles.delete();
      send(big.fragments[1], 0);
      random_traffic(7, 7, 1200, 1800, 1, 8, 0, 1'b1);
      wait_drained($sformatf("4 KB drain round %0d", round));
      found = 1'b0;
      foreach (matched[i]) begin
        if (!found && matched[i].kind == PACKET_COMPLETE && matched[i].tunnel == big.tunnel
            && matched[i].ident == big.ident) begin
          packet = matched[i];
          found = 1'b1;
        end
      end
      if (!found) begin
        error("4 KB datagram not seen");
        continue;
      end
      drain_cycles = packet.last_cycle - packet.first_cycle;
      writes_during = 0;
      foreach (write_cycles[i]) begin
        if (write_cycles[i] >= packet.first_cycle && write_cycles[i] <= packet.last_cycle) begin
          writes_during++;
        end
      end
      $display("INFO 4 KB drain round %0d: %0d cycles, %0d write beats taken during the drain",
               round, drain_cycles, writes_during);
      if (writes_during < drain_cycles / 2) begin
        error($sformatf("only %0d write beats taken in the %0d cycles of the 4 KB drain",
                        writes_during, drain_cycles));
      end
      if (drain_cycles > worst) begin
        worst = drain_cycles;
      end
    end
    // every write word on one row, so the stores fill behind the drain and the input stalls
    foreach (store_rows[n]) begin
      tb_datagram big;
      tb_datagram targets[$];
      rsu_packet packet;
      int stalls_before;
      big = make_datagram(4096);
      split_at(big, '{509});
      send(big.fragments[0], 0);
      for (int j = 0; j < 7; j++) begin
        targets.push_back(make_datagram(2048));
      end
      wait_sent();
      wait_cycles(40);
      matched.delete();
      stalls_before = stall_cycles;
      stall_runs.delete();
      send(big.fragments[1], 0);
      for (int k = 0; k < 7; k++) begin
        foreach (targets[j]) begin
          send(piece(targets[j], 16 * k + 4 * store_rows[n], 128 * k + 32 * store_rows[n] + 32), 0);
        end
      end
      wait_drained($sformatf("4 KB drain against row %0d writes", store_rows[n]));

      // A beat offered in every cycle keeps five words in flight behind each stall, so every
      // stall lasts exactly the seven cycles that the row needs to get back to one stored word.
      // Only the last one can be shorter, since the input may run out during it.
      if (stall_runs.size() == 0) begin
        error($sformatf("no input stall with every write on row %0d", store_rows[n]));
      end
      foreach (stall_runs[i]) begin
        if (stall_runs[i] > ROW_STALL_CYCLES
            || (stall_runs[i] < ROW_STALL_CYCLES && i < stall_runs.size() - 1)) begin
          error($sformatf("input stall %0d of %0d lasted %0d cycles with every write on row %0d, expected %0d",
                          i + 1, stall_runs.size(), stall_runs[i], store_rows[n], ROW_STALL_CYCLES));
        end
      end
      foreach (matched[i]) begin
        if (matched[i].kind == PACKET_COMPLETE && matched[i].ident == big.ident) begin
          packet = matched[i];
        end
      end
      if (packet == null) begin
        error($sformatf("4 KB datagram not seen in the row %0d round", store_rows[n]));
      end else begin
        $display("INFO 4 KB drain against row %0d writes: %0d cycles, %0d input stall cycles in %0d stalls",
                 store_rows[n], packet.last_cycle - packet.first_cycle, stall_cycles - stalls_before,
                 stall_runs.size());
        if (packet.last_cycle - packet.first_cycle > worst) begin
          worst = packet.last_cycle - packet.first_cycle;
        end
      end
      age_out_all($sformatf("row %0d writes aged", store_rows[n]));
    end
    paired_rows();
    for (int target = 0; target < 8; target++) begin
      for (int position = 14; position <= 28; position++) begin
        queued_word_trial(target, position);
      end
    end
    $display("FIGURE drain_cycles_4k %0d", worst);
    if (worst > 170) begin
      error($sformatf("4 KB drain took %0d cycles, limit 170", worst));
    end
  endtask

  task automatic measure_latency(tb_datagram datagram, int last, ref int worst);
    rsu_packet packet;
    int latency;
    valid_percent = 100;
    expect_no_stall = 1'b1;
    no_stall_reason = "with no drain running";
    foreach (datagram.fragments[i]) begin
      if (i != last) begin
        send(datagram.fragments[i], 0);
      end
    end
    wait_sent();
    wait_cycles(30);
    matched.delete();
    send(datagram.fragments[last], 0);
    wait_sent();
    expect_no_stall = 1'b0;
    wait_drained("latency");
    if (matched.size() != 1) begin
      error($sformatf("latency datagram gave %0d packets", matched.size()));
      return;
    end
    packet = matched[0];
    latency = packet.first_cycle - last_beat_cycle;
    $display("INFO first beat %0d cycles after the last fragment beat (%s)", latency, packet.header());
    if (latency > worst) begin
      worst = latency;
    end
  endtask

  task automatic test_latency();
    tb_datagram datagram;
    int whole[$];
    int worst;
    worst = 0;
    datagram = make_datagram(32);
    split_at(datagram, whole);
    measure_latency(datagram, 0, worst);
    datagram = make_datagram(1);
    split_at(datagram, whole);
    measure_latency(datagram, 0, worst);
    datagram = make_datagram(300);
    split_at(datagram, '{13, 14});
    measure_latency(datagram, 1, worst);
    datagram = make_datagram(1027);
    split_at(datagram, '{5});
    measure_latency(datagram, 1, worst);
    datagram = make_datagram(4096);
    split_at(datagram, '{500});
    measure_latency(datagram, 0, worst);
    $display("FIGURE first_beat_cycles %0d", worst);
    if (worst > 12) begin
      error($sformatf("first drain beat %0d cycles after the last fragment beat, limit 12", worst));
    end
  endtask

  // waits for ctl_bist_done and checks the bus stays quiet meanwhile
  task automatic bist_wait_done(int limit, output int cycles);
    cycles = 0;
    while (ctl_bist_done !== 1'b1) begin
      if (cycles > 4 && wr_tready !== 1'b0) begin
        error($sformatf("wr_tready high %0d cycles into BIST", cycles));
      end
      if (cycles > 4 && dr_tvalid !== 1'b0) begin
        error($sformatf("dr_tvalid high %0d cycles into BIST", cycles));
      end
      if (cycles >= limit) begin
        error($sformatf("ctl_bist_done not seen within %0d cycles", limit));
        return;
      end
      wait_cycles(1);
      cycles++;
    end
  endtask

  task automatic bist_start();
    bist_start_request = 1'b1;
    wait_cycles(1);
    wait_cycles(3);
    if (ctl_bist_done !== 1'b0) begin
      error("ctl_bist_done still high after a start");
    end
  endtask

  task automatic test_virus();
    tb_datagram opened[$];
    tb_datagram held;
    tb_datagram after;
    tb_item item;
    tb_item follower;
    int whole[$];
    int done_cycle;
    int cycles;
    int single_pass;
    int second_pass;
    valid_percent = 100;

    if (ctl_bist_done !== 1'b0 || ctl_bist_fail !== 1'b0) begin
      error("BIST status not clear after reset");
    end

    // open contexts that BIST drops without events
    open_partial(3, opened);
    random_traffic(4, 4, 100, 1500, 4, 40, 0);
    wait_drained("before BIST");

    // power workload: looping BIST on all sixteen macros
    bist_loop = 1'b1;
    bist_start();
    model.bist_drop();
    $display("FIGURE virus_start_ns %0d", int'($realtime));
    for (int n = 0; n < 4000; n++) begin
      if (ctl_bist_done !== 1'b0) begin
        error($sformatf("ctl_bist_done rose %0d cycles into a looping BIST", n));
        break;
      end
      if (ctl_bist_fail !== 1'b0) begin
        error($sformatf("ctl_bist_fail rose %0d cycles into BIST", n));
        break;
      end
      if (n > 4 && (wr_tready !== 1'b0 || dr_tvalid !== 1'b0)) begin
        error($sformatf("stream port active %0d cycles into BIST", n));
        break;
      end
      wait_cycles(1);
    end
    $display("FIGURE virus_end_ns %0d", int'($realtime));
    bist_loop = 1'b0;
    bist_wait_done(MARCH_CYCLES + BIST_OVERHEAD, cycles);
    $display("INFO looping BIST ended %0d cycles after the loop was cleared", cycles);
    if (ctl_bist_fail !== 1'b0) begin
      error("ctl_bist_fail set after the looping BIST");
    end

    // traffic after BIST: the dropped datagrams start anew
    foreach (opened[i]) begin
      send_all(opened[i].fragments, 1);
    end
    random_traffic(6, 5, 1, 3000, 2, 80, 0);
    wait_drained("after BIST");
    age_out_all("after BIST cleanup");
    if (ctl_bist_done !== 1'b1) begin
      error("ctl_bist_done fell without a start");
    end

    // one pass, then a pass with an ignored second start
    bist_start();
    bist_wait_done(4 * MARCH_CYCLES, single_pass);
    single_pass += 4;
    $display("INFO single BIST pass %0d cycles", single_pass);
    if (single_pass < MARCH_CYCLES || single_pass > MARCH_CYCLES + BIST_OVERHEAD) begin
      error($sformatf("BIST pass from start to done took %0d cycles, expected %0d to %0d", single_pass,
                      MARCH_CYCLES, MARCH_CYCLES + BIST_OVERHEAD));
    end
    bist_start();
    wait_cycles(single_pass / 2);
    bist_start_request = 1'b1;
    wait_cycles(1);
    bist_wait_done(4 * MARCH_CYCLES, second_pass);
    second_pass += 5 + single_pass / 2;
    if (second_pass != single_pass) begin
      error($sformatf("BIST pass with a start while running took %0d cycles, alone %0d", second_pass,
                      single_pass));
    end

    // BIST waits for a datagram held at the drain
    held = make_datagram(2000);
    split_random(held, 20, 60);
    ready_mode = READY_LOW;
    send_all(held.fragments, 0);
    wait_sent();
    wait_cycles(20);
    bist_start();
    wait_cycles(200);
    if (ctl_bist_done !== 1'b0) begin
      error("BIST finished while a datagram was held at the drain");
    end
    ready_mode = READY_ALWAYS;
    wait_drained("datagram ahead of BIST");
    model.bist_drop();
    bist_wait_done(4 * MARCH_CYCLES, cycles);
    if (ctl_bist_fail !== 1'b0) begin
      error("ctl_bist_fail set after BIST");
    end
    // a start in the middle of a fragment takes effect at its end
    held = make_datagram(1500);
    split_at(held, '{100});
    send(held.fragments[0], 0);
    wait_sent();
    valid_percent = 50;
    item = new(held.fragments[1], 0);
    send_item(item);
    after = make_datagram(200);
    split_at(after, whole);
    follower = new(after.fragments[0], 0);
    send_item(follower);
    while (!(current == item && beat_index >= 3)) begin
      wait_cycles(1);
    end
    bist_start();
    while (item.last_cycle < 0 || end_queue.size() > 0 || model.expected.size() > 0
           || observed.size() > 0 || capture != null) begin
      wait_cycles(1);
    end
    model.bist_drop();
    bist_wait_done(4 * MARCH_CYCLES, cycles);
    done_cycle = cycle;
    valid_percent = 100;
    wait_drained("start in the middle of a fragment");
    if (follower.first_cycle < done_cycle - 2) begin
      error($sformatf("a fragment was taken at cycle %0d, before BIST ended at cycle %0d",
                      follower.first_cycle, done_cycle));
    end

    after = make_datagram(1234);
    split_random(after, 3, 50);
    mix_order(after);
    send_all(after.fragments, 0);
    wait_drained("traffic after the last BIST");
  endtask

  task automatic queue_burst(int count);
    for (int n = 0; n < count; n++) begin
      tb_datagram datagram;
      datagram = make_datagram(random_total(1, 1000));
      split_random(datagram, 2, 40);
      mix_order(datagram);
      send_all(datagram.fragments, $urandom_range(1, 0));
    end
  endtask

  // reset at the minimum length, a datagram offered from the first cycle after release
  task automatic reset_now(string label);
    tb_datagram datagram;
    int whole[$];
    valid_percent = 100;
    reset_left = RESET_CYCLES;
    wait_cycles(3);
    ready_mode = READY_ALWAYS;
    datagram = make_datagram(random_total(40, 300));
    split_at(datagram, whole);
    send_all(datagram.fragments, 0);
    while (reset_left > 0 || !core_rst_n) begin
      wait_cycles(1);
    end
    wait_drained(label);
    if (release_accept < 1 || release_accept > 3) begin
      error($sformatf("%s: first beat after reset taken %0d cycles after release", label,
                      release_accept));
    end else begin
      $display("INFO %s: first beat taken %0d cycles after release", label, release_accept);
    end
  endtask

  task automatic test_resets();
    tb_datagram datagram;

    // mid-fragment and mid-drain
    valid_percent = 90;
    queue_burst(6);
    wait_cycles($urandom_range(400, 150));
    reset_now("reset in traffic");

    // with a packet held at the drain
    ready_mode = READY_LOW;
    queue_burst(3);
    wait_cycles(300);
    reset_now("reset with the drain held");

    // in a looping BIST
    bist_loop = 1'b1;
    bist_start();
    wait_cycles(500);
    bist_loop = 1'b0;
    reset_now("reset in BIST");
    if (ctl_bist_done !== 1'b0 || ctl_bist_fail !== 1'b0) begin
      error("BIST status not clear after reset");
    end

    // random points with short fragments and slow-path traffic in flight
    for (int n = 0; n < 3; n++) begin
      ready_mode = READY_RANDOM;
      ready_percent = 50;
      queue_burst(4);
      datagram = make_datagram(5000);
      split_at(datagram, '{300});
      send_all(datagram.fragments, 0);
      wait_cycles($urandom_range(300, 20));
      reset_now($sformatf("reset at random point %0d", n));
    end

    // service after the last reset
    valid_percent = 90;
    random_traffic(12, 6, 1, 3000, 1, 100, 1);
    wait_drained("after resets");
  endtask

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.943;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "random";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    verbose = $test$plusargs("verbose");
    // the slice's RANGES, 6 unless a run says otherwise
    if (!$value$plusargs("ranges=%d", ranges)) begin
      ranges = 6;
    end
    model = new(ranges);
    errors = 0;
    errors_checked = 0;
    expect_no_stall = 1'b0;
    stall_cycles = 0;
    stall_run = 0;
    cycle = 0;
    key_counter = 0;
    valid_percent = 100;
    ready_mode = READY_ALWAYS;
    ready_percent = 100;
    ready_percent_vary = 1'b0;
    tick_request = 1'b0;
    bist_start_request = 1'b0;
    age_limit = 0;
    bist_loop = 1'b0;
    beat_held = 1'b0;
    held_valid = 1'b0;
    opening_pending = 0;
    wr_beats = 0;
    reset_left = RESET_CYCLES;
    reset_sample = -1;
    release_sample = 0;
    release_accept = 0;

    core_rst_n = 1'b0;
    wr_tvalid = 1'b0;
    wr_tdata = '0;
    wr_tkeep = '0;
    wr_tlast = 1'b0;
    wr_tunnel = '0;
    wr_ident = '0;
    wr_offset = '0;
    wr_more = 1'b0;
    dr_tready = 1'b0;
    ctl_age_tick = 1'b0;
    ctl_age_limit = '0;
    ctl_bist_start = 1'b0;
    ctl_bist_loop = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    clock_running = 1'b1;

    while (reset_left > 0 || !core_rst_n) begin
      wait_cycles(1);
    end
    wait_cycles(4);

    if (test_name inside {"random", "orders", "backtoback", "overlap_dup", "slowpath", "nocontext",
                          "aging", "backpressure", "drain4k", "latency", "virus", "resets"}) begin
      run_start = 1'b1;
      wait (run_done);
    end else begin
      error($sformatf("unknown test %s", test_name));
    end

    wait_drained("end of run");
    $display("INFO %s: %0d cycles, %0d write beats, events done %0d overlap %0d duplicate %0d slow %0d aged %0d invalid %0d",
             test_name, cycle, wr_beats, seen_done, seen_overlap, seen_duplicate, seen_slow, seen_aged,
             seen_invalid);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL test=%s errors=%0d", test_name, errors);
    end
    $finish;
  end

  // Each run is a process of its own. Verilator inlines every task into the process that calls
  // it, and a single process holding all twelve runs became one C++ function that the compiler
  // took about ten minutes over.
  bit run_start = 1'b0;
  bit run_done = 1'b0;

  initial begin
    wait (run_start);
    if (test_name == "random") begin
      test_random();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_start);
    if (test_name == "orders") begin
      test_orders();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_start);
    if (test_name == "backtoback") begin
      test_backtoback();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_start);
    if (test_name == "overlap_dup") begin
      test_overlap_dup();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_start);
    if (test_name == "slowpath") begin
      test_slowpath();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_start);
    if (test_name == "nocontext") begin
      test_nocontext();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_start);
    if (test_name == "aging") begin
      test_aging();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_start);
    if (test_name == "backpressure") begin
      test_backpressure();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_start);
    if (test_name == "drain4k") begin
      test_drain4k();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_start);
    if (test_name == "latency") begin
      test_latency();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_start);
    if (test_name == "virus") begin
      test_virus();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_start);
    if (test_name == "resets") begin
      test_resets();
      run_done = 1'b1;
    end
  end

  // watchdog
  initial begin
    wait (clock_running);
    #(400000.0 * period_ns);
    $display("BENCH FAIL test=%s watchdog at cycle %0d", test_name, cycle);
    $finish;
  end

endmodule
