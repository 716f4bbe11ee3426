// ============================================================
// ofe_reset_sync.sv
// Reset synchronizer with test-mode bypass
// ============================================================

module ofe_reset_sync (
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

  // The raw reset is sampled like any other asynchronous level, so both
  // its assertion and its release reach the logic on clock edges. No
  // scan flop has an asynchronous clear, so the logic takes its reset
  // through the data pins, which an unsynchronized assertion would reach
  // at any point of the cycle.
  always_ff @(posedge clk) begin
    first_stage  <= raw_reset_n;
    second_stage <= first_stage;
  end

  // Logic reset one cycle behind the boundary registers
  always_ff @(posedge clk) begin
    third_stage <= second_stage;
  end

  // ------------------------------------------------------------
  // Test-mode bypass
  // ------------------------------------------------------------

  // The pin passes a kit AND gate of its own, so that test_mode = 0
  // blocks it at one cell. Left to synthesis, the bypass was merged into
  // complex gates downstream, through which the functional mode's case
  // analysis could not cut the raw pin from the logic.
  logic test_reset_n;

  AND2x2_ASAP7_75t_R u_bypass_gate (
    .A (test_mode),
    .B (raw_reset_n),
    .Y (test_reset_n)
  );

  assign boundary_reset_n = test_reset_n | (~test_mode & second_stage);
  assign reset_n          = test_reset_n | (~test_mode & third_stage);

endmodule
