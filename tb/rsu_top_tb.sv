`timescale 1ns/1ps

module rsu_top_tb;

  import rsu_model_pkg::*;

  localparam int SLICES = 8;
  localparam int EVENTS = 6;

  localparam logic [7:0] ADDR_CONTROL = 8'h00;
  localparam logic [7:0] ADDR_BIST_STATUS = 8'h04;
  localparam logic [7:0] ADDR_AGE_LIMIT = 8'h08;
  localparam logic [7:0] ADDR_AGE_PRESCALE = 8'h0C;
  localparam logic [7:0] ADDR_COUNT_DONE = 8'h10;

  localparam int EVENT_DONE = 0;

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         reg_clk = 1'b0;
  logic         reg_rst_n = 1'b1;
  logic [255:0] in_tdata = '0;
  logic [31:0]  in_tkeep = '0;
  logic         in_tlast = 1'b0;
  logic         in_tvalid = 1'b0;
  logic         in_tready;
  logic [15:0]  in_tunnel = '0;
  logic [31:0]  in_ident = '0;
  logic [12:0]  in_offset = '0;
  logic         in_more = 1'b0;
  logic [255:0] out_tdata;
  logic [31:0]  out_tkeep;
  logic         out_tlast;
  logic         out_tvalid;
  logic         out_tready = 1'b0;
  logic         out_slow;
  logic [15:0]  out_tunnel;
  logic [31:0]  out_ident;
  logic [12:0]  out_offset;
  logic         out_more;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en = 1'b0;
  logic [8:0]   scan_in = '0;
  logic [8:0]   scan_out;

  rsu_top dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .in_tdata   (in_tdata),
    .in_tkeep   (in_tkeep),
    .in_tlast   (in_tlast),
    .in_tvalid  (in_tvalid),
    .in_tready  (in_tready),
    .in_tunnel  (in_tunnel),
    .in_ident   (in_ident),
    .in_offset  (in_offset),
    .in_more    (in_more),
    .out_tdata  (out_tdata),
    .out_tkeep  (out_tkeep),
    .out_tlast  (out_tlast),
    .out_tvalid (out_tvalid),
    .out_tready (out_tready),
    .out_slow   (out_slow),
    .out_tunnel (out_tunnel),
    .out_ident  (out_ident),
    .out_offset (out_offset),
    .out_more   (out_more),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // run settings
  string   test_name = "random";
  real     core_period_ns = 0.943;
  real     reg_period_ns = 10.0;
  real     reg_phase_ns = 3.271;
  real     watchdog_ns = 150000.0;
  int      error_count = 0;
  int      error_limit = 8;
  longint  core_cycle = 0;
  longint  reg_edge = 0;
  realtime last_core_edge = 0.0;
  realtime last_reg_edge = 0.0;

  // random numbers
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[31:0] ^ random_state[63:32];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function automatic bit random_chance(int percent);
    return (random_word() % 100) < percent;
  endfunction

  function automatic logic [255:0] random_beat();
    logic [255:0] value;
    for (int i = 0; i < 8; i++) begin
      value[32*i +: 32] = random_word();
    end
    return value;
  endfunction

  // failures
  function automatic void fail(string message);
    error_count++;
    $display("ERROR %0t cycle %0d %s: %s", $realtime, core_cycle, test_name, message);
    if (error_count >= error_limit) begin
      $display("BENCH FAIL %s: stopped after %0d errors", test_name, error_count);
      $finish;
    end
  endfunction

  // clocks
  initial begin
    real high_ns;
    real low_ns;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    high_ns = $floor(core_period_ns * 500.0) / 1000.0;
    low_ns = core_period_ns - high_ns;
    forever begin
      #(low_ns);
      core_clk = 1'b1;
      #(high_ns);
      core_clk = 1'b0;
    end
  end

  initial begin
    #(0.001);
    #(reg_phase_ns);
    forever begin
      reg_clk = 1'b1;
      #(reg_period_ns / 2.0);
      reg_clk = 1'b0;
      #(reg_period_ns / 2.0);
    end
  end

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    last_core_edge = $realtime;
  end

  always @(posedge reg_clk) begin
    reg_edge <= reg_edge + 1;
    last_reg_edge = $realtime;
  end

  // drive points, a quarter period after each rising edge
  task automatic core_step();
    @(posedge core_clk);
    #(core_period_ns / 4.0);
  endtask

  task automatic core_steps(int count);
    repeat (count) core_step();
  endtask

  task automatic reg_step();
    @(posedge reg_clk);
    #(reg_period_ns / 4.0);
  endtask

  // keep an asynchronous reset edge at least 60 ps from every edge of both clocks
  task automatic clear_of_edges();
    realtime now;
    for (int attempt = 0; attempt < 40; attempt++) begin
      now = $realtime;
      if (now - last_core_edge > 0.06 && last_core_edge + core_period_ns - now > 0.06
          && now - last_reg_edge > 0.06 && last_reg_edge + reg_period_ns - now > 0.06) begin
        return;
      end
      #(0.05);
    end
  endtask

  // minimum reset, 64 core_clk cycles and 6 reg_clk cycles
  function automatic real reset_min_ns();
    real length;
    length = 64.0 * core_period_ns;
    if (6.0 * reg_period_ns > length) begin
      length = 6.0 * reg_period_ns;
    end
    return length + 0.13;
  endfunction

  // reference model, one slice model behind the dispatch hash
  rsu_slice_model slice_models[SLICES];
  int             model_age_limit = 200;

  function automatic void model_reset();
    for (int s = 0; s < SLICES; s++) begin
      slice_models[s].reset();
      slice_models[s].set_age_limit(model_age_limit);
    end
  endfunction

  function automatic longint model_count(int kind);
    longint total;
    total = 0;
    for (int s = 0; s < SLICES; s++) begin
      case (kind)
        0: total += slice_models[s].count_done;
        1: total += slice_models[s].count_overlap;
        2: total += slice_models[s].count_duplicate;
        3: total += slice_models[s].count_slow;
        4: total += slice_models[s].count_aged;
        default: total += slice_models[s].count_invalid;
      endcase
    end
    return total;
  endfunction

  function automatic int expected_total();
    int total;
    total = 0;
    for (int s = 0; s < SLICES; s++) begin
      total += slice_models[s].expected.size();
    end
    return total;
  endfunction

  // counter values that a register write has cleared, kept apart from the model's own counts
  longint count_base[EVENTS];

  // scoreboard state
  rsu_fragment ingress_queue[$];
  int          queued_fragments[logic [47:0]];
  rsu_fragment ending_fragments[$];
  longint      ending_cycles[$];
  int          packets_checked = 0;
  int          beats_checked = 0;
  longint      beats_sent = 0;
  longint      complete_packets_out = 0;
  logic [47:0] used_keys[$];
  logic [47:0] watched_key = '1;
  longint      watched_first_cycle = -1;
  longint      watched_last_cycle = -1;
  longint      first_beat_cycle[logic [47:0]];
  longint      flush_first_cycle[logic [47:0]];
  bit          traffic_stop = 1'b0;
  logic [47:0] loose_key = '1;
  rsu_packet   loose_packets[$];

  // traffic shaping
  int  ingress_gap_percent = 20;
  int  ingress_gap_max = 4;
  int  ready_mode = 1;
  int  ready_percent = 70;
  bit  ingress_busy = 1'b0;

  // keys, unique within a run
  function automatic logic [47:0] new_key(int slice);
    logic [47:0] key;
    logic [2:0]  hash;
    bit          unique_key;
    do begin
      key = {random_word(), random_word()};
      hash = '0;
      for (int i = 1; i < 16; i++) begin
        hash = hash ^ key[3*i +: 3];
      end
      key[2:0] = hash ^ 3'(slice);
      unique_key = 1'b1;
      foreach (used_keys[i]) begin
        if (used_keys[i] == key) begin
          unique_key = 1'b0;
        end
      end
    end while (!unique_key);
    used_keys.push_back(key);
    return key;
  endfunction

  class datagram_item;
    logic [15:0]  tunnel;
    logic [31:0]  ident;
    int           slice;
    int           total;
    byte unsigned bytes[];
    rsu_fragment  fragments[$];
    int           next_fragment;
    int           next_unit;
    bit           started;
  endclass

  function automatic rsu_fragment piece(datagram_item datagram, int first_unit, int end_unit, bit more);
    rsu_fragment fragment;
    int          first;
    int          stop;
    fragment = new(datagram.tunnel, datagram.ident, 13'(first_unit), more);
    first = 8 * first_unit;
    stop = (end_unit * 8 > datagram.total) ? datagram.total : 8 * end_unit;
    fragment.data = new[stop - first];
    for (int b = first; b < stop; b++) begin
      fragment.data[b - first] = datagram.bytes[b];
    end
    return fragment;
  endfunction

  // a datagram cut at random unit boundaries, the last piece of any length
  function automatic datagram_item new_datagram(int slice, int total, int fragment_count, bit shuffle);
    datagram_item datagram;
    logic [47:0]  key;
    int           units;
    int           cuts[$];
    int           cut;
    bit           repeated;
    datagram = new();
    key = new_key(slice);
    datagram.tunnel = key[47:32];
    datagram.ident = key[31:0];
    datagram.slice = slice;
    datagram.total = total;
    datagram.bytes = new[total];
    foreach (datagram.bytes[i]) begin
      datagram.bytes[i] = byte'(random_word());
    end
    units = (total + 7) / 8;
    if (fragment_count > units) begin
      fragment_count = units;
    end
    while (cuts.size() < fragment_count - 1) begin
      cut = random_range(1, units - 1);
      repeated = 1'b0;
      foreach (cuts[i]) begin
        if (cuts[i] == cut) begin
          repeated = 1'b1;
        end
      end
      if (!repeated) begin
        cuts.push_back(cut);
      end
    end
    cuts.sort();
    cuts.push_front(0);
    cuts.push_back(units);
    for (int i = 0; i < fragment_count; i++) begin
      datagram.fragments.push_back(piece(datagram, cuts[i], cuts[i + 1], i != fragment_count - 1));
    end
    if (shuffle) begin
      datagram.fragments.shuffle();
    end
    datagram.next_fragment = 0;
    datagram.next_unit = 0;
    return datagram;
  endfunction

  function automatic rsu_fragment copy_fragment(rsu_fragment original);
    rsu_fragment fragment;
    fragment = new(original.tunnel, original.ident, original.offset, original.more);
    fragment.data = original.data;
    return fragment;
  endfunction

  // queue a fragment for the ingress driver, which hands it to its slice model
  function automatic void send_fragment(rsu_fragment fragment);
    logic [47:0] key;
    if (fragment.data.size() == 0 || fragment.data.size() > 8192) begin
      fail($sformatf("bench made a fragment of %0d bytes", fragment.data.size()));
      return;
    end
    key = {fragment.tunnel, fragment.ident};
    if (queued_fragments.exists(key)) begin
      queued_fragments[key]++;
    end else begin
      queued_fragments[key] = 1;
    end
    ingress_queue.push_back(fragment);
  endfunction

  // the model takes a fragment at its first beat's ingress transfer and updates its context three
  // cycles after the last beat's transfer, as the slice does after its own input register
  function automatic void model_fragment_start(rsu_fragment fragment);
    logic [47:0] key;
    key = {fragment.tunnel, fragment.ident};
    queued_fragments[key]--;
    if (queued_fragments[key] == 0) begin
      queued_fragments.delete(key);
    end
    slice_models[rsu_slice_of_key(fragment.tunnel, fragment.ident)].fragment_start(fragment);
  endfunction

  function automatic void model_fragment_ends();
    while (ending_fragments.size() > 0 && ending_cycles[0] <= core_cycle) begin
      rsu_fragment fragment;
      fragment = ending_fragments[0];
      slice_models[rsu_slice_of_key(fragment.tunnel, fragment.ident)].fragment_end(fragment);
      void'(ending_fragments.pop_front());
      void'(ending_cycles.pop_front());
    end
  endfunction

  function automatic void model_fragments_clear();
    queued_fragments.delete();
    ending_fragments.delete();
    ending_cycles.delete();
  endfunction

  function automatic bit ingress_idle();
    return ingress_queue.size() == 0 && !ingress_busy && ending_fragments.size() == 0;
  endfunction

  task automatic wait_ingress_idle();
    while (!ingress_idle()) begin
      core_step();
    end
  endtask

  // ingress driver
  task automatic ingress_process();
    rsu_fragment fragment_now;
    int          beat_index;
    int          beats;
    int          gap;
    bit          fired;
    bit          idle;
    fragment_now = null;
    beat_index = 0;
    beats = 0;
    gap = 0;
    fired = 1'b0;
    forever begin
      core_step();
      if (!core_rst_n) begin
        fragment_now = null;
        fired = 1'b0;
        gap = 0;
        ending_fragments.delete();
        ending_cycles.delete();
      end else if (fired) begin
        fired = 1'b0;
        beats_sent++;
        if (beat_index == 0) begin
          first_beat_cycle[{fragment_now.tunnel, fragment_now.ident}] = core_cycle;
          model_fragment_start(fragment_now);
        end
        beat_index++;
        if (beat_index >= beats) begin
          ending_fragments.push_back(fragment_now);
          ending_cycles.push_back(core_cycle + 3);
          fragment_now = null;
        end
        if (random_chance(ingress_gap_percent)) begin
          gap = random_range(1, ingress_gap_max);
        end
      end
      model_fragment_ends();

      // a compound condition on a class handle misbehaved in Verilator 5.046, so the test is kept alone
      idle = (fragment_now == null);
      if (gap > 0) begin
        gap--;
      end else if (idle && ingress_queue.size() > 0 && core_rst_n) begin
        fragment_now = ingress_queue.pop_front();
        beat_index = 0;
        beats = fragment_now.beats();
      end
      idle = (fragment_now == null);
      ingress_busy = !idle || (ingress_queue.size() > 0) || (ending_fragments.size() > 0);

      if (!idle && gap == 0 && core_rst_n) begin
        in_tvalid = 1'b1;
        in_tdata = random_beat();
        in_tkeep = fragment_now.beat_keep(beat_index);
        for (int i = 0; i < 32; i++) begin
          if (in_tkeep[i]) begin
            in_tdata[8*i +: 8] = fragment_now.data[32 * beat_index + i];
          end
        end
        in_tlast = (beat_index == beats - 1);
        in_tunnel = fragment_now.tunnel;
        in_ident = fragment_now.ident;
        in_offset = fragment_now.offset;
        in_more = fragment_now.more;
        fired = in_tready;
      end else begin
        in_tvalid = 1'b0;
        in_tdata = random_beat();
        in_tkeep = random_word();
        in_tlast = 1'(random_word());
        in_tunnel = 16'(random_word());
        in_ident = random_word();
        in_offset = 13'(random_word());
        in_more = 1'(random_word());
      end
    end
  endtask

  // drain monitor
  function automatic void check_packet(rsu_packet got);
    int          slice;
    rsu_packet   want;
    string       reason;
    logic [47:0] key;
    slice = rsu_slice_of_key(got.tunnel, got.ident);
    key = {got.tunnel, got.ident};
    if (key == loose_key) begin
      loose_packets.push_back(got);
      return;
    end
    if (got.slow && !slow_expected(slice, got)) begin
      return;
    end
    want = slice_models[slice].take_match(got, reason);
    if (want == null) begin
      fail($sformatf("slice %0d sent %s: %s", slice, got.header(), reason));
      return;
    end
    packets_checked++;
    beats_checked += got.data.size();
    if (!got.slow) begin
      complete_packets_out++;
    end
    if (key == watched_key) begin
      watched_first_cycle = got.first_cycle;
      watched_last_cycle = got.last_cycle;
    end
    if (got.slow && !flush_first_cycle.exists(key)) begin
      flush_first_cycle[key] = got.first_cycle;
    end
  endfunction

  // a slow-path packet with no exact match is reported here against the nearest of its key
  function automatic bit slow_expected(int slice, rsu_packet got);
    rsu_packet candidates[$];
    rsu_packet entry;
    rsu_packet nearest;
    bit        found;
    string     text;
    candidates = slice_models[slice].expected;
    found = 1'b0;
    nearest = null;
    for (int i = 0; i < candidates.size(); i++) begin
      entry = candidates[i];
      if (entry.slow) begin
        text = entry.differences(got);
        if (text == "") begin
          found = 1'b1;
        end
        if (entry.tunnel == got.tunnel) begin
          if (entry.ident == got.ident) begin
            if (!found) begin
              nearest = entry;
            end
          end
        end
      end
    end
    if (found) begin
      return 1'b1;
    end
    text = "no slow-path packet of this key is expected";
    if (nearest != null) begin
      text = $sformatf("nearest %s:%s", nearest.header(), nearest.differences(got));
    end
    fail($sformatf("slice %0d sent %s: %s", slice, got.header(), text));
    return 1'b0;
  endfunction

  task automatic drain_process();
    rsu_packet    packet_now;
    bit           open_packet;
    bit           held;
    logic [255:0] held_data;
    logic [31:0]  held_keep;
    logic [63:0]  held_side;
    logic [63:0]  side;
    int           burst;
    bit           burst_level;
    packet_now = null;
    open_packet = 1'b0;
    held = 1'b0;
    burst = 0;
    burst_level = 1'b1;
    forever begin
      core_step();
      side = {out_tlast, out_slow, out_tunnel, out_offset, out_more, out_ident};
      if (held && core_rst_n) begin
        if (!out_tvalid) begin
          fail("out_tvalid fell before its beat was taken");
        end else if (out_tdata != held_data || out_tkeep != held_keep || side != held_side) begin
          fail("an out_ beat changed while out_tvalid was high and out_tready low");
        end
      end

      case (ready_mode)
        0: out_tready = 1'b1;
        1: out_tready = random_chance(ready_percent);
        2: begin
          if (burst == 0) begin
            burst_level = !burst_level;
            burst = burst_level ? random_range(1, 200) : random_range(1, 400);
            if (random_chance(30)) begin
              burst = 1;
            end
          end
          burst--;
          out_tready = burst_level;
        end
        3: out_tready = core_cycle[0] ^ core_cycle[5] ^ (core_cycle[3] & core_cycle[1]);
        default: out_tready = 1'b0;
      endcase

      held = out_tvalid && !out_tready;
      held_data = out_tdata;
      held_keep = out_tkeep;
      held_side = side;
      if (!core_rst_n) begin
        open_packet = 1'b0;
        held = 1'b0;
      end else if (out_tvalid && out_tready) begin
        if (!open_packet) begin
          packet_now = new();
          open_packet = 1'b1;
          packet_now.slow = out_slow;
          packet_now.tunnel = out_tunnel;
          packet_now.ident = out_ident;
          packet_now.offset = out_offset;
          packet_now.more = out_more;
          packet_now.first_cycle = int'(core_cycle);
        end else if (packet_now.slow != out_slow || packet_now.tunnel != out_tunnel || packet_now.ident != out_ident
                     || packet_now.offset != out_offset || packet_now.more != out_more) begin
          fail($sformatf("out_ sideband changed inside a packet: %s, then slow %0d key %h/%h offset %0d more %0d",
                         packet_now.header(), out_slow, out_tunnel, out_ident, out_offset, out_more));
        end
        packet_now.data.push_back(out_tdata);
        packet_now.keep.push_back(out_tkeep);
        if (out_tlast) begin
          packet_now.last_cycle = int'(core_cycle);
          open_packet = 1'b0;
          check_packet(packet_now);
        end
      end
    end
  endtask

  // register port
  task automatic reg_access(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit completed,
                            input int hold_steps = 0, input bit through_reset = 0);
    int waited;
    completed = 1'b0;
    rdata = '0;
    reg_step();
    while (!reg_rst_n && !through_reset) begin
      reg_step();
    end
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_req = 1'b1;
    waited = 0;
    forever begin
      reg_step();
      if (!reg_rst_n && !through_reset) begin
        break;
      end
      if (reg_ack) begin
        completed = 1'b1;
        rdata = reg_rdata;
        break;
      end
      waited++;
      if (waited > 100) begin
        fail($sformatf("no reg_ack within 100 reg_clk cycles for a %s of address %h", write ? "write" : "read", addr));
        break;
      end
    end
    if (completed) begin
      repeat (hold_steps) reg_step();
    end
    reg_req = 1'b0;
    reg_write = 1'(random_word());
    reg_addr = 8'(random_word());
    reg_wdata = random_word();
    waited = 0;
    while (reg_ack) begin
      reg_step();
      waited++;
      if (waited > 4) begin
        fail("reg_ack stayed high after reg_req fell");
        break;
      end
    end
    while (!reg_rst_n) begin
      reg_step();
    end
  endtask

  task automatic reg_write_word(logic [7:0] addr, logic [31:0] data);
    logic [31:0] ignored;
    bit          completed;
    reg_access(1'b1, addr, data, ignored, completed);
    if (!completed) begin
      fail($sformatf("write of %h to address %h did not complete", data, addr));
    end
  endtask

  task automatic reg_read_word(logic [7:0] addr, output logic [31:0] data);
    bit completed;
    reg_access(1'b0, addr, '0, data, completed);
    if (!completed) begin
      fail($sformatf("read of address %h did not complete", addr));
    end
  endtask

  task automatic reg_expect(logic [7:0] addr, logic [31:0] want, string what);
    logic [31:0] got;
    reg_read_word(addr, got);
    if (got !== want) begin
      fail($sformatf("%s: address %h read %h, expected %h", what, addr, got, want));
    end
  endtask

  // register port protocol, sampled an eighth of a period after each reg_clk edge
  realtime reg_ack_rise_time = -1.0;
  realtime core_release_time = -100.0;
  longint  core_reset_count = 0;

  always @(posedge core_rst_n) begin
    core_release_time = $realtime;
  end

  initial begin
    logic        request_at_edge;
    logic        previous_request;
    logic        previous_ack;
    logic [31:0] previous_data;
    int          reset_edges;
    longint      request_edge;
    longint      ack_edge;
    longint      take_edge;
    longint      resets_at_request;
    longint      low_edge;
    bit          held_over_reset;
    bit          closed_unseen;
    previous_request = 1'b0;
    previous_ack = 1'b0;
    previous_data = '0;
    reset_edges = 0;
    request_edge = -1;
    ack_edge = -100;
    resets_at_request = 0;
    low_edge = 0;
    held_over_reset = 1'b0;
    closed_unseen = 1'b0;
    forever begin
      @(posedge reg_clk);
      request_at_edge = reg_req;
      reset_edges = reg_rst_n ? 0 : reset_edges + 1;
      #(reg_period_ns / 8.0);
      if (request_at_edge && !previous_request) begin
        request_edge = reg_edge;
        resets_at_request = core_reset_count;
        if (!core_rst_n || $realtime - core_release_time < 30.0 || closed_unseen) begin
          request_edge = -1;
        end
        closed_unseen = 1'b0;
      end
      if (reset_edges > 0) begin
        request_edge = -1;
      end
      if (reset_edges >= 1 && reg_ack) begin
        fail("reg_ack high while reg_rst_n is low");
      end
      if (reg_ack && !request_at_edge) begin
        fail("reg_ack high at the edge after an edge with reg_req low");
      end
      if (reg_ack && !previous_ack) begin
        reg_ack_rise_time = last_reg_edge;

        // a request is taken at an edge with reg_req high and answered 3 edges later at the earliest
        if (request_at_edge && reg_edge - low_edge < 4) begin
          fail($sformatf("reg_ack rose %0d reg_clk edges after an edge with reg_req low, too soon for a request taken since",
                         reg_edge - low_edge));
        end

        // 3 to 5 reg_clk edges from the edge that takes the request, at the functional clocks
        take_edge = (request_edge > ack_edge + 3) ? request_edge : ack_edge + 3;
        if (request_edge >= 0 && core_period_ns < 1.0 && resets_at_request == core_reset_count && core_rst_n
            && (reg_edge - take_edge < 3 || reg_edge - take_edge > 5)) begin
          fail($sformatf("reg_ack rose %0d reg_clk edges after the request was taken, expected 3 to 5",
                         reg_edge - take_edge));
        end
        ack_edge = reg_edge;
      end
      if (previous_ack && !reg_ack && request_at_edge && reset_edges == 0 && reg_rst_n) begin
        fail("reg_ack fell while reg_req was still high");
      end
      if (previous_ack && reg_ack && reg_rdata !== previous_data) begin
        fail($sformatf("reg_rdata changed from %h to %h while reg_ack was high", previous_data, reg_rdata));
      end
      if (!request_at_edge) begin
        low_edge = reg_edge;
      end

      // A request held when a reset ends can be taken again, and if it falls before its reg_ack,
      // the next request waits for that transfer to close. Its take is then not timed.
      if (reset_edges > 0 || !core_rst_n) begin
        held_over_reset = request_at_edge;
      end else if (reg_ack) begin
        held_over_reset = 1'b0;
      end else if (!request_at_edge) begin
        closed_unseen = closed_unseen || held_over_reset;
        held_over_reset = 1'b0;
      end
      previous_ack = reg_ack;
      previous_request = request_at_edge;
      previous_data = reg_rdata;
    end
  end

  // reg_ack low whenever reg_rst_n is low, from time 0
  // At time 0 the simulator settles reg_ack from the power-up state before it
  // applies the fall of reg_rst_n, so time 0 is judged once it has settled.
  realtime reg_reset_fall = -1.0;

  initial begin
    #(0.001);
    if (reg_ack && !reg_rst_n) begin
      fail("reg_ack high at power-up while reg_rst_n is low");
    end
  end

  always @(posedge reg_ack) begin
    if (!reg_rst_n && $realtime > 0.0) begin
      fail("reg_ack rose while reg_rst_n is low");
    end
  end

  always @(negedge reg_rst_n) begin
    reg_reset_fall = $realtime;
    #(0.001);
    if (reg_ack && !reg_rst_n) begin
      fail("reg_ack still high after reg_rst_n fell");
    end
  end

  // reg_ack changes only at reg_clk edges, or falls with reg_rst_n
  // A change between edges is judged a picosecond later, once a fall of
  // reg_rst_n in the same time step has been recorded whatever the order.
  task automatic check_ack_between_edges(realtime changed, realtime after_edge, logic value);
    #(0.001);
    if (value || reg_reset_fall != changed) begin
      fail($sformatf("reg_ack changed to %b %0.3f ns after a reg_clk edge, not with a fall of reg_rst_n",
                     value, after_edge));
    end
  endtask

  always @(reg_ack) begin
    if ($realtime != last_reg_edge) begin
      fork
        check_ack_between_edges($realtime, $realtime - last_reg_edge, reg_ack);
      join_none
    end
  end

  // reg_ack as a requester sees it, sampled at each reg_clk edge
  logic reg_ack_at_edge = 1'b0;

  always @(posedge reg_clk) begin
    reg_ack_at_edge <= reg_ack;
  end

  // ready and valid low from the second core_clk edge of a core reset
  int core_reset_edges = 0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_reset_edges <= core_reset_edges + 1;
    end else begin
      core_reset_edges <= 0;
    end
  end

  initial begin
    forever begin
      core_step();
      if (!core_rst_n && core_reset_edges >= 2) begin
        if (in_tready) begin
          fail($sformatf("in_tready high %0d core_clk edges after core_rst_n fell", core_reset_edges));
        end
        if (out_tvalid) begin
          fail($sformatf("out_tvalid high %0d core_clk edges after core_rst_n fell", core_reset_edges));
        end
      end
    end
  end

  // resets, asserted and released away from the clock edges
  task automatic check_ready_after_reset();
    for (int edge_count = 1; edge_count <= 4; edge_count++) begin
      core_step();
      if (!core_rst_n) begin
        return;
      end
      if (in_tready !== (edge_count == 4)) begin
        fail($sformatf("in_tready %b after core_clk edge %0d of the release, expected to rise at edge 4", in_tready, edge_count));
        return;
      end
    end
  endtask

  task automatic core_release();
    clear_of_edges();
    core_rst_n = 1'b1;
    fork
      check_ready_after_reset();
    join_none
  endtask

  task automatic core_reset_assert();
    clear_of_edges();
    core_rst_n = 1'b0;
    core_reset_count++;
    ingress_queue.delete();
    model_fragments_clear();
    model_age_limit = 200;
    model_reset();
    for (int e = 0; e < EVENTS; e++) begin
      count_base[e] = 0;
    end
  endtask

  task automatic core_reset_pulse(real length_ns);
    core_reset_assert();
    #(length_ns);
    core_release();
  endtask

  task automatic reg_reset_pulse(real length_ns);
    clear_of_edges();
    reg_rst_n = 1'b0;
    #(length_ns);
    clear_of_edges();
    reg_rst_n = 1'b1;
  endtask

  // wait until every queued fragment has gone in and every expected packet has come out
  task automatic wait_drained(int limit_cycles, string what);
    int waited;
    int quiet;
    waited = 0;
    quiet = 0;
    forever begin
      core_step();
      if (ingress_queue.size() == 0 && !ingress_busy && expected_total() == 0) begin
        quiet++;
      end else begin
        quiet = 0;
      end
      if (quiet >= 150) begin
        return;
      end
      waited++;
      if (waited > limit_cycles) begin
        for (int s = 0; s < SLICES; s++) begin
          if (slice_models[s].expected.size() > 0) begin
            fail($sformatf("%s: slice %0d still owes %0d packets, the first %s", what, s,
                           slice_models[s].expected.size(), slice_models[s].expected[0].header()));
          end
        end
        if (ingress_queue.size() > 0 || ingress_busy) begin
          fail($sformatf("%s: the ingress still holds %0d fragments, in_tready %0d", what, ingress_queue.size(), in_tready));
        end
        return;
      end
    end
  endtask

  // counters against the model
  task automatic check_counters(string what);
    logic [31:0] value;
    string       names[EVENTS];
    names = '{"COUNT_DONE", "COUNT_OVERLAP", "COUNT_DUPLICATE", "COUNT_SLOW", "COUNT_AGED", "COUNT_INVALID"};
    for (int e = 0; e < EVENTS; e++) begin
      reg_read_word(ADDR_COUNT_DONE + 8'(4 * e), value);
      if (value !== 32'(model_count(e) - count_base[e])) begin
        fail($sformatf("%s: %s read %0d, the model counts %0d", what, names[e], value, model_count(e) - count_base[e]));
      end
    end
  endtask

  task automatic clear_counter(int kind);
    reg_write_word(ADDR_COUNT_DONE + 8'(4 * kind), random_word());
    count_base[kind] = model_count(kind);
  endtask

  // random traffic
  datagram_item active_datagrams[$];

  function automatic int random_total(int profile);
    int pick;
    pick = random_range(0, 99);
    if (profile == 1) begin
      return random_range(1, 96);
    end
    if (pick < 40) begin
      return random_range(1, 128);
    end else if (pick < 80) begin
      return random_range(129, 1500);
    end
    return random_range(1501, 4096);
  endfunction

  function automatic bit model_holds_key(int slice, logic [47:0] key);
    context_state_t state;
    state = slice_models[slice].key_state(key[47:32], key[31:0]);
    return state == CONTEXT_OPEN || state == CONTEXT_SLOW || state == CONTEXT_AGING || state == CONTEXT_DRAINING;
  endfunction

  // contexts that the slice model can still give, less new keys queued at the ingress and datagrams
  // picked but not started
  function automatic int slice_room(int slice);
    int room;
    room = slice_models[slice].free_contexts();
    foreach (queued_fragments[key]) begin
      if (rsu_slice_of_key(key[47:32], key[31:0]) == slice
          && !model_holds_key(slice, key)) begin
        room--;
      end
    end
    foreach (active_datagrams[i]) begin
      if (active_datagrams[i].slice == slice && !active_datagrams[i].started) begin
        room--;
      end
    end
    return room;
  endfunction

  // fragments of up to `width` datagrams interleaved, keeping `spare` contexts free in each slice
  task automatic random_traffic(int datagram_count, int width, int spare, int profile);
    int           started;
    int           pick;
    int           slice;
    datagram_item datagram;
    started = 0;
    while ((started < datagram_count || active_datagrams.size() > 0) && !traffic_stop) begin
      while (started < datagram_count && active_datagrams.size() < width) begin
        slice = random_range(0, SLICES - 1);
        if (slice_room(slice) <= spare) begin
          break;
        end
        datagram = new_datagram(slice, random_total(profile), random_range(1, 7), 1'b1);
        active_datagrams.push_back(datagram);
        started++;
      end
      while ((ingress_queue.size() >= 3 || active_datagrams.size() == 0) && !traffic_stop) begin
        core_step();
        if (active_datagrams.size() == 0) begin
          break;
        end
      end
      if (active_datagrams.size() == 0 || traffic_stop) begin
        continue;
      end
      pick = random_range(0, active_datagrams.size() - 1);
      datagram = active_datagrams[pick];
      datagram.started = 1'b1;
      send_fragment(datagram.fragments[datagram.next_fragment]);
      datagram.next_fragment++;
      if (datagram.next_fragment == datagram.fragments.size()) begin
        active_datagrams.delete(pick);
      end
    end
    active_datagrams.delete();
  endtask

  // one datagram in one fragment each, for traffic around BIST starts
  task automatic whole_datagrams(int count);
    datagram_item datagram;
    int           slice;
    for (int i = 0; i < count && !traffic_stop; i++) begin
      slice = random_range(0, SLICES - 1);
      if (slice_room(slice) <= 1) begin
        core_step();
        continue;
      end
      datagram = new_datagram(slice, random_range(1, 200), 1, 1'b0);
      send_fragment(datagram.fragments[0]);
      while (ingress_queue.size() >= 3 && !traffic_stop) begin
        core_step();
      end
    end
  endtask

  // next in-order piece of a datagram, 1 to 7 units from its current unit
  function automatic rsu_fragment next_piece(datagram_item datagram, int longest = 7);
    int first_unit;
    int end_unit;
    int total_units;
    total_units = (datagram.total + 7) / 8;
    first_unit = datagram.next_unit;
    end_unit = first_unit + random_range(1, longest);
    if (end_unit > total_units) begin
      end_unit = total_units;
    end
    datagram.next_unit = end_unit;
    return piece(datagram, first_unit, end_unit, end_unit < total_units);
  endfunction

  // runs
  task automatic run_random();
    ingress_gap_percent = 25;
    ingress_gap_max = 5;
    ready_mode = 1;
    ready_percent = 75;
    random_traffic(220, 10, 1, 0);
    wait_drained(60000, "random traffic");
    check_counters("random traffic");
    ready_percent = 50;
    ingress_gap_percent = 0;
    random_traffic(160, 12, 1, 1);
    wait_drained(40000, "short fragments");
    check_counters("short fragments");
  endtask

  // A 4 KB datagram of another slice takes the drain grant and is held by out_tready low, so the slice
  // under test sees no dr_tready. Its seven one-beat flushes then fill its completion queue, and most
  // of the seven completions behind them find the job register busy and wait in its drain queue. The
  // model holds the complete datagrams to their completion order.
  task automatic completion_backlog(int slice);
    datagram_item blocker;
    datagram_item slow_datagram;
    datagram_item waiting[$];
    datagram_item datagram;
    int           units[$];
    longint       done_before;
    longint       out_before;
    ingress_gap_percent = 0;
    ready_mode = 4;
    out_before = complete_packets_out;
    blocker = new_datagram((slice + random_range(1, SLICES - 1)) % SLICES, 4096, 1, 1'b0);
    send_fragment(blocker.fragments[0]);
    wait_ingress_idle();
    core_steps(40);

    slow_datagram = new_datagram(slice, 320, 1, 1'b0);
    units = '{2, 5, 9, 13, 17, 21, 25};
    foreach (units[i]) begin
      send_fragment(piece(slow_datagram, units[i], units[i] + 1, 1'b1));
    end
    for (int i = 0; i < 7; i++) begin
      datagram = new_datagram(slice, random_range(9, 600), 1, 1'b0);
      send_fragment(piece(datagram, 0, 1, 1'b1));
      waiting.push_back(datagram);
    end
    wait_ingress_idle();
    core_steps(40);

    // completions in an order unlike the context order
    done_before = model_count(EVENT_DONE);
    waiting.shuffle();
    foreach (waiting[i]) begin
      send_fragment(piece(waiting[i], 1, (waiting[i].total + 7) / 8, 1'b0));
    end
    wait_ingress_idle();
    core_steps(60);
    if (model_count(EVENT_DONE) - done_before != 7 || complete_packets_out != out_before) begin
      fail($sformatf("held drain in slice %0d: %0d completions and %0d datagrams out, expected 7 and 0", slice,
                     model_count(EVENT_DONE) - done_before, complete_packets_out - out_before));
    end
    check_counters("completions behind held flushes");

    // released, the blocker, every flush and the seven datagrams leave
    ready_mode = 1;
    ready_percent = 60;
    wait_drained(20000, "completions behind held flushes");
    if (complete_packets_out - out_before != 8) begin
      fail($sformatf("%0d of 8 held complete datagrams left the drain port", complete_packets_out - out_before));
    end
    check_counters("after the completion backlog");
  endtask

  task automatic run_backpressure();
    ingress_gap_percent = 0;
    ready_mode = 2;
    random_traffic(140, 12, 1, 0);
    ready_mode = 1;
    ready_percent = 50;
    random_traffic(80, 12, 1, 1);
    ready_mode = 3;
    random_traffic(80, 12, 1, 0);
    ready_mode = 1;
    ready_percent = 90;
    wait_drained(80000, "back-pressure");
    check_counters("back-pressure");
    completion_backlog(random_range(0, SLICES - 1));
  endtask

  // the last one-beat fragments of eight datagrams, one in each slice, sent back to back
  task automatic run_multislice();
    datagram_item datagrams[SLICES];
    int           order[SLICES];
    int           patterns[4][SLICES];
    int           last;
    rsu_fragment  duplicate;
    patterns[0] = '{6, 4, 2, 0, 7, 5, 3, 1};
    patterns[1] = '{7, 6, 5, 4, 3, 2, 1, 0};
    patterns[2] = '{0, 1, 2, 3, 4, 5, 6, 7};
    patterns[3] = '{6, 7, 4, 5, 2, 3, 0, 1};
    ingress_gap_percent = 0;
    ready_mode = 1;
    ready_percent = 85;
    for (int round = 0; round < 20; round++) begin
      for (int s = 0; s < SLICES; s++) begin
        datagrams[s] = new_datagram(s, (round % 4 == 3) ? random_range(2500, 4096) : random_range(40, 600),
                                    random_range(2, 5), 1'b1);
      end

      // the shortest fragment goes last, so that completions meet
      for (int s = 0; s < SLICES; s++) begin
        last = 0;
        foreach (datagrams[s].fragments[f]) begin
          if (datagrams[s].fragments[f].data.size() < datagrams[s].fragments[last].data.size()) begin
            last = f;
          end
        end
        datagrams[s].fragments.push_back(datagrams[s].fragments[last]);
        datagrams[s].fragments.delete(last);
      end
      for (int s = 0; s < SLICES; s++) begin
        for (int f = 0; f < datagrams[s].fragments.size() - 1; f++) begin
          send_fragment(datagrams[s].fragments[f]);
        end
      end
      if (round < 12) begin
        order = patterns[round % 4];
      end else begin
        for (int s = 0; s < SLICES; s++) begin
          order[s] = s;
        end
        order.shuffle();
      end
      // duplicates in several slices while the drain is held
      if (round % 4 == 3) begin
        while (ingress_queue.size() > 0 || ingress_busy) begin
          core_step();
        end
        ready_mode = 4;
      end
      for (int i = 0; i < SLICES; i++) begin
        last = datagrams[order[i]].fragments.size() - 1;
        send_fragment(datagrams[order[i]].fragments[last]);
      end

      // the drain stays held until every copy has passed the key match, since a copy arriving after
      // the drain has released its context starts a new datagram instead
      if (round % 4 == 3) begin
        for (int i = 0; i < SLICES; i++) begin
          duplicate = copy_fragment(datagrams[order[i]].fragments[0]);
          send_fragment(duplicate);
        end
        wait_ingress_idle();
        core_steps(40);
        ready_mode = 1;
      end
      wait_drained(20000, $sformatf("multislice round %0d", round));

      // copies sent once the drain has released the context make a new datagram, complete again
      if (round % 4 == 3) begin
        foreach (datagrams[order[0]].fragments[f]) begin
          send_fragment(copy_fragment(datagrams[order[0]].fragments[f]));
        end
        wait_drained(20000, $sformatf("multislice round %0d, copies after the drain", round));
      end
    end
    check_counters("multislice");
  endtask

  // A 1 KB drain of context 0 ends on row 3, so the next complete datagram can start on row 0 at once.
  // Row 0 writes of six other contexts keep that row's stores full, and the one-unit fragment on
  // `lane` that completes the datagram of context 1 lands among them at `position`, so its word can
  // still be queued when its job comes up. The writes start once the last piece of the 1 KB datagram
  // has entered, so that at positions 23 to 27 the word arrives two cycles before that drain's last
  // read, behind two older row 0 words. Afterwards the six writers are aged out.
  task automatic queued_word_trial(int slice, int lane, int position);
    datagram_item big;
    datagram_item late;
    datagram_item filler;
    datagram_item fillers[$];
    rsu_fragment  stream[$];
    int           units;
    big = new_datagram(slice, 1024, 1, 1'b0);
    send_fragment(piece(big, 0, 124, 1'b1));
    late = new_datagram(slice, random_range(40, 160), 1, 1'b0);
    units = (late.total + 7) / 8;
    if (lane > 0) begin
      send_fragment(piece(late, 0, lane, 1'b1));
    end
    send_fragment(piece(late, lane + 1, units, 1'b0));
    for (int c = 2; c < 8; c++) begin
      filler = new_datagram(slice, 4096, 1, 1'b0);
      fillers.push_back(filler);
      send_fragment(piece(filler, 0, 4, 1'b1));
    end
    wait_ingress_idle();
    core_steps(20);

    for (int k = 1; k < 6; k++) begin
      foreach (fillers[j]) begin
        stream.push_back(piece(fillers[j], 16 * k, 16 * k + 4, 1'b1));
      end
    end
    stream.insert(position, piece(late, lane, lane + 1, 1'b1));
    send_fragment(piece(big, 124, 128, 1'b0));
    wait_ingress_idle();
    foreach (stream[i]) begin
      send_fragment(stream[i]);
    end
    wait_drained(20000, $sformatf("slice %0d, lane %0d word queued at job start, position %0d", slice, lane, position));
  endtask

  // every slice and lane, with the row 0 writers aged out after each slice
  task automatic queued_words();
    ingress_gap_percent = 0;
    ready_mode = 0;
    model_age_limit_set(0);
    reg_write_word(ADDR_AGE_LIMIT, 0);
    reg_write_word(ADDR_AGE_PRESCALE, 15);
    for (int s = 0; s < SLICES; s++) begin
      for (int lane = 0; lane < 4; lane++) begin
        queued_word_trial(s, lane, 25);
        age_out_slice(s);
      end
    end
    check_counters("words queued at job start");
  endtask

  // A limit of 1 at a 16-cycle tick frees every stale context at once, then aging stops again. The
  // writers are already older than the limit when it is written, so the model ages them first.
  task automatic age_out_slice(int slice);
    model_age_limit_set(1);
    for (int t = 0; t < 3; t++) begin
      for (int s = 0; s < SLICES; s++) begin
        slice_models[s].age_tick();
      end
    end
    reg_write_word(ADDR_AGE_LIMIT, 1);
    core_steps(200);
    model_age_limit_set(0);
    reg_write_word(ADDR_AGE_LIMIT, 0);
    wait_drained(5000, $sformatf("row 0 writers of slice %0d aged", slice));
  endtask

  task automatic run_drain4k();
    datagram_item big;
    datagram_item others[$];
    datagram_item datagram;
    int           busy_slice;
    rsu_fragment  fragment;
    int           figure;
    ingress_gap_percent = 10;
    ready_mode = 1;
    ready_percent = 70;
    random_traffic(40, 10, 1, 0);
    wait_drained(30000, "drain4k warm-up");

    // a 4096-byte datagram, then short unaligned fragments to six other contexts of its slice
    busy_slice = random_range(0, SLICES - 1);
    ingress_gap_percent = 0;
    ready_mode = 0;
    for (int i = 0; i < 6; i++) begin
      others.push_back(new_datagram(busy_slice, random_range(500, 900), 1, 1'b0));
    end
    big = new_datagram(busy_slice, 4096, 3, 1'b1);
    watched_key = {big.tunnel, big.ident};
    random_traffic(10, 8, 2, 1);

    // seven contexts of the busy slice must be free in the model, which frees a draining context
    // later than the slice does
    while (slice_room(busy_slice) < 7) begin
      core_step();
    end
    foreach (big.fragments[i]) begin
      send_fragment(big.fragments[i]);
    end
    while (others.size() > 0) begin
      for (int i = others.size() - 1; i >= 0; i--) begin
        fragment = next_piece(others[i]);
        send_fragment(fragment);
        if (!fragment.more) begin
          others.delete(i);
        end
      end
      while (ingress_queue.size() >= 4) begin
        core_step();
      end
    end
    wait_drained(40000, "drain4k");
    if (watched_last_cycle < 0) begin
      fail("the 4096-byte datagram never left the drain port");
    end else begin
      figure = int'(watched_last_cycle - watched_first_cycle + 1);
      $display("FIGURE drain_cycles_4k %0d", figure);
      if (figure > 170) begin
        fail($sformatf("the 4096-byte datagram took %0d cycles from first to last beat, above 170", figure));
      end
    end
    check_counters("drain4k");
    queued_words();
  endtask

  // registers
  task automatic check_reset_values(string what, bit counters = 1);
    reg_expect(ADDR_CONTROL, 32'h0, what);
    reg_expect(ADDR_BIST_STATUS, 32'h0, what);
    reg_expect(ADDR_AGE_LIMIT, 32'd200, what);
    reg_expect(ADDR_AGE_PRESCALE, 32'd1023, what);
    for (int e = 0; e < EVENTS && counters; e++) begin
      reg_expect(ADDR_COUNT_DONE + 8'(4 * e), 32'h0, what);
    end
  endtask

  // BIST drops contexts only on an idle slice, so a context with a fragment in flight in the model
  // took that fragment after BIST ended and is kept
  function automatic void model_bist_drop();
    for (int s = 0; s < SLICES; s++) begin
      foreach (slice_models[s].contexts[c]) begin
        if (slice_models[s].contexts[c].in_flight == 0
            && (slice_models[s].contexts[c].state == CONTEXT_OPEN || slice_models[s].contexts[c].state == CONTEXT_SLOW)) begin
          slice_models[s].contexts[c].clear();
        end
      end
    end
  endfunction

  task automatic wait_bist_done(int limit_cycles, logic [31:0] want, string what, bit together = 1'b0);
    logic [31:0] status;
    longint      start;
    start = core_cycle;
    forever begin
      reg_read_word(ADDR_BIST_STATUS, status);
      if (together && status[7:0] != 8'h00 && status[7:0] != 8'hFF) begin
        fail($sformatf("%s: BIST_STATUS %h, slices started together from idle finished apart", what, status));
        return;
      end
      if (status[7:0] == 8'hFF) begin
        if (status !== want) begin
          fail($sformatf("%s: BIST_STATUS %h, expected %h", what, status, want));
        end
        return;
      end
      if (status[15:8] != 0) begin
        fail($sformatf("%s: BIST_STATUS %h shows a failure", what, status));
        return;
      end
      if (core_cycle - start > limit_cycles) begin
        fail($sformatf("%s: BIST_STATUS %h, not done after %0d core cycles", what, status, limit_cycles));
        return;
      end
    end
  endtask

  task automatic run_registers();
    logic [31:0] value;
    logic [31:0] pattern;
    longint      start;
    longint      done_base;
    longint      out_base;
    longint      out_before;
    longint      queued_at_ack;
    longint      done_end;
    check_reset_values("reset value");

    // read and write, through every value of reg_addr[1:0]
    for (int i = 0; i < 6; i++) begin
      pattern = random_word();
      reg_write_word(ADDR_AGE_LIMIT | 8'(i % 4), pattern);
      reg_expect(ADDR_AGE_LIMIT | 8'((i + 1) % 4), {24'h0, pattern[7:0]}, "AGE_LIMIT after a write");
      value = random_word();
      reg_write_word(ADDR_AGE_PRESCALE | 8'((i + 2) % 4), value);
      reg_expect(ADDR_AGE_PRESCALE | 8'((i + 3) % 4), {16'h0, value[15:0]}, "AGE_PRESCALE after a write");
      reg_expect(ADDR_AGE_LIMIT, {24'h0, pattern[7:0]}, "AGE_LIMIT kept over an AGE_PRESCALE write");
    end
    reg_write_word(ADDR_AGE_LIMIT, 32'hFFFF_FFFF);
    reg_expect(ADDR_AGE_LIMIT, 32'h0000_00FF, "AGE_LIMIT all ones");
    reg_write_word(ADDR_AGE_PRESCALE, 32'hFFFF_FFFF);
    reg_expect(ADDR_AGE_PRESCALE, 32'h0000_FFFF, "AGE_PRESCALE all ones");
    reg_write_word(ADDR_AGE_LIMIT, 32'h0000_0000);
    reg_expect(ADDR_AGE_LIMIT, 32'h0000_0000, "AGE_LIMIT zero");
    reg_write_word(ADDR_CONTROL, 32'hFFFF_FFFC);
    reg_expect(ADDR_CONTROL, 32'h0000_0000, "CONTROL with bits 0 and 1 clear");
    reg_write_word(ADDR_CONTROL | 8'h3, 32'h0000_0002);
    reg_expect(ADDR_CONTROL | 8'h1, 32'h0000_0002, "CONTROL BIST_LOOP");
    reg_write_word(ADDR_CONTROL, 32'h0000_0000);
    reg_expect(ADDR_CONTROL, 32'h0000_0000, "CONTROL cleared");
    reg_write_word(ADDR_BIST_STATUS, 32'hFFFF_FFFF);
    reg_expect(ADDR_BIST_STATUS, 32'h0, "BIST_STATUS ignores writes");

    // unmapped addresses read 0 and ignore writes
    reg_write_word(ADDR_AGE_LIMIT, 32'd77);
    reg_write_word(ADDR_AGE_PRESCALE, 32'd4321);
    for (int address = 8'h28; address < 256; address += 4) begin
      if (address[4:0] == 5'h00 || address[4:0] == 5'h08 || address[4:0] == 5'h0C || address[5:0] == 6'h30) begin
        reg_write_word(8'(address), 32'hFFFF_FFFF);
      end
      reg_expect(8'(address | random_range(0, 3)), 32'h0, $sformatf("unmapped address %h", address));
    end
    reg_expect(ADDR_CONTROL, 32'h0, "CONTROL after unmapped writes");
    reg_expect(ADDR_AGE_LIMIT, 32'd77, "AGE_LIMIT after unmapped writes");
    reg_expect(ADDR_AGE_PRESCALE, 32'd4321, "AGE_PRESCALE after unmapped writes");
    reg_expect(ADDR_BIST_STATUS, 32'h0, "no BIST start from an unmapped write");
    reg_write_word(ADDR_AGE_LIMIT, 32'd200);
    reg_write_word(ADDR_AGE_PRESCALE, 32'd1023);

    // counters against the model, each cleared by a write
    ready_mode = 1;
    ready_percent = 80;
    random_traffic(40, 8, 1, 1);
    mixed_errors(6);
    wait_drained(30000, "register traffic");
    check_counters("counters");
    for (int e = 0; e < EVENTS; e++) begin
      clear_counter(e);
    end
    check_counters("counters cleared");
    random_traffic(20, 8, 1, 1);
    mixed_errors(4);
    wait_drained(30000, "traffic after a clear");
    check_counters("counting after a clear");

    // a clear while completions keep coming
    done_base = model_count(EVENT_DONE);
    out_base = complete_packets_out;
    out_before = out_base;
    queued_at_ack = 0;
    fork
      begin
        ingress_gap_percent = 0;
        random_traffic(120, 12, 1, 1);
      end
      begin
        core_steps(200);
        out_before = complete_packets_out;
        reg_write_word(ADDR_COUNT_DONE, 32'h0);
        queued_at_ack = model_count(EVENT_DONE);
      end
    join
    wait_drained(30000, "clear under traffic");
    reg_read_word(ADDR_COUNT_DONE, value);
    done_end = model_count(EVENT_DONE);
    if (longint'(value) > done_end - done_base - (out_before - out_base) || longint'(value) < done_end - queued_at_ack) begin
      fail($sformatf("COUNT_DONE %0d after a clear under traffic, expected %0d to %0d", value,
                     done_end - queued_at_ack, done_end - done_base - (out_before - out_base)));
    end
    count_base[EVENT_DONE] = done_end - longint'(value);

    // BIST_START pulses once and reads 0
    reg_write_word(ADDR_CONTROL, 32'h1);
    start = core_cycle;
    model_bist_drop();
    reg_expect(ADDR_CONTROL, 32'h0, "BIST_START reads 0");
    wait_bist_done(20000, 32'h0000_00FF, "BIST single pass", 1'b1);
    if (core_cycle - start < 2560) begin
      fail($sformatf("BIST pass done after %0d core cycles, fewer than 10 x 256", core_cycle - start));
    end
    for (int i = 0; i < 6; i++) begin
      core_steps(500);
      reg_expect(ADDR_BIST_STATUS, 32'h0000_00FF, "BIST done held with no new start");
    end
    reg_write_word(ADDR_CONTROL, 32'h2);
    reg_write_word(ADDR_CONTROL, 32'h0);
    reg_write_word(ADDR_CONTROL, 32'hFFFF_FFFE);
    reg_write_word(ADDR_CONTROL, 32'h0);
    core_steps(300);
    reg_expect(ADDR_BIST_STATUS, 32'h0000_00FF, "no BIST start without BIST_START");

    // a start while traffic flows: slices finish their fragment, hold, then run BIST
    fork
      begin
        ready_mode = 1;
        ready_percent = 60;
        whole_datagrams(150);
      end
      begin
        core_steps(150);
        reg_write_word(ADDR_CONTROL, 32'h1);
        reg_expect(ADDR_BIST_STATUS, 32'h0, "BIST done falls at a new start");
      end
    join
    wait_bist_done(20000, 32'h0000_00FF, "BIST pass under traffic");
    model_bist_drop();
    wait_drained(30000, "traffic around BIST");
    check_counters("after BIST");
  endtask

  // overlaps, length errors, duplicates held by out_tready and a datagram over 4 KB
  task automatic mixed_errors(int rounds);
    datagram_item datagram;
    rsu_fragment  fragment;
    int           slice;
    int           kind;
    int           saved_mode;
    for (int r = 0; r < rounds; r++) begin
      slice = random_range(0, SLICES - 1);
      if (slice_room(slice) <= 2) begin
        continue;
      end
      kind = r % 6;
      datagram = new_datagram(slice, random_range(64, 1200), random_range(2, 5), 1'b1);
      case (kind)

        // overlap with a stored fragment, the overlapping one last
        0: begin
          for (int f = 0; f < datagram.fragments.size() - 1; f++) begin
            send_fragment(datagram.fragments[f]);
          end
          fragment = copy_fragment(datagram.fragments[0]);
          if (fragment.data.size() > 8) begin
            fragment.offset = fragment.offset + 1;
            fragment.data = new[fragment.data.size() - 8](fragment.data);
          end
          send_fragment(fragment);
        end

        // a fragment with more set whose length is not a multiple of 8
        1: begin
          send_fragment(datagram.fragments[0]);
          fragment = piece(datagram, (datagram.total + 7) / 8 - 1, (datagram.total + 7) / 8, 1'b1);
          if (fragment.data.size() % 8 == 0) begin
            fragment.data = new[fragment.data.size() - 3](fragment.data);
          end
          if (fragment.offset != datagram.fragments[0].offset) begin
            send_fragment(fragment);
          end
        end

        // two totals that differ
        2: begin
          fragment = piece(datagram, 0, 1, 1'b0);
          fragment.data = new[5](fragment.data);
          send_fragment(piece(datagram, 2, 3, 1'b0));
          send_fragment(fragment);
        end

        // a range beyond the total, before and after the total is known
        3: begin
          send_fragment(piece(datagram, 4, 6, 1'b1));
          send_fragment(piece(datagram, 0, 2, 1'b0));
        end

        // duplicates of a complete datagram while its drain is held
        4: begin
          saved_mode = ready_mode;
          wait_drained(20000, "before a duplicate");
          datagram = new_datagram(slice, random_range(2048, 4096), random_range(1, 4), 1'b1);
          ready_mode = 4;
          foreach (datagram.fragments[f]) begin
            send_fragment(datagram.fragments[f]);
          end
          send_fragment(copy_fragment(datagram.fragments[0]));
          send_fragment(copy_fragment(datagram.fragments[datagram.fragments.size() - 1]));
          while (ingress_queue.size() > 0 || ingress_busy) begin
            core_step();
          end
          core_steps(40);
          ready_mode = saved_mode;
        end

        // a datagram over 4 KB
        default: begin
          datagram = new_datagram(slice, random_range(4100, 7000), random_range(3, 6), 1'b1);
          foreach (datagram.fragments[f]) begin
            send_fragment(datagram.fragments[f]);
          end
        end
      endcase
    end
  endtask

  task automatic run_errors();
    rsu_fragment  first;
    rsu_fragment  second;
    datagram_item datagram;
    ingress_gap_percent = 15;
    ready_mode = 1;
    ready_percent = 70;
    for (int round = 0; round < 6; round++) begin
      random_traffic(12, 6, 3, 0);
      mixed_errors(12);

      // back-to-back one-beat fragments that overlap
      datagram = new_datagram(random_range(0, SLICES - 1), random_range(40, 300), 1, 1'b0);
      first = piece(datagram, 0, 3, 1'b1);
      second = piece(datagram, 2, 4, 1'b1);
      ingress_gap_percent = 0;
      send_fragment(first);
      send_fragment(second);
      wait_drained(30000, $sformatf("errors round %0d", round));
      ingress_gap_percent = 15;
    end
    check_counters("errors");
  endtask

  // Each slice gets a context turned slow by a beat past 4 KB, then back-to-back fragments of that key
  // of one to six beats, forwarded whole while out_tready falls at random. A held forwarded beat stops
  // the slice pipeline with a fragment end at any stage behind it.
  task automatic forward_bursts();
    datagram_item datagram;
    int           first_unit;
    ingress_gap_percent = 0;
    ready_mode = 1;
    ready_percent = 35;
    for (int s = 0; s < SLICES; s++) begin
      datagram = new_datagram(s, 8000, 1, 1'b0);
      send_fragment(piece(datagram, 600, 601, 1'b1));
      for (int i = 0; i < 24; i++) begin
        first_unit = random_range(0, 950);
        send_fragment(piece(datagram, first_unit, first_unit + random_range(1, 24), 1'b1));
      end
    end
    wait_drained(20000, "forwarded bursts");
    check_counters("forwarded bursts");
  endtask

  // Every context of every slice records six separate ranges and turns slow on a seventh, so each
  // range entry and the spill entry of every context are flushed.
  task automatic full_tables();
    datagram_item datagrams[$];
    int           starts[$][7];
    int           order[7];
    ingress_gap_percent = 0;
    ready_mode = 1;
    ready_percent = 80;
    for (int s = 0; s < SLICES; s++) begin
      for (int c = 0; c < 8; c++) begin
        datagrams.push_back(new_datagram(s, random_range(300, 600), 1, 1'b0));
      end
    end

    // ranges [5i + a, 5i + a + length) with a below 2 and length below 4 never touch
    foreach (datagrams[d]) begin
      order = '{0, 1, 2, 3, 4, 5, 6};
      order.shuffle();
      starts.push_back(order);
      send_fragment(range_piece(datagrams[d], order[0]));
    end
    for (int k = 1; k < 7; k++) begin
      foreach (datagrams[d]) begin
        send_fragment(range_piece(datagrams[d], starts[d][k]));
      end
    end
    wait_drained(30000, "full range tables");
    check_counters("full range tables");
  endtask

  function automatic rsu_fragment range_piece(datagram_item datagram, int index);
    int first_unit;
    first_unit = 5 * index + random_range(0, 1);
    return piece(datagram, first_unit, first_unit + random_range(1, 3), 1'b1);
  endfunction

  // slow path: datagrams over 4 KB, too many ranges and no free context
  task automatic run_slowpath();
    datagram_item datagram;
    datagram_item open_ones[$];
    rsu_fragment  fragment;
    int           slice;
    int           units;
    ingress_gap_percent = 10;
    ready_mode = 1;
    ready_percent = 75;

    for (int round = 0; round < 8; round++) begin
      slice = round;

      // over 4 KB in random order
      datagram = new_datagram(slice, random_range(4097, 8000), random_range(2, 7), 1'b1);
      foreach (datagram.fragments[f]) begin
        send_fragment(datagram.fragments[f]);
      end

      // nine separate ranges, more than the table holds, then the rest
      datagram = new_datagram(slice, random_range(300, 600), 1, 1'b0);
      units = (datagram.total + 7) / 8;
      for (int i = 0; i < 9; i++) begin
        send_fragment(piece(datagram, 2 * i, 2 * i + 1, 1'b1));
      end
      send_fragment(piece(datagram, 1, 2, 1'b1));
      send_fragment(piece(datagram, 20, units, 1'b0));

      // every context open, then a new key is forwarded whole
      wait_drained(20000, "slow path");
      open_ones.delete();
      while (slice_room(slice) > 0) begin
        datagram = new_datagram(slice, random_range(64, 700), random_range(2, 4), 1'b1);
        send_fragment(datagram.fragments[0]);
        datagram.next_fragment = 1;
        open_ones.push_back(datagram);
      end
      datagram = new_datagram(slice, random_range(64, 700), 3, 1'b1);
      send_fragment(datagram.fragments[0]);
      send_fragment(datagram.fragments[1]);
      foreach (open_ones[i]) begin
        for (int f = 1; f < open_ones[i].fragments.size(); f++) begin
          send_fragment(open_ones[i].fragments[f]);
        end
      end
      wait_drained(20000, $sformatf("no free context in slice %0d", slice));

      // the freed contexts take a new datagram again
      random_traffic(6, 4, 0, 0);
      wait_drained(20000, "after the slow path");
    end
    check_counters("slow path");
    forward_bursts();

    // Each slice still holds three slow contexts with their flushes read. A short limit ages them out.
    // The first tick after a prescale write can take the old 1,024-cycle period, so the wait covers it.
    reg_write_word(ADDR_AGE_PRESCALE, 15);
    model_age_limit_set(2);
    reg_write_word(ADDR_AGE_LIMIT, 2);
    for (int t = 0; t < 4; t++) begin
      for (int s = 0; s < SLICES; s++) begin
        slice_models[s].age_tick();
      end
    end
    core_steps(1200);
    model_age_limit_set(0);
    reg_write_word(ADDR_AGE_LIMIT, 0);
    wait_drained(3000, "slow contexts aged");
    check_counters("slow contexts aged");

    // all eight contexts of every slice are free again
    open_ones.delete();
    for (int s = 0; s < SLICES; s++) begin
      if (slice_room(s) != 8) begin
        fail($sformatf("the model holds %0d free contexts in slice %0d after aging, expected 8", slice_room(s), s));
      end
      for (int i = 0; i < 8; i++) begin
        datagram = new_datagram(s, random_range(64, 400), 2, 1'b1);
        send_fragment(datagram.fragments[0]);
        open_ones.push_back(datagram);
      end
    end
    foreach (open_ones[i]) begin
      send_fragment(open_ones[i].fragments[1]);
    end
    wait_drained(20000, "contexts reused after aging");
    check_counters("contexts reused after aging");
    full_tables();
  endtask

  // the slices take a new limit when the write executes, before reg_ack rises, so the model takes it
  // before the write is issued. The run changes the limit only while no fragment is in flight.
  function automatic void model_age_limit_set(int limit);
    model_age_limit = limit;
    for (int s = 0; s < SLICES; s++) begin
      slice_models[s].set_age_limit(limit);
    end
  endfunction

  // aging: stale contexts are flushed between limit and limit + 1 tick periods after the last key match
  task automatic run_aging();
    datagram_item datagram;
    logic [47:0]  keys[$];
    int           limit;
    int           prescale;
    longint       delta;
    longint       low;
    longint       high;
    int           flush_beats;
    ingress_gap_percent = 0;
    ready_mode = 0;
    limit = 3;
    prescale = 255;
    reg_write_word(ADDR_AGE_PRESCALE, prescale);
    model_age_limit_set(limit);
    reg_write_word(ADDR_AGE_LIMIT, limit);
    core_steps(1100);

    for (int round = 0; round < 2; round++) begin
      keys.delete();
      flush_first_cycle.delete();
      for (int i = 0; i < 12; i++) begin
        datagram = new_datagram(random_range(0, SLICES - 1), random_range(64, 500), random_range(3, 5), 1'b1);
        for (int f = 0; f < datagram.fragments.size() - 1; f++) begin
          send_fragment(datagram.fragments[f]);
        end
        keys.push_back({datagram.tunnel, datagram.ident});
      end
      random_traffic(10, 6, 2, 1);
      wait_ingress_idle();
      for (int t = 0; t <= limit + 1; t++) begin
        for (int s = 0; s < SLICES; s++) begin
          slice_models[s].age_tick();
        end
      end
      flush_beats = 0;
      for (int s = 0; s < SLICES; s++) begin
        foreach (slice_models[s].expected[p]) begin
          flush_beats += slice_models[s].expected[p].data.size();
        end
      end
      wait_drained(6000, $sformatf("aging round %0d", round));
      low = longint'(limit) * (prescale + 1);
      high = longint'(limit + 1) * (prescale + 1) + 8 + 60 + flush_beats;
      foreach (keys[i]) begin
        if (!flush_first_cycle.exists(keys[i]) || !first_beat_cycle.exists(keys[i])) begin
          continue;
        end
        delta = flush_first_cycle[keys[i]] - first_beat_cycle[keys[i]];
        if (delta < low || delta > high) begin
          fail($sformatf("key %h aged %0d cycles after its last fragment, expected %0d to %0d", keys[i], delta, low, high));
        end
      end
    end
    check_counters("aging");

    // limit 0 never ages, then a limit again flushes what was left
    model_age_limit_set(0);
    reg_write_word(ADDR_AGE_LIMIT, 0);
    reg_write_word(ADDR_AGE_PRESCALE, 0);
    for (int i = 0; i < 10; i++) begin
      datagram = new_datagram(random_range(0, SLICES - 1), random_range(64, 500), 3, 1'b1);
      send_fragment(datagram.fragments[0]);
    end
    wait_ingress_idle();
    for (int t = 0; t < 300; t++) begin
      for (int s = 0; s < SLICES; s++) begin
        slice_models[s].age_tick();
      end
    end
    wait_drained(3000, "aging disabled");
    core_steps(600);
    model_age_limit_set(2);
    reg_write_word(ADDR_AGE_LIMIT, 2);
    wait_drained(3000, "aging enabled again");
    check_counters("aging again");
  endtask

  // power workload: memory BIST looping in all slices
  task automatic run_virus();
    logic [31:0] status;
    longint      start;
    longint      held_out;
    datagram_item datagram;
    ready_mode = 1;
    ready_percent = 85;
    random_traffic(24, 8, 1, 0);
    wait_drained(30000, "traffic before BIST");
    reg_write_word(ADDR_CONTROL, 32'h3);
    model_bist_drop();
    start = core_cycle;
    core_steps(100);
    $display("FIGURE virus_start_ns %0d", longint'($realtime));
    for (int i = 0; i < 12; i++) begin
      datagram = new_datagram(i % SLICES, random_range(1, 200), 1, 1'b0);
      send_fragment(datagram.fragments[0]);
    end
    core_steps(300);
    held_out = complete_packets_out;
    while (core_cycle - start < 4000) begin
      reg_read_word(ADDR_BIST_STATUS, status);
      if (status !== 32'h0) begin
        fail($sformatf("BIST_STATUS %h while BIST loops", status));
      end
    end
    if (complete_packets_out != held_out) begin
      fail($sformatf("%0d datagrams left the drain port while BIST ran", complete_packets_out - held_out));
    end
    reg_expect(ADDR_CONTROL, 32'h2, "CONTROL while BIST loops");
    reg_write_word(ADDR_CONTROL, 32'h1);
    reg_write_word(ADDR_CONTROL, 32'h0);
    $display("FIGURE virus_end_ns %0d", longint'($realtime));
    wait_bist_done(12000, 32'h0000_00FF, "virus", 1'b1);
    random_traffic(24, 8, 1, 0);
    wait_drained(30000, "traffic after BIST");
    check_counters("virus");
  endtask

  // resets
  task automatic write_checked(logic [7:0] addr, logic [31:0] data, logic [31:0] readback, string what);
    reg_write_word(addr, data);
    reg_expect(addr, readback, what);
  endtask

  // traffic that a core reset may cut, then traffic that must pass whole after it
  task automatic traffic_across_core_reset(int before_cycles);
    datagram_item datagram;
    traffic_stop = 1'b0;
    fork
      random_traffic(400, 10, 1, 0);
      begin
        core_steps(before_cycles);
        traffic_stop = 1'b1;
        core_reset_assert();
        #(reset_min_ns() - 5.0);

        // fragments wait at the ingress from the first cycle after the release
        for (int i = 0; i < 4; i++) begin
          datagram = new_datagram(random_range(0, SLICES - 1), random_range(1, 300), 1, 1'b0);
          send_fragment(datagram.fragments[0]);
        end
        #(5.0);
        core_release();
      end
    join
    traffic_stop = 1'b0;
    random_traffic(20, 8, 1, 0);
    wait_drained(20000, "traffic after a core reset");
    check_counters("after a core reset");
  endtask

  // one register request with a reset placed `offset_ns` after reg_req rises
  task automatic request_across_reset(int which, real offset_ns, bit write, bit hold_through, string what);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] got;
    logic [31:0] final_value;
    logic [31:0] readback;
    bit          completed;
    realtime     assert_time;
    realtime     release_time;
    realtime     ack_time;
    old_value = 32'(random_range(1, 250));
    if (old_value == 200) begin
      old_value = 201;
    end
    new_value = 32'(random_range(1, 250));
    if (new_value == old_value || new_value == 200) begin
      new_value = old_value ^ 32'h80;
    end
    reg_write_word(ADDR_AGE_LIMIT, old_value);
    reg_ack_rise_time = -1.0;
    assert_time = 0.0;
    release_time = 0.0;
    fork
      begin
        if (offset_ns < 0.0) begin
          #(-offset_ns);
        end
        reg_access(write, ADDR_AGE_LIMIT, new_value, got, completed, 0, hold_through);
      end
      begin
        if (offset_ns >= 0.0) begin
          @(posedge reg_req);
          #(offset_ns);
        end
        clear_of_edges();
        assert_time = $realtime;
        if (which != 1) begin
          core_reset_assert();
        end
        if (which != 0) begin
          reg_rst_n = 1'b0;
        end
        #(reset_min_ns());
        clear_of_edges();
        release_time = $realtime;
        core_rst_n = 1'b1;
        reg_rst_n = 1'b1;
        if (which != 1) begin
          fork
            check_ready_after_reset();
          join_none
        end
      end
    join
    ack_time = reg_ack_rise_time;

    // a read in the first reg_clk cycle after the reset
    reg_read_word(ADDR_AGE_LIMIT, readback);
    reg_read_word(ADDR_AGE_LIMIT, final_value);
    if (readback !== final_value) begin
      fail($sformatf("%s: first read after the reset gave %0d, the next %0d", what, readback, final_value));
    end
    if (which == 1) begin

      // register reset alone: the core keeps its values and the request ran once or not at all
      if (!write && completed && got !== old_value) begin
        fail($sformatf("%s: read across a register reset returned %0d, expected %0d", what, got, old_value));
      end
      if (hold_through && write && final_value !== new_value) begin
        fail($sformatf("%s: a request held through the register reset left AGE_LIMIT %0d, expected %0d", what, final_value, new_value));
      end else if (write && final_value !== old_value && final_value !== new_value) begin
        fail($sformatf("%s: AGE_LIMIT %0d after a register reset, expected %0d or %0d", what, final_value, old_value, new_value));
      end else if (!write && final_value !== old_value) begin
        fail($sformatf("%s: AGE_LIMIT %0d after a read across a register reset, expected %0d", what, final_value, old_value));
      end
    end else begin

      // core reset: executed again only if reg_ack had not risen by the release
      if (!completed) begin
        if (which == 0) begin
          fail($sformatf("%s: the request never completed", what));
        end
      end else if (ack_time >= 0.0 && ack_time < release_time) begin
        if (final_value !== 32'd200) begin
          fail($sformatf("%s: reg_ack rose at %0t before the core reset ended at %0t, yet AGE_LIMIT is %0d, expected 200",
                         what, ack_time, release_time, final_value));
        end
        if (!write && got !== old_value) begin
          fail($sformatf("%s: read acknowledged before the reset ended returned %0d, expected %0d", what, got, old_value));
        end
      end else begin
        if (write && final_value !== new_value) begin
          fail($sformatf("%s: reg_ack rose at %0t after the core reset (%0t to %0t), yet AGE_LIMIT is %0d, expected %0d",
                         what, ack_time, assert_time, release_time, final_value, new_value));
        end
        if (!write && (got !== 32'd200 || final_value !== 32'd200)) begin
          fail($sformatf("%s: read acknowledged at %0t after the core reset (%0t to %0t) returned %0d, expected 200",
                         what, ack_time, assert_time, release_time, got));
        end
      end
    end
    model_age_limit = final_value;
  endtask

  // A write of AGE_LIMIT with reg_rst_n falling in each ns across its acknowledge, the requester
  // seeing reg_ack only at reg_clk edges. A request whose reg_ack was never seen is held through
  // the reset and must be taken again. Once reg_ack is seen, the requester changes reg_wdata and
  // still holds reg_req through the reset, so a second execution would show in AGE_LIMIT.
  task automatic reset_across_acknowledge();
    logic [31:0] value;
    logic [31:0] changed;
    logic [31:0] previous;
    real         fall_ns;
    longint      take_edge;
    longint      seen_edge;
    longint      release_edge;
    bit          released;
    int          trials;
    int          taken_again;
    int          seen_before;
    previous = model_age_limit;
    trials = 38;
    taken_again = 0;
    seen_before = 0;
    for (int step = 0; step < trials; step++) begin
      value = 32'(random_range(1, 250));
      if (value == previous) begin
        value = value ^ 32'h1;
      end
      changed = value ^ 32'h80;
      repeat (4) reg_step();

      // raised a quarter period after an edge, so taken at the next one
      reg_write = 1'b1;
      reg_addr = ADDR_AGE_LIMIT;
      reg_wdata = value;
      reg_req = 1'b1;
      take_edge = reg_edge + 1;
      fall_ns = 0.75 * reg_period_ns + 11.3 + real'(step);
      seen_edge = -1;
      release_edge = -1;
      released = 1'b0;
      fork
        begin
          #(fall_ns);
          reg_rst_n = 1'b0;
          #(reset_min_ns());
          clear_of_edges();
          reg_rst_n = 1'b1;
          release_edge = reg_edge;
          released = 1'b1;
        end
        begin
          forever begin
            reg_step();
            if (!released) begin
              if (reg_ack_at_edge && seen_edge < 0) begin
                seen_edge = reg_edge;
                reg_wdata = changed;
              end
            end else if (seen_edge >= 0) begin
              if (reg_ack_at_edge) begin
                fail($sformatf("reset %0.1f ns after the request was taken: reg_ack seen at edge %0d, yet the held request was taken again",
                               fall_ns - 0.75 * reg_period_ns, seen_edge - take_edge));
                break;
              end
              if (reg_edge - release_edge >= 12) begin
                break;
              end
            end else if (reg_ack_at_edge) begin
              taken_again++;
              if (reg_edge - release_edge > 10) begin
                fail($sformatf("reset %0.1f ns after the request was taken: reg_ack seen at edge %0d after the release, expected by edge 10",
                               fall_ns - 0.75 * reg_period_ns, reg_edge - release_edge));
              end
              break;
            end else if (reg_edge - release_edge > 200) begin
              fail($sformatf("reset %0.1f ns after the request was taken: reg_ack never seen, and none within 200 reg_clk edges after the release",
                             fall_ns - 0.75 * reg_period_ns));
              break;
            end
          end
        end
      join
      if (seen_edge >= 0) begin
        seen_before++;
      end

      reg_req = 1'b0;
      reg_wdata = random_word();
      while (reg_ack) begin
        reg_step();
      end
      reg_expect(ADDR_AGE_LIMIT, value, $sformatf("AGE_LIMIT after a reset %0.1f ns after the request was taken, reg_ack %s",
                                                  fall_ns - 0.75 * reg_period_ns,
                                                  (seen_edge >= 0) ? "seen" : "not seen"));
      previous = value;
    end
    $display("register reset across the acknowledge: reg_ack seen for %0d of %0d requests, %0d taken again after the reset",
             seen_before, trials, taken_again);
    if (taken_again == 0 || seen_before == 0) begin
      fail("the reset times did not span the acknowledge");
    end
    reg_write_word(ADDR_AGE_LIMIT, model_age_limit);
  endtask

  // a write of AGE_LIMIT raised and held until reg_ack is seen at an edge
  task automatic write_until_seen(logic [31:0] value, string what);
    int waited;
    reg_write = 1'b1;
    reg_addr = ADDR_AGE_LIMIT;
    reg_wdata = value;
    reg_req = 1'b1;
    waited = 0;
    do begin
      reg_step();
      waited++;
    end while (!reg_ack_at_edge && waited < 100);
    if (!reg_ack_at_edge) begin
      fail($sformatf("%s: no reg_ack", what));
    end
  endtask

  // A slow requester holds an acknowledged write of AGE_LIMIT through overlapping register and core
  // resets, which the port may take again. The requester lowers reg_req `fall_edges` edges after the
  // later release and writes a new value, taking the first reg_ack that it sees as that write's, so
  // a late acknowledge of the repeated write would lose the new one.
  task automatic slow_requester_across_both_resets();
    logic [31:0] value;
    logic [31:0] next_value;
    longint      release_edge;
    int          waited;
    bit          answered;
    int          answered_again;
    int          trials;
    string       first;
    string       what;
    answered_again = 0;
    trials = 0;
    for (int order = 0; order < 2; order++) begin
      for (int fall_edges = 0; fall_edges <= 14; fall_edges++) begin
        first = (order == 0) ? "register reset" : "core reset";
        what = $sformatf("reg_req falling %0d edges after both resets, %s released first", fall_edges, first);
        value = 32'(random_range(1, 199));
        next_value = 32'(random_range(201, 255));
        repeat (2) reg_step();

        // write acknowledged, reg_req held
        write_until_seen(value, {what, ", first write"});

        // both resets in the cycle after the second edge, held the minimum
        repeat (2) reg_step();
        #(real'(random_range(0, 50)) / 10.0);
        clear_of_edges();
        reg_rst_n = 1'b0;
        core_reset_assert();
        #(reset_min_ns());
        clear_of_edges();
        if (order == 0) begin
          reg_rst_n = 1'b1;
        end else begin
          core_release();
        end
        #(2.0);
        if (order == 0) begin
          core_release();
        end else begin
          clear_of_edges();
          reg_rst_n = 1'b1;
        end
        release_edge = reg_edge;

        // reg_req falls at the swept edge
        answered = 1'b0;
        while (reg_edge < release_edge + fall_edges) begin
          reg_step();
          answered = answered || reg_ack_at_edge;
        end
        answered_again += answered;
        reg_req = 1'b0;
        reg_wdata = random_word();
        waited = 0;
        do begin
          reg_step();
          waited++;
        end while (reg_ack_at_edge && waited < 10);
        if (reg_ack_at_edge) begin
          fail($sformatf("%s: reg_ack stayed high after reg_req fell", what));
        end

        // next write, raised once reg_ack is seen low
        write_until_seen(next_value, {what, ", next write"});
        reg_req = 1'b0;
        reg_write = 1'(random_word());
        reg_addr = 8'(random_word());
        reg_wdata = random_word();
        while (reg_ack) begin
          reg_step();
        end
        reg_expect(ADDR_AGE_LIMIT, next_value, $sformatf("%s, AGE_LIMIT after the next write", what));
        trials++;
      end
    end
    $display("slow requester across both resets: the held write answered again in %0d of %0d trials",
             answered_again, trials);
    model_age_limit_set(next_value);
  endtask

  task automatic run_resets();
    logic [31:0] value;
    logic [31:0] status;
    bit          completed;
    real         offset;
    ingress_gap_percent = 20;
    ready_mode = 1;
    ready_percent = 70;

    // each reset alone in mid-traffic, from a random state
    write_checked(ADDR_AGE_LIMIT, 32'd91, 32'd91, "state before reset");
    write_checked(ADDR_AGE_PRESCALE, 32'd3000, 32'd3000, "state before reset");
    write_checked(ADDR_CONTROL, 32'h2, 32'h2, "state before reset");
    traffic_across_core_reset(random_range(300, 900));
    check_reset_values("after a core reset in traffic", 1'b0);
    write_checked(ADDR_AGE_LIMIT, 32'd45, 32'd45, "state before a register reset");
    fork
      random_traffic(60, 10, 1, 0);
      begin
        core_steps(400);
        reg_reset_pulse(reset_min_ns());
        reg_expect(ADDR_AGE_LIMIT, 32'd45, "AGE_LIMIT kept over a register reset");
      end
    join
    wait_drained(30000, "traffic across a register reset");
    check_counters("traffic across a register reset");
    reg_write_word(ADDR_AGE_LIMIT, 32'd200);

    // a core reset while BIST loops stops it
    reg_write_word(ADDR_CONTROL, 32'h3);
    core_steps(500);
    traffic_across_core_reset(200);
    reg_expect(ADDR_CONTROL, 32'h0, "CONTROL after a core reset during BIST");
    core_steps(3000);
    reg_expect(ADDR_BIST_STATUS, 32'h0, "BIST_STATUS after a core reset during BIST");

    // acknowledged BIST start held high across a core reset is not executed again
    for (int variant = 0; variant < 4; variant++) begin
      fork
        reg_access(1'b1, ADDR_CONTROL, (variant % 2 == 0) ? 32'h3 : 32'h1, value, completed, 12);
        begin
          @(posedge reg_ack);
          #(0.5 + 3.3 * variant);
          core_reset_pulse(reset_min_ns());
        end
      join
      if (!completed) begin
        fail("BIST start across a core reset did not complete");
      end
      reg_expect(ADDR_CONTROL, 32'h0, $sformatf("CONTROL after an acknowledged start and a core reset, variant %0d", variant));
      core_steps(3200);
      reg_expect(ADDR_BIST_STATUS, 32'h0, $sformatf("no BIST run after an acknowledged start and a core reset, variant %0d", variant));
      random_traffic(8, 6, 1, 1);
      wait_drained(20000, "traffic after the acknowledged start");
    end

    // a reset in each core_clk cycle of a register transfer, core reset alone
    offset = -reset_min_ns() + 2.0;
    for (int step = 0; offset < 75.0; step++) begin
      request_across_reset(0, offset, step % 3 != 2, 1'b0, $sformatf("core reset at %0.2f ns", offset));
      offset = offset + core_period_ns * ((offset < -10.0) ? 5.0 : 1.0);
    end

    // register reset alone, at steps across a transfer
    for (real reg_offset = 0.3; reg_offset < 70.0; reg_offset = reg_offset + 4.3) begin
      request_across_reset(1, reg_offset, random_chance(70), 1'b0, $sformatf("register reset at %0.2f ns", reg_offset));
    end
    for (real reg_offset = 1.1; reg_offset < 60.0; reg_offset = reg_offset + 10.7) begin
      request_across_reset(1, reg_offset, 1'b1, 1'b1, $sformatf("register reset under a held request at %0.2f ns", reg_offset));
    end
    reset_across_acknowledge();

    // both together
    for (real both_offset = -20.0; both_offset < 70.0; both_offset = both_offset + 9.3) begin
      request_across_reset(2, both_offset, 1'b1, 1'b1, $sformatf("both resets at %0.2f ns", both_offset));
    end
    slow_requester_across_both_resets();

    // both together in mid-traffic, released in either order
    for (int order = 0; order < 2; order++) begin
      traffic_stop = 1'b0;
      fork
        random_traffic(300, 10, 1, 0);
        begin
          core_steps(random_range(200, 500));
          traffic_stop = 1'b1;
          reg_rst_n = 1'b0;
          core_reset_assert();
          #(reset_min_ns());
          clear_of_edges();
          if (order == 0) begin
            core_rst_n = 1'b1;
            fork
              check_ready_after_reset();
            join_none
          end else begin
            reg_rst_n = 1'b1;
          end
          #(7.7);
          clear_of_edges();
          if (order != 0) begin
            core_rst_n = 1'b1;
            fork
              check_ready_after_reset();
            join_none
          end
          reg_rst_n = 1'b1;
        end
      join
      traffic_stop = 1'b0;
      check_reset_values($sformatf("after both resets, order %0d", order), 1'b0);
      random_traffic(30, 8, 1, 0);
      wait_drained(20000, "traffic after both resets");
      check_counters("after both resets");
    end
  endtask

  // table corners: six separate ranges, then each entry grows at its right end, then the gaps close
  task automatic corner_range_fill(int slice);
    datagram_item datagram;
    int           order[$];
    int           units;
    datagram = new_datagram(slice, 8 * 17 + random_range(1, 300), 1, 1'b0);
    units = (datagram.total + 7) / 8;
    for (int i = 0; i < 6; i++) begin
      send_fragment(piece(datagram, 3 * i, 3 * i + 1, 1'b1));
    end
    order = '{0, 1, 2, 3, 4, 5};
    order.shuffle();
    foreach (order[i]) begin
      send_fragment(piece(datagram, 3 * order[i] + 1, 3 * order[i] + 2, 1'b1));
    end
    order = '{0, 1, 2, 3, 4};
    order.shuffle();
    foreach (order[i]) begin
      send_fragment(piece(datagram, 3 * order[i] + 2, 3 * order[i] + 3, 1'b1));
    end
    send_fragment(piece(datagram, 17, units, 1'b0));
  endtask

  // `entry` separate ranges, then two back-to-back one-beat fragments, the second overlapping the first
  function automatic void corner_overlap_setup(int entry, datagram_item datagram);
    for (int i = 0; i < entry; i++) begin
      send_fragment(piece(datagram, 3 * i, 3 * i + 1, 1'b1));
    end
  endfunction

  // merged: the first grows entry - 1 at its right end and the second repeats that entry's old unit
  function automatic void corner_overlap_pair(int entry, bit merged, datagram_item datagram);
    if (merged && entry > 0) begin
      send_fragment(piece(datagram, 3 * entry - 2, 3 * entry - 1, 1'b1));
      send_fragment(piece(datagram, 3 * entry - 3, 3 * entry - 2, 1'b1));
    end else begin
      send_fragment(piece(datagram, 3 * entry, 3 * entry + 1, 1'b1));
      send_fragment(piece(datagram, 3 * entry, 3 * entry + random_range(1, 2), 1'b1));
    end
  endfunction

  // eight contexts in use, the last one turns slow over 4 KB while the others complete around its flush
  task automatic corner_last_context_slow();
    datagram_item sources[$];
    datagram_item datagram;
    int           pick;
    for (int s = 0; s < SLICES; s++) begin
      for (int i = 0; i <= 7; i++) begin
        if (i < 7) begin
          datagram = new_datagram(s, random_range(100, 900), random_range(2, 4), 1'b1);
        end else begin
          datagram = new_datagram(s, random_range(4200, 6000), random_range(3, 5), 1'b0);
        end
        send_fragment(datagram.fragments[0]);
        datagram.next_fragment = 1;
        sources.push_back(datagram);
      end
    end

    // the rest interleaved, each datagram's own fragments kept in order
    while (sources.size() > 0) begin
      pick = random_range(0, sources.size() - 1);
      datagram = sources[pick];
      if (datagram.next_fragment >= datagram.fragments.size()) begin
        sources.delete(pick);
        continue;
      end
      send_fragment(datagram.fragments[datagram.next_fragment]);
      datagram.next_fragment++;
      while (ingress_queue.size() >= 4) begin
        core_step();
      end
    end
  endtask

  // a 4 KB drain while unaligned fragments of six other contexts arrive at full rate
  task automatic corner_drain_writes(int slice);
    datagram_item big;
    datagram_item others[$];
    rsu_fragment  fragment;
    big = new_datagram(slice, 4096, random_range(1, 3), 1'b1);
    others.push_back(new_datagram(slice, random_range(40, 200), 1, 1'b0));
    for (int i = 1; i < 6; i++) begin
      others.push_back(new_datagram(slice, random_range(200, 900), 1, 1'b0));
    end
    foreach (big.fragments[i]) begin
      send_fragment(big.fragments[i]);
    end
    while (others.size() > 0) begin
      for (int i = 0; i < others.size(); i++) begin
        fragment = next_piece(others[i], 24);
        send_fragment(fragment);
        if (!fragment.more) begin
          others.delete(i);
          i--;
        end
      end
      while (ingress_queue.size() >= 4) begin
        core_step();
      end
    end
  endtask

  // a 4 KB drain while one-beat writes of six contexts all land in row 0, so that the row's queues
  // back up behind the drain reads and the stall must hold the input
  task automatic corner_drain_one_row(int slice);
    datagram_item big;
    datagram_item others[6];
    rsu_fragment  flood[$];
    rsu_fragment  rest[$];
    big = new_datagram(slice, 4096, random_range(1, 3), 1'b1);
    for (int i = 0; i < 6; i++) begin
      others[i] = new_datagram(slice, 640 - random_range(0, 7), 1, 1'b0);
    end
    foreach (big.fragments[i]) begin
      send_fragment(big.fragments[i]);
    end

    // five blocks of 16 units each, so that no datagram holds more than five separate ranges.
    // Context 1 takes its other rows first and completes on its last row-0 word.
    for (int j = 0; j < 5; j++) begin
      send_fragment(piece(others[0], 16 * j + 4, 16 * j + 16, j != 4));
      for (int i = 1; i < 6; i++) begin
        flood.push_back(piece(others[i], 16 * j, 16 * j + 4, 1'b1));
        rest.push_back(piece(others[i], 16 * j + 4, 16 * j + 16, j != 4));
      end
    end
    flood.shuffle();
    for (int j = 0; j < 5; j++) begin
      flood.insert(6 + 4 * j, piece(others[0], 16 * j, 16 * j + 4, 1'b1));
    end
    foreach (flood[i]) begin
      send_fragment(flood[i]);
    end
    foreach (rest[i]) begin
      send_fragment(rest[i]);
    end
  endtask

  // A BIST start reaches the slice while a 64-beat fragment is in flight. The slice takes the rest of
  // the fragment, whose range finds the table full, so context 1 turns slow after the hold. Its seven
  // flush packets must all leave before BIST frees the contexts, while the open datagram of context 0
  // is dropped with no flush.
  task automatic bist_behind_slow_turn(int slice);
    datagram_item open_datagram;
    datagram_item datagram;
    longint       done_before;
    ingress_gap_percent = 0;
    ready_mode = 1;
    ready_percent = 80;
    open_datagram = new_datagram(slice, random_range(200, 600), 2, 1'b0);
    send_fragment(open_datagram.fragments[0]);
    datagram = new_datagram(slice, 4096, 1, 1'b0);
    for (int i = 0; i < 6; i++) begin
      send_fragment(piece(datagram, 5 * i, 5 * i + random_range(1, 3), 1'b1));
    end
    wait_ingress_idle();
    core_steps(20);

    // the start reaches the slices some 15 to 30 cycles after the write begins, inside the 64 beats
    send_fragment(piece(datagram, 40, 296, 1'b1));
    while (ingress_queue.size() > 0) begin
      core_step();
    end
    reg_write_word(ADDR_CONTROL, 32'h1);
    wait_ingress_idle();
    if (slice_models[slice].key_state(datagram.tunnel, datagram.ident) != CONTEXT_SLOW) begin
      fail($sformatf("slice %0d: the model did not turn the datagram slow", slice));
    end
    model_bist_drop();
    wait_bist_done(20000, 32'h0000_00FF, $sformatf("BIST behind a slow turn in slice %0d", slice));
    wait_drained(20000, $sformatf("flush behind a BIST start in slice %0d", slice));
    check_counters($sformatf("BIST behind a slow turn in slice %0d", slice));
  endtask

  // Context 1 of slice 0 ages while BIST waits for the slice, which out_tready holds busy with a
  // complete datagram. Its release is set so that the sweep frees the context in the first idle cycle
  // or in one of the two before it. A sweep that acts before the freeze flushes all three
  // ranges with one aged event, and a later one leaves the context to BIST with neither, so the check
  // accepts both and fails a part.
  task automatic bist_meets_aging(int delay);
    datagram_item holder;
    datagram_item aged;
    datagram_item blocker;
    rsu_packet    flushes[$];
    logic [47:0]  key;
    longint       touched;
    longint       sweep;
    int           aged_count;
    int           match;
    ingress_gap_percent = 0;
    ready_mode = 0;

    // the aged datagram takes context 1 behind one that completes
    holder = new_datagram(0, 64, 2, 1'b0);
    aged = new_datagram(0, 400, 1, 1'b0);
    key = {aged.tunnel, aged.ident};
    send_fragment(holder.fragments[0]);
    send_fragment(piece(aged, 0, 3, 1'b1));
    send_fragment(piece(aged, 6, 9, 1'b1));
    send_fragment(holder.fragments[1]);
    wait_drained(2000, "context 1 taken");
    if (slice_models[0].find_key(aged.tunnel, aged.ident, CONTEXT_OPEN) != 1) begin
      fail("the aged datagram is not in context 1 of slice 0");
    end
    reg_write_word(ADDR_AGE_PRESCALE, 0);
    reg_write_word(ADDR_AGE_LIMIT, 160);

    // last key match, then the blocking datagram
    ready_mode = 4;
    send_fragment(piece(aged, 12, 15, 1'b1));
    blocker = new_datagram(0, 1024, 1, 1'b0);
    send_fragment(blocker.fragments[0]);
    wait_ingress_idle();
    touched = first_beat_cycle[key];
    slice_models[0].flush(slice_models[0].contexts[1], 1);
    while (slice_models[0].expected.size() > 0 && slice_models[0].expected[$].kind == PACKET_FLUSH) begin
      flushes.push_back(slice_models[0].expected.pop_back());
    end
    loose_key = key;
    loose_packets.delete();

    // At prescale 0 and limit 160 the context expires 165 cycles after its key match, and the sweep
    // reaches context 1 in the bench's cycles 8n + 5. The held datagram leaves slice 0 idle 28 cycles
    // after out_tready rises.
    sweep = touched + 165;
    while (sweep % 8 != 5) begin
      sweep++;
    end
    reg_write_word(ADDR_CONTROL, 32'h1);
    while (core_cycle < sweep - 27 + delay) begin
      core_step();
    end
    ready_mode = 0;
    model_bist_drop();
    wait_bist_done(6000, 32'h0000_00FF, "BIST meeting an aged context");
    wait_drained(2000, "BIST meeting an aged context");

    // all flush packets with the aged event, or none and no event
    aged_count = (loose_packets.size() > 0) ? 1 : 0;
    foreach (loose_packets[i]) begin
      match = -1;
      foreach (flushes[f]) begin
        if (match < 0 && flushes[f].differences(loose_packets[i]) == "") begin
          match = f;
        end
      end
      if (match < 0) begin
        fail($sformatf("slice 0 sent %s, not a flush packet of the aged context", loose_packets[i].header()));
      end else begin
        flushes.delete(match);
      end
    end
    if (aged_count > 0 && flushes.size() > 0) begin
      fail($sformatf("slice 0 flushed the aged context in part, %0d packets missing", flushes.size()));
    end
    $display("BIST meeting an aged context, release at %0d: %0d flush packets", delay, loose_packets.size());
    loose_key = '1;
    slice_models[0].count_aged += aged_count;
    check_counters("BIST meeting an aged context");
    reg_write_word(ADDR_AGE_LIMIT, 200);
    reg_write_word(ADDR_AGE_PRESCALE, 1023);
  endtask

  task automatic run_bist();
    for (int s = 0; s < SLICES; s++) begin
      bist_behind_slow_turn(s);
    end
    bist_meets_aging(-1);
    bist_meets_aging(1);
    whole_datagrams(24);
    wait_drained(20000, "traffic after the BIST starts");
    check_counters("traffic after the BIST starts");
  endtask

  // a read raised during a core reset runs in the first core cycle after it and sees reset values
  task automatic read_across_core_reset(logic [7:0] addr, logic [31:0] want, string what);
    logic [31:0] got;
    bit          completed;
    core_reset_assert();
    fork
      begin
        #(3.0);
        reg_access(1'b0, addr, '0, got, completed);
      end
      begin
        #(reset_min_ns());
        core_release();
      end
    join
    if (!completed) begin
      fail($sformatf("%s: read of %h across a core reset did not complete", what, addr));
    end else if (got !== want) begin
      fail($sformatf("%s: read of %h across a core reset gave %h, expected %h", what, addr, got, want));
    end
  endtask

  task automatic run_corners();
    datagram_item datagram;
    datagram_item pending[SLICES];
    ready_mode = 1;
    ready_percent = 80;

    // range table filled and merged at the left neighbour, fragments apart and back to back
    for (int round = 0; round < 2; round++) begin
      ingress_gap_percent = (round == 0) ? 100 : 0;
      ingress_gap_max = 6;
      for (int s = 0; s < SLICES; s++) begin
        corner_range_fill(s);
      end
      wait_drained(20000, $sformatf("range fill round %0d", round));
    end
    check_counters("range fill");

    // an overlap with the fragment just ahead, against each range entry
    for (int entry = 0; entry < 6; entry++) begin
      for (int merged = 0; merged < 2; merged++) begin
        if (merged == 1 && entry == 0) begin
          continue;
        end
        ingress_gap_percent = 0;
        for (int s = 0; s < SLICES; s++) begin
          pending[s] = new_datagram(s, 400, 1, 1'b0);
          corner_overlap_setup(entry, pending[s]);
        end
        wait_ingress_idle();
        core_steps(12);
        for (int s = 0; s < SLICES; s++) begin
          corner_overlap_pair(entry, merged, pending[s]);
        end
        wait_drained(20000, $sformatf("overlap ahead at entry %0d", entry));
        check_counters($sformatf("overlap ahead at entry %0d, merged %0d", entry, merged));
      end
    end

    // drains against full-rate unaligned writes in every slice
    ready_mode = 0;
    ingress_gap_percent = 0;
    for (int round = 0; round < 2; round++) begin
      for (int s = 0; s < SLICES; s++) begin
        corner_drain_writes(s);
        wait_drained(20000, $sformatf("drain against writes in slice %0d", s));
      end
    end
    check_counters("drain against writes");
    for (int s = 0; s < SLICES; s++) begin
      corner_drain_one_row(s);
      wait_drained(20000, $sformatf("drain against one row in slice %0d", s));
    end
    check_counters("drain against one row");

    // the last context turns slow while the other seven complete. It stays slow until the BIST below
    // drops it.
    ready_mode = 1;
    ingress_gap_percent = 0;
    corner_last_context_slow();
    wait_drained(40000, "last context slow");
    check_counters("last context slow");

    // BIST started while every slice holds a slow context whose flush waits for out_tready
    ready_mode = 4;
    for (int s = 0; s < SLICES; s++) begin
      datagram = new_datagram(s, random_range(200, 600), 3, 1'b1);
      send_fragment(datagram.fragments[0]);
      datagram = new_datagram(s, random_range(200, 400), 1, 1'b0);
      for (int i = 0; i < 7; i++) begin
        send_fragment(piece(datagram, 2 * i, 2 * i + 1, 1'b1));
      end
    end
    wait_ingress_idle();
    core_steps(30);
    reg_write_word(ADDR_CONTROL, 32'h1);
    model_bist_drop();
    core_steps(random_range(20, 300));
    ready_mode = 1;
    ready_percent = 60;
    wait_bist_done(30000, 32'h0000_00FF, "BIST behind held flushes");
    wait_drained(20000, "flushes held across a BIST start");
    check_counters("flushes held across a BIST start");

    // BIST from idle, then the status and counters read across a core reset
    reg_write_word(ADDR_CONTROL, 32'h1);
    model_bist_drop();
    wait_bist_done(20000, 32'h0000_00FF, "BIST from idle", 1'b1);
    read_across_core_reset(ADDR_BIST_STATUS, 32'h0, "BIST_STATUS");
    whole_datagrams(16);
    wait_drained(20000, "traffic before a counter read across a reset");
    read_across_core_reset(ADDR_COUNT_DONE, 32'h0, "COUNT_DONE");
    reg_write_word(ADDR_CONTROL, 32'h2);
    read_across_core_reset(ADDR_CONTROL, 32'h0, "CONTROL");
    check_reset_values("after reads across core resets");
  endtask

  // main sequence
  initial begin
    int unsigned seed;

    // The reset pins fall at time 0 rather than starting low, so that the
    // synchronizers are cleared at once, as by pins held low from power-up.
    // A simulator sees no edge on a variable that starts low.
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    $timeformat(-9, 2, " ns", 0);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("error_limit=%d", error_limit));
    seed = 1;
    foreach (test_name[i]) begin
      seed = seed * 31 + int'(test_name[i]);
    end
    void'($value$plusargs("seed=%d", seed));
    random_state = random_state ^ {32'h0, seed};
    repeat (8) void'(random_word());
    reg_phase_ns = 1.0 + real'(seed % 7000) / 1000.0;
    void'($value$plusargs("reg_phase_ns=%f", reg_phase_ns));
    for (int s = 0; s < SLICES; s++) begin
      slice_models[s] = new();
    end
    model_reset();
    for (int e = 0; e < EVENTS; e++) begin
      count_base[e] = 0;
    end
    fork
      ingress_process();
      drain_process();
    join_none
    #(reset_min_ns() + 13.7);
    core_release();
    #(2.9);
    clear_of_edges();
    reg_rst_n = 1'b1;
    core_steps(20);
    if (test_name inside {"random", "backpressure", "multislice", "drain4k", "registers", "virus",
                          "resets", "errors", "slowpath", "aging", "corners", "bist"}) begin
      run_start = 1'b1;
      wait (run_done);
    end else begin
      fail($sformatf("unknown test %s", test_name));
    end
    $display("%s: %0d packets and %0d beats checked, %0d beats sent, %0d core cycles",
             test_name, packets_checked, beats_checked, beats_sent, core_cycle);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, error_count);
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
      run_random();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_start);
    if (test_name == "backpressure") begin
      run_backpressure();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_start);
    if (test_name == "multislice") begin
      run_multislice();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_start);
    if (test_name == "drain4k") begin
      run_drain4k();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_start);
    if (test_name == "registers") begin
      run_registers();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_start);
    if (test_name == "virus") begin
      run_virus();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_start);
    if (test_name == "resets") begin
      run_resets();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_start);
    if (test_name == "errors") begin
      run_errors();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_start);
    if (test_name == "slowpath") begin
      run_slowpath();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_start);
    if (test_name == "aging") begin
      run_aging();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_start);
    if (test_name == "corners") begin
      run_corners();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_start);
    if (test_name == "bist") begin
      run_bist();
      run_done = 1'b1;
    end
  end

  // watchdog, about twice the run's own length
  initial begin
    string name;
    name = "random";
    void'($value$plusargs("test=%s", name));
    case (name)
      "virus", "aging": watchdog_ns = 20000.0;
      "corners": watchdog_ns = 90000.0;
      "random", "multislice": watchdog_ns = 30000.0;
      "backpressure", "errors", "registers", "slowpath": watchdog_ns = 40000.0;
      "drain4k", "bist": watchdog_ns = 60000.0;
      default: watchdog_ns = 120000.0;
    endcase
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    #(watchdog_ns);
    $display("BENCH FAIL %s: watchdog at %0t", test_name, $realtime);
    $finish;
  end

endmodule
