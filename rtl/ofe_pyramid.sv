// ============================================================
// ofe_pyramid.sv
// Gaussian pyramid builder for levels 1 and 2
// ============================================================

module ofe_pyramid (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic [9:0]   width,
  input  logic [9:0]   height,

  input  logic         row_valid,
  output logic         row_ready,
  input  logic [127:0] row_data,
  input  logic         row_first,
  input  logic         row_last,

  output logic         pyr_valid,
  input  logic         pyr_ready,
  output logic [127:0] pyr_data,
  output logic         pyr_first,
  output logic         pyr_last,

  output logic         pending
);

  assign row_ready = 1'b0;
  assign pyr_valid = 1'b0;
  assign pyr_data  = '0;
  assign pyr_first = 1'b0;
  assign pyr_last  = 1'b0;
  assign pending   = 1'b0;

endmodule
