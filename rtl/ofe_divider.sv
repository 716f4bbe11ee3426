// ============================================================
// ofe_divider.sv
// Pipelined step-size divider shared by the lanes
// ============================================================

module ofe_divider #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [LANES-1:0]       request_valid,
  input  logic [LANES-1:0]       request_tag,
  input  logic [LANES-1:0][15:0] numerator_mantissa,
  input  logic [LANES-1:0][7:0]  numerator_exponent,
  input  logic [LANES-1:0][15:0] denominator_mantissa,
  input  logic [LANES-1:0][7:0]  denominator_exponent,
  input  logic [1:0]             phase,
  output logic [LANES-1:0]       result_valid,
  output logic                   result_tag,
  output logic [15:0]            quotient_mantissa,
  output logic [7:0]             quotient_exponent
);

  // ------------------------------------------------------------
  // Division step
  // ------------------------------------------------------------

  // One restoring step. The partial remainder is below twice the divisor,
  // so the new remainder fits 16 bits and a missing borrow sets the bit.
  function automatic logic [16:0] division_step(input logic [16:0] partial,
                                                input logic [15:0] divisor);
    logic [17:0] difference;
    logic        quotient_bit;
    logic [15:0] remainder;

    difference   = {1'b0, partial} - {2'b00, divisor};
    quotient_bit = ~difference[17];
    remainder    = quotient_bit ? difference[15:0] : partial[15:0];
    return {quotient_bit, remainder};
  endfunction

  // ------------------------------------------------------------
  // Slot selection
  // ------------------------------------------------------------

  logic        select_valid;
  logic        select_tag;
  logic [15:0] select_numerator_mantissa;
  logic [7:0]  select_numerator_exponent;
  logic [15:0] select_denominator_mantissa;
  logic [7:0]  select_denominator_exponent;

  always_comb begin
    select_valid                = 1'b0;
    select_tag                  = 1'b0;
    select_numerator_mantissa   = '0;
    select_numerator_exponent   = '0;
    select_denominator_mantissa = '0;
    select_denominator_exponent = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (phase == 2'(lane)) begin
        select_valid                = request_valid[lane];
        select_tag                  = request_tag[lane];
        select_numerator_mantissa   = numerator_mantissa[lane];
        select_numerator_exponent   = numerator_exponent[lane];
        select_denominator_mantissa = denominator_mantissa[lane];
        select_denominator_exponent = denominator_exponent[lane];
      end
    end
  end

  // ------------------------------------------------------------
  // Transfer register
  // ------------------------------------------------------------

  logic        transfer_valid;
  logic [1:0]  transfer_lane;
  logic        transfer_tag;
  logic [15:0] transfer_numerator_mantissa;
  logic [7:0]  transfer_numerator_exponent;
  logic [15:0] transfer_denominator_mantissa;
  logic [7:0]  transfer_denominator_exponent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      transfer_valid <= 1'b0;
    end else begin
      transfer_valid <= select_valid;
    end
  end

  // Operands are held while no request is taken, so the array below stays quiet.
  always_ff @(posedge clk) begin
    if (select_valid) begin
      transfer_lane                 <= phase;
      transfer_tag                  <= select_tag;
      transfer_numerator_mantissa   <= select_numerator_mantissa;
      transfer_numerator_exponent   <= select_numerator_exponent;
      transfer_denominator_mantissa <= select_denominator_mantissa;
      transfer_denominator_exponent <= select_denominator_exponent;
    end
  end

  // ------------------------------------------------------------
  // Stage 1: quotient bits 16 to 14 and the exponent
  // ------------------------------------------------------------

  logic [16:0]       stage1_step16;
  logic [16:0]       stage1_step15;
  logic [16:0]       stage1_step14;
  logic signed [9:0] exponent_difference;
  logic signed [9:0] exponent_unbounded;
  logic [7:0]        exponent_bounded;
  logic [7:0]        exponent_result;

  always_comb begin
    stage1_step16 = division_step({1'b0, transfer_numerator_mantissa}, transfer_denominator_mantissa);
    stage1_step15 = division_step({stage1_step16[15:0], 1'b0}, transfer_denominator_mantissa);
    stage1_step14 = division_step({stage1_step15[15:0], 1'b0}, transfer_denominator_mantissa);
  end

  always_comb begin
    exponent_difference = 10'(signed'(transfer_numerator_exponent)) - 10'(signed'(transfer_denominator_exponent));
    exponent_unbounded  = exponent_difference - 10'(!stage1_step16[16]);

    if (exponent_unbounded > 10'sd127) begin
      exponent_bounded = 8'sd127;
    end else if (exponent_unbounded < -10'sd128) begin
      exponent_bounded = -8'sd128;
    end else begin
      exponent_bounded = exponent_unbounded[7:0];
    end

    if (!transfer_denominator_mantissa[15]) begin
      exponent_result = 8'sd127;
    end else if (transfer_numerator_mantissa == 16'h0000) begin
      exponent_result = 8'sd0;
    end else begin
      exponent_result = exponent_bounded;
    end
  end

  logic        stage1_valid;
  logic [1:0]  stage1_lane;
  logic        stage1_tag;
  logic [2:0]  stage1_quotient;
  logic [15:0] stage1_remainder;
  logic [15:0] stage1_divisor;
  logic [7:0]  stage1_exponent;

  always_ff @(posedge clk) begin
    stage1_lane      <= transfer_lane;
    stage1_tag       <= transfer_tag;
    stage1_quotient  <= {stage1_step16[16], stage1_step15[16], stage1_step14[16]};
    stage1_remainder <= stage1_step14[15:0];
    stage1_divisor   <= transfer_denominator_mantissa;
    stage1_exponent  <= exponent_result;
  end

  // ------------------------------------------------------------
  // Stage 2: quotient bits 13 to 11
  // ------------------------------------------------------------

  logic [16:0] stage2_step13;
  logic [16:0] stage2_step12;
  logic [16:0] stage2_step11;

  always_comb begin
    stage2_step13 = division_step({stage1_remainder, 1'b0}, stage1_divisor);
    stage2_step12 = division_step({stage2_step13[15:0], 1'b0}, stage1_divisor);
    stage2_step11 = division_step({stage2_step12[15:0], 1'b0}, stage1_divisor);
  end

  logic        stage2_valid;
  logic [1:0]  stage2_lane;
  logic        stage2_tag;
  logic [5:0]  stage2_quotient;
  logic [15:0] stage2_remainder;
  logic [15:0] stage2_divisor;
  logic [7:0]  stage2_exponent;

  always_ff @(posedge clk) begin
    stage2_lane      <= stage1_lane;
    stage2_tag       <= stage1_tag;
    stage2_quotient  <= {stage1_quotient, stage2_step13[16], stage2_step12[16], stage2_step11[16]};
    stage2_remainder <= stage2_step11[15:0];
    stage2_divisor   <= stage1_divisor;
    stage2_exponent  <= stage1_exponent;
  end

  // ------------------------------------------------------------
  // Stage 3: quotient bits 10 to 8
  // ------------------------------------------------------------

  logic [16:0] stage3_step10;
  logic [16:0] stage3_step9;
  logic [16:0] stage3_step8;

  always_comb begin
    stage3_step10 = division_step({stage2_remainder, 1'b0}, stage2_divisor);
    stage3_step9  = division_step({stage3_step10[15:0], 1'b0}, stage2_divisor);
    stage3_step8  = division_step({stage3_step9[15:0], 1'b0}, stage2_divisor);
  end

  logic        stage3_valid;
  logic [1:0]  stage3_lane;
  logic        stage3_tag;
  logic [8:0]  stage3_quotient;
  logic [15:0] stage3_remainder;
  logic [15:0] stage3_divisor;
  logic [7:0]  stage3_exponent;

  always_ff @(posedge clk) begin
    stage3_lane      <= stage2_lane;
    stage3_tag       <= stage2_tag;
    stage3_quotient  <= {stage2_quotient, stage3_step10[16], stage3_step9[16], stage3_step8[16]};
    stage3_remainder <= stage3_step8[15:0];
    stage3_divisor   <= stage2_divisor;
    stage3_exponent  <= stage2_exponent;
  end

  // ------------------------------------------------------------
  // Stage 4: quotient bits 7 to 5
  // ------------------------------------------------------------

  logic [16:0] stage4_step7;
  logic [16:0] stage4_step6;
  logic [16:0] stage4_step5;

  always_comb begin
    stage4_step7 = division_step({stage3_remainder, 1'b0}, stage3_divisor);
    stage4_step6 = division_step({stage4_step7[15:0], 1'b0}, stage3_divisor);
    stage4_step5 = division_step({stage4_step6[15:0], 1'b0}, stage3_divisor);
  end

  logic        stage4_valid;
  logic [1:0]  stage4_lane;
  logic        stage4_tag;
  logic [11:0] stage4_quotient;
  logic [15:0] stage4_remainder;
  logic [15:0] stage4_divisor;
  logic [7:0]  stage4_exponent;

  always_ff @(posedge clk) begin
    stage4_lane      <= stage3_lane;
    stage4_tag       <= stage3_tag;
    stage4_quotient  <= {stage3_quotient, stage4_step7[16], stage4_step6[16], stage4_step5[16]};
    stage4_remainder <= stage4_step5[15:0];
    stage4_divisor   <= stage3_divisor;
    stage4_exponent  <= stage3_exponent;
  end

  // ------------------------------------------------------------
  // Stage 5: quotient bits 4 to 2
  // ------------------------------------------------------------

  logic [16:0] stage5_step4;
  logic [16:0] stage5_step3;
  logic [16:0] stage5_step2;

  always_comb begin
    stage5_step4 = division_step({stage4_remainder, 1'b0}, stage4_divisor);
    stage5_step3 = division_step({stage5_step4[15:0], 1'b0}, stage4_divisor);
    stage5_step2 = division_step({stage5_step3[15:0], 1'b0}, stage4_divisor);
  end

  logic        stage5_valid;
  logic [1:0]  stage5_lane;
  logic        stage5_tag;
  logic [14:0] stage5_quotient;
  logic [15:0] stage5_remainder;
  logic [15:0] stage5_divisor;
  logic [7:0]  stage5_exponent;

  always_ff @(posedge clk) begin
    stage5_lane      <= stage4_lane;
    stage5_tag       <= stage4_tag;
    stage5_quotient  <= {stage4_quotient, stage5_step4[16], stage5_step3[16], stage5_step2[16]};
    stage5_remainder <= stage5_step2[15:0];
    stage5_divisor   <= stage4_divisor;
    stage5_exponent  <= stage4_exponent;
  end

  // ------------------------------------------------------------
  // Stage 6: quotient bits 1 and 0
  // ------------------------------------------------------------

  logic [16:0] stage6_step1;
  logic [16:0] stage6_step0;

  always_comb begin
    stage6_step1 = division_step({stage5_remainder, 1'b0}, stage5_divisor);
    stage6_step0 = division_step({stage6_step1[15:0], 1'b0}, stage5_divisor);
  end

  logic        stage6_valid;
  logic [1:0]  stage6_lane;
  logic        stage6_tag;
  logic [16:0] stage6_quotient;
  logic [7:0]  stage6_exponent;

  always_ff @(posedge clk) begin
    stage6_lane     <= stage5_lane;
    stage6_tag      <= stage5_tag;
    stage6_quotient <= {stage5_quotient, stage6_step1[16], stage6_step0[16]};
    stage6_exponent <= stage5_exponent;
  end

  // ------------------------------------------------------------
  // Valid pipeline
  // ------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
      stage5_valid <= 1'b0;
      stage6_valid <= 1'b0;
    end else begin
      stage1_valid <= transfer_valid;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      stage4_valid <= stage3_valid;
      stage5_valid <= stage4_valid;
      stage6_valid <= stage5_valid;
    end
  end

  // ------------------------------------------------------------
  // Result register
  // ------------------------------------------------------------

  logic [LANES-1:0] result_select;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      result_select[lane] = stage6_valid && stage6_lane == 2'(lane);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= '0;
    end else begin
      result_valid <= result_select;
    end
  end

  // A quotient of 2^16 or more drops its last bit, which keeps bit 15 set.
  always_ff @(posedge clk) begin
    result_tag        <= stage6_tag;
    quotient_mantissa <= stage6_quotient[16] ? stage6_quotient[16:1] : stage6_quotient[15:0];
    quotient_exponent <= stage6_exponent;
  end

  // ------------------------------------------------------------
  // Request checks
  // ------------------------------------------------------------

  for (genvar lane = 0; lane < LANES; lane++) begin : g_request_check
    request_in_own_slot : assert property (
      @(posedge clk) disable iff (!rst_n)
      request_valid[lane] |-> phase == 2'(lane)
    ) else $error("divider request of lane %0d outside its slot (phase %0d)", lane, $sampled(phase));

    denominator_not_zero : assert property (
      @(posedge clk) disable iff (!rst_n)
      request_valid[lane] |-> denominator_mantissa[lane] != 16'h0000
    ) else $error("divider request of lane %0d with a zero denominator", lane);

    denominator_normalized : assert property (
      @(posedge clk) disable iff (!rst_n)
      request_valid[lane] |-> denominator_mantissa[lane][15]
    ) else $error("divider request of lane %0d with a denominator that is not normalized", lane);
  end

endmodule
