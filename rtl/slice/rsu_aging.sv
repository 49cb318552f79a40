module rsu_aging (
  input  logic            core_clk,
  input  logic            rst_n,
  input  logic [7:0]      age_limit,

  input  logic [7:0][1:0] context_state,
  input  logic [7:0]      count_zero,
  input  logic [7:0][7:0] context_age,
  input  logic [7:0]      flushing,
  input  logic [7:0]      job_busy,
  input  logic [7:0]      aged,
  input  logic [7:0]      lookup_hit,
  input  logic            bist_freeze,

  output logic            sweep_commit,
  output logic [2:0]      sweep_context,
  output logic            event_aged
);

  localparam logic [1:0] STATE_OPEN = 2'd1;
  localparam logic [1:0] STATE_SLOW = 2'd2;

  logic [1:0] state_now;
  logic       open_now;
  logic       slow_done;
  logic       expired;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      sweep_context <= 3'd0;
    end else begin
      sweep_context <= sweep_context + 3'd1;
    end
  end

  // a key match in the same cycle keeps the context, so the count is rechecked here
  assign state_now = context_state[sweep_context];
  assign open_now = state_now == STATE_OPEN;
  // an aged context leaves by itself once its flush is done
  assign slow_done = state_now == STATE_SLOW && !aged[sweep_context] && !flushing[sweep_context] && !job_busy[sweep_context];
  assign expired = age_limit != 8'd0 && context_age[sweep_context] > age_limit;
  // no commit while BIST has found the slice idle and is about to free the contexts
  assign sweep_commit = expired && count_zero[sweep_context] && (open_now || slow_done) && !lookup_hit[sweep_context]
                        && !bist_freeze;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      event_aged <= 1'b0;
    end else begin
      event_aged <= sweep_commit;
    end
  end

endmodule
