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
  localparam int SUM_WIDTH  = LIMIT_BITS + 4;

  localparam logic signed [SUM_WIDTH-1:0] VALUE_MAX = SUM_WIDTH'((1 << (VALUE_WIDTH - 1)) - 1);
  localparam logic signed [SUM_WIDTH-1:0] VALUE_MIN = -SUM_WIDTH'(1 << (VALUE_WIDTH - 1));

  logic signed [PRODUCT_WIDTH-1:0] halved;
  logic signed [STEP_WIDTH:0]      low_bits;
  logic                            above;
  logic                            below;
  logic signed [SUM_WIDTH-1:0]     twice_sum;
  logic signed [SUM_WIDTH-2:0]     sum;

  // Rounding half up, folded into the update
  // The product is shifted by one place less than asked, so its last bit
  // is the rounding bit h. Then value + (h + 1) / 2 = (2 value + h + 1) / 2
  // and value - (h + 1) / 2 = (2 value - h) / 2, both rounded down, which
  // needs one adder with a carry in. Out of range steps saturate.
  always_comb begin
    halved   = product >>> (shift - SHIFT_WIDTH'(1));
    low_bits = halved[STEP_WIDTH:0];
    above    = halved > PRODUCT_WIDTH'(2 * (1 << LIMIT_BITS));
    below    = halved < -PRODUCT_WIDTH'(2 * (1 << LIMIT_BITS) + 1);
    if (SUBTRACT) begin
      twice_sum = (SUM_WIDTH'(value) <<< 1) - SUM_WIDTH'(low_bits);
    end else begin
      twice_sum = (SUM_WIDTH'(value) <<< 1) + SUM_WIDTH'(low_bits) + SUM_WIDTH'(1);
    end
    sum = twice_sum[SUM_WIDTH-1:1];
  end

  // Saturating update
  always_comb begin
    if (overflow) begin
      if (product == '0) begin
        result = value;
      end else if ((product < 0) != SUBTRACT) begin
        result = VALUE_MIN[VALUE_WIDTH-1:0];
      end else begin
        result = VALUE_MAX[VALUE_WIDTH-1:0];
      end
    end else if (above != SUBTRACT && (above || below)) begin
      result = VALUE_MAX[VALUE_WIDTH-1:0];
    end else if (above || below) begin
      result = VALUE_MIN[VALUE_WIDTH-1:0];
    end else if (SUM_WIDTH'(sum) > VALUE_MAX) begin
      result = VALUE_MAX[VALUE_WIDTH-1:0];
    end else if (SUM_WIDTH'(sum) < VALUE_MIN) begin
      result = VALUE_MIN[VALUE_WIDTH-1:0];
    end else begin
      result = sum[VALUE_WIDTH-1:0];
    end
  end

endmodule
