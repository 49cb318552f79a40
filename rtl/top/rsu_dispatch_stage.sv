module rsu_dispatch_stage #(
  parameter int COLUMN = 0
) (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         west_valid,
  output logic         west_ready,
  input  logic [350:0] west_data,
  input  logic [2:0]   west_slice,

  output logic [350:0] stage_data,
  output logic [2:0]   stage_slice,

  output logic         east_valid,
  input  logic         east_ready,
  output logic [1:0]   slice_valid,
  input  logic [1:0]   slice_ready
);

  localparam int WIDTH = 356;
  localparam bit LAST = (COLUMN == 3);
  localparam logic [2:0] EVEN = 3'(2 * COLUMN);
  localparam logic [2:0] ODD = 3'(2 * COLUMN + 1);

  logic             west_to_even;
  logic             west_to_odd;
  logic [WIDTH-1:0] main_data;
  logic             to_even;
  logic             to_odd;
  logic             stage_valid;
  logic             stage_ready;

  // destination, decoded before the stage register
  // the last column sees only beats for its own two slices.
  assign west_to_even = LAST ? !west_slice[0] : (west_slice == EVEN);
  assign west_to_odd  = LAST ? west_slice[0] : (west_slice == ODD);

  rsu_skid #(
    .WIDTH (WIDTH)
  ) u_skid (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .test_enable (scan_en),
    .in_valid  (west_valid),
    .in_ready  (west_ready),
    .in_data   ({west_to_odd, west_to_even, west_slice, west_data}),
    .out_valid (stage_valid),
    .out_ready (stage_ready),
    .out_data  (main_data)
  );

  assign to_odd      = main_data[355];
  assign to_even     = main_data[354];
  assign stage_slice = main_data[353:351];
  assign stage_data  = main_data[350:0];

  assign slice_valid[0] = stage_valid && to_even;
  assign slice_valid[1] = stage_valid && to_odd;
  assign east_valid     = stage_valid && !to_even && !to_odd;

  assign stage_ready = to_even ? slice_ready[0] : (to_odd ? slice_ready[1] : east_ready);

endmodule
