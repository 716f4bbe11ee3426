// ============================================================
// ofe_tile_mem.sv
// Solver lane tile memory, 256 words of 256 bits
// ============================================================

module ofe_tile_mem (
  input  logic         clk,
  input  logic         test_mode,
  input  logic         chip_enable,
  input  logic         write_enable,
  input  logic [7:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  // Left pixel of each pair
  ofe_sram_256x128 u_left (
    .clk          (clk),
    .test_mode    (test_mode),
    .chip_enable  (chip_enable),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (write_data[127:0]),
    .read_data    (read_data[127:0])
  );

  // Right pixel of each pair
  ofe_sram_256x128 u_right (
    .clk          (clk),
    .test_mode    (test_mode),
    .chip_enable  (chip_enable),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (write_data[255:128]),
    .read_data    (read_data[255:128])
  );

endmodule
