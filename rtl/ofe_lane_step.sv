// ============================================================
// ofe_lane_step.sv
// Rounded step product added to a saturating value
// ============================================================

module ofe_lane_step #(
  parameter int PRODUCT_WIDTH = 30,
  parameter int SHIFT_WIDTH   = 5,
  parameter int LIMIT_BITS    = 15,
  parameter int VALUE_WIDTH   = 14,
  parameter bit SUBTRACT      = 1'b0
) (
  input  logic signed [PRODUCT_WIDTH-1:0] product,
  input  logic [SHIFT_WIDTH-1:0]          shift,
  input  logic                            overflow,
  input  logic signed [VALUE_WIDTH-1:0]   value,
  output logic signed [VALUE_WIDTH-1:0]   result
);

  localparam int STEP_WIDTH = LIMIT_BITS + 2;
  localparam int SUM_WIDTH  = LIMIT_BITS + 3;

  localparam logic signed [STEP_WIDTH-1:0] LIMIT     = STEP_WIDTH'(1) <<< LIMIT_BITS;
  localparam logic signed [SUM_WIDTH-1:0]  VALUE_MAX = SUM_WIDTH'((1 << (VALUE_WIDTH - 1)) - 1);
  localparam logic signed [SUM_WIDTH-1:0]  VALUE_MIN = -SUM_WIDTH'(1 << (VALUE_WIDTH - 1));

  logic signed [PRODUCT_WIDTH-1:0] halved;
  logic signed [STEP_WIDTH:0]      low_bits;
  logic signed [STEP_WIDTH-1:0]    rounded;
  logic                            above;
  logic                            below;
  logic signed [STEP_WIDTH-1:0]    step;
  logic signed [SUM_WIDTH-1:0]     sum;

  // Rounding half up
  // The product is shifted by one place less than asked, so the last bit
  // kept is the rounding bit. The range check looks at the shifted value
  // before the increment, which cannot carry past the clamp bounds.
  always_comb begin
    halved   = product >>> (shift - SHIFT_WIDTH'(1));
    low_bits = halved[STEP_WIDTH:0];
    rounded  = STEP_WIDTH'((low_bits + (STEP_WIDTH + 1)'(1)) >>> 1);
    above    = halved > PRODUCT_WIDTH'(2 * (1 << LIMIT_BITS));
    below    = halved < -PRODUCT_WIDTH'(2 * (1 << LIMIT_BITS) + 1);
  end

  // Clamp and overflow
  always_comb begin
    if (overflow) begin
      if (product == '0) begin
        step = '0;
      end else if (product < 0) begin
        step = -LIMIT;
      end else begin
        step = LIMIT;
      end
    end else if (above) begin
      step = LIMIT;
    end else if (below) begin
      step = -LIMIT;
    end else begin
      step = rounded;
    end
  end

  // Saturating update
  always_comb begin
    if (SUBTRACT) begin
      sum = SUM_WIDTH'(value) - SUM_WIDTH'(step);
    end else begin
      sum = SUM_WIDTH'(value) + SUM_WIDTH'(step);
    end
    if (sum > VALUE_MAX) begin
      result = VALUE_MAX[VALUE_WIDTH-1:0];
    end else if (sum < VALUE_MIN) begin
      result = VALUE_MIN[VALUE_WIDTH-1:0];
    end else begin
      result = sum[VALUE_WIDTH-1:0];
    end
  end

endmodule
