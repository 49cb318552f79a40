module rsu_bist #(
  parameter int READ_LATENCY = 3
) (
  input  logic          core_clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          ctl_bist_start,
  input  logic          ctl_bist_loop,
  input  logic          control_idle,
  input  logic          buffer_idle,
  output logic          bist_hold,
  output logic          bist_drop,
  output logic          bist_freeze,
  output logic          bist_active,
  output logic          bist_ce,
  output logic          bist_we,
  output logic [7:0]    bist_addr,
  output logic [63:0]   bist_wdata,
  input  logic [1023:0] bist_rdata,
  output logic          ctl_bist_done,
  output logic          ctl_bist_fail
);

  localparam logic [63:0] PATTERN = {32{2'b01}};
  localparam int COUNT_WIDTH = $clog2(READ_LATENCY + 2);
  localparam logic [COUNT_WIDTH-1:0] DRAIN_LAST = COUNT_WIDTH'(READ_LATENCY);
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    RUN,
    DRAIN
  } state_t;

  state_t                 state;
  state_t                 state_next;
  logic                   gate_enable;
  logic                   gated_clk;
  logic                   start_accept;
  logic                   settle;
  logic                   idle_first;
  logic                   idle_seen;
  logic [COUNT_WIDTH-1:0] drain_count;

  logic [2:0]             element;
  logic [2:0]             element_next;
  logic [7:0]             address;
  logic [7:0]             address_next;
  logic                   second;
  logic                   second_next;
  logic                   lead;
  logic                   lead_next;
  logic                   phase;
  logic                   phase_next;
  logic                   background;
  logic                   background_next;
  logic                   write_next;
  logic                   access_next;

  logic                   two_ops;
  logic                   descending;
  logic                   last_address;
  logic [2:0]             following;
  logic                   following_descending;
  logic                   following_write_value;

  logic                   issue_check;
  logic                   issue_polarity;
  logic [READ_LATENCY:1]  check_pipe;
  logic [READ_LATENCY:1]  polarity_pipe;
  logic [15:0]            any_set;
  logic [15:0]            all_set;
  logic [15:0]            mismatch_next;
  logic [15:0]            mismatch;
  logic                   mismatch_valid;

  // engine clock, stopped while idle
  assign gate_enable = (state != IDLE) || !rst_n;

  rsu_clock_gate u_clock_gate (
    .clk         (core_clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // march c- elements
  // 0 up (w0 r0), 1 up (r0 w1), 2 up (r1 w0), 3 down (r0 w1), 4 down (r1 w0), 5 up (r0)
  // element 0 reads each word back after writing it. with two accesses per word every
  // write of an element falls on the same polarity of the inverting data.
  assign two_ops               = (element != LAST_ELEMENT);
  assign descending            = (element == 3'd3) || (element == 3'd4);
  assign last_address          = descending ? (address == 8'd0) : (address == 8'd255);
  assign following             = element + 3'd1;
  assign following_descending  = (following == 3'd3) || (following == 3'd4);
  assign following_write_value = (following == 3'd1) || (following == 3'd3);

  assign start_accept = (state == IDLE) && ctl_bist_start;

  // sequencer
  // the write data inverts every cycle, so a write lands on its wanted polarity only in
  // every other cycle. an element whose write would fall on the wrong polarity starts with
  // one extra read of its first address.
  always_comb begin
    state_next      = state;
    element_next    = element;
    address_next    = address;
    second_next     = second;
    lead_next       = lead;
    background_next = background;
    phase_next      = !phase;

    case (state)
      IDLE: begin
        if (ctl_bist_start) begin
          state_next = WAIT;
        end
      end

      WAIT: begin
        if (idle_seen) begin
          state_next      = RUN;
          element_next    = 3'd0;
          address_next    = 8'd0;
          second_next     = 1'b0;
          lead_next       = 1'b0;
          background_next = 1'b0;
          phase_next      = 1'b0;
        end
      end

      RUN: begin
        if (lead) begin
          lead_next = 1'b0;
        end else if (two_ops && !second) begin
          second_next = 1'b1;
        end else if (!last_address) begin
          address_next = descending ? address - 8'd1 : address + 8'd1;
          second_next  = 1'b0;
        end else if (element != LAST_ELEMENT) begin
          element_next = following;
          address_next = following_descending ? 8'd255 : 8'd0;
          second_next  = 1'b0;
          lead_next    = (following != LAST_ELEMENT) && (phase_next == (background ^ following_write_value));
        end else if (ctl_bist_loop) begin
          element_next    = 3'd0;
          address_next    = 8'd0;
          second_next     = 1'b0;
          background_next = phase_next;
        end else begin
          state_next = DRAIN;
        end
      end

      DRAIN: begin
        if (drain_count == DRAIN_LAST) begin
          state_next = IDLE;
        end
      end

      default: begin
        state_next = IDLE;
      end
    endcase
  end

  assign access_next = (state_next == RUN);
  assign write_next  = access_next && !lead_next && ((element_next == 3'd0) ? !second_next : second_next);

  // control state
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      state         <= IDLE;
      bist_hold     <= 1'b0;
      bist_active   <= 1'b0;
      bist_drop     <= 1'b0;
      ctl_bist_done <= 1'b0;
      ctl_bist_fail <= 1'b0;
    end else begin
      state       <= state_next;
      bist_hold   <= (state_next != IDLE);
      bist_active <= (state_next == RUN) || (state_next == DRAIN);
      bist_drop   <= (state == WAIT) && idle_seen;
      if (start_accept) begin
        ctl_bist_done <= 1'b0;
        ctl_bist_fail <= 1'b0;
      end else begin
        if ((state == DRAIN) && (drain_count == DRAIN_LAST)) begin
          ctl_bist_done <= 1'b1;
        end
        if (mismatch_valid && (mismatch != 16'd0)) begin
          ctl_bist_fail <= 1'b1;
        end
      end
    end
  end

  // idle handshake
  // the idle inputs are sampled from the second cycle of bist_hold on, because a beat
  // accepted in the first cycle may not yet show in control_idle. the slice must be idle
  // in two cycles in a row. bist_freeze stops the aging sweep from the cycle after the
  // first idle sample until the drop has acted, so the sweep cannot start a flush that
  // the drop would cut: a sweep commit in the first idle cycle sets its flushing flag,
  // which clears control_idle in the second.
  assign bist_freeze = idle_first || idle_seen || bist_drop;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      settle      <= 1'b0;
      idle_first  <= 1'b0;
      idle_seen   <= 1'b0;
      drain_count <= '0;
    end else begin
      settle     <= (state == WAIT);
      idle_first <= settle && control_idle && buffer_idle;
      idle_seen  <= idle_first && settle && control_idle && buffer_idle;
      if (state == DRAIN) begin
        drain_count <= drain_count + 1'b1;
      end else begin
        drain_count <= '0;
      end
    end
  end

  // address and access
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      element    <= 3'd0;
      address    <= 8'd0;
      second     <= 1'b0;
      lead       <= 1'b0;
      phase      <= 1'b0;
      background <= 1'b0;
      bist_ce    <= 1'b0;
      bist_we    <= 1'b0;
    end else begin
      element    <= element_next;
      address    <= address_next;
      second     <= second_next;
      lead       <= lead_next;
      phase      <= phase_next;
      background <= background_next;
      bist_ce    <= access_next;
      bist_we    <= write_next;
    end
  end

  assign bist_addr = address;

  // write data, inverted every cycle
  always_ff @(posedge gated_clk) begin
    if (state == WAIT) begin
      bist_wdata <= PATTERN;
    end else begin
      bist_wdata <= ~bist_wdata;
    end
  end

  // expected data follows the read to the lane read registers
  assign issue_check    = bist_ce && !bist_we;
  assign issue_polarity = background ^ ((element == 3'd2) || (element == 3'd4));

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      check_pipe     <= '0;
      mismatch_valid <= 1'b0;
    end else begin
      check_pipe[1] <= issue_check;
      for (int i = 2; i <= READ_LATENCY; i++) begin
        check_pipe[i] <= check_pipe[i-1];
      end
      mismatch_valid <= check_pipe[READ_LATENCY];
    end
  end

  always_ff @(posedge gated_clk) begin
    polarity_pipe[1] <= issue_polarity;
    for (int i = 2; i <= READ_LATENCY; i++) begin
      polarity_pipe[i] <= polarity_pipe[i-1];
    end
  end

  // compare all sixteen macros
  // each word is reduced against the fixed pattern both ways and the polarity selects one,
  // so the polarity register drives sixteen muxes instead of 1024 xor gates.
  always_comb begin
    for (int m = 0; m < 16; m++) begin
      any_set[m]       = |(bist_rdata[64*m +: 64] ^ PATTERN);
      all_set[m]       = &(bist_rdata[64*m +: 64] ^ PATTERN);
      mismatch_next[m] = polarity_pipe[READ_LATENCY] ? !all_set[m] : any_set[m];
    end
  end

  always_ff @(posedge gated_clk) begin
    mismatch <= mismatch_next;
  end

endmodule
