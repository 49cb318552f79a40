module rsu_completion_queue (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         job_valid,
  output logic         job_ready,
  input  logic [2:0]   job_context,
  input  logic [8:0]   job_first_unit,
  input  logic [12:0]  job_end_byte,
  input  logic         job_slow,
  input  logic         job_more,
  input  logic [15:0]  job_tunnel,
  input  logic [31:0]  job_ident,
  output logic         next_valid,
  output logic [2:0]   next_context,
  output logic [6:0]   next_first_quad,
  output logic [6:0]   next_last_quad,
  output logic [2:0]   next_slot,
  input  logic         next_take,
  input  logic [2:0]   header_slot,
  input  logic         header_release,
  output logic         header_slow,
  output logic         header_more,
  output logic [15:0]  header_tunnel,
  output logic [31:0]  header_ident,
  output logic [8:0]   header_first_unit,
  output logic [4:0]   header_last_byte,
  output logic         empty
);

  localparam int DEPTH = 8;

  logic [DEPTH-1:0][2:0]  entry_context;
  logic [DEPTH-1:0][8:0]  entry_first_unit;
  logic [DEPTH-1:0][11:0] entry_last_byte;
  logic [DEPTH-1:0]       entry_slow;
  logic [DEPTH-1:0]       entry_more;
  logic [DEPTH-1:0][15:0] entry_tunnel;
  logic [DEPTH-1:0][31:0] entry_ident;

  logic [3:0]  write_pointer;
  logic [3:0]  issue_pointer;
  logic [3:0]  release_pointer;
  logic        push;
  logic        waiting;
  logic [11:0] last_byte;
  logic        unused_end_bit;

  // an entry stays until the last beat of its packet has moved to the output
  assign job_ready = (write_pointer[2:0] != release_pointer[2:0]) || (write_pointer[3] == release_pointer[3]);
  assign push      = job_valid && job_ready;
  assign waiting   = (issue_pointer != write_pointer);
  assign empty     = (write_pointer == release_pointer);

  // the end byte is 1 to 4096, so the last byte index fits in twelve bits
  assign last_byte      = job_end_byte[11:0] - 12'd1;
  assign unused_end_bit = job_end_byte[12];

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      write_pointer   <= '0;
      issue_pointer   <= '0;
      release_pointer <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (next_take) begin
        issue_pointer <= issue_pointer + 4'd1;
      end
      if (header_release) begin
        release_pointer <= release_pointer + 4'd1;
      end
    end
  end

  // entries, each on its own gated clock
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic        entry_clk;
    logic [2:0]  context_value;
    logic [8:0]  first_unit_value;
    logic [11:0] last_byte_value;
    logic        slow_value;
    logic        more_value;
    logic [15:0] tunnel_value;
    logic [31:0] ident_value;

    rsu_clock_gate u_entry_gate (
      .clk         (core_clk),
      .enable      (push && (write_pointer[2:0] == 3'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      context_value    <= job_context;
      first_unit_value <= job_first_unit;
      last_byte_value  <= last_byte;
      slow_value       <= job_slow;
      more_value       <= job_more;
      tunnel_value     <= job_tunnel;
      ident_value      <= job_ident;
    end

    assign entry_context[e]    = context_value;
    assign entry_first_unit[e] = first_unit_value;
    assign entry_last_byte[e]  = last_byte_value;
    assign entry_slow[e]       = slow_value;
    assign entry_more[e]       = more_value;
    assign entry_tunnel[e]     = tunnel_value;
    assign entry_ident[e]      = ident_value;
  end

  // next job for the drain, taken from the input when nothing waits
  assign next_valid      = waiting || push;
  assign next_context    = waiting ? entry_context[issue_pointer[2:0]] : job_context;
  assign next_first_quad = waiting ? entry_first_unit[issue_pointer[2:0]][8:2] : job_first_unit[8:2];
  assign next_last_quad  = waiting ? entry_last_byte[issue_pointer[2:0]][11:5] : last_byte[11:5];
  assign next_slot       = issue_pointer[2:0];

  // packet header for beats moving to the output
  assign header_slow       = entry_slow[header_slot];
  assign header_more       = entry_more[header_slot];
  assign header_tunnel     = entry_tunnel[header_slot];
  assign header_ident      = entry_ident[header_slot];
  assign header_first_unit = entry_first_unit[header_slot];
  assign header_last_byte  = entry_last_byte[header_slot][4:0];

endmodule
