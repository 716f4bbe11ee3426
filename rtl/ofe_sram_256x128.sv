// ============================================================
// ofe_sram_256x128.sv
// 256 x 128 single-port memory wrapper
// ============================================================

module ofe_sram_256x128 (
  input  logic         clk,
  input  logic         test_mode,
  input  logic         chip_enable,
  input  logic         write_enable,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  logic [127:0] macro_read_data;
  logic [127:0] bypass_data;

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (chip_enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (macro_read_data)
  );

  // Scan bypass
  // The register captures the write data on every clock, so in test mode
  // the logic around the macro is observed through it and the macro is
  // transparent to the scan chains.
  always_ff @(posedge clk) begin
    bypass_data <= write_data;
  end

  assign read_data = test_mode ? bypass_data : macro_read_data;

endmodule
