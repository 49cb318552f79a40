`timescale 1ns/1ps

module reg_powerup_tb;

  localparam logic [7:0] ADDR_AGE_LIMIT = 8'h08;

  logic         core_clk;
  logic         core_rst_n = 1'b1;
  logic         reg_clk;
  logic         reg_rst_n = 1'b1;
  logic         reg_req;
  logic         reg_write;
  logic [7:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;

  /* verilator lint_off UNUSEDSIGNAL */
  logic         in_tready;
  logic [255:0] out_tdata;
  logic [31:0]  out_tkeep;
  logic         out_tlast;
  logic         out_tvalid;
  logic         out_slow;
  logic [15:0]  out_tunnel;
  logic [31:0]  out_ident;
  logic [12:0]  out_offset;
  logic         out_more;
  logic [8:0]   scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  rsu_top dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .in_tdata   ('0),
    .in_tkeep   ('0),
    .in_tlast   (1'b0),
    .in_tvalid  (1'b0),
    .in_tready  (in_tready),
    .in_tunnel  ('0),
    .in_ident   ('0),
    .in_offset  ('0),
    .in_more    (1'b0),
    .out_tdata  (out_tdata),
    .out_tkeep  (out_tkeep),
    .out_tlast  (out_tlast),
    .out_tvalid (out_tvalid),
    .out_tready (1'b1),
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
    .scan_en    (1'b0),
    .scan_in    ('0),
    .scan_out   (scan_out)
  );

  // run settings
  real         core_period_ns = 0.943;
  real         reg_period_ns = 10.0;
  real         reg_phase_ns = 3.3;
  real         gap_ns = 20.0;
  int          reg_first = 0;
  int          ack_bound = 10;
  logic [31:0] value = 32'h40;

  // clocks, both low until their first rising edge
  realtime last_core_edge = 0.0;
  realtime last_reg_edge = 0.0;
  longint  reg_edge = 0;

  initial begin
    core_clk = 1'b0;
    void'($value$plusargs("core_period_ns=%f", core_period_ns));
    forever begin
      #(core_period_ns / 2.0);
      core_clk = !core_clk;
    end
  end

  initial begin
    reg_clk = 1'b0;
    void'($value$plusargs("reg_phase_ns=%f", reg_phase_ns));
    #(reg_phase_ns);
    forever begin
      reg_clk = 1'b1;
      #(reg_period_ns / 2.0);
      reg_clk = 1'b0;
      #(reg_period_ns / 2.0);
    end
  end

  always @(posedge core_clk) begin
    last_core_edge = $realtime;
  end

  always @(posedge reg_clk) begin
    reg_edge <= reg_edge + 1;
    last_reg_edge = $realtime;
  end

  // reg_ack as the requester sees it at each reg_clk edge
  logic ack_at_edge;

  always @(posedge reg_clk) begin
    ack_at_edge <= reg_ack;
  end

  // reg_ack low whenever reg_rst_n is low, from time 0
  // At time 0 the simulator settles reg_ack from the power-up state before it
  // applies the fall of reg_rst_n, so time 0 is judged once it has settled.
  string in_reset = "";

  initial begin
    #(0.001);
    if (reg_ack && !reg_rst_n) begin
      in_reset = "reg_ack high at time 0 with reg_rst_n low";
    end
  end

  always @(posedge reg_ack) begin
    if (!reg_rst_n && $realtime > 0.0 && in_reset == "") begin
      in_reset = $sformatf("reg_ack rose at %0.3f ns with reg_rst_n low", $realtime);
    end
  end

  always @(negedge reg_rst_n) begin
    #(0.001);
    if (reg_ack && !reg_rst_n && in_reset == "") begin
      in_reset = $sformatf("reg_ack still high after reg_rst_n fell at %0.3f ns", $realtime - 0.001);
    end
  end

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

  task automatic reg_step();
    @(posedge reg_clk);
    #(reg_period_ns / 4.0);
  endtask

  // resets
  // Both pins fall at time 0 rather than starting low, so that the
  // synchronizers see the asynchronous clear at once, as pins held low from
  // power-up do. Each reset is held for 64 core_clk cycles at least, and the
  // other ends gap_ns later.
  bit      released = 1'b0;
  longint  release_edge = 0;

  initial begin
    void'($value$plusargs("reg_first=%d", reg_first));
    void'($value$plusargs("gap_ns=%f", gap_ns));
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #(64.0 * core_period_ns + 0.5);
    clear_of_edges();
    if (reg_first != 0) begin
      reg_rst_n = 1'b1;
    end else begin
      core_rst_n = 1'b1;
    end
    #(gap_ns);
    clear_of_edges();
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    release_edge = reg_edge;
    released = 1'b1;
  end

  // requester
  // The request is up before the first edge of either clock, and reg_ack is
  // read from the first reg_clk edge on.
  string  order;
  string  outcome;
  longint ack_edge;
  longint early_edge;
  bit     failed;

  initial begin
    void'($value$plusargs("value=%h", value));
    void'($value$plusargs("ack_bound=%d", ack_bound));
    reg_req = 1'b1;
    reg_write = 1'b1;
    reg_addr = ADDR_AGE_LIMIT;
    reg_wdata = value;
    failed = 1'b0;

    ack_edge = -1;
    early_edge = -1;
    forever begin
      reg_step();
      if (ack_at_edge) begin
        if (!released) begin
          early_edge = reg_edge;
        end
        ack_edge = reg_edge - release_edge;
        break;
      end
      if (released && reg_edge - release_edge > 300) begin
        break;
      end
    end

    // acknowledge
    if (ack_edge < 0) begin
      failed = 1'b1;
      outcome = "no reg_ack within 300 reg_clk edges after the release";
    end else if (early_edge >= 0) begin
      failed = 1'b1;
      outcome = $sformatf("reg_ack seen at reg_clk edge %0d, before both resets had ended", early_edge);
    end else begin
      if (ack_edge > ack_bound) begin
        failed = 1'b1;
      end
      outcome = $sformatf("reg_ack at reg_clk edge %0d after the release", ack_edge);
    end
    reg_req = 1'b0;
    reg_wdata = '0;
    while (ack_at_edge) begin
      reg_step();
    end
    repeat (4) reg_step();

    // read back
    reg_write = 1'b0;
    reg_req = 1'b1;
    for (int waited = 0; waited < 20 && !ack_at_edge; waited++) begin
      reg_step();
    end
    if (!ack_at_edge) begin
      failed = 1'b1;
      outcome = {outcome, ", the read of AGE_LIMIT was not acknowledged"};
    end else if (reg_rdata !== {24'd0, value[7:0]}) begin
      failed = 1'b1;
      outcome = {outcome, $sformatf(", AGE_LIMIT read %0d, expected %0d", reg_rdata, value[7:0])};
    end else begin
      outcome = {outcome, $sformatf(", AGE_LIMIT %0d", reg_rdata)};
    end
    reg_req = 1'b0;
    if (in_reset != "") begin
      failed = 1'b1;
      outcome = {outcome, ", ", in_reset};
    end
    order = (reg_first != 0) ? "register reset released first" : "core reset released first";
    $display("REG-POWERUP %s %s: %s", failed ? "FAIL" : "PASS", order, outcome);
    $finish;
  end

  // watchdog
  initial begin
    #(6000.0);
    $display("REG-POWERUP FAIL watchdog at %0t", $realtime);
    $finish;
  end

endmodule
