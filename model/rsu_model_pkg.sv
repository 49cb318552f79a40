// usage: keep one rsu_slice_model for each slice. Give it every fragment that the slice takes, in
// arrival order, as an rsu_fragment. Call fragment_start() in the cycle its first beat is taken and
// fragment_end() three cycles after its last beat is taken, when its context update lands, so that a
// fragment starting within three cycles of another's last beat matches the table as it was before
// that update. Where fragments are far apart, fragment() does both. Call age_tick() for each
// ctl_age_tick, set_age_limit() whenever ctl_age_limit changes, bist_drop() when BIST starts on an
// idle slice, and reset() with the slice. Expected packets collect in expected[]. Hand every packet
// seen at the output to take_match(), which removes and returns its expected packet and frees the
// contexts that the slice frees at that point, or returns null with the reason. Complete datagrams
// must leave in order of completion, and slow-path packets may leave in any order. The event counts
// are count_done, count_overlap, count_duplicate, count_slow, count_aged and count_invalid.
package rsu_model_pkg;

  localparam int CONTEXTS = 8;
  localparam int UNITS = 512;
  localparam int CONTEXT_BYTES = 4096;
  localparam int AGE_MAX = 255;

  typedef enum int {
    PACKET_COMPLETE,
    PACKET_FLUSH,
    PACKET_FORWARD,
    PACKET_SEEN
  } packet_kind_t;

  typedef enum int {
    CONTEXT_FREE,
    CONTEXT_OPEN,
    CONTEXT_SLOW,
    CONTEXT_DRAINING,
    CONTEXT_DROPPED,
    CONTEXT_AGING
  } context_state_t;

  typedef enum int {
    ACTION_NONE,
    ACTION_STORE,
    ACTION_FORWARD_SLOW,
    ACTION_FORWARD_NO_CONTEXT,
    ACTION_DUPLICATE
  } fragment_action_t;

  // dispatch hash of the top, for a bench that routes fragments to slice models
  function automatic int rsu_slice_of_key(bit [15:0] tunnel, bit [31:0] ident);
    bit [47:0] key;
    bit [2:0] slice;
    key = {tunnel, ident};
    slice = '0;
    for (int i = 0; i < 16; i++) begin
      slice = slice ^ key[3*i +: 3];
    end
    return int'(slice);
  endfunction

  class rsu_fragment;
    bit [15:0] tunnel;
    bit [31:0] ident;
    bit [12:0] offset;
    bit more;
    byte unsigned data[];
    fragment_action_t action;
    int context_index;

    function new(bit [15:0] tunnel = '0, bit [31:0] ident = '0, bit [12:0] offset = '0, bit more = 1'b0);
      this.tunnel = tunnel;
      this.ident = ident;
      this.offset = offset;
      this.more = more;
      this.action = ACTION_NONE;
      this.context_index = -1;
    endfunction

    function int length();
      return data.size();
    endfunction

    function int beats();
      return (data.size() + 31) / 32;
    endfunction

    function int end_unit();
      return int'(offset) + (data.size() + 7) / 8;
    endfunction

    // bytes past the end carry a fixed pattern, never zeros, so that a slice using them shows
    function bit [255:0] beat_data(int beat);
      bit [255:0] word;
      for (int i = 0; i < 32; i++) begin
        int index;
        index = 32 * beat + i;
        if (index < data.size()) begin
          word[8*i +: 8] = data[index];
        end else begin
          word[8*i +: 8] = 8'hc3 ^ 8'(i);
        end
      end
      return word;
    endfunction

    function bit [31:0] beat_keep(int beat);
      bit [31:0] keep;
      for (int i = 0; i < 32; i++) begin
        keep[i] = (32 * beat + i) < data.size();
      end
      return keep;
    endfunction

    function int beat_groups(int beat);
      int bytes;
      bytes = data.size() - 32 * beat;
      if (bytes > 32) begin
        bytes = 32;
      end
      return (bytes + 7) / 8;
    endfunction

    function string describe();
      return $sformatf("fragment %h/%h units [%0d,%0d) bytes %0d more %0d", tunnel, ident, offset,
                       end_unit(), data.size(), more);
    endfunction
  endclass

  class rsu_packet;
    packet_kind_t kind;
    bit slow;
    bit [15:0] tunnel;
    bit [31:0] ident;
    bit [12:0] offset;
    bit more;
    bit [255:0] data[$];
    bit [31:0] keep[$];
    int context_index;
    int first_cycle;
    int last_cycle;

    function new();
      kind = PACKET_SEEN;
      context_index = -1;
      first_cycle = 0;
      last_cycle = 0;
    endfunction

    function int kept_bytes();
      int count;
      count = 0;
      foreach (keep[k]) begin
        count += $countones(keep[k]);
      end
      return count;
    endfunction

    function string header();
      string kind_name;
      case (kind)
        PACKET_COMPLETE: kind_name = "complete";
        PACKET_FLUSH: kind_name = "flush";
        PACKET_FORWARD: kind_name = "forward";
        default: kind_name = "seen";
      endcase
      return $sformatf("%s slow %0d key %h/%h offset %0d more %0d beats %0d bytes %0d", kind_name,
                       slow, tunnel, ident, offset, more, data.size(), kept_bytes());
    endfunction

    // empty when observed matches this expected packet on every field and every kept byte
    function string differences(rsu_packet observed, int limit = 4);
      string text;
      int shown;
      text = "";
      shown = 0;
      if (observed.slow != slow) begin
        text = {text, $sformatf(" slow exp %0d got %0d;", slow, observed.slow)};
      end
      if (observed.tunnel != tunnel || observed.ident != ident) begin
        text = {text, $sformatf(" key exp %h/%h got %h/%h;", tunnel, ident, observed.tunnel,
                                observed.ident)};
      end
      if (observed.offset != offset) begin
        text = {text, $sformatf(" offset exp %0d got %0d;", offset, observed.offset)};
      end
      if (observed.more != more) begin
        text = {text, $sformatf(" more exp %0d got %0d;", more, observed.more)};
      end
      if (observed.data.size() != data.size()) begin
        text = {text, $sformatf(" beats exp %0d got %0d;", data.size(), observed.data.size())};
      end
      for (int k = 0; k < data.size() && k < observed.data.size(); k++) begin
        if (observed.keep[k] != keep[k]) begin
          if (shown < limit) begin
            text = {text, $sformatf(" beat %0d keep exp %h got %h;", k, keep[k], observed.keep[k])};
          end
          shown++;
          continue;
        end
        for (int i = 0; i < 32; i++) begin
          if (keep[k][i] && observed.data[k][8*i +: 8] != data[k][8*i +: 8]) begin
            if (shown < limit) begin
              text = {text, $sformatf(" beat %0d byte %0d exp %h got %h;", k, i, data[k][8*i +: 8],
                                      observed.data[k][8*i +: 8])};
            end
            shown++;
          end
        end
      end
      if (shown > limit) begin
        text = {text, $sformatf(" %0d more differences;", shown - limit)};
      end
      return text;
    endfunction
  endclass

  class rsu_context;
    context_state_t state;
    bit [15:0] tunnel;
    bit [31:0] ident;
    int in_flight;
    int age;
    bit total_known;
    int total;
    int range_low[$];
    int range_high[$];
    int flush_pending;
    byte unsigned store[CONTEXT_BYTES];

    function new();
      clear();
    endfunction

    function void clear();
      state = CONTEXT_FREE;
      in_flight = 0;
      age = 0;
      total_known = 1'b0;
      total = 0;
      range_low.delete();
      range_high.delete();
      flush_pending = 0;
    endfunction

    function bit has_key(bit [15:0] tunnel, bit [31:0] ident);
      return this.tunnel == tunnel && this.ident == ident;
    endfunction
  endclass

  class rsu_slice_model;
    int ranges;
    int age_limit;
    rsu_context contexts[CONTEXTS];
    rsu_packet expected[$];
    int unsigned count_done;
    int unsigned count_overlap;
    int unsigned count_duplicate;
    int unsigned count_slow;
    int unsigned count_aged;
    int unsigned count_invalid;

    function new(int ranges = 6);
      this.ranges = ranges;
      age_limit = 0;
      foreach (contexts[i]) begin
        contexts[i] = new();
      end
      reset();
    endfunction

    // contexts, queued packets and counts; the age limit is an input and stays
    function void reset();
      foreach (contexts[i]) begin
        contexts[i].clear();
      end
      expected.delete();
      count_done = 0;
      count_overlap = 0;
      count_duplicate = 0;
      count_slow = 0;
      count_aged = 0;
      count_invalid = 0;
    endfunction

    function int free_contexts();
      int count;
      count = 0;
      foreach (contexts[i]) begin
        if (contexts[i].state == CONTEXT_FREE) begin
          count++;
        end
      end
      return count;
    endfunction

    function int find_key(bit [15:0] tunnel, bit [31:0] ident, context_state_t state);
      foreach (contexts[i]) begin
        if (contexts[i].state == state && contexts[i].has_key(tunnel, ident)) begin
          return i;
        end
      end
      return -1;
    endfunction

    function context_state_t key_state(bit [15:0] tunnel, bit [31:0] ident);
      foreach (contexts[i]) begin
        if (contexts[i].state != CONTEXT_FREE && contexts[i].has_key(tunnel, ident)) begin
          return contexts[i].state;
        end
      end
      return CONTEXT_FREE;
    endfunction

    // key match and allocation
    function void fragment_start(rsu_fragment fragment);
      int index;
      // an aged context still flushing takes its key's fragments to the slow path
      index = find_key(fragment.tunnel, fragment.ident, CONTEXT_OPEN);
      if (index < 0) begin
        index = find_key(fragment.tunnel, fragment.ident, CONTEXT_SLOW);
      end
      if (index < 0) begin
        index = find_key(fragment.tunnel, fragment.ident, CONTEXT_AGING);
      end
      if (index >= 0) begin
        contexts[index].in_flight++;
        contexts[index].age = 0;
        fragment.context_index = index;
        if (contexts[index].state != CONTEXT_OPEN) begin
          fragment.action = ACTION_FORWARD_SLOW;
        end else begin
          fragment.action = ACTION_STORE;
        end
        return;
      end

      index = find_key(fragment.tunnel, fragment.ident, CONTEXT_DRAINING);
      if (index >= 0) begin
        fragment.context_index = index;
        fragment.action = ACTION_DUPLICATE;
        count_duplicate++;
        return;
      end

      index = -1;
      foreach (contexts[i]) begin
        if (index < 0 && contexts[i].state == CONTEXT_FREE && contexts[i].in_flight == 0) begin
          index = i;
        end
      end
      if (index < 0) begin
        fragment.context_index = -1;
        fragment.action = ACTION_FORWARD_NO_CONTEXT;
        count_slow++;
        return;
      end
      contexts[index].clear();
      contexts[index].state = CONTEXT_OPEN;
      contexts[index].tunnel = fragment.tunnel;
      contexts[index].ident = fragment.ident;
      contexts[index].in_flight = 1;
      fragment.context_index = index;
      fragment.action = ACTION_STORE;
    endfunction

    // range update at the fragment's last beat
    function void fragment_end(rsu_fragment fragment);
      rsu_context entry;
      if (fragment.action == ACTION_DUPLICATE) begin
        return;
      end
      if (fragment.action == ACTION_FORWARD_NO_CONTEXT) begin
        emit_forward(fragment, 0);
        return;
      end
      entry = contexts[fragment.context_index];
      entry.in_flight--;

      // the context was dropped while this fragment was in flight
      if (entry.state == CONTEXT_DROPPED) begin
        count_invalid++;
        if (entry.in_flight == 0) begin
          entry.clear();
        end
        return;
      end

      // completed by the fragment ahead: a duplicate of a complete datagram
      if (entry.state == CONTEXT_DRAINING) begin
        count_duplicate++;
        return;
      end

      if (entry.state == CONTEXT_SLOW) begin
        emit_forward(fragment, 0);
        sweep();
        return;
      end

      if (entry.state == CONTEXT_AGING) begin
        emit_forward(fragment, 0);
        if (entry.flush_pending == 0 && entry.in_flight == 0) begin
          entry.clear();
        end
        return;
      end

      update_open(fragment, entry);
      sweep();
    endfunction

    function void fragment(rsu_fragment fragment);
      fragment_start(fragment);
      fragment_end(fragment);
    endfunction

    function void update_open(rsu_fragment fragment, rsu_context entry);
      int stored_beats;
      int low;
      int high;
      int fragment_total;
      bit total_known;
      int total;
      bit invalid;
      int left;
      int right;

      // beats at or past unit 512 go to the slow path with the rest of the fragment
      stored_beats = fragment.beats();
      for (int b = 0; b < fragment.beats(); b++) begin
        if (int'(fragment.offset) + 4 * b + fragment.beat_groups(b) - 1 >= UNITS) begin
          stored_beats = b;
          break;
        end
      end
      fragment_total = 8 * int'(fragment.offset) + fragment.length();
      if (stored_beats < fragment.beats()) begin
        emit_forward(fragment, stored_beats);
        count_slow++;
        entry.state = CONTEXT_SLOW;
        if (stored_beats > 0) begin
          write_store(fragment, entry, 32 * stored_beats);
          insert_range(entry, int'(fragment.offset), int'(fragment.offset) + 4 * stored_beats);
        end
        if (!fragment.more) begin
          entry.total_known = 1'b1;
          entry.total = fragment_total;
        end
        flush(entry, fragment.context_index);
        return;
      end

      // length consistency
      low = int'(fragment.offset);
      high = fragment.end_unit();
      total_known = entry.total_known || !fragment.more;
      total = entry.total_known ? entry.total : fragment_total;
      invalid = 1'b0;
      if (fragment.more && (fragment.length() % 8) != 0) begin
        invalid = 1'b1;
      end
      if (!fragment.more && entry.total_known && entry.total != fragment_total) begin
        invalid = 1'b1;
      end
      if (total_known) begin
        if (high > (total + 7) / 8) begin
          invalid = 1'b1;
        end
        foreach (entry.range_high[i]) begin
          if (entry.range_high[i] > (total + 7) / 8) begin
            invalid = 1'b1;
          end
        end
      end
      if (invalid) begin
        count_invalid++;
        drop(entry);
        return;
      end

      // overlap
      foreach (entry.range_low[i]) begin
        if (low < entry.range_high[i] && entry.range_low[i] < high) begin
          count_overlap++;
          drop(entry);
          return;
        end
      end

      write_store(fragment, entry, fragment.length());
      if (!fragment.more) begin
        entry.total_known = 1'b1;
        entry.total = fragment_total;
      end

      // merge, or overflow of the range table
      left = -1;
      right = -1;
      foreach (entry.range_low[i]) begin
        if (entry.range_high[i] == low) begin
          left = i;
        end
        if (entry.range_low[i] == high) begin
          right = i;
        end
      end
      if (left < 0 && right < 0 && entry.range_low.size() >= ranges) begin
        insert_range(entry, low, high);
        count_slow++;
        entry.state = CONTEXT_SLOW;
        flush(entry, fragment.context_index);
        return;
      end
      insert_range(entry, low, high);

      // completion
      if (entry.total_known && entry.range_low.size() == 1 && entry.range_low[0] == 0
          && entry.range_high[0] == (entry.total + 7) / 8) begin
        entry.state = CONTEXT_DRAINING;
        count_done++;
        emit_complete(entry, fragment.context_index);
      end
    endfunction

    function void write_store(rsu_fragment fragment, rsu_context entry, int bytes);
      for (int i = 0; i < bytes && i < fragment.length(); i++) begin
        entry.store[8 * int'(fragment.offset) + i] = fragment.data[i];
      end
    endfunction

    // adds [low, high) and merges it with any range that it touches
    function void insert_range(rsu_context entry, int low, int high);
      int i;
      i = 0;
      while (i < entry.range_low.size()) begin
        if (entry.range_high[i] == low || entry.range_low[i] == high) begin
          if (entry.range_low[i] < low) begin
            low = entry.range_low[i];
          end
          if (entry.range_high[i] > high) begin
            high = entry.range_high[i];
          end
          entry.range_low.delete(i);
          entry.range_high.delete(i);
          i = 0;
        end else begin
          i++;
        end
      end
      i = 0;
      while (i < entry.range_low.size() && entry.range_low[i] < low) begin
        i++;
      end
      entry.range_low.insert(i, low);
      entry.range_high.insert(i, high);
    endfunction

    function void drop(rsu_context entry);
      entry.range_low.delete();
      entry.range_high.delete();
      if (entry.in_flight == 0) begin
        entry.clear();
      end else begin
        entry.state = CONTEXT_DROPPED;
      end
    endfunction

    function void flush(rsu_context entry, int index);
      entry.flush_pending = 0;
      foreach (entry.range_low[i]) begin
        emit_flush(entry, index, entry.range_low[i], entry.range_high[i]);
        entry.flush_pending++;
      end
      entry.range_low.delete();
      entry.range_high.delete();
    endfunction

    function void emit_complete(rsu_context entry, int index);
      rsu_packet packet;
      packet = new();
      packet.kind = PACKET_COMPLETE;
      packet.slow = 1'b0;
      packet.tunnel = entry.tunnel;
      packet.ident = entry.ident;
      packet.offset = '0;
      packet.more = 1'b0;
      packet.context_index = index;
      fill_from_store(packet, entry, 0, entry.total);
      expected.push_back(packet);
    endfunction

    function void emit_flush(rsu_context entry, int index, int low, int high);
      rsu_packet packet;
      bit ends_total;
      int end_byte;
      ends_total = entry.total_known && high == (entry.total + 7) / 8;
      end_byte = ends_total ? entry.total : 8 * high;
      packet = new();
      packet.kind = PACKET_FLUSH;
      packet.slow = 1'b1;
      packet.tunnel = entry.tunnel;
      packet.ident = entry.ident;
      packet.offset = 13'(4 * (low / 4));
      packet.more = !ends_total;
      packet.context_index = index;
      fill_from_store(packet, entry, 8 * low, end_byte);
      expected.push_back(packet);
    endfunction

    // whole beats from the row holding first_byte; keep marks [first_byte, end_byte)
    function void fill_from_store(rsu_packet packet, rsu_context entry, int first_byte, int end_byte);
      int beat_first;
      int beat_end;
      beat_first = first_byte / 32;
      beat_end = (end_byte + 31) / 32;
      for (int k = beat_first; k < beat_end; k++) begin
        bit [255:0] word;
        bit [31:0] keep;
        word = '0;
        keep = '0;
        for (int i = 0; i < 32; i++) begin
          int index;
          index = 32 * k + i;
          if (index >= first_byte && index < end_byte) begin
            keep[i] = 1'b1;
            word[8*i +: 8] = entry.store[index];
          end
        end
        packet.data.push_back(word);
        packet.keep.push_back(keep);
      end
    endfunction

    function void emit_forward(rsu_fragment fragment, int first_beat);
      rsu_packet packet;
      packet = new();
      packet.kind = PACKET_FORWARD;
      packet.slow = 1'b1;
      packet.tunnel = fragment.tunnel;
      packet.ident = fragment.ident;
      packet.offset = 13'(int'(fragment.offset) + 4 * first_beat);
      packet.more = fragment.more;
      packet.context_index = fragment.context_index;
      for (int b = first_beat; b < fragment.beats(); b++) begin
        packet.data.push_back(fragment.beat_data(b));
        packet.keep.push_back(fragment.beat_keep(b));
      end
      expected.push_back(packet);
    endfunction

    function void set_age_limit(int limit);
      age_limit = limit;
      sweep();
    endfunction

    function void age_tick();
      foreach (contexts[i]) begin
        if (contexts[i].state != CONTEXT_FREE && contexts[i].age < AGE_MAX) begin
          contexts[i].age++;
        end
      end
      sweep();
    endfunction

    // an aged open context sends its ranges to the slow path before it is freed
    function void sweep();
      if (age_limit == 0) begin
        return;
      end
      foreach (contexts[i]) begin
        rsu_context entry;
        entry = contexts[i];
        if (entry.in_flight != 0 || entry.age <= age_limit) begin
          continue;
        end
        if (entry.state == CONTEXT_OPEN) begin
          count_aged++;
          entry.state = CONTEXT_AGING;
          flush(entry, i);
          if (entry.flush_pending == 0) begin
            entry.clear();
          end
        end else if (entry.state == CONTEXT_SLOW && entry.flush_pending == 0) begin
          count_aged++;
          entry.clear();
        end
      end
    endfunction

    function void bist_drop();
      foreach (contexts[i]) begin
        if (contexts[i].state == CONTEXT_OPEN || contexts[i].state == CONTEXT_SLOW) begin
          contexts[i].clear();
        end
      end
    endfunction

    function void packet_seen(rsu_packet packet);
      rsu_context entry;
      if (packet.kind == PACKET_FORWARD || packet.context_index < 0) begin
        return;
      end
      entry = contexts[packet.context_index];
      if (packet.kind == PACKET_COMPLETE) begin
        if (entry.state == CONTEXT_DRAINING) begin
          entry.clear();
        end
        return;
      end
      if (entry.flush_pending > 0) begin
        entry.flush_pending--;
      end
      if (entry.flush_pending == 0) begin
        if (entry.state == CONTEXT_AGING && entry.in_flight == 0) begin
          entry.clear();
        end else if (entry.state == CONTEXT_SLOW) begin
          sweep();
        end
      end
    endfunction

    // complete datagrams in order of completion, slow-path packets in any order
    function rsu_packet take_match(rsu_packet observed, output string reason);
      int first_complete;
      int candidate;
      rsu_packet nearest;
      reason = "";
      nearest = null;
      if (!observed.slow) begin
        first_complete = -1;
        foreach (expected[i]) begin
          if (first_complete < 0 && expected[i].kind == PACKET_COMPLETE) begin
            first_complete = i;
          end
        end
        if (first_complete < 0) begin
          reason = "no complete datagram is expected";
          return null;
        end
        reason = expected[first_complete].differences(observed);
        if (reason == "") begin
          rsu_packet found;
          found = expected[first_complete];
          expected.delete(first_complete);
          packet_seen(found);
          return found;
        end
        foreach (expected[i]) begin
          if (i > first_complete && expected[i].kind == PACKET_COMPLETE
              && expected[i].differences(observed) == "") begin
            reason = $sformatf("out of completion order, expected first %s",
                               expected[first_complete].header());
            return null;
          end
        end
        reason = $sformatf("against %s:%s", expected[first_complete].header(), reason);
        return null;
      end

      candidate = -1;
      foreach (expected[i]) begin
        if (expected[i].slow && expected[i].differences(observed) == "") begin
          rsu_packet found;
          found = expected[i];
          expected.delete(i);
          packet_seen(found);
          return found;
        end
        if (candidate < 0 && expected[i].slow && expected[i].tunnel == observed.tunnel
            && expected[i].ident == observed.ident && expected[i].offset == observed.offset) begin
          candidate = i;
        end
      end
      if (candidate < 0) begin
        foreach (expected[i]) begin
          if (candidate < 0 && expected[i].slow && expected[i].tunnel == observed.tunnel
              && expected[i].ident == observed.ident) begin
            candidate = i;
          end
        end
      end
      // a local handle, since Verilator may evaluate the message before the test
      if (candidate >= 0) begin
        nearest = expected[candidate];
      end
      if (nearest == null) begin
        reason = "no slow-path packet of this key is expected";
      end else begin
        reason = {"nearest ", nearest.header(), ":", nearest.differences(observed)};
      end
      return null;
    endfunction
  endclass

endpackage
