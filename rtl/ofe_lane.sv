// ============================================================
// ofe_lane.sv
// Conjugate-gradient solver lane for one tile
// ============================================================

module ofe_lane #(
  parameter int LANE_ID = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic [1:0]   phase,

  // Configuration
  input  logic [7:0]   iterations,
  input  logic [11:0]  lambda,
  input  logic [7:0]   skip_k,
  input  logic         skip_enable,

  // Load bus
  input  logic         load_select,
  input  logic         load_we,
  input  logic [7:0]   load_addr,
  input  logic [255:0] load_data,
  input  logic         load_done,
  input  logic [15:0]  load_tag,
  input  logic [1:0]   load_level,
  input  logic [8:0]   load_clamps,

  // Control
  input  logic         start,
  output logic         busy,
  output logic         restarted,

  // Output stream
  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data,
  output logic         out_first,
  output logic         out_last,

  // Divider
  output logic         divider_request_valid,
  output logic         divider_request_tag,
  output logic [15:0]  divider_numerator_mantissa,
  output logic [7:0]   divider_numerator_exponent,
  output logic [15:0]  divider_denominator_mantissa,
  output logic [7:0]   divider_denominator_exponent,
  input  logic         divider_result_valid,
  input  logic         divider_result_tag,
  input  logic [15:0]  divider_quotient_mantissa,
  input  logic [7:0]   divider_quotient_exponent,

  // Background detector
  output logic         background_sweep_start,
  output logic         background_sample_valid,
  output logic [4:0]   background_sample_row,
  output logic [15:0]  background_sample_u,
  output logic [15:0]  background_sample_v,
  input  logic [21:0]  background_still_rows
);

  assign busy                         = 1'b0;
  assign restarted                    = 1'b0;
  assign out_valid                    = 1'b0;
  assign out_data                     = '0;
  assign out_first                    = 1'b0;
  assign out_last                     = 1'b0;
  assign divider_request_valid        = 1'b0;
  assign divider_request_tag          = 1'b0;
  assign divider_numerator_mantissa   = '0;
  assign divider_numerator_exponent   = '0;
  assign divider_denominator_mantissa = '0;
  assign divider_denominator_exponent = '0;
  assign background_sweep_start       = 1'b0;
  assign background_sample_valid      = 1'b0;
  assign background_sample_row        = '0;
  assign background_sample_u          = '0;
  assign background_sample_v          = '0;

endmodule
