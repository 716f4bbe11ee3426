// ============================================================
// ofe_tile_loader_record.sv
// Warp, coefficients and initial residual of one pixel
// ============================================================

module ofe_tile_loader_record (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,
  input  logic [11:0]        lambda,

  input  logic               in_valid,
  input  logic [7:0]         sample_a,
  input  logic [7:0]         sample_b,
  input  logic [7:0]         sample_c,
  input  logic [7:0]         sample_d,
  input  logic [7:0]         fraction_u,
  input  logic [7:0]         fraction_v,
  input  logic [7:0]         current,
  input  logic signed [7:0]  gradient_x,
  input  logic signed [7:0]  gradient_y,
  input  logic signed [15:0] flow_u,
  input  logic signed [15:0] flow_v,
  input  logic signed [18:0] laplacian_u,
  input  logic signed [18:0] laplacian_v,

  output logic               out_early,
  output logic               out_valid,
  output logic [98:0]        record
);

  // The u flow fields are read one cycle after in_valid and the v fields two
  // cycles after it, from the value slot that still holds them, rather than
  // carried from the entry.
  typedef struct packed {
    logic signed [7:0]  gradient_x;
    logic signed [7:0]  gradient_y;
    logic signed [15:0] flow_u;
    logic signed [15:0] flow_v;
    logic signed [18:0] laplacian_u;
    logic signed [18:0] laplacian_v;
  } side_t;

  logic [6:1] valid;

  // ------------------------------------------------------------
  // Stage 1: horizontal interpolation products
  // ------------------------------------------------------------

  // The current pixel is taken off the upper left sample here, so that the
  // upper row value leaves stage 2 already as warped minus current.
  logic signed [16:0] product_top1;
  logic signed [16:0] product_bottom1;
  logic signed [8:0]  top_current1;
  logic signed [8:0]  column_step1;
  logic [7:0]         fraction_v1;
  logic signed [7:0]  gradient_x1;
  logic signed [7:0]  gradient_y1;

  logic signed [8:0] step_top;
  logic signed [8:0] step_bottom;
  logic signed [8:0] weight_u;

  assign step_top    = $signed({1'b0, sample_b}) - $signed({1'b0, sample_a});
  assign step_bottom = $signed({1'b0, sample_d}) - $signed({1'b0, sample_c});
  assign weight_u    = $signed({1'b0, fraction_u});

  always_ff @(posedge clk) begin
    product_top1    <= step_top * weight_u;
    product_bottom1 <= step_bottom * weight_u;
    top_current1    <= $signed({1'b0, sample_a}) - $signed({1'b0, current});
    column_step1    <= $signed({1'b0, sample_c}) - $signed({1'b0, sample_a});
    fraction_v1     <= fraction_v;
    gradient_x1     <= gradient_x;
    gradient_y1     <= gradient_y;
  end

  // ------------------------------------------------------------
  // Stage 2: upper row value and the vertical difference
  // ------------------------------------------------------------

  logic signed [17:0] top2;
  logic signed [17:0] difference2;
  logic [7:0]         fraction_v2;
  logic signed [7:0]  gradient_x2;
  logic signed [7:0]  gradient_y2;
  logic signed [15:0] flow_u2;
  logic signed [18:0] laplacian_u2;

  logic signed [17:0] base_top;
  logic signed [17:0] base_step;

  assign base_top  = 18'(top_current1) <<< 8;
  assign base_step = 18'(column_step1) <<< 8;

  // The difference of the two rows fits 18 bits, whatever the terms, and so
  // does the upper row less the current pixel.
  always_ff @(posedge clk) begin
    top2         <= base_top + product_top1;
    difference2  <= base_step + product_bottom1 - product_top1;
    fraction_v2  <= fraction_v1;
    gradient_x2  <= gradient_x1;
    gradient_y2  <= gradient_y1;
    flow_u2      <= flow_u;
    laplacian_u2 <= laplacian_u;
  end

  // ------------------------------------------------------------
  // Stage 3: vertical interpolation product
  // ------------------------------------------------------------

  logic signed [17:0] top3;
  logic signed [25:0] product_vertical3;
  side_t              side3;

  always_ff @(posedge clk) begin
    top3              <= top2;
    product_vertical3 <= difference2 * $signed({1'b0, fraction_v2});
    side3             <= '{gradient_x2, gradient_y2, flow_u2, flow_v, laplacian_u2, laplacian_v};
  end

  // ------------------------------------------------------------
  // Stage 4: temporal difference in Q8.8
  // ------------------------------------------------------------

  // It = round(warped, 8 fraction bits) - current; the warped sample is
  // exact in Q8.16, and the current pixel, already taken off, is a multiple
  // of 2^16, so one floor shift gives both.
  logic signed [16:0] temporal4;
  side_t              side4;

  logic signed [26:0] warped_sum;
  logic               stage4_clk;

  assign warped_sum = (27'(top3) <<< 8) + 27'(product_vertical3) + 27'sd128;

  // Stage 4 holds its pixel for the two cycles of stage 5
  ofe_clock_gate u_stage4_gate (
    .clk         (clk),
    .enable      (valid[3]),
    .test_enable (test_enable),
    .gated_clk   (stage4_clk)
  );

  always_ff @(posedge stage4_clk) begin
    temporal4 <= warped_sum[24:8];
    side4     <= side3;
  end

  // ------------------------------------------------------------
  // Stage 5: products, u in the first cycle and v in the second
  // ------------------------------------------------------------

  logic signed [24:0] data_u5;
  logic signed [24:0] data_v5;
  logic signed [30:0] smooth_u5;
  logic signed [30:0] smooth_v5;
  logic [13:0]        square_x5;
  logic signed [14:0] cross5;
  logic [13:0]        square_y5;
  logic               round_x5;
  logic               round_y5;
  logic signed [15:0] flow_u5;
  logic signed [15:0] flow_v5;

  // A gradient of -128 enters the coefficients as -127, since its halved
  // square of 8192 would saturate a11 below g*g/2 and let a11*a22 < a12^2.
  function automatic logic signed [7:0] coefficient_gradient(input logic signed [7:0] gradient);
    return {gradient[7:1], gradient[0] | (gradient[7] & ~|gradient[6:1])};
  endfunction

  logic               second_cycle;
  logic signed [7:0]  gradient4;
  logic signed [18:0] laplacian4;
  logic signed [15:0] gradient_x4;
  logic signed [15:0] gradient_y4;
  logic signed [15:0] coefficient4;
  logic signed [24:0] data_product;
  logic signed [30:0] smooth_product;
  logic [13:0]        square_product;
  logic               square_round;
  logic               first_clk;
  logic               second_clk;

  assign second_cycle   = valid[5];
  assign gradient4      = second_cycle ? side4.gradient_y : side4.gradient_x;
  assign laplacian4     = second_cycle ? side4.laplacian_v : side4.laplacian_u;
  assign gradient_x4    = 16'(coefficient_gradient(side4.gradient_x));
  assign gradient_y4    = 16'(coefficient_gradient(side4.gradient_y));
  assign coefficient4   = 16'(coefficient_gradient(gradient4));
  assign data_product   = gradient4 * temporal4;
  assign smooth_product = $signed({1'b0, lambda}) * laplacian4;
  assign square_product = 14'(coefficient4 * coefficient4);
  assign square_round   = coefficient4[0] | (gradient4 == 8'sd0);

  ofe_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (valid[4]),
    .test_enable (test_enable),
    .gated_clk   (first_clk)
  );

  ofe_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (second_cycle),
    .test_enable (test_enable),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge first_clk) begin
    data_u5   <= data_product;
    smooth_u5 <= smooth_product;
    square_x5 <= square_product;
    cross5    <= 15'(gradient_x4 * gradient_y4);
    round_x5  <= square_round;
    flow_u5   <= side4.flow_u;
    flow_v5   <= side4.flow_v;
  end

  always_ff @(posedge second_clk) begin
    data_v5   <= data_product;
    smooth_v5 <= smooth_product;
    square_y5 <= square_product;
    round_y5  <= square_round;
  end

  // ------------------------------------------------------------
  // Stage 6: residual sums, coefficients and record
  // ------------------------------------------------------------

  // r0 = -(g It)/2 - lambda L x0, both terms over 2^9 in these units
  function automatic logic signed [23:0] residual_sum(input logic signed [24:0] data,
                                                      input logic signed [30:0] smooth);
    logic signed [32:0] sum;
    sum = -33'(data) - (33'(smooth) <<< 1) + 33'sd256;
    return sum[32:9];
  endfunction

  function automatic logic [13:0] saturate14(input logic signed [23:0] value);
    if (value > 24'sd8191) begin
      return 14'h1FFF;
    end else if (value < -24'sd8192) begin
      return 14'h2000;
    end
    return value[13:0];
  endfunction

  // Diagonal halved rounding up and at least 1, a12 halved toward zero
  logic signed [14:0] cross_corrected;
  logic signed [13:0] toward_zero;
  logic [12:0]        a11;
  logic [12:0]        a12;
  logic [12:0]        a22;

  assign cross_corrected = cross5 + $signed({14'd0, cross5[14] & cross5[0]});
  assign toward_zero     = cross_corrected[14:1];

  always_comb begin
    a11 = square_x5[13:1] + 13'(round_x5);
    a22 = square_y5[13:1] + 13'(round_y5);
    if (cross5 > 15'sd8191) begin
      a12 = 13'h0FFF;
    end else if (cross5 < -15'sd8193) begin
      a12 = 13'h1000;
    end else begin
      a12 = toward_zero[12:0];
    end
  end

  // The record's search vector and spare bit are zero, so only its lower
  // 99 bits are registered.
  always_ff @(posedge clk) begin
    record <= {saturate14(residual_sum(data_v5, smooth_v5)), saturate14(residual_sum(data_u5, smooth_u5)),
               flow_v5, flow_u5, a22, a12, a11};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid     <= '0;
      out_valid <= 1'b0;
    end else begin
      valid     <= {valid[5:1], in_valid};
      out_valid <= valid[6];
    end
  end

  assign out_early = valid[6];

  // Stage 5 takes two cycles, so pixels must come at least two cycles apart
  pixels_apart : assert property (
    @(posedge clk) disable iff (!rst_n)
    in_valid |=> !in_valid
  ) else $error("record pipeline given pixels in consecutive cycles");

endmodule
