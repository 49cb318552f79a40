module rsu_write_queue (
  input  logic                core_clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                arrive_valid,
  input  logic [1:0]          arrive_row,
  input  logic [7:0]          arrive_address,
  input  logic [63:0]         arrive_data,
  input  logic                bist_active,
  input  logic                bist_ce,
  input  logic                bist_we,
  input  logic [7:0]          bist_addr,
  input  logic [63:0]         bist_wdata,
  input  logic [3:0]          grant,
  output logic [3:0]          launch_ce,
  output logic [3:0]          launch_we,
  output logic [3:0][7:0]     launch_address,
  output logic [3:0][63:0]    launch_data,
  output logic [7:0]          pending_next,
  output logic                stall_next
);

  localparam int SLOTS = 3;

  logic [SLOTS-1:0]       slot_valid;
  logic [SLOTS-1:0][1:0]  slot_row;
  logic [SLOTS-1:0][7:0]  slot_address;
  logic [SLOTS-1:0][63:0] slot_data;
  logic [SLOTS-1:0][SLOTS-1:0] older;
  logic older_01;
  logic older_02;
  logic older_12;

  logic [3:0]             need;
  logic [3:0]             offer;
  logic [7:0]             offer_address;
  logic [63:0]            offer_data;
  logic                   offer_we;
  logic [SLOTS-1:0]       head;
  logic [SLOTS-1:0]       take;
  logic [3:0]             head_valid;
  logic [3:0][SLOTS-1:0]  head_select;
  logic                   bypass;
  logic                   insert;
  logic [1:0]             free;
  logic [SLOTS-1:0]       insert_slot;
  logic [3:0][1:0]        row_count;
  logic [3:0]             row_over;

  // word offered to the launch registers: the arriving word, or the bist access broadcast
  assign offer_address = bist_active ? bist_addr : arrive_address;
  assign offer_data    = bist_active ? bist_wdata : arrive_data;
  assign offer_we      = !bist_active || bist_we;

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      offer[r] = bist_active ? bist_ce : (arrive_valid && (arrive_row == 2'(r)));
    end
  end

  // a launch register loads when it is empty or its word reaches the macro this cycle
  assign need = ~(launch_ce & grant);

  // store age order
  always_comb begin
    older       = '0;
    older[0][1] = older_01;
    older[1][0] = !older_01;
    older[0][2] = older_02;
    older[2][0] = !older_02;
    older[1][2] = older_12;
    older[2][1] = !older_12;
  end

  // oldest stored word of each row
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      head[s] = slot_valid[s];
      for (int o = 0; o < SLOTS; o++) begin
        if ((o != s) && slot_valid[o] && (slot_row[o] == slot_row[s]) && older[o][s]) begin
          head[s] = 1'b0;
        end
      end
    end
    for (int r = 0; r < 4; r++) begin
      for (int s = 0; s < SLOTS; s++) begin
        head_select[r][s] = head[s] && (slot_row[s] == 2'(r));
      end
      head_valid[r] = |head_select[r];
    end
    for (int s = 0; s < SLOTS; s++) begin
      take[s] = head[s] && need[slot_row[s]];
    end
  end

  // an arriving word goes straight to its launch register unless older words of its row wait
  assign bypass = need[arrive_row] && !head_valid[arrive_row];
  assign insert = arrive_valid && !bypass;
  assign free   = ~slot_valid[1:0] | take[1:0];

  assign insert_slot[0] = insert && free[0];
  assign insert_slot[1] = insert && !free[0] && free[1];
  assign insert_slot[2] = insert && !free[0] && !free[1];

  // launch registers
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      launch_ce <= '0;
      launch_we <= '0;
    end else begin
      for (int r = 0; r < 4; r++) begin
        if (need[r]) begin
          launch_ce[r] <= head_valid[r] || offer[r];
          launch_we[r] <= head_valid[r] || (offer[r] && offer_we);
        end
      end
    end
  end

  for (genvar r = 0; r < 4; r++) begin : g_launch
    logic        launch_clk;
    logic [7:0]  address_value;
    logic [63:0] data_value;

    rsu_clock_gate u_launch_gate (
      .clk         (core_clk),
      .enable      (need[r] && (head_valid[r] || offer[r])),
      .test_enable (scan_en),
      .gated_clk   (launch_clk)
    );

    always_ff @(posedge launch_clk) begin
      address_value <= offer_address;
      data_value    <= offer_data;
      for (int s = 0; s < SLOTS; s++) begin
        if (head_select[r][s]) begin
          address_value <= slot_address[s];
          data_value    <= slot_data[s];
        end
      end
    end

    assign launch_address[r] = address_value;
    assign launch_data[r]    = data_value;
  end

  // store
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      older_01   <= 1'b0;
      older_02   <= 1'b0;
      older_12   <= 1'b0;
    end else begin
      slot_valid <= (slot_valid & ~take) | insert_slot;
      if (insert_slot[0]) begin
        older_01 <= 1'b0;
        older_02 <= 1'b0;
      end
      if (insert_slot[1]) begin
        older_01 <= 1'b1;
        older_12 <= 1'b0;
      end
      if (insert_slot[2]) begin
        older_02 <= 1'b1;
        older_12 <= 1'b1;
      end
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic        slot_clk;
    logic [1:0]  row_value;
    logic [7:0]  address_value;
    logic [63:0] data_value;

    rsu_clock_gate u_slot_gate (
      .clk         (core_clk),
      .enable      (insert_slot[s]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      row_value     <= arrive_row;
      address_value <= arrive_address;
      data_value    <= arrive_data;
    end

    assign slot_row[s]     = row_value;
    assign slot_address[s] = address_value;
    assign slot_data[s]    = data_value;
  end

  // stored words of each row after this cycle, for the stall
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      row_count[r] = '0;
      for (int s = 0; s < SLOTS; s++) begin
        row_count[r] = row_count[r] + 2'(slot_valid[s] && (slot_row[s] == 2'(r)));
      end
      row_over[r] = (row_count[r] == 2'd3)
                 || ((row_count[r] == 2'd2) && (offer[r] || !need[r]))
                 || ((row_count[r] == 2'd1) && offer[r] && !need[r]);
    end
  end

  assign stall_next = |row_over;

  // contexts that still hold a word here after this cycle
  always_comb begin
    pending_next = '0;
    for (int r = 0; r < 4; r++) begin
      if (launch_ce[r] && grant[r]) begin
        pending_next[launch_address[r][7:5]] = 1'b1;
      end
    end
    for (int s = 0; s < SLOTS; s++) begin
      if (slot_valid[s]) begin
        pending_next[slot_address[s][7:5]] = 1'b1;
      end
    end
  end

endmodule
