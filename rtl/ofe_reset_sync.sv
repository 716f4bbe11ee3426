// ============================================================
// ofe_reset_sync.sv
// Reset synchronizer with test-mode bypass
// ============================================================

module ofe_reset_sync #(
  parameter bit ASYNC_ASSERT = 1'b0
) (
  input  logic clk,
  input  logic test_mode,
  input  logic raw_reset_n,
  output logic boundary_reset_n,
  output logic reset_n
);

  logic first_stage;
  logic second_stage;
  logic third_stage;

  // ------------------------------------------------------------
  // Synchronizer
  // ------------------------------------------------------------

  if (ASYNC_ASSERT) begin : g_async_assert

    always_ff @(posedge clk or negedge raw_reset_n) begin
      if (!raw_reset_n) begin
        first_stage  <= 1'b0;
        second_stage <= 1'b0;
      end else begin
        first_stage  <= 1'b1;
        second_stage <= first_stage;
      end
    end

    assign third_stage = second_stage;

  end else begin : g_sync_assert

    // The raw reset is sampled like any other asynchronous level, so both
    // its assertion and its release reach the logic on clock edges and no
    // handshake can change between edges.
    always_ff @(posedge clk) begin
      first_stage  <= raw_reset_n;
      second_stage <= first_stage;
    end

    // Core reset one cycle behind the boundary registers
    always_ff @(posedge clk) begin
      third_stage <= second_stage;
    end

  end

  // ------------------------------------------------------------
  // Test-mode bypass
  // ------------------------------------------------------------

  assign boundary_reset_n = test_mode ? raw_reset_n : second_stage;
  assign reset_n          = test_mode ? raw_reset_n : third_stage;

endmodule
