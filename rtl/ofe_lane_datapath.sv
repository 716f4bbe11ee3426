// ============================================================
// ofe_lane_datapath.sv
// Sweep pipeline of the solver lane
// ============================================================

module ofe_lane_datapath (
  input  logic                clk,
  input  logic                clock_test_enable,
  input  logic [1:0]          slot_cycle,
  input  logic                sweeping,
  input  logic                sweep_start,
  input  logic                sampling,
  input  logic                capture_own,
  input  logic [255:0]        read_data,

  // Current pair
  input  logic                pair_valid,
  input  logic                pair_first_column,
  input  logic                pair_last_column,
  input  logic                pair_up_exists,
  input  logic                pair_up_kept,
  input  logic                pair_down_exists,
  input  logic                pair_down_kept,
  input  logic [4:0]          pair_row,

  // Step sizes and scale
  input  logic signed [3:0]   scale_change,
  input  logic [11:0]         lambda,
  input  logic [15:0]         beta_mantissa,
  input  logic [4:0]          beta_shift,
  input  logic                beta_overflow,
  input  logic [15:0]         alpha_mantissa,
  input  logic [4:0]          flow_shift,
  input  logic                flow_overflow,
  input  logic [5:0]          residual_shift,
  input  logic                residual_overflow,

  // Load bus
  input  logic                load_write,
  input  logic [255:0]        load_data,

  output logic [255:0]        write_data,
  output logic [63:0]         read_flow,
  output logic [35:0]         gamma_sum,
  output logic signed [52:0]  delta_sum,
  output logic [12:0]         magnitude,

  // Background samples
  output logic                sample_valid,
  output logic [4:0]          sample_row,
  output logic [15:0]         sample_u,
  output logic [15:0]         sample_v
);

  // ------------------------------------------------------------
  // Record fields
  // ------------------------------------------------------------

  // Item k of a pair: k[1] selects the pixel (left, right), k[0] the
  // component (u, v).
  function automatic logic [127:0] pixel_of(input logic [255:0] word, input logic [1:0] item);
    return item[1] ? word[255:128] : word[127:0];
  endfunction

  function automatic logic signed [13:0] direction_of(input logic [127:0] record, input logic [1:0] item);
    return item[0] ? record[126:113] : record[112:99];
  endfunction

  function automatic logic signed [13:0] residual_of(input logic [127:0] record, input logic [1:0] item);
    return item[0] ? record[98:85] : record[84:71];
  endfunction

  function automatic logic signed [15:0] flow_of(input logic [127:0] record, input logic [1:0] item);
    return item[0] ? record[70:55] : record[54:39];
  endfunction

  function automatic logic [12:0] diagonal_of(input logic [127:0] record, input logic [1:0] item);
    return item[0] ? record[38:26] : record[12:0];
  endfunction

  // Residual or direction moved to the sweep's scale: up to four places
  // up with saturation, or one place down rounded down
  function automatic logic signed [13:0] rescale(input logic signed [13:0] value,
                                                 input logic signed [3:0]  change);
    logic signed [17:0] widened;
    widened = 18'(value) <<< change[2:0];
    if (change[3]) begin
      return value >>> 1;
    end else if (widened > 18'sd8191) begin
      return 14'sd8191;
    end else if (widened < -18'sd8192) begin
      return -14'sd8192;
    end else begin
      return widened[13:0];
    end
  endfunction

  // ------------------------------------------------------------
  // Clock gates
  // ------------------------------------------------------------

  // Each wide bank that loads only in some cycles takes a gated clock, with
  // the load condition as its enable, in place of a hold multiplexer in
  // front of every flop. The test enable is high in scan shift and in core
  // reset, so the synchronous resets still reach the gated flops.
  logic       own_clk;
  logic       held_clk;
  logic       lower_clk;
  logic       upper_clk;
  logic [3:0] write_clk;
  logic [1:0] write_item;

  assign write_item = slot_cycle - 2'd3;

  ofe_clock_gate u_own_gate (
    .clk         (clk),
    .enable      (capture_own),
    .test_enable (clock_test_enable),
    .gated_clk   (own_clk)
  );

  ofe_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (sweeping && slot_cycle == 2'd1),
    .test_enable (clock_test_enable),
    .gated_clk   (held_clk)
  );

  ofe_clock_gate u_lower_gate (
    .clk         (clk),
    .enable      (sweeping && slot_cycle == 2'd2),
    .test_enable (clock_test_enable),
    .gated_clk   (lower_clk)
  );

  ofe_clock_gate u_upper_gate (
    .clk         (clk),
    .enable      (sweeping && slot_cycle == 2'd3),
    .test_enable (clock_test_enable),
    .gated_clk   (upper_clk)
  );

  for (genvar item = 0; item < 4; item++) begin : g_write_gate
    ofe_clock_gate u_write_gate (
      .clk         (clk),
      .enable      (load_write || (sweeping && write_item == 2'(item))),
      .test_enable (clock_test_enable),
      .gated_clk   (write_clk[item])
    );
  end

  // ------------------------------------------------------------
  // Read registers
  // ------------------------------------------------------------

  // The own record is taken at the end of slot cycle 1, the lower pair at
  // cycle 2 and the upper pair at cycle 3, one cycle after each address.
  logic [255:0] own_record;
  logic [111:0] lower_record;
  logic [111:0] upper_record;

  always_ff @(posedge own_clk) begin
    own_record <= read_data;
  end

  always_ff @(posedge lower_clk) begin
    lower_record <= {read_data[254:227], read_data[226:199], read_data[126:99], read_data[98:71]};
  end

  assign read_flow = {own_record[198:167], own_record[70:39]};

  // Held pairs: coefficients and flow of the own record
  logic [141:0] held_pair [3];
  logic [55:0]  upper_residual [2];

  always_ff @(posedge held_clk) begin
    held_pair[0] <= {own_record[198:128], own_record[70:0]};
    held_pair[1] <= held_pair[0];
    held_pair[2] <= held_pair[1];
  end

  always_ff @(posedge upper_clk) begin
    upper_record      <= {read_data[254:227], read_data[226:199], read_data[126:99], read_data[98:71]};
    upper_residual[0] <= {upper_record[83:56], upper_record[27:0]};
    upper_residual[1] <= upper_residual[0];
  end

  // Held pairs store the left record in bits [70:0] and the right one above
  function automatic logic [70:0] held_pixel(input logic [141:0] pair, input logic [1:0] item);
    return item[1] ? pair[141:71] : pair[70:0];
  endfunction

  // Lower and upper records keep r and p only: {right p, right r, left p, left r}
  function automatic logic signed [13:0] short_residual(input logic [111:0] pair, input logic [1:0] item);
    logic [55:0] pixel;
    pixel = item[1] ? pair[111:56] : pair[55:0];
    return item[0] ? pixel[27:14] : pixel[13:0];
  endfunction

  function automatic logic signed [13:0] upper_residual_of(input logic [55:0] pair, input logic [1:0] item);
    logic [27:0] pixel;
    pixel = item[1] ? pair[55:28] : pair[27:0];
    return item[0] ? pixel[27:14] : pixel[13:0];
  endfunction

  function automatic logic signed [13:0] short_direction(input logic [111:0] pair, input logic [1:0] item);
    logic [55:0] pixel;
    pixel = item[1] ? pair[111:56] : pair[55:0];
    return item[0] ? pixel[55:42] : pixel[41:28];
  endfunction

  // ------------------------------------------------------------
  // Pair flags
  // ------------------------------------------------------------

  typedef struct packed {
    logic       valid;
    logic       first_column;
    logic       last_column;
    logic       up_exists;
    logic       up_kept;
    logic       down_exists;
    logic       down_kept;
    logic [4:0] row;
  } pair_flags_t;

  pair_flags_t pair_flags [2];

  always_ff @(posedge clk) begin
    if (slot_cycle == 2'd2) begin
      pair_flags[0].valid        <= sweeping && pair_valid;
      pair_flags[0].first_column <= pair_first_column;
      pair_flags[0].last_column  <= pair_last_column;
      pair_flags[0].up_exists    <= pair_up_exists;
      pair_flags[0].up_kept      <= pair_up_kept;
      pair_flags[0].down_exists  <= pair_down_exists;
      pair_flags[0].down_kept    <= pair_down_kept;
      pair_flags[0].row          <= pair_row;
    end
    if (slot_cycle == 2'd1) begin
      pair_flags[1] <= pair_flags[0];
    end
  end

  // ------------------------------------------------------------
  // New direction of the own pair
  // ------------------------------------------------------------

  logic [1:0]         own_item;
  logic signed [13:0] own_direction_operand;
  logic signed [29:0] own_beta_product;
  logic signed [13:0] own_step_direction;
  logic signed [13:0] direction_delay [11];
  logic signed [13:0] residual_delay [12];

  assign own_item = slot_cycle - 2'd2;

  always_ff @(posedge clk) begin
    own_direction_operand <= rescale(direction_of(pixel_of(own_record, own_item), own_item), scale_change);
    own_beta_product      <= own_direction_operand * $signed({1'b0, beta_mantissa});
  end

  ofe_lane_step #(
    .PRODUCT_WIDTH (30),
    .SHIFT_WIDTH   (5),
    .LIMIT_BITS    (15),
    .VALUE_WIDTH   (14),
    .SUBTRACT      (1'b0)
  ) u_own_step (
    .product  (own_beta_product),
    .shift    (beta_shift),
    .overflow (beta_overflow),
    .value    (residual_delay[1]),
    .result   (own_step_direction)
  );

  always_ff @(posedge clk) begin
    direction_delay[0] <= own_step_direction;
    for (int stage = 1; stage < 11; stage++) begin
      direction_delay[stage] <= direction_delay[stage - 1];
    end
    residual_delay[0] <= rescale(residual_of(pixel_of(own_record, own_item), own_item), scale_change);
    for (int stage = 1; stage < 12; stage++) begin
      residual_delay[stage] <= residual_delay[stage - 1];
    end
  end

  // ------------------------------------------------------------
  // New direction of the lower pair
  // ------------------------------------------------------------

  logic [1:0]         lower_item;
  logic signed [13:0] lower_direction_operand;
  logic signed [13:0] lower_residual_operand;
  logic signed [29:0] lower_beta_product;
  logic signed [13:0] lower_residual;
  logic signed [13:0] lower_step_direction;
  logic signed [13:0] lower_direction;

  assign lower_item = slot_cycle - 2'd3;

  always_ff @(posedge clk) begin
    lower_direction_operand <= rescale(short_direction(lower_record, lower_item), scale_change);
    lower_residual_operand  <= rescale(short_residual(lower_record, lower_item), scale_change);
    lower_beta_product      <= lower_direction_operand * $signed({1'b0, beta_mantissa});
    lower_residual          <= lower_residual_operand;
    lower_direction         <= lower_step_direction;
  end

  ofe_lane_step #(
    .PRODUCT_WIDTH (30),
    .SHIFT_WIDTH   (5),
    .LIMIT_BITS    (15),
    .VALUE_WIDTH   (14),
    .SUBTRACT      (1'b0)
  ) u_lower_step (
    .product  (lower_beta_product),
    .shift    (beta_shift),
    .overflow (beta_overflow),
    .value    (lower_residual),
    .result   (lower_step_direction)
  );

  // ------------------------------------------------------------
  // Upper pair
  // ------------------------------------------------------------

  logic signed [13:0] upper_direction [2];

  always_ff @(posedge clk) begin
    upper_direction[0] <= short_direction(upper_record, slot_cycle);
    upper_direction[1] <= upper_direction[0];
  end

  // ------------------------------------------------------------
  // Laplacian and item flags
  // ------------------------------------------------------------

  typedef struct packed {
    logic       valid;
    logic       component;
    logic       has_left;
    logic       up_exists;
    logic       up_kept;
    logic       down_skipped;
    logic [4:0] row;
  } item_flags_t;

  logic [1:0]          stencil_item;
  logic                has_left;
  logic                has_right;
  logic signed [13:0]  self_direction;
  logic signed [13:0]  up_direction;
  logic signed [13:0]  down_direction;
  logic signed [16:0]  left_term;
  logic signed [16:0]  right_term;
  logic signed [16:0]  up_term;
  logic signed [16:0]  down_term;
  item_flags_t         item_flags [10];
  logic signed [16:0]  laplacian;
  logic [12:0]         diagonal_coefficient;
  logic signed [12:0]  cross_coefficient;
  logic signed [13:0]  cross_direction;
  logic [70:0]         stencil_pixel;

  assign stencil_item = slot_cycle - 2'd2;

  always_comb begin
    has_left       = stencil_item[1] || !pair_flags[1].first_column;
    has_right      = !stencil_item[1] || !pair_flags[1].last_column;
    self_direction = direction_delay[5];
    up_direction   = pair_flags[1].up_kept ? upper_direction[1] : 14'sd0;
    down_direction = pair_flags[1].down_kept ? lower_direction : 14'sd0;
    left_term      = has_left ? 17'(self_direction) - 17'(direction_delay[7]) : 17'sd0;
    right_term     = has_right ? 17'(self_direction) - 17'(direction_delay[3]) : 17'sd0;
    up_term        = pair_flags[1].up_exists ? 17'(self_direction) - 17'(up_direction) : 17'sd0;
    down_term      = pair_flags[1].down_exists ? 17'(self_direction) - 17'(down_direction) : 17'sd0;
    stencil_pixel  = held_pixel(held_pair[1], stencil_item);
  end

  always_ff @(posedge clk) begin
    laplacian            <= left_term + right_term + up_term + down_term;
    diagonal_coefficient <= diagonal_of({57'd0, stencil_pixel}, stencil_item);
    cross_coefficient    <= stencil_pixel[25:13];
    cross_direction      <= stencil_item[0] ? direction_delay[6] : direction_delay[4];
  end

  always_ff @(posedge clk) begin
    item_flags[0].valid        <= pair_flags[1].valid;
    item_flags[0].component    <= stencil_item[0];
    item_flags[0].has_left     <= has_left;
    item_flags[0].up_exists    <= pair_flags[1].up_exists;
    item_flags[0].up_kept      <= pair_flags[1].up_kept;
    item_flags[0].down_skipped <= pair_flags[1].down_exists && !pair_flags[1].down_kept;
    item_flags[0].row          <= pair_flags[1].row;
    for (int stage = 1; stage < 10; stage++) begin
      item_flags[stage] <= item_flags[stage - 1];
    end
  end

  // ------------------------------------------------------------
  // Stencil s = M p
  // ------------------------------------------------------------

  logic signed [26:0] diagonal_product;
  logic signed [26:0] cross_product;
  logic signed [28:0] smoothness_product;
  logic signed [29:0] stencil;

  always_ff @(posedge clk) begin
    diagonal_product   <= $signed({1'b0, diagonal_coefficient}) * direction_delay[6];
    cross_product      <= cross_coefficient * cross_direction;
    smoothness_product <= $signed({1'b0, lambda}) * laplacian;
    stencil            <= 30'(diagonal_product) + 30'(cross_product) + 30'(smoothness_product);
  end

  // ------------------------------------------------------------
  // Flow and residual update
  // ------------------------------------------------------------

  logic signed [45:0] stencil_product;
  logic signed [29:0] flow_product;
  logic signed [13:0] residual_next;
  logic signed [15:0] flow_next;
  logic signed [13:0] residual_new [5];
  logic signed [15:0] flow_new [2];
  logic [1:0]         update_item;

  assign update_item = slot_cycle - 2'd2;

  always_ff @(posedge clk) begin
    stencil_product <= stencil * $signed({1'b0, alpha_mantissa});
    flow_product    <= direction_delay[8] * $signed({1'b0, alpha_mantissa});
  end

  ofe_lane_step #(
    .PRODUCT_WIDTH (46),
    .SHIFT_WIDTH   (6),
    .LIMIT_BITS    (15),
    .VALUE_WIDTH   (14),
    .SUBTRACT      (1'b1)
  ) u_residual_step (
    .product  (stencil_product),
    .shift    (residual_shift),
    .overflow (residual_overflow),
    .value    (residual_delay[11]),
    .result   (residual_next)
  );

  ofe_lane_step #(
    .PRODUCT_WIDTH (30),
    .SHIFT_WIDTH   (5),
    .LIMIT_BITS    (17),
    .VALUE_WIDTH   (16),
    .SUBTRACT      (1'b0)
  ) u_flow_step (
    .product  (flow_product),
    .shift    (flow_shift),
    .overflow (flow_overflow),
    .value    (flow_of({57'd0, held_pixel(held_pair[2], update_item)}, update_item)),
    .result   (flow_next)
  );

  always_ff @(posedge clk) begin
    residual_new[0] <= residual_next;
    flow_new[0]     <= flow_next;
    flow_new[1]     <= flow_new[0];
    for (int stage = 1; stage < 5; stage++) begin
      residual_new[stage] <= residual_new[stage - 1];
    end
  end

  // ------------------------------------------------------------
  // Write record
  // ------------------------------------------------------------

  // The load bus fills every field. A sweep fills one item's flow, r and p
  // per cycle, and the coefficients and reserved bits come with item 0.
  logic [38:0] write_coefficients [2];
  logic [1:0]  write_reserved;

  always_ff @(posedge write_clk[0]) begin
    if (load_write) begin
      write_coefficients[0] <= load_data[38:0];
      write_coefficients[1] <= load_data[166:128];
      write_reserved        <= {load_data[255], load_data[127]};
    end else begin
      write_coefficients[0] <= held_pair[2][38:0];
      write_coefficients[1] <= held_pair[2][109:71];
      write_reserved        <= '0;
    end
  end

  assign write_data[38:0]    = write_coefficients[0];
  assign write_data[166:128] = write_coefficients[1];
  assign write_data[127]     = write_reserved[0];
  assign write_data[255]     = write_reserved[1];

  for (genvar item = 0; item < 4; item++) begin : g_write
    localparam int FLOW      = 128 * (item / 2) + 39 + 16 * (item % 2);
    localparam int RESIDUAL  = 128 * (item / 2) + 71 + 14 * (item % 2);
    localparam int DIRECTION = 128 * (item / 2) + 99 + 14 * (item % 2);

    logic signed [15:0] flow;
    logic signed [13:0] residual;
    logic signed [13:0] direction;

    always_ff @(posedge write_clk[item]) begin
      if (load_write) begin
        flow      <= load_data[FLOW +: 16];
        residual  <= load_data[RESIDUAL +: 14];
        direction <= load_data[DIRECTION +: 14];
      end else begin
        flow      <= flow_new[0];
        residual  <= residual_new[0];
        direction <= direction_delay[10];
      end
    end

    assign write_data[FLOW +: 16]      = flow;
    assign write_data[RESIDUAL +: 14]  = residual;
    assign write_data[DIRECTION +: 14] = direction;
  end

  // ------------------------------------------------------------
  // Gamma: r.r
  // ------------------------------------------------------------

  logic [26:0] square_product [3];

  always_ff @(posedge clk) begin
    square_product[0] <= residual_new[0] * residual_new[0];
    square_product[1] <= square_product[0];
    square_product[2] <= square_product[1];
  end

  logic gamma_clk;

  ofe_clock_gate u_gamma_gate (
    .clk         (clk),
    .enable      (sweep_start || item_flags[5].valid),
    .test_enable (clock_test_enable),
    .gated_clk   (gamma_clk)
  );

  always_ff @(posedge gamma_clk) begin
    if (sweep_start) begin
      gamma_sum <= '0;
    end else begin
      gamma_sum <= gamma_sum + 36'(square_product[0]);
    end
  end

  // ------------------------------------------------------------
  // Delta: r.Ar and the edge terms
  // ------------------------------------------------------------

  logic [1:0]         data_item;
  logic [127:0]       data_pixel;
  logic [12:0]        data_diagonal_coefficient;
  logic signed [12:0] data_cross_coefficient;
  logic signed [13:0] data_cross_residual;
  logic signed [14:0] left_difference;
  logic signed [14:0] up_difference;
  logic signed [13:0] up_residual;
  logic signed [26:0] data_diagonal_product;
  logic signed [26:0] data_cross_product;
  logic [27:0]        left_square;
  logic [27:0]        up_square;
  logic signed [27:0] data_vector;
  logic [29:0]        edge_sum;
  logic signed [41:0] data_product;
  logic [41:0]        edge_product;

  assign data_item   = slot_cycle;
  assign data_pixel  = pixel_of(write_data, data_item);
  assign up_residual = item_flags[5].up_kept
                     ? upper_residual_of(upper_residual[1], data_item)
                     : 14'sd0;

  always_ff @(posedge clk) begin
    data_diagonal_coefficient <= diagonal_of(data_pixel, data_item);
    data_cross_coefficient    <= data_pixel[25:13];
    data_cross_residual       <= data_item[0] ? residual_new[2] : residual_new[0];
    left_difference           <= 15'(residual_new[1]) - 15'(residual_new[3]);
    up_difference             <= 15'(residual_new[1]) - 15'(up_residual);
  end

  always_ff @(posedge clk) begin
    data_diagonal_product <= $signed({1'b0, data_diagonal_coefficient}) * residual_new[2];
    data_cross_product    <= data_cross_coefficient * data_cross_residual;
    left_square           <= left_difference * left_difference;
    up_square             <= up_difference * up_difference;
  end

  always_ff @(posedge clk) begin
    data_vector <= 28'(data_diagonal_product) + 28'(data_cross_product);
    edge_sum    <= (item_flags[7].has_left ? 30'(left_square) : 30'd0)
                 + (item_flags[7].up_exists ? 30'(up_square) : 30'd0)
                 + (item_flags[7].down_skipped ? 30'(square_product[2]) : 30'd0);
  end

  always_ff @(posedge clk) begin
    data_product <= residual_new[4] * data_vector;
    edge_product <= lambda * edge_sum;
  end

  logic delta_clk;

  ofe_clock_gate u_delta_gate (
    .clk         (clk),
    .enable      (sweep_start || item_flags[9].valid),
    .test_enable (clock_test_enable),
    .gated_clk   (delta_clk)
  );

  always_ff @(posedge delta_clk) begin
    if (sweep_start) begin
      delta_sum <= '0;
    end else begin
      delta_sum <= delta_sum + 53'(data_product) + 53'($signed({1'b0, edge_product}));
    end
  end

  // ------------------------------------------------------------
  // Magnitude of the scaled vectors
  // ------------------------------------------------------------

  // Each value is folded to its magnitude bits (one's complement for
  // negative values), so the OR tells how many bits the next scale frees.
  logic [13:0] direction_bits;
  logic [13:0] residual_bits;

  assign direction_bits = self_direction ^ {14{self_direction[13]}};
  assign residual_bits  = residual_new[0] ^ {14{residual_new[0][13]}};

  always_ff @(posedge clk) begin
    if (sweep_start) begin
      magnitude <= '0;
    end else begin
      magnitude <= magnitude
                 | (pair_flags[1].valid ? direction_bits[12:0] : 13'd0)
                 | (item_flags[4].valid ? residual_bits[12:0] : 13'd0);
    end
  end

  // ------------------------------------------------------------
  // Background samples
  // ------------------------------------------------------------

  always_ff @(posedge clk) begin
    sample_valid <= sampling && item_flags[4].valid && item_flags[4].component;
    sample_row   <= item_flags[4].row;
    sample_u     <= flow_new[1];
    sample_v     <= flow_new[0];
  end

endmodule
