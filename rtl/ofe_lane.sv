// ============================================================
// ofe_lane.sv
// Conjugate-gradient solver lane for one tile
// ============================================================

module ofe_lane #(
  parameter int LANE_ID = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         clock_test_enable,
  input  logic [1:0]   phase,

  // Configuration
  input  logic [7:0]   iterations,
  input  logic [11:0]  lambda,
  input  logic [7:0]   skip_k,
  input  logic         skip_enable,

  // Load bus
  input  logic         load_select,
  input  logic         load_we,
  input  logic [7:0]   load_addr,
  input  logic [255:0] load_data,
  input  logic         load_done,
  input  logic [15:0]  load_tag,
  input  logic [1:0]   load_level,
  input  logic [8:0]   load_clamps,

  // Control
  input  logic         start,
  output logic         busy,
  output logic         restarted,

  // Output stream
  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data,
  output logic         out_first,
  output logic         out_last,

  // Divider
  output logic         divider_request_valid,
  output logic         divider_request_tag,
  output logic [15:0]  divider_numerator_mantissa,
  output logic [7:0]   divider_numerator_exponent,
  output logic [15:0]  divider_denominator_mantissa,
  output logic [7:0]   divider_denominator_exponent,
  input  logic         divider_result_valid,
  input  logic         divider_result_tag,
  input  logic [15:0]  divider_quotient_mantissa,
  input  logic [7:0]   divider_quotient_exponent,

  // Background detector
  output logic         background_sweep_start,
  output logic         background_sample_valid,
  output logic [4:0]   background_sample_row,
  output logic [15:0]  background_sample_u,
  output logic [15:0]  background_sample_v,
  input  logic [21:0]  background_still_rows
);

  localparam logic [4:0]  LAST_ROW     = 5'd21;
  localparam logic [3:0]  LAST_COLUMN  = 4'd10;
  localparam logic [21:0] ALL_ROWS     = '1;
  localparam logic [4:0]  STILL_SAMPLE = 5'd26;
  localparam logic [4:0]  DECISION     = 5'd27;

  typedef enum logic [1:0] {
    IDLE,
    SWEEP,
    UNLOAD
  } state_t;

  typedef enum logic [1:0] {
    NEXT_ITERATE,
    NEXT_PRIME,
    NEXT_RESTART,
    NEXT_END
  } next_t;

  // ------------------------------------------------------------
  // Tile state
  // ------------------------------------------------------------

  state_t      state;
  logic [1:0]  slot_cycle;
  logic [7:0]  iteration_limit;
  logic [11:0] lambda_held;
  logic [8:0]  sample_iteration;
  logic        skip_held;
  logic [15:0] tag;
  logic [1:0]  level;
  logic [8:0]  clamps;
  logic [21:0] skip_mask;
  logic        detected;
  logic        sweep_prime;
  logic        sampling;
  logic [7:0]  iterations_run;
  logic [7:0]  restarts;
  logic        turning;
  logic [4:0]  turn_cycle;
  logic [21:0] still_rows;
  logic        sweep_start;
  logic        unload_begin;
  logic        unload_done;

  // Launch: at the start cycle and at the decision of every turn
  logic        launch;
  next_t       next_step;
  logic [21:0] mask_next;
  logic        final_iteration;
  logic        gamma_zero;
  logic        eta_nonpositive;
  logic        decide;

  assign busy            = state != IDLE;
  assign decide          = state == SWEEP && turning && turn_cycle == DECISION;
  assign launch          = (state == IDLE && start) || decide;
  assign final_iteration = !sweep_prime && iterations_run == iteration_limit;

  // Decision of a turn, in priority order
  always_comb begin
    mask_next = skip_mask;
    if (state == IDLE) begin
      mask_next = '0;
      next_step = iterations == 8'd0 ? NEXT_END : NEXT_PRIME;
    end else if (final_iteration || gamma_zero) begin
      next_step = NEXT_END;
    end else if (sampling && still_rows == ALL_ROWS) begin
      mask_next = still_rows;
      next_step = NEXT_END;
    end else if (sampling && still_rows != '0) begin
      mask_next = still_rows;
      next_step = NEXT_PRIME;
    end else if (eta_nonpositive) begin
      next_step = sweep_prime ? NEXT_END : NEXT_RESTART;
    end else begin
      next_step = NEXT_ITERATE;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state          <= IDLE;
      slot_cycle     <= '0;
      detected       <= 1'b0;
      sweep_prime    <= 1'b0;
      sampling       <= 1'b0;
      iterations_run <= '0;
      restarts       <= '0;
      restarted      <= 1'b0;
      sweep_start    <= 1'b0;
      unload_begin   <= 1'b0;
    end else begin
      slot_cycle   <= slot_cycle + 2'd1;
      restarted    <= decide && next_step == NEXT_RESTART;
      sweep_start  <= launch && next_step != NEXT_END;
      unload_begin <= launch && next_step == NEXT_END;
      if (state == IDLE && start) begin
        slot_cycle     <= '0;
        detected       <= 1'b0;
        iterations_run <= '0;
        restarts       <= '0;
      end
      if (launch) begin
        sweep_prime <= next_step != NEXT_ITERATE;
        sampling    <= next_step == NEXT_ITERATE && skip_held && !detected
                    && 9'(iterations_run) + 9'd1 == sample_iteration;
        if (next_step == NEXT_ITERATE) begin
          iterations_run <= iterations_run + 8'd1;
        end
        if (next_step == NEXT_RESTART) begin
          restarts <= restarts + 8'd1;
        end
        if (decide && sampling) begin
          detected <= 1'b1;
        end
        state <= next_step == NEXT_END ? UNLOAD : SWEEP;
      end
      if (state == UNLOAD && unload_done) begin
        state <= IDLE;
      end
    end
  end

  // ------------------------------------------------------------
  // Clock gates
  // ------------------------------------------------------------

  // Register groups that load only at a tile start, a load, a launch, a
  // pair step or a turn sample take a gated clock with that condition as
  // enable. The test enable is high in scan shift and in core reset.
  logic pair_step;
  logic config_clk;
  logic field_clk;
  logic mask_clk;
  logic pair_clk;
  logic still_clk;

  assign pair_step = !launch && state == SWEEP && slot_cycle == 2'd2;

  ofe_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (state == IDLE && start),
    .test_enable (clock_test_enable),
    .gated_clk   (config_clk)
  );

  ofe_clock_gate u_field_gate (
    .clk         (clk),
    .enable      (state == IDLE && load_select && load_done),
    .test_enable (clock_test_enable),
    .gated_clk   (field_clk)
  );

  ofe_clock_gate u_mask_gate (
    .clk         (clk),
    .enable      (launch),
    .test_enable (clock_test_enable),
    .gated_clk   (mask_clk)
  );

  ofe_clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (pair_step),
    .test_enable (clock_test_enable),
    .gated_clk   (pair_clk)
  );

  ofe_clock_gate u_still_gate (
    .clk         (clk),
    .enable      (turning && turn_cycle == STILL_SAMPLE),
    .test_enable (clock_test_enable),
    .gated_clk   (still_clk)
  );

  // Configuration and tile fields
  always_ff @(posedge config_clk) begin
    iteration_limit  <= iterations;
    lambda_held      <= lambda;
    sample_iteration <= 9'(skip_k) + 9'd1;
    skip_held        <= skip_enable;
  end

  always_ff @(posedge field_clk) begin
    tag    <= load_tag;
    level  <= load_level;
    clamps <= load_clamps;
  end

  always_ff @(posedge mask_clk) begin
    if (!rst_n) begin
      skip_mask <= '0;
    end else begin
      skip_mask <= mask_next;
    end
  end

  // ------------------------------------------------------------
  // Pair sequence
  // ------------------------------------------------------------

  // The pair registers move at the end of slot cycle 2: during cycles 0 to
  // 2 of slot j the current pair is P(j) and the next one P(j+1).
  logic        current_valid;
  logic [4:0]  current_row;
  logic [3:0]  current_column;
  logic        next_valid;
  logic [4:0]  next_row;
  logic [3:0]  next_column;
  logic        written_valid [3];
  logic [7:0]  written_address [3];
  logic [7:0]  current_address;
  logic [7:0]  next_address;
  logic        successor_valid;
  logic [4:0]  successor_row;
  logic [3:0]  successor_column;
  logic [4:0]  first_row;
  logic        up_kept;
  logic        down_kept;

  function automatic logic [7:0] pair_address(input logic [4:0] row, input logic [3:0] column);
    return 8'(row * 5'd11) + 8'(column);
  endfunction

  assign current_address = pair_address(current_row, current_column);
  assign next_address    = pair_address(next_row, next_column);

  // First kept row of a sweep, under the mask it starts with. A sweep
  // never starts with every row skipped, which ends the tile instead.
  always_comb begin
    first_row = '0;
    for (int row = 21; row >= 0; row--) begin
      if (!mask_next[row]) begin
        first_row = 5'(row);
      end
    end
  end

  // Pair after the next one in sweep order
  always_comb begin
    successor_valid  = 1'b0;
    successor_row    = next_row;
    successor_column = next_column + 4'd1;
    if (next_column != LAST_COLUMN) begin
      successor_valid = next_valid;
    end else begin
      successor_column = '0;
      for (int row = 21; row >= 0; row--) begin
        if (5'(row) > next_row && !skip_mask[row]) begin
          successor_valid = next_valid;
          successor_row   = 5'(row);
        end
      end
    end
  end

  // Rows outside the tile read as skipped from the padded mask
  logic [31:0] padded_mask;

  always_comb begin
    padded_mask = {10'h3FF, skip_mask};
    up_kept     = !padded_mask[current_row - 5'd1];
    down_kept   = !padded_mask[current_row + 5'd1];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid    <= 1'b0;
      next_valid       <= 1'b0;
      written_valid[0] <= 1'b0;
      written_valid[1] <= 1'b0;
      written_valid[2] <= 1'b0;
    end else if (launch) begin
      current_valid <= 1'b0;
      next_valid    <= next_step != NEXT_END;
    end else if (state == SWEEP && slot_cycle == 2'd2) begin
      current_valid    <= next_valid;
      next_valid       <= successor_valid;
      written_valid[0] <= current_valid;
      written_valid[1] <= written_valid[0];
      written_valid[2] <= written_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      next_row    <= first_row;
      next_column <= '0;
    end else if (state == SWEEP && slot_cycle == 2'd2) begin
      next_row    <= successor_row;
      next_column <= successor_column;
    end
  end

  always_ff @(posedge pair_clk) begin
    current_row        <= next_row;
    current_column     <= next_column;
    written_address[0] <= current_address;
    written_address[1] <= written_address[0];
    written_address[2] <= written_address[1];
  end

  // ------------------------------------------------------------
  // Turn timing
  // ------------------------------------------------------------

  // The turn counts from slot cycle 0 of the last pair's slot. Its last
  // partial product is at turn cycle 19 and its decision at cycle 27.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turning    <= 1'b0;
      turn_cycle <= '0;
    end else if (launch) begin
      turning <= 1'b0;
    end else if (state == SWEEP && slot_cycle == 2'd3 && current_valid && !next_valid) begin
      turning    <= 1'b1;
      turn_cycle <= '0;
    end else if (turning) begin
      turn_cycle <= turn_cycle + 5'd1;
    end
  end

  always_ff @(posedge still_clk) begin
    still_rows <= background_still_rows;
  end

  // ------------------------------------------------------------
  // Tile memory port
  // ------------------------------------------------------------

  logic         memory_enable;
  logic         memory_write;
  logic [7:0]   memory_address;
  logic [255:0] read_data;
  logic [255:0] write_data;
  logic         unload_request;
  logic [7:0]   unload_address;
  logic         unload_capture;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      memory_enable <= 1'b0;
      memory_write  <= 1'b0;
    end else begin
      memory_enable <= 1'b0;
      memory_write  <= 1'b0;
      if (launch) begin
        memory_enable <= next_step != NEXT_END;
      end else if (state == IDLE) begin
        memory_enable <= load_select && load_we;
        memory_write  <= load_select && load_we;
      end else if (state == UNLOAD) begin
        memory_enable <= unload_request;
      end else begin
        case (slot_cycle)
          2'd0: memory_enable <= current_valid && down_kept;
          2'd1: memory_enable <= current_valid && up_kept;
          2'd2: begin
            memory_enable <= written_valid[2];
            memory_write  <= written_valid[2];
          end
          default: memory_enable <= next_valid;
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      memory_address <= pair_address(first_row, 4'd0);
    end else if (state == IDLE) begin
      memory_address <= load_addr;
    end else if (state == UNLOAD) begin
      memory_address <= unload_address;
    end else begin
      case (slot_cycle)
        2'd0:    memory_address <= current_address + 8'd11;
        2'd1:    memory_address <= current_address - 8'd11;
        2'd2:    memory_address <= written_address[2];
        default: memory_address <= next_address;
      endcase
    end
  end

  ofe_tile_mem u_tile_mem (
    .clk          (clk),
    .test_mode    (test_mode),
    .chip_enable  (memory_enable),
    .write_enable (memory_write),
    .address      (memory_address),
    .write_data   (write_data),
    .read_data    (read_data)
  );

  // ------------------------------------------------------------
  // Datapath
  // ------------------------------------------------------------

  logic               sweeping;
  logic signed [3:0]  scale_change;
  logic [15:0]        beta_mantissa;
  logic [4:0]         beta_shift;
  logic               beta_overflow;
  logic [15:0]        alpha_mantissa;
  logic [4:0]         flow_shift;
  logic               flow_overflow;
  logic [5:0]         residual_shift;
  logic               residual_overflow;
  logic [35:0]        gamma_sum;
  logic signed [52:0] delta_sum;
  logic [12:0]        magnitude;
  logic [63:0]        record_flow;
  logic               alpha_loaded;

  assign sweeping = state == SWEEP;

  ofe_lane_datapath u_datapath (
    .clk                (clk),
    .clock_test_enable  (clock_test_enable),
    .slot_cycle         (slot_cycle),
    .sweeping           (sweeping),
    .sweep_start        (sweep_start),
    .sampling           (sampling),
    .capture_own        ((sweeping && slot_cycle == 2'd1) || unload_capture),
    .read_data          (read_data),
    .pair_valid         (current_valid),
    .pair_first_column  (current_column == '0),
    .pair_last_column   (current_column == LAST_COLUMN),
    .pair_up_exists     (current_row != '0),
    .pair_up_kept       (up_kept),
    .pair_down_exists   (current_row != LAST_ROW),
    .pair_down_kept     (down_kept),
    .pair_row           (current_row),
    .scale_change       (scale_change),
    .lambda             (lambda_held),
    .beta_mantissa      (beta_mantissa),
    .beta_shift         (beta_shift),
    .beta_overflow      (beta_overflow),
    .alpha_mantissa     (alpha_mantissa),
    .flow_shift         (flow_shift),
    .flow_overflow      (flow_overflow),
    .residual_shift     (residual_shift),
    .residual_overflow  (residual_overflow),
    .load_write         (state == IDLE && load_select && load_we),
    .load_data          (load_data),
    .write_data         (write_data),
    .read_flow          (record_flow),
    .gamma_sum          (gamma_sum),
    .delta_sum          (delta_sum),
    .magnitude          (magnitude),
    .sample_valid       (background_sample_valid),
    .sample_row         (background_sample_row),
    .sample_u           (background_sample_u),
    .sample_v           (background_sample_v)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      background_sweep_start <= 1'b0;
    end else begin
      background_sweep_start <= launch && next_step == NEXT_ITERATE && skip_held && !detected
                             && 9'(iterations_run) + 9'd1 == sample_iteration;
    end
  end

  // ------------------------------------------------------------
  // Turn
  // ------------------------------------------------------------

  ofe_lane_turn u_turn (
    .clk                  (clk),
    .clock_test_enable    (clock_test_enable),
    .rst_n                (rst_n),
    .tile_start           (state == IDLE && start),
    .turning              (turning),
    .turn_cycle           (turn_cycle),
    .sweep_prime          (sweep_prime),
    .final_iteration      (final_iteration),
    .decide               (decide),
    .next_iterate         (next_step == NEXT_ITERATE),
    .gamma_sum            (gamma_sum),
    .delta_sum            (delta_sum),
    .magnitude            (magnitude),
    .gamma_zero           (gamma_zero),
    .eta_nonpositive      (eta_nonpositive),
    .alpha_loaded         (alpha_loaded),
    .scale_change         (scale_change),
    .beta_mantissa        (beta_mantissa),
    .beta_shift           (beta_shift),
    .beta_overflow        (beta_overflow),
    .alpha_mantissa       (alpha_mantissa),
    .flow_shift           (flow_shift),
    .flow_overflow        (flow_overflow),
    .residual_shift       (residual_shift),
    .residual_overflow    (residual_overflow),
    .request_valid        (divider_request_valid),
    .request_tag          (divider_request_tag),
    .numerator_mantissa   (divider_numerator_mantissa),
    .numerator_exponent   (divider_numerator_exponent),
    .denominator_mantissa (divider_denominator_mantissa),
    .denominator_exponent (divider_denominator_exponent),
    .result_valid         (divider_result_valid),
    .result_tag           (divider_result_tag),
    .quotient_mantissa    (divider_quotient_mantissa),
    .quotient_exponent    (divider_quotient_exponent)
  );

  // ------------------------------------------------------------
  // Unload
  // ------------------------------------------------------------

  logic [127:0] header;

  assign header = {50'd0, 2'(LANE_ID), 3'd0, clamps, skip_mask[18:3], restarts, iterations_run,
                   tag, 10'd0, level, 4'd4};

  ofe_lane_unload u_unload (
    .clk               (clk),
    .clock_test_enable (clock_test_enable),
    .rst_n             (rst_n),
    .unload_begin      (unload_begin),
    .header            (header),
    .record_flow       (record_flow),
    .read_request      (unload_request),
    .read_address      (unload_address),
    .read_capture      (unload_capture),
    .out_valid         (out_valid),
    .out_ready         (out_ready),
    .out_data          (out_data),
    .out_first         (out_first),
    .out_last          (out_last),
    .unload_done       (unload_done)
  );

  // ------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------

  // Slot cycle 3 is the lane's divider slot.
  divider_slot : assert property (
    @(posedge clk) disable iff (!rst_n)
    (busy && slot_cycle == 2'd3) || divider_request_valid |-> phase == 2'(LANE_ID)
  );

  // The last partial product is at turn cycle 19. A new alpha must be in
  // the multiplier registers at cycle 32, 13 cycles later and inside the
  // 16 cycles allotted, because the next sweep starts there.
  step_sizes_in_time : assert property (
    @(posedge clk) disable iff (!rst_n)
    $past(decide && next_step == NEXT_ITERATE, 5) |-> alpha_loaded
  );

  step_with_positive_eta : assert property (
    @(posedge clk) disable iff (!rst_n)
    decide && next_step == NEXT_ITERATE |-> !eta_nonpositive && !gamma_zero
  );

  // A pair is read only after its update has been written: reads never
  // hit the current pair or the three pairs still waiting for their write.
  read_after_write : assert property (
    @(posedge clk) disable iff (!rst_n)
    state == SWEEP && memory_enable && !memory_write
    |-> !(current_valid && memory_address == current_address)
     && !(written_valid[0] && memory_address == written_address[0])
     && !(written_valid[1] && memory_address == written_address[1])
     && !(written_valid[2] && memory_address == written_address[2])
  );

  // Gated registers take their synchronous reset only because every gate
  // is open while the core reset is asserted.
  gates_open_in_reset : assert property (
    @(posedge clk)
    !rst_n |-> clock_test_enable
  );

  load_while_idle : assert property (
    @(posedge clk) disable iff (!rst_n)
    load_select && load_we |-> state == IDLE
  );

endmodule
