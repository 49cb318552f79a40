module rsu_lane (
  input  logic                core_clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                issue,
  input  logic [1:0]          issue_row,
  input  logic [7:0]          issue_address,
  input  logic                arrive_valid,
  input  logic [1:0]          arrive_row,
  input  logic [7:0]          arrive_address,
  input  logic [63:0]         arrive_data,
  input  logic                bist_active,
  input  logic                bist_ce,
  input  logic                bist_we,
  input  logic [7:0]          bist_addr,
  input  logic [63:0]         bist_wdata,
  output logic [3:0]          macro_ce,
  output logic [3:0]          macro_we,
  output logic [3:0][7:0]     macro_address,
  output logic [3:0][63:0]    macro_wdata,
  input  logic [3:0][63:0]    macro_rdata,
  input  logic [1:0]          read_row,
  output logic [63:0]         read_word,
  output logic [3:0][63:0]    read_data,
  output logic [7:0]          pending_next,
  output logic                stall_next
);

  logic [3:0]       grant;
  logic [7:0]       drain_address;
  logic [3:0]       launch_ce;
  logic [3:0]       launch_we;
  logic [3:0][7:0]  launch_address;
  logic [3:0][63:0] launch_data;
  logic [3:0]       read_pending;

  // drain grant, one flop per macro so that each select drives one macro
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      grant <= '0;
    end else begin
      for (int r = 0; r < 4; r++) begin
        grant[r] <= issue && (issue_row == 2'(r));
      end
    end
  end

  always_ff @(posedge core_clk) begin
    drain_address <= issue_address;
  end

  rsu_write_queue u_write_queue (
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .arrive_valid   (arrive_valid),
    .arrive_row     (arrive_row),
    .arrive_address (arrive_address),
    .arrive_data    (arrive_data),
    .bist_active    (bist_active),
    .bist_ce        (bist_ce),
    .bist_we        (bist_we),
    .bist_addr      (bist_addr),
    .bist_wdata     (bist_wdata),
    .grant          (grant),
    .launch_ce      (launch_ce),
    .launch_we      (launch_we),
    .launch_address (launch_address),
    .launch_data    (launch_data),
    .pending_next   (pending_next),
    .stall_next     (stall_next)
  );

  // final grant mux at the macro pins
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      macro_ce[r]      = grant[r] || launch_ce[r];
      macro_we[r]      = launch_we[r] && !grant[r];
      macro_address[r] = grant[r] ? drain_address : launch_address[r];
      macro_wdata[r]   = launch_data[r];
    end
  end

  // read registers, clocked only in the cycle after a read
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      read_pending <= '0;
    end else begin
      read_pending <= grant | (launch_ce & ~launch_we);
    end
  end

  for (genvar r = 0; r < 4; r++) begin : g_read
    logic        read_clk;
    logic [63:0] read_register;

    rsu_clock_gate u_read_gate (
      .clk         (core_clk),
      .enable      (read_pending[r]),
      .test_enable (scan_en),
      .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
      read_register <= macro_rdata[r];
    end

    assign read_data[r] = read_register;
  end

  assign read_word = read_data[read_row];

endmodule
