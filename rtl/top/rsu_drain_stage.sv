module rsu_drain_stage #(
  parameter bit HAS_WEST = 1'b1
) (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         west_valid,
  output logic         west_ready,
  input  logic [351:0] west_data,

  input  logic [1:0]   slice_valid,
  output logic [1:0]   slice_ready,
  input  logic [351:0] slice_data_even,
  input  logic [351:0] slice_data_odd,

  input  logic [1:0]   token,
  output logic [1:0]   request,
  output logic [1:0]   done,

  output logic         east_valid,
  input  logic         east_ready,
  output logic [351:0] east_data
);

  localparam int WIDTH = 352;
  localparam int LAST_BIT = 351;

  logic             select_west;
  logic             select_even;
  logic             select_odd;
  logic             select_west_next;
  logic             select_even_next;
  logic             select_odd_next;
  logic             in_packet;
  logic             in_packet_next;
  logic [1:0]       token_held;
  logic [1:0]       token_ok;

  logic             fire_west;
  logic             fire_even;
  logic             fire_odd;
  logic             fire;
  logic             fire_last;
  logic             release_west;
  logic             release_even;
  logic             release_odd;
  logic             want_west;
  logic             want_even;
  logic             want_odd;

  logic             skid_in_ready;
  logic [WIDTH-1:0] skid_in_data;
  logic             main_free;
  logic             room_next;

  // transfers
  // A source transfers only while its own ready register is high, and at most
  // one ready register is high at a time.
  assign fire_west = HAS_WEST && west_valid && west_ready;
  assign fire_even = slice_valid[0] && slice_ready[0];
  assign fire_odd  = slice_valid[1] && slice_ready[1];
  assign fire      = fire_west || fire_even || fire_odd;

  assign release_west = fire_west && west_data[LAST_BIT];
  assign release_even = fire_even && slice_data_even[LAST_BIT];
  assign release_odd  = fire_odd && slice_data_odd[LAST_BIT];
  assign fire_last    = release_west || release_even || release_odd;

  assign skid_in_data = ({WIDTH{select_west}} & west_data)
                      | ({WIDTH{select_even}} & slice_data_even)
                      | ({WIDTH{select_odd}} & slice_data_odd);

  // packet source
  // the source is kept to the end of its packet. between packets the west
  // stream goes first, since every packet on it has already left its slice.
  // A local slice starts one packet for each token. with nothing waiting the
  // stage stays on the west stream, so that its next packet passes at once.
  assign token_ok  = token_held | token;
  assign want_west = HAS_WEST && west_valid && !release_west;
  assign want_even = token_ok[0] && slice_valid[0] && !release_even;
  assign want_odd  = token_ok[1] && slice_valid[1] && !release_odd;

  assign in_packet_next = fire ? !fire_last : in_packet;

  always_comb begin
    select_west_next = select_west;
    select_even_next = select_even;
    select_odd_next  = select_odd;
    if (!in_packet_next) begin
      select_west_next = 1'b0;
      select_even_next = 1'b0;
      select_odd_next  = 1'b0;
      if (want_west) begin
        select_west_next = 1'b1;
      end else if (want_even) begin
        select_even_next = 1'b1;
      end else if (want_odd) begin
        select_odd_next = 1'b1;
      end else begin
        select_west_next = HAS_WEST;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      select_west <= 1'b0;
      select_even <= 1'b0;
      select_odd  <= 1'b0;
      in_packet   <= 1'b0;
      token_held  <= 2'b00;
    end else begin
      select_west <= select_west_next;
      select_even <= select_even_next;
      select_odd  <= select_odd_next;
      in_packet   <= in_packet_next;
      token_held  <= token_ok & ~{release_odd, release_even};
    end
  end

  // ready registers
  // each ready is a register of its own that holds the skid's next free state
  // for the selected source only.
  assign main_free = !east_valid || east_ready;
  assign room_next = main_free || (skid_in_ready && !fire);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      west_ready  <= 1'b0;
      slice_ready <= 2'b00;
    end else begin
      west_ready  <= room_next && select_west_next && HAS_WEST;
      slice_ready <= {room_next && select_odd_next, room_next && select_even_next};
    end
  end

  rsu_skid #(
    .WIDTH (WIDTH)
  ) u_skid (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .test_enable (scan_en),
    .in_valid  (fire),
    .in_ready  (skid_in_ready),
    .in_data   (skid_in_data),
    .out_valid (east_valid),
    .out_ready (east_ready),
    .out_data  (east_data)
  );

  // arbiter requests
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      request <= 2'b00;
      done    <= 2'b00;
    end else begin
      request <= slice_valid & ~{release_odd, release_even};
      done    <= {release_odd, release_even};
    end
  end

endmodule
