// ============================================================
// ofe_tile_loader.sv
// Tile staging, warp and lane record loader
// ============================================================

module ofe_tile_loader #(
  parameter int LANES = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic [11:0]      lambda,

  input  logic             tile_valid,
  output logic             tile_ready,
  input  logic [127:0]     tile_data,
  input  logic             tile_first,
  input  logic             tile_last,

  output logic             busy,
  output logic             staged,
  input  logic             grant,
  input  logic [1:0]       grant_lane,

  output logic [LANES-1:0] load_select,
  output logic             load_we,
  output logic [7:0]       load_addr,
  output logic [255:0]     load_data,
  output logic             load_done,
  output logic [15:0]      load_tag,
  output logic [1:0]       load_level,
  output logic [8:0]       load_clamps
);

  assign tile_ready  = 1'b0;
  assign busy        = 1'b0;
  assign staged      = 1'b0;
  assign load_select = '0;
  assign load_we     = 1'b0;
  assign load_addr   = '0;
  assign load_data   = '0;
  assign load_done   = 1'b0;
  assign load_tag    = '0;
  assign load_level  = '0;
  assign load_clamps = '0;

endmodule
