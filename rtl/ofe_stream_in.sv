// ============================================================
// ofe_stream_in.sv
// Input stream skid buffer and packet router
// ============================================================

module ofe_stream_in (
  input  logic         clk,
  input  logic         boundary_rst_n,
  input  logic         rst_n,
  input  logic         enable,

  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tuser,

  output logic         row_valid,
  input  logic         row_ready,
  output logic [127:0] row_data,
  output logic         row_first,
  output logic         row_last,

  output logic         tile_valid,
  input  logic         tile_ready,
  output logic [127:0] tile_data,
  output logic         tile_first,
  output logic         tile_last,

  output logic         bad_packet
);

  assign s_axis_tready = 1'b0;
  assign row_valid     = 1'b0;
  assign row_data      = '0;
  assign row_first     = 1'b0;
  assign row_last      = 1'b0;
  assign tile_valid    = 1'b0;
  assign tile_data     = '0;
  assign tile_first    = 1'b0;
  assign tile_last     = 1'b0;
  assign bad_packet    = 1'b0;

endmodule
