module rsu_column_control (
  input  logic        core_clk,
  input  logic        rst_n,

  input  logic        age_tick,
  input  logic [7:0]  age_limit,
  input  logic        bist_start,
  input  logic        bist_loop,
  output logic        ctl_age_tick,
  output logic [7:0]  ctl_age_limit,
  output logic        ctl_bist_start,
  output logic        ctl_bist_loop,
  output logic [1:0]  slice_rst_n,

  input  logic [1:0]  ctl_bist_done,
  input  logic [1:0]  ctl_bist_fail,
  input  logic [1:0]  ctl_event_done,
  input  logic [1:0]  ctl_event_overlap,
  input  logic [1:0]  ctl_event_duplicate,
  input  logic [1:0]  ctl_event_slow,
  input  logic [1:0]  ctl_event_aged,
  input  logic [1:0]  ctl_event_invalid,
  output logic [1:0]  bist_done,
  output logic [1:0]  bist_fail,
  output logic [11:0] events
);

  // slice resets
  always_ff @(posedge core_clk) begin
    slice_rst_n <= {rst_n, rst_n};
  end

  // controls to the slices
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      ctl_age_tick   <= 1'b0;
      ctl_bist_start <= 1'b0;
    end else begin
      ctl_age_tick   <= age_tick;
      ctl_bist_start <= bist_start;
    end
  end

  always_ff @(posedge core_clk) begin
    ctl_age_limit <= age_limit;
    ctl_bist_loop <= bist_loop;
  end

  // status and events from the slices
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      bist_done <= 2'b00;
      bist_fail <= 2'b00;
      events    <= 12'd0;
    end else begin
      bist_done <= ctl_bist_done;
      bist_fail <= ctl_bist_fail;
      events    <= {ctl_event_invalid, ctl_event_aged, ctl_event_slow,
                    ctl_event_duplicate, ctl_event_overlap, ctl_event_done};
    end
  end

endmodule
