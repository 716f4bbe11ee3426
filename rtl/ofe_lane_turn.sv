// ============================================================
// ofe_lane_turn.sv
// Step sizes, residual scale and divider requests of a lane
// ============================================================

module ofe_lane_turn (
  input  logic                clk,
  input  logic                clock_test_enable,
  input  logic                rst_n,
  input  logic                tile_start,

  // Turn timing and decision
  input  logic                turning,
  input  logic [4:0]          turn_cycle,
  input  logic                sweep_prime,
  input  logic                final_iteration,
  input  logic                decide,
  input  logic                next_iterate,

  // Sums of the sweep
  input  logic [35:0]         gamma_sum,
  input  logic signed [52:0]  delta_sum,
  input  logic [12:0]         magnitude,

  output logic                gamma_zero,
  output logic                eta_nonpositive,
  output logic                alpha_loaded,

  // Step sizes and scale
  output logic signed [3:0]   scale_change,
  output logic [15:0]         beta_mantissa,
  output logic [4:0]          beta_shift,
  output logic                beta_overflow,
  output logic [15:0]         alpha_mantissa,
  output logic [4:0]          flow_shift,
  output logic                flow_overflow,
  output logic [5:0]          residual_shift,
  output logic                residual_overflow,

  // Divider
  output logic                request_valid,
  output logic                request_tag,
  output logic [15:0]         numerator_mantissa,
  output logic [7:0]          numerator_exponent,
  output logic [15:0]         denominator_mantissa,
  output logic [7:0]          denominator_exponent,
  input  logic                result_valid,
  input  logic                result_tag,
  input  logic [15:0]         quotient_mantissa,
  input  logic [7:0]          quotient_exponent
);

  localparam logic TAG_ALPHA    = 1'b0;
  localparam logic TAG_INVERSE  = 1'b1;
  localparam int   SCALE_MIN    = -2;
  localparam int   SCALE_MAX    = 15;
  localparam int   SCALE_STEP   = 4;
  localparam int   SCALE_TARGET = 12;

  // Turn cycles, counted from the first slot cycle of the sweep's last pair
  localparam logic [4:0] GAMMA_READY  = 5'd16;
  localparam logic [4:0] SQUARE       = 5'd18;
  localparam logic [4:0] DELTA_READY  = 5'd20;
  localparam logic [4:0] SUBTRACT     = 5'd21;
  localparam logic [4:0] ETA_READY    = 5'd22;
  localparam logic [4:0] INVERSE_LOAD = 5'd26;

  // ------------------------------------------------------------
  // Step float helpers
  // ------------------------------------------------------------

  typedef struct packed {
    logic [15:0]        mantissa;
    logic signed [9:0]  exponent;
  } step_float_t;

  function automatic step_float_t normalize_product(input logic [31:0]       product,
                                                    input logic signed [9:0] exponent);
    step_float_t result;
    if (product == '0) begin
      result = '0;
    end else if (product[31]) begin
      result.mantissa = product[31:16];
      result.exponent = exponent + 10'sd1;
    end else begin
      result.mantissa = product[30:15];
      result.exponent = exponent;
    end
    return result;
  endfunction

  function automatic logic [5:0] leading_zeros_52(input logic [51:0] value);
    logic [5:0] count;
    count = 6'd52;
    for (int bit_index = 0; bit_index < 52; bit_index++) begin
      if (value[bit_index]) begin
        count = 6'(51 - bit_index);
      end
    end
    return count;
  endfunction

  function automatic logic [4:0] leading_zeros_20(input logic [19:0] value);
    logic [4:0] count;
    count = 5'd20;
    for (int bit_index = 0; bit_index < 20; bit_index++) begin
      if (value[bit_index]) begin
        count = 5'(19 - bit_index);
      end
    end
    return count;
  endfunction

  // Shift of a step product and its overflow: shift = base - exponent
  function automatic logic [6:0] step_shift(input logic signed [9:0] base,
                                            input logic signed [9:0] exponent,
                                            input logic [5:0]        limit);
    logic signed [10:0] shift;
    shift = 11'(base) - 11'(exponent);
    if (shift <= 0) begin
      return {1'b1, 6'd1};
    end else if (shift > 11'(limit)) begin
      return {1'b0, limit};
    end else begin
      return {1'b0, shift[5:0]};
    end
  endfunction

  // ------------------------------------------------------------
  // Clock gates
  // ------------------------------------------------------------

  // Each group of turn registers that loads in one turn cycle, or on one
  // divider result, takes a gated clock with that condition as its enable.
  // The test enable is high in scan shift and in core reset.
  logic gamma_ready;
  logic delta_ready;
  logic subtract_cycle;
  logic eta_ready;
  logic request_cycle;
  logic operand_load;
  logic inverse_arrival;
  logic alpha_arrival;
  logic alpha_expected;
  logic [3:0] constant_step;
  logic gamma_clk;
  logic delta_clk;
  logic subtract_clk;
  logic eta_clk;
  logic request_clk;
  logic operand_clk;
  logic inverse_clk;
  logic constant_clk;
  logic decision_clk;
  logic alpha_clk;

  assign gamma_ready     = turning && turn_cycle == GAMMA_READY;
  assign delta_ready     = turning && turn_cycle == DELTA_READY;
  assign subtract_cycle  = turning && turn_cycle == SUBTRACT;
  assign eta_ready       = turning && turn_cycle == ETA_READY;
  assign request_cycle   = turning && (turn_cycle == ETA_READY || turn_cycle == INVERSE_LOAD);
  assign inverse_arrival = result_valid && result_tag == TAG_INVERSE;
  assign alpha_arrival   = alpha_expected && result_valid && result_tag == TAG_ALPHA;
  assign operand_load    = (turning && (turn_cycle == GAMMA_READY || turn_cycle == SQUARE
                                        || turn_cycle == DELTA_READY))
                         || inverse_arrival || constant_step[1];

  ofe_clock_gate u_gamma_gate (
    .clk         (clk),
    .enable      (gamma_ready),
    .test_enable (clock_test_enable),
    .gated_clk   (gamma_clk)
  );

  ofe_clock_gate u_delta_gate (
    .clk         (clk),
    .enable      (delta_ready),
    .test_enable (clock_test_enable),
    .gated_clk   (delta_clk)
  );

  ofe_clock_gate u_subtract_gate (
    .clk         (clk),
    .enable      (subtract_cycle),
    .test_enable (clock_test_enable),
    .gated_clk   (subtract_clk)
  );

  ofe_clock_gate u_eta_gate (
    .clk         (clk),
    .enable      (eta_ready),
    .test_enable (clock_test_enable),
    .gated_clk   (eta_clk)
  );

  ofe_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (request_cycle),
    .test_enable (clock_test_enable),
    .gated_clk   (request_clk)
  );

  ofe_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (operand_load),
    .test_enable (clock_test_enable),
    .gated_clk   (operand_clk)
  );

  ofe_clock_gate u_inverse_gate (
    .clk         (clk),
    .enable      (inverse_arrival),
    .test_enable (clock_test_enable),
    .gated_clk   (inverse_clk)
  );

  ofe_clock_gate u_constant_gate (
    .clk         (clk),
    .enable      (constant_step[3]),
    .test_enable (clock_test_enable),
    .gated_clk   (constant_clk)
  );

  ofe_clock_gate u_decision_gate (
    .clk         (clk),
    .enable      (tile_start || decide),
    .test_enable (clock_test_enable),
    .gated_clk   (decision_clk)
  );

  ofe_clock_gate u_alpha_gate (
    .clk         (clk),
    .enable      (tile_start || (decide && !next_iterate) || alpha_arrival),
    .test_enable (clock_test_enable),
    .gated_clk   (alpha_clk)
  );

  // ------------------------------------------------------------
  // Scale
  // ------------------------------------------------------------

  logic signed [5:0] scale;
  logic signed [5:0] scale_next;
  logic [3:0]        magnitude_width;
  logic signed [5:0] scale_step;
  logic signed [6:0] scale_sum;

  always_comb begin
    magnitude_width = 4'd0;
    for (int bit_index = 0; bit_index < 13; bit_index++) begin
      if (magnitude[bit_index]) begin
        magnitude_width = 4'(bit_index + 1);
      end
    end
    scale_step = 6'(SCALE_TARGET) - 6'(magnitude_width);
    if (scale_step > 6'(SCALE_STEP)) begin
      scale_step = 6'(SCALE_STEP);
    end
    scale_sum = 7'(scale) + 7'(scale_step);
    if (scale_sum > 7'(SCALE_MAX)) begin
      scale_sum = 7'(SCALE_MAX);
    end else if (scale_sum < 7'(SCALE_MIN)) begin
      scale_sum = 7'(SCALE_MIN);
    end
  end

  // Scale steps down are limited by the smallest magnitude of 13 bits, so
  // only the upper limit of the step needs a clamp.
  always_ff @(posedge clk) begin
    if (!rst_n || tile_start) begin
      scale_next <= '0;
    end else if (gamma_ready) begin
      scale_next <= scale_sum[5:0];
    end
  end

  always_ff @(posedge decision_clk) begin
    if (!rst_n || tile_start) begin
      scale        <= '0;
      scale_change <= '0;
    end else begin
      scale        <= scale_next;
      scale_change <= 4'(scale_next - scale);
    end
  end

  // ------------------------------------------------------------
  // Gamma and delta
  // ------------------------------------------------------------

  // One normalizer serves gamma in turn cycle 16 and delta in cycle 20.
  // Gamma enters it 16 places up, so the exponent takes 16 off.
  logic         gamma_turn;
  logic [51:0]  sum;
  logic [5:0]   sum_zeros;
  logic [51:0]  sum_shifted;
  step_float_t  sum_float;
  step_float_t  gamma;
  step_float_t  delta;
  logic         delta_nonpositive;

  always_comb begin
    gamma_turn         = turn_cycle == GAMMA_READY;
    sum                = gamma_turn ? {gamma_sum, 16'd0} : delta_sum[51:0];
    sum_zeros          = leading_zeros_52(sum);
    sum_shifted        = sum << sum_zeros;
    sum_float.mantissa = sum_shifted[51:36];
    sum_float.exponent = 10'sd51 - 10'(sum_zeros) - 10'(scale <<< 1) - (gamma_turn ? 10'sd16 : 10'sd0);
  end

  always_ff @(posedge gamma_clk) begin
    gamma      <= sum_float;
    gamma_zero <= gamma_sum == '0;
  end

  always_ff @(posedge delta_clk) begin
    delta             <= sum_float;
    delta_nonpositive <= delta_sum[52] || delta_sum == '0;
  end

  // ------------------------------------------------------------
  // Shared mantissa multiplier
  // ------------------------------------------------------------

  // One 16 x 16 multiplier serves the turn in cycles 17, 19 and 21
  // (gamma squared, times K, beta) and the sweep after the inverse
  // returns (eta / gamma^2 in two products). Operands and product are
  // registered, so each product takes two cycles.
  step_float_t  operand_a;
  step_float_t  operand_b;
  logic [31:0]  product;
  logic signed [9:0] product_exponent;
  step_float_t  product_float;
  step_float_t  square_times_constant;
  step_float_t  beta_candidate;
  step_float_t  inverse;
  step_float_t  constant;
  step_float_t  eta;

  assign product_float = normalize_product(product, product_exponent);

  always_ff @(posedge clk) begin
    product          <= operand_a.mantissa * operand_b.mantissa;
    product_exponent <= operand_a.exponent + operand_b.exponent;
  end

  always_ff @(posedge operand_clk) begin
    if (turning && turn_cycle == GAMMA_READY) begin
      operand_a <= sum_float;
      operand_b <= sum_float;
    end else if (turning && turn_cycle == SQUARE) begin
      operand_a <= product_float;
      operand_b <= constant;
    end else if (turning && turn_cycle == DELTA_READY) begin
      operand_a <= gamma;
      operand_b <= inverse;
    end else if (inverse_arrival) begin
      operand_a <= eta;
      operand_b.mantissa <= quotient_mantissa;
      operand_b.exponent <= 10'($signed(quotient_exponent));
    end else begin
      operand_a <= product_float;
      operand_b <= inverse;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      constant_step <= '0;
    end else begin
      constant_step <= {constant_step[2:0], inverse_arrival};
    end
  end

  always_ff @(posedge delta_clk) begin
    square_times_constant <= product_float;
  end

  always_ff @(posedge eta_clk) begin
    beta_candidate <= product_float;
  end

  always_ff @(posedge inverse_clk) begin
    inverse.mantissa <= quotient_mantissa;
    inverse.exponent <= 10'($signed(quotient_exponent));
  end

  always_ff @(posedge constant_clk) begin
    constant <= product_float;
  end

  // ------------------------------------------------------------
  // Eta = delta - gamma^2 K
  // ------------------------------------------------------------

  step_float_t        subtrahend;
  logic signed [10:0] distance;
  logic [19:0]        aligned;
  logic signed [20:0] difference_next;
  logic [19:0]        difference;
  logic [4:0]         difference_zeros;
  logic [19:0]        difference_shifted;
  step_float_t        eta_float;

  // After a priming sweep the subtrahend is zero and eta equals delta.
  always_comb begin
    subtrahend      = sweep_prime ? '0 : square_times_constant;
    distance        = 11'(delta.exponent) - 11'(subtrahend.exponent);
    aligned         = distance > 11'sd19 ? 20'd0 : {subtrahend.mantissa, 4'd0} >> distance[4:0];
    difference_next = $signed({1'b0, delta.mantissa, 4'd0}) - $signed({1'b0, aligned});
  end

  always_ff @(posedge subtract_clk) begin
    difference      <= difference_next[19:0];
    eta_nonpositive <= delta_nonpositive
                    || (subtrahend.mantissa != '0 && (distance < 0 || difference_next <= 0));
  end

  always_comb begin
    difference_zeros   = leading_zeros_20(difference);
    difference_shifted = difference << difference_zeros;
    eta_float.mantissa = difference_shifted[19:4];
    eta_float.exponent = delta.exponent - 10'(difference_zeros);
  end

  always_ff @(posedge eta_clk) begin
    eta <= eta_float;
  end

  // ------------------------------------------------------------
  // Divider requests
  // ------------------------------------------------------------

  logic continuing;

  assign continuing = !gamma_zero && !eta_nonpositive && !final_iteration;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= turning && continuing
                    && (turn_cycle == ETA_READY || turn_cycle == INVERSE_LOAD);
    end
  end

  always_ff @(posedge request_clk) begin
    if (turn_cycle == ETA_READY) begin
      request_tag          <= TAG_ALPHA;
      numerator_mantissa   <= gamma.mantissa;
      numerator_exponent   <= gamma.exponent[7:0];
      denominator_mantissa <= eta_float.mantissa;
      denominator_exponent <= eta_float.exponent[7:0];
    end else begin
      request_tag          <= TAG_INVERSE;
      numerator_mantissa   <= 16'h8000;
      numerator_exponent   <= 8'd0;
      denominator_mantissa <= gamma.mantissa;
      denominator_exponent <= gamma.exponent[7:0];
    end
  end

  // ------------------------------------------------------------
  // Step size registers
  // ------------------------------------------------------------

  // These registers feed the sweep's multipliers directly. Beta and a zero
  // alpha are set at the decision; a new alpha arrives from the divider in
  // turn cycle 31, one cycle before the next sweep's first slot.
  logic [6:0] beta_step;
  logic [6:0] flow_step;
  logic [6:0] residual_step;

  assign beta_step     = step_shift(10'sd15, beta_candidate.exponent, 6'd30);
  assign flow_step     = step_shift(10'sd7 + 10'(scale_next), 10'($signed(quotient_exponent)), 6'd30);
  assign residual_step = step_shift(10'sd15, 10'($signed(quotient_exponent)), 6'd46);

  always_ff @(posedge decision_clk) begin
    if (!rst_n || tile_start) begin
      beta_mantissa <= '0;
      beta_shift    <= 5'd1;
      beta_overflow <= 1'b0;
    end else if (next_iterate && !sweep_prime) begin
      beta_mantissa <= beta_candidate.mantissa;
      beta_shift    <= beta_step[4:0];
      beta_overflow <= beta_step[6] && beta_candidate.mantissa != '0;
    end else begin
      beta_mantissa <= '0;
      beta_shift    <= 5'd1;
      beta_overflow <= 1'b0;
    end
  end

  // A new alpha takes priority over the clearing at a decision that ends
  // the iterations.
  always_ff @(posedge alpha_clk) begin
    if (!rst_n || tile_start) begin
      alpha_mantissa    <= '0;
      flow_shift        <= 5'd1;
      flow_overflow     <= 1'b0;
      residual_shift    <= 6'd1;
      residual_overflow <= 1'b0;
    end else if (alpha_arrival) begin
      alpha_mantissa    <= quotient_mantissa;
      flow_shift        <= flow_step[4:0];
      flow_overflow     <= flow_step[6] && quotient_mantissa != '0;
      residual_shift    <= residual_step[5:0];
      residual_overflow <= residual_step[6] && quotient_mantissa != '0;
    end else begin
      alpha_mantissa    <= '0;
      flow_shift        <= 5'd1;
      flow_overflow     <= 1'b0;
      residual_shift    <= 6'd1;
      residual_overflow <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || tile_start) begin
      alpha_expected <= 1'b0;
    end else begin
      if (decide) begin
        alpha_expected <= next_iterate;
      end
      if (alpha_arrival) begin
        alpha_expected <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alpha_loaded <= 1'b0;
    end else begin
      alpha_loaded <= alpha_arrival;
    end
  end

  // ------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------

  // The divider takes 8-bit exponents. Gamma and eta stay well inside.
  exponents_in_range : assert property (
    @(posedge clk) disable iff (!rst_n)
    turning && turn_cycle == ETA_READY && continuing
    |-> gamma.exponent == 10'($signed(gamma.exponent[7:0]))
     && eta_float.exponent == 10'($signed(eta_float.exponent[7:0]))
  );

  request_positive : assert property (
    @(posedge clk) disable iff (!rst_n)
    request_valid |-> denominator_mantissa[15]
  );

endmodule
