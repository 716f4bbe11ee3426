// ============================================================
// ofe_reg_port.sv
// Request/acknowledge register port protocol
// ============================================================

module ofe_reg_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reset_pin_n,

  // Register port
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // Register file
  output logic        write_strobe,
  output logic [7:0]  address,
  output logic [31:0] write_data,
  input  logic [31:0] read_data
);

  // ------------------------------------------------------------
  // Window after reset
  // ------------------------------------------------------------

  // Accesses wait three more cycles after the synchronized release, so no
  // acknowledge rises within four cycles of the reset pin's release.
  logic [1:0] release_count;
  logic       port_ready;

  assign port_ready = (release_count == 2'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_count <= 2'd0;
    end else if (!port_ready) begin
      release_count <= release_count + 2'd1;
    end
  end

  // ------------------------------------------------------------
  // Acknowledge and read data
  // ------------------------------------------------------------

  logic ack_hold;
  logic accept;

  assign accept = reg_req & ~ack_hold & port_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_hold  <= 1'b0;
      reg_rdata <= '0;
    end else begin
      ack_hold  <= accept;
      reg_rdata <= (accept && !reg_we) ? read_data : '0;
    end
  end

  // The synchronized reset reaches the port two cycles after the pin, so
  // the pin itself clears the acknowledge at once. It feeds no flop.
  assign reg_ack = ack_hold & reset_pin_n;

  // ------------------------------------------------------------
  // Write at the end of the acknowledge cycle
  // ------------------------------------------------------------

  assign write_strobe = ack_hold & reg_we;
  assign address      = reg_addr;
  assign write_data   = reg_wdata;

endmodule
