module rsu_reg_block (
  input  logic        core_clk,
  input  logic        rst_n,

  input  logic        cross_request,
  input  logic        cross_write,
  input  logic [5:0]  cross_index,
  input  logic [15:0] cross_wdata,
  output logic        cross_ack,
  output logic [31:0] cross_rdata,
  output logic        cross_core_rst_n,

  output logic        age_tick,
  output logic [7:0]  age_limit,
  output logic        bist_start,
  output logic        bist_loop,

  input  logic [7:0]  bist_done,
  input  logic [7:0]  bist_fail,
  input  logic [47:0] events
);

  localparam logic [5:0] CONTROL = 6'h00;
  localparam logic [5:0] BIST_STATUS = 6'h01;
  localparam logic [5:0] AGE_LIMIT = 6'h02;
  localparam logic [5:0] AGE_PRESCALE = 6'h03;
  localparam logic [5:0] COUNT_FIRST = 6'h04;
  localparam int COUNTERS = 6;

  logic                      request_sync;
  logic                      execute;
  logic                      write;
  logic [15:0]               age_prescale;
  logic [15:0]               prescale_count;
  logic                      prescale_wrap;
  logic [COUNTERS-1:0]       counter_clear;
  logic [31:0]               counter_value [COUNTERS];
  logic [31:0]               read_value;

  // request from the register port
  // the synchronizer keeps running in reset, so that a request withdrawn
  // during a core reset is already low when the reset ends.
  rsu_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk      (core_clk),
    .rst_n    (1'b1),
    .async_in (cross_request),
    .sync_out (request_sync)
  );

  assign execute = request_sync && !cross_ack;
  assign write   = execute && cross_write;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      cross_ack <= 1'b0;
    end else begin
      cross_ack <= request_sync;
    end
  end

  // the core reset for the register port, low while the core is in reset
  always_ff @(posedge core_clk) begin
    cross_core_rst_n <= rst_n;
  end

  // read data, held until the next request
  always_comb begin
    read_value = 32'd0;
    case (cross_index)
      CONTROL: begin
        read_value = {30'd0, bist_loop, 1'b0};
      end
      BIST_STATUS: begin
        read_value = {16'd0, bist_fail, bist_done};
      end
      AGE_LIMIT: begin
        read_value = {24'd0, age_limit};
      end
      AGE_PRESCALE: begin
        read_value = {16'd0, age_prescale};
      end
      default: begin
        for (int k = 0; k < COUNTERS; k++) begin
          if (cross_index == COUNT_FIRST + 6'(k)) begin
            read_value = counter_value[k];
          end
        end
      end
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (rst_n && execute) begin
      cross_rdata <= cross_write ? 32'd0 : read_value;
    end
  end

  // control registers
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      bist_start   <= 1'b0;
      bist_loop    <= 1'b0;
      age_limit    <= 8'd200;
      age_prescale <= 16'd1023;
    end else begin
      bist_start <= write && (cross_index == CONTROL) && cross_wdata[0];
      if (write && (cross_index == CONTROL)) begin
        bist_loop <= cross_wdata[1];
      end
      if (write && (cross_index == AGE_LIMIT)) begin
        age_limit <= cross_wdata[7:0];
      end
      if (write && (cross_index == AGE_PRESCALE)) begin
        age_prescale <= cross_wdata[15:0];
      end
    end
  end

  // age tick, once every AGE_PRESCALE + 1 cycles
  assign prescale_wrap = (prescale_count >= age_prescale);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      prescale_count <= 16'd0;
      age_tick       <= 1'b0;
    end else begin
      age_tick <= prescale_wrap;
      if (prescale_wrap) begin
        prescale_count <= 16'd0;
      end else begin
        prescale_count <= prescale_count + 16'd1;
      end
    end
  end

  // event counters
  for (genvar k = 0; k < COUNTERS; k++) begin : g_counter
    logic [7:0] kind_events;

    for (genvar s = 0; s < 8; s++) begin : g_slice
      assign kind_events[s] = events[12*(s/2) + 2*k + (s%2)];
    end

    assign counter_clear[k] = write && (cross_index == COUNT_FIRST + 6'(k));

    rsu_event_counter u_counter (
      .core_clk (core_clk),
      .rst_n    (rst_n),
      .events   (kind_events),
      .clear    (counter_clear[k]),
      .count    (counter_value[k])
    );
  end

endmodule
