module rsu_write_rotate (
  input  logic                wq_valid,
  input  logic [2:0]          wq_context,
  input  logic [8:0]          wq_unit,
  input  logic [3:0]          wq_group_enable,
  input  logic [255:0]        wq_data,
  output logic [3:0]          lane_valid,
  output logic [3:0][1:0]     lane_row,
  output logic [3:0][7:0]     lane_address,
  output logic [3:0][63:0]    lane_data
);

  logic [6:0]      quad;
  logic [6:0]      quad_next;
  logic [3:0][1:0] group;
  logic [3:0][6:0] lane_quad;

  assign quad      = wq_unit[8:2];
  assign quad_next = quad + 7'd1;

  // lane l takes group (l - unit) mod 4, one quad further on when it wraps
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      group[l]        = 2'(l) - wq_unit[1:0];
      lane_quad[l]    = (2'(l) < wq_unit[1:0]) ? quad_next : quad;
      lane_valid[l]   = wq_valid && wq_group_enable[group[l]];
      lane_row[l]     = lane_quad[l][1:0];
      lane_address[l] = {wq_context, lane_quad[l][6:2]};
      lane_data[l]    = wq_data[64*group[l] +: 64];
    end
  end

endmodule
