// ============================================================
// ofe_pyramid.sv
// Gaussian pyramid builder for levels 1 and 2
// ============================================================

module ofe_pyramid (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         test_enable,
  input  logic [9:0]   width,
  input  logic [9:0]   height,

  input  logic         row_valid,
  output logic         row_ready,
  input  logic [127:0] row_data,
  input  logic         row_first,
  input  logic         row_last,

  output logic         pyr_valid,
  input  logic         pyr_ready,
  output logic [127:0] pyr_data,
  output logic         pyr_first,
  output logic         pyr_last,

  output logic         pending
);

  localparam logic [7:0] LEVEL2_BASE = 8'd160;
  localparam logic [7:0] BUFFER_BASE = 8'd240;

  typedef enum logic [2:0] {
    IDLE   = 3'd0,
    HEAD1  = 3'd1,
    PASS   = 3'd2,
    HEAD2  = 3'd3,
    SEND2  = 3'd4
  } pass_state_t;

  typedef enum logic [1:0] {
    NORMAL = 2'd0,
    FLUSH1 = 2'd1,
    FLUSH2 = 2'd2
  } pass_kind_t;

  // Work of one level in a pass
  typedef enum logic [1:0] {
    NONE     = 2'd0,
    STORE    = 2'd1,
    VERTICAL = 2'd2,
    FLUSH    = 2'd3
  } level_mode_t;

  typedef enum logic [2:0] {
    OP_IDLE   = 3'd0,
    OP_LEVEL1 = 3'd1,
    OP_LEVEL2 = 3'd2,
    OP_BUFFER = 3'd3,
    OP_SEND   = 3'd4
  } op_kind_t;

  // Read tag that travels beside the memory access
  typedef struct packed {
    logic       valid;
    logic       send;
    logic       level2;
    logic       first;
    logic       last;
    logic       live;
    logic [1:0] weight;
    logic [5:0] group;
  } read_tag_t;


  pass_state_t  state;
  pass_kind_t   pass_kind;
  level_mode_t  mode1;
  level_mode_t  mode2;
  logic         last_row;
  logic [8:0]   row1;
  logic [8:0]   row2;
  logic [7:0]   tap1 [4];
  logic [7:0]   tap2 [4];
  logic [7:0]   store1;
  logic [7:0]   store2;

  logic [5:0]   groups1;
  logic [4:0]   groups2;
  logic [3:0]   beats2;
  logic [8:0]   height1;
  logic [8:0]   height2;

  // ------------------------------------------------------------
  // Frame geometry
  // ------------------------------------------------------------

  assign groups1 = width[9:4];
  assign groups2 = width[9:5];
  assign beats2  = width[9:6];
  assign height1 = height[9:1];
  assign height2 = {1'b0, height[9:2]};

  // ------------------------------------------------------------
  // Slot addresses
  // ------------------------------------------------------------

  function automatic logic [7:0] level1_slot(input logic [9:0] row);
    return 8'(row[1:0]) * 8'd40;
  endfunction

  function automatic logic [7:0] level2_slot(input logic [9:0] row);
    return LEVEL2_BASE + 8'(row[1:0]) * 8'd20;
  endfunction

  // Tap t of a vertical sum whose newest stored row is newest - 1; rows
  // above the frame read row 0.
  function automatic logic [9:0] tap_row(input logic [9:0] newest, input int tap);
    logic [10:0] row;
    row = {1'b0, newest} - 11'd4 + 11'(tap);
    return row[10] ? 10'd0 : row[9:0];
  endfunction

  // ------------------------------------------------------------
  // Pass control
  // ------------------------------------------------------------

  logic         header_accept;
  logic [8:0]   header_row;
  logic         pass_done;
  logic         send_done;
  logic         pass_end;
  logic         output_free;
  logic         header_load;
  logic [9:0]   produced1;
  logic         level1_out;
  logic         level2_out;
  logic         flush1_next;
  logic         flush2_next;

  assign header_accept = (state == IDLE) & row_valid & row_ready & row_first;
  assign header_row    = row_data[24:16];
  assign output_free   = ~pyr_valid;

  // Level-0 row r produces level-1 row r/2 - 1, and the flush after the
  // last row produces the last level-1 row.
  assign level1_out = (header_row[0] == 1'b0) & (header_row >= 9'd2)
                    & ({1'b0, header_row[8:1]} - 9'd1 < height1);

  always_comb begin
    if (state == IDLE) begin
      produced1 = {2'd0, header_row[8:1]} - 10'd1;
    end else begin
      produced1 = {1'b0, height1} - 10'd1;
    end
  end

  assign level2_out = (produced1[0] == 1'b0) & (produced1 >= 10'd2)
                    & ({1'b0, produced1[9:1]} - 10'd1 < {1'b0, height2});

  assign pass_end    = ((state == PASS) & pass_done & (mode2 != VERTICAL) & (mode2 != FLUSH))
                     | ((state == SEND2) & send_done);
  assign flush1_next = (pass_kind == NORMAL) & last_row & ~height[0];
  assign flush2_next = (((pass_kind == NORMAL) & last_row & height[0]) | (pass_kind == FLUSH1))
                     & ~height1[0];
  assign header_load = ((state == HEAD1) | (state == HEAD2)) & output_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state     <= IDLE;
      pass_kind <= NORMAL;
      mode1     <= NONE;
      mode2     <= NONE;
      last_row  <= 1'b0;
      row1      <= '0;
      row2      <= '0;
      store1    <= '0;
      store2    <= '0;
      for (int t = 0; t < 4; t++) begin
        tap1[t] <= '0;
        tap2[t] <= '0;
      end
    end else begin
      case (state)
        IDLE: begin
          if (header_accept) begin
            pass_kind <= NORMAL;
            last_row  <= {1'b0, header_row} == height - 10'd1;
            row1      <= produced1[8:0];
            row2      <= 9'(produced1[9:1] - 9'd1);
            store1    <= level1_slot({1'b0, header_row});
            store2    <= level2_slot(produced1);
            for (int t = 0; t < 4; t++) begin
              tap1[t] <= level1_slot(tap_row({1'b0, header_row}, t));
              tap2[t] <= level2_slot(tap_row(produced1, t));
            end
            if (level1_out) begin
              mode1 <= VERTICAL;
              mode2 <= level2_out ? VERTICAL : STORE;
              state <= HEAD1;
            end else begin
              mode1 <= STORE;
              mode2 <= NONE;
              state <= PASS;
            end
          end
        end

        HEAD1: begin
          if (output_free) begin
            state <= PASS;
          end
        end

        PASS: begin
          if (pass_done && (mode2 == VERTICAL || mode2 == FLUSH)) begin
            state <= HEAD2;
          end
        end

        HEAD2: begin
          if (output_free) begin
            state <= SEND2;
          end
        end

        default: begin
        end
      endcase

      // Flushes after the last row: level 1 reads its last four rows from
      // the buffer, then level 2 does the same.
      if (pass_end) begin
        if (flush1_next) begin
          pass_kind <= FLUSH1;
          row1      <= produced1[8:0];
          row2      <= 9'(produced1[9:1] - 9'd1);
          store2    <= level2_slot(produced1);
          for (int t = 0; t < 4; t++) begin
            tap1[t] <= level1_slot(tap_row(height, t));
            tap2[t] <= level2_slot(tap_row(produced1, t));
          end
          mode1 <= FLUSH;
          mode2 <= level2_out ? VERTICAL : STORE;
          state <= HEAD1;
        end else if (flush2_next) begin
          pass_kind <= FLUSH2;
          row2      <= height2 - 9'd1;
          for (int t = 0; t < 4; t++) begin
            tap2[t] <= level2_slot(tap_row({1'b0, height1}, t));
          end
          mode1 <= NONE;
          mode2 <= FLUSH;
          state <= PASS;
        end else begin
          state <= IDLE;
        end
      end
    end
  end

  // ------------------------------------------------------------
  // Level-0 input and horizontal filter
  // ------------------------------------------------------------

  logic         data_accept;
  logic [5:0]   beats_in;
  logic         tail_pending;
  logic         tail_trigger;
  logic         trigger1;
  logic [15:0]  input_previous;
  logic [127:0] input_current;
  logic [95:0]  live1;
  logic         live1_valid;
  logic [5:0]   live1_group;
  logic         consume1;
  logic         live1_valid_next;
  logic         normal_pass;
  logic         direct_store;
  logic         lock1;
  logic         lock2;
  logic [127:0] filter_current;
  logic [7:0]   filter_next;
  logic [95:0]  filter_sums;

  logic         result_valid;
  logic         result_level2;
  logic         result_trigger;
  logic [5:0]   result_group;
  logic [63:0]  result_pixels;
  logic         trigger2;
  logic         trigger2_next;
  logic [15:0]  level1_previous;
  logic [63:0]  level1_low;
  logic [63:0]  level1_high;
  logic [95:0]  live2;


  assign normal_pass  = (state == PASS) & (pass_kind == NORMAL);
  assign data_accept  = normal_pass & row_valid & row_ready;
  // A sum is written in the cycle after it is formed when the pass only
  // stores level 0, so such a pass takes a beat in every cycle.
  assign tail_trigger = tail_pending & ~live1_valid & ~lock1 & ~trigger2;
  assign trigger1     = (data_accept & (beats_in != 6'd0)) | tail_trigger;
  assign direct_store = trigger1 & (mode1 == STORE);

  assign live1_valid_next = (trigger1 & (mode1 != STORE)) | (live1_valid & ~consume1);

  // One filter serves both levels. A level-1 result takes it first, and
  // the input is held off in the cycle that such a result is due.
  ofe_pyramid_filter u_filter (
    .previous (trigger2 ? level1_previous : input_previous),
    .current  (filter_current),
    .next     (filter_next),
    .sums     (filter_sums)
  );

  always_comb begin
    if (trigger2) begin
      filter_current = result_group[0] ? {result_pixels, level1_low} : {level1_high, level1_low};
      filter_next    = result_group[0] ? result_pixels[63:56] : result_pixels[7:0];
    end else begin
      filter_current = input_current;
      filter_next    = tail_pending ? input_current[127:120] : row_data[7:0];
    end
  end

  // Sum and input banks
  logic live1_clk;
  logic live2_clk;
  logic input_clk;

  ofe_clock_gate u_live1_gate (
    .clk         (clk),
    .enable      (trigger1),
    .test_enable (test_enable),
    .gated_clk   (live1_clk)
  );

  ofe_clock_gate u_live2_gate (
    .clk         (clk),
    .enable      (trigger2),
    .test_enable (test_enable),
    .gated_clk   (live2_clk)
  );

  ofe_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (data_accept),
    .test_enable (test_enable),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge live1_clk) begin
    live1 <= filter_sums;
  end

  always_ff @(posedge live2_clk) begin
    live2 <= filter_sums;
  end

  always_ff @(posedge input_clk) begin
    input_current <= row_data;
    if (beats_in == 6'd0) begin
      input_previous <= {row_data[7:0], row_data[7:0]};
    end else begin
      input_previous <= input_current[127:112];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beats_in    <= '0;
      tail_pending <= 1'b0;
      live1_valid <= 1'b0;
      live1_group <= '0;
      lock1       <= 1'b0;
      row_ready   <= 1'b0;
    end else begin
      if (header_accept) begin
        beats_in  <= '0;
        tail_pending <= 1'b0;
      end else if (data_accept) begin
        beats_in <= beats_in + 6'd1;
      end
      if (data_accept & (beats_in == groups1 - 6'd1)) begin
        tail_pending <= 1'b1;
      end else if (tail_trigger) begin
        tail_pending <= 1'b0;
      end
      if (trigger1) begin
        live1_group <= beats_in - 6'd1;
      end
      live1_valid <= live1_valid_next;
      lock1       <= consume1;

      // Ready is registered, so it looks at the state after this edge. An
      // op reads its live sum until two edges after it starts.
      if (state == IDLE) begin
        row_ready <= ~header_accept;
      end else begin
        row_ready <= ((state == PASS) | (state == HEAD1 & output_free)) & (pass_kind == NORMAL)
                   & (beats_in + 6'(data_accept) < groups1)
                   & ~live1_valid_next & ~consume1 & ~trigger2_next;
      end
    end
  end

  // ------------------------------------------------------------
  // Memory sequencer
  // ------------------------------------------------------------

  logic         memory_enable;
  logic         memory_write;
  logic [7:0]   memory_address;
  logic [127:0] memory_read_data;

  read_tag_t    tag0;
  read_tag_t    tag1;
  read_tag_t    tag2;

  op_kind_t     op_kind;
  logic [2:0]   op_step;
  logic [2:0]   op_remaining;
  logic [5:0]   op_group;
  logic [1:0]   write_source;
  logic [127:0] write_data;

  op_kind_t     choose;
  logic [5:0]   choose_group;
  logic [2:0]   choose_length;
  logic         start;

  op_kind_t     step_kind;
  logic [2:0]   step_index;
  logic [5:0]   step_group;
  level_mode_t  step_mode;
  logic [1:0]   step_tap;

  logic [5:0]   issued1;
  logic [4:0]   issued2;
  logic [5:0]   done1;
  logic [4:0]   done2;
  logic [3:0]   buffered;
  logic [3:0]   sent;
  logic [3:0]   received;
  logic         beat_in_flight;
  logic         send_in_flight;

  logic         live2_valid;
  logic [4:0]   live2_group;
  logic         consume2;

  logic [127:0] level2_beat;
  logic         level2_beat_ready;
  logic [3:0]   level2_beat_index;

  logic         credit1;
  logic [5:0]   next_group1;

  ofe_sram_256x128 u_line_buffer (
    .clk          (clk),
    .test_mode    (test_mode),
    .chip_enable  (memory_enable),
    .write_enable (memory_write),
    .address      (memory_address),
    .write_data   (write_data),
    .read_data    (memory_read_data)
  );

  function automatic logic [2:0] level_length(input level_mode_t mode);
    case (mode)
      VERTICAL: return 3'd5;
      FLUSH:    return 3'd4;
      default:  return 3'd1;
    endcase
  endfunction

  // Op choice, one op at a time on the single port
  assign next_group1 = (mode1 == FLUSH) ? issued1 : live1_group;
  assign credit1     = ~next_group1[0] | (output_free & ~beat_in_flight);

  always_comb begin
    choose        = OP_IDLE;
    choose_group  = '0;
    choose_length = 3'd1;
    if (state == PASS) begin
      if (level2_beat_ready) begin
        choose       = OP_BUFFER;
        choose_group = {2'd0, level2_beat_index};
      end else if (((mode2 == VERTICAL) | (mode2 == STORE)) & live2_valid) begin
        choose        = OP_LEVEL2;
        choose_group  = {1'b0, live2_group};
        choose_length = level_length(mode2);
      end else if ((mode2 == FLUSH) & (issued2 < groups2)) begin
        choose        = OP_LEVEL2;
        choose_group  = {1'b0, issued2};
        choose_length = 3'd4;
      end else if ((mode1 == VERTICAL) & live1_valid & credit1) begin
        choose        = OP_LEVEL1;
        choose_group  = live1_group;
        choose_length = level_length(mode1);
      end else if ((mode1 == FLUSH) & (issued1 < groups1) & credit1) begin
        choose        = OP_LEVEL1;
        choose_group  = issued1;
        choose_length = 3'd4;
      end
    end else if (state == SEND2) begin
      if ((sent < beats2) & output_free & ~send_in_flight) begin
        choose       = OP_SEND;
        choose_group = {2'd0, sent};
      end
    end
  end

  assign start    = (op_remaining == 3'd0) & (choose != OP_IDLE);
  assign consume1 = start & (choose == OP_LEVEL1) & (mode1 != FLUSH);
  assign consume2 = start & (choose == OP_LEVEL2) & (mode2 != FLUSH);

  // Write data leaves from the register that holds it
  always_comb begin
    case (write_source)
      2'd0:    write_data = {32'd0, live1};
      2'd1:    write_data = {32'd0, live2};
      default: write_data = level2_beat;
    endcase
  end

  always_comb begin
    if (op_remaining != 3'd0) begin
      step_kind  = op_kind;
      step_index = op_step;
      step_group = op_group;
    end else begin
      step_kind  = choose;
      step_index = 3'd0;
      step_group = choose_group;
    end
    step_mode = (step_kind == OP_LEVEL2) ? mode2 : mode1;
    if ((step_mode == VERTICAL) & (step_index != 3'd0)) begin
      step_tap = 2'(step_index - 3'd1);
    end else begin
      step_tap = step_index[1:0];
    end
  end

  // Memory inputs leave from registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      memory_enable     <= 1'b0;
      memory_write      <= 1'b0;
      memory_address    <= '0;
      tag0              <= '0;
      op_kind           <= OP_IDLE;
      op_step           <= '0;
      op_remaining      <= '0;
      op_group          <= '0;
      write_source      <= '0;
    end else begin
      memory_enable <= 1'b0;
      memory_write  <= 1'b0;
      tag0          <= '0;

      if (start) begin
        op_kind      <= choose;
        op_step      <= 3'd1;
        op_remaining <= choose_length - 3'd1;
        op_group     <= choose_group;
      end else if (op_remaining != 3'd0) begin
        op_step      <= op_step + 3'd1;
        op_remaining <= op_remaining - 3'd1;
      end

      // A vertical op reads its oldest tap, writes the new row over it,
      // and then reads the other three taps.
      if (direct_store) begin
        memory_enable  <= 1'b1;
        memory_write   <= 1'b1;
        memory_address <= store1 + {2'd0, beats_in - 6'd1};
        write_source   <= 2'd0;
      end

      case (step_kind)
        OP_LEVEL1, OP_LEVEL2: begin
          memory_enable <= 1'b1;
          if ((step_mode == STORE) | ((step_mode == VERTICAL) & (step_index == 3'd1))) begin
            memory_write   <= 1'b1;
            memory_address <= ((step_kind == OP_LEVEL2) ? store2 : store1) + {2'd0, step_group};
            write_source   <= (step_kind == OP_LEVEL2) ? 2'd1 : 2'd0;
          end else begin
            memory_address <= ((step_kind == OP_LEVEL2) ? tap2[step_tap] : tap1[step_tap])
                            + {2'd0, step_group};
            tag0.valid     <= 1'b1;
            tag0.level2    <= step_kind == OP_LEVEL2;
            tag0.first     <= step_tap == 2'd0;
            tag0.last      <= step_tap == 2'd3;
            tag0.live      <= step_mode == VERTICAL;
            if (step_tap == 2'd3) begin
              tag0.weight <= (step_mode == FLUSH) ? 2'd3 : 2'd1;
            end else begin
              tag0.weight <= step_tap;
            end
            tag0.group     <= step_group;
          end
        end

        OP_BUFFER: begin
          memory_enable     <= 1'b1;
          memory_write      <= 1'b1;
          memory_address    <= BUFFER_BASE + {2'd0, step_group};
          write_source      <= 2'd2;
        end

        OP_SEND: begin
          memory_enable  <= 1'b1;
          memory_address <= BUFFER_BASE + {2'd0, step_group};
          tag0.valid     <= 1'b1;
          tag0.send      <= 1'b1;
        end

        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag1 <= '0;
      tag2 <= '0;
    end else begin
      tag1 <= tag0;
      tag2 <= tag1;
    end
  end

  // The accumulators and the result register load in every cycle; the
  // tags say which cycles carry data.
  // ------------------------------------------------------------
  // Vertical accumulation
  // ------------------------------------------------------------

  logic [15:0]  accumulator [8];

  always_ff @(posedge clk) begin
    for (int c = 0; c < 8; c++) begin
      logic [15:0] base;
      logic [15:0] quad;
      logic [15:0] unit;
      if (tag1.first) begin
        if (!tag1.live) begin
          base = 16'd0;
        end else if (tag1.level2) begin
          base = {4'd0, live2[12 * c +: 12]};
        end else begin
          base = {4'd0, live1[12 * c +: 12]};
        end
      end else begin
        base = accumulator[c];
      end

      // Weights 1, 4, 6 and 5 as a sum of four times and once or twice; a
      // cycle without a read adds nothing.
      quad = (~tag1.valid | (tag1.weight == 2'd0)) ? 16'd0 : {2'd0, memory_read_data[12 * c +: 12], 2'd0};
      if (!tag1.valid) begin
        unit = 16'd0;
      end else begin
        case (tag1.weight)
          2'd1:    unit = 16'd0;
          2'd2:    unit = {3'd0, memory_read_data[12 * c +: 12], 1'b0};
          default: unit = {4'd0, memory_read_data[12 * c +: 12]};
        endcase
      end
      accumulator[c] <= base + quad + unit;
    end
  end

  assign trigger2_next = tag2.valid & tag2.last & ~tag2.send & ~tag2.level2 & (mode2 != NONE)
                       & ((~tag2.group[0] & (tag2.group != 6'd0)) | (tag2.group == groups1 - 6'd1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid   <= 1'b0;
      result_trigger <= 1'b0;
    end else begin
      result_valid   <= tag2.valid & tag2.last & ~tag2.send;
      result_trigger <= trigger2_next;
    end
  end

  always_ff @(posedge clk) begin
    result_level2 <= tag2.level2;
    result_group  <= tag2.group;
    for (int c = 0; c < 8; c++) begin
      logic [15:0] rounded;
      rounded = accumulator[c] + 16'd128;
      result_pixels[8 * c +: 8] <= rounded[15:8];
    end
  end

  // ------------------------------------------------------------
  // Level-1 pixels into the level-2 horizontal filter
  // ------------------------------------------------------------

  logic         level1_result;
  logic         level2_result;
  logic [63:0]  level2_half;

  assign level1_result = result_valid & ~result_level2;
  assign level2_result = result_valid & result_level2;
  assign trigger2      = result_trigger;

  // Each bank takes the results of one group parity
  logic low_clk;
  logic high_clk;
  logic half_clk;
  logic beat_clk;

  ofe_clock_gate u_low_gate (
    .clk         (clk),
    .enable      (level1_result & ~result_group[0]),
    .test_enable (test_enable),
    .gated_clk   (low_clk)
  );

  ofe_clock_gate u_high_gate (
    .clk         (clk),
    .enable      (level1_result & result_group[0]),
    .test_enable (test_enable),
    .gated_clk   (high_clk)
  );

  ofe_clock_gate u_half_gate (
    .clk         (clk),
    .enable      (level2_result & ~result_group[0]),
    .test_enable (test_enable),
    .gated_clk   (half_clk)
  );

  ofe_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (level2_result & result_group[0]),
    .test_enable (test_enable),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge low_clk) begin
    if (result_group == 6'd0) begin
      level1_previous <= {result_pixels[7:0], result_pixels[7:0]};
    end else begin
      level1_previous <= level1_high[63:48];
    end
    level1_low <= result_pixels;
  end

  always_ff @(posedge high_clk) begin
    level1_high <= result_pixels;
  end

  always_ff @(posedge half_clk) begin
    level2_half <= result_pixels;
  end

  always_ff @(posedge beat_clk) begin
    level2_beat <= {result_pixels, level2_half};
  end

  // ------------------------------------------------------------
  // Counters and flags
  // ------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live2_valid       <= 1'b0;
      lock2             <= 1'b0;
      live2_group       <= '0;
      level2_beat_ready <= 1'b0;
      level2_beat_index <= '0;
      issued1           <= '0;
      issued2           <= '0;
      done1             <= '0;
      done2             <= '0;
      buffered          <= '0;
      sent              <= '0;
      received          <= '0;
      beat_in_flight    <= 1'b0;
      send_in_flight    <= 1'b0;
    end else begin
      live2_valid <= trigger2 | (live2_valid & ~consume2);
      lock2       <= consume2;
      if (trigger2) begin
        live2_group <= result_group[0] ? result_group[5:1] : result_group[5:1] - 5'd1;
      end

      if (level2_result & result_group[0]) begin
        level2_beat_ready <= 1'b1;
        level2_beat_index <= result_group[4:1];
      end else if (start & (choose == OP_BUFFER)) begin
        level2_beat_ready <= 1'b0;
      end

      if (header_load | pass_end) begin
        issued1  <= '0;
        issued2  <= '0;
        done1    <= '0;
        done2    <= '0;
        buffered <= '0;
        sent     <= '0;
        received <= '0;
      end else begin
        if (start & (choose == OP_LEVEL1)) begin
          issued1 <= issued1 + 6'd1;
        end
        if (start & (choose == OP_LEVEL2)) begin
          issued2 <= issued2 + 5'd1;
        end
        if (direct_store | level1_result) begin
          done1 <= done1 + 6'd1;
        end
        if ((start & (choose == OP_LEVEL2) & (mode2 == STORE)) | level2_result) begin
          done2 <= done2 + 5'd1;
        end
        if (start & (choose == OP_BUFFER)) begin
          buffered <= buffered + 4'd1;
        end
        if (start & (choose == OP_SEND)) begin
          sent <= sent + 4'd1;
        end
        if (tag1.valid & tag1.send) begin
          received <= received + 4'd1;
        end
      end

      if (start & (choose == OP_LEVEL1) & (mode1 != STORE) & choose_group[0]) begin
        beat_in_flight <= 1'b1;
      end else if (level1_result & result_group[0]) begin
        beat_in_flight <= 1'b0;
      end

      if (start & (choose == OP_SEND)) begin
        send_in_flight <= 1'b1;
      end else if (tag1.valid & tag1.send) begin
        send_in_flight <= 1'b0;
      end
    end
  end

  // A level-2 sum must never arrive while the previous one is still unread
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(trigger2 && (live2_valid || lock2)))
        else $error("level-2 sum overwritten before its op read it");
      assert (!(direct_store && op_remaining != 3'd0))
        else $error("direct store while an op holds the port");
    end
  end

  // The ops of a pass are counted as they finish; level 2 of an output row
  // also waits for its buffer writes.
  assign pass_done = (state == PASS) & (op_remaining == 3'd0) & ~level2_beat_ready
                   & ((mode1 == NONE) | (done1 == groups1))
                   & ((mode2 == NONE) | ({1'b0, done2} == {1'b0, groups2}))
                   & (((mode2 != VERTICAL) & (mode2 != FLUSH)) | (buffered == beats2));

  assign send_done = (state == SEND2) & (received == beats2) & ~send_in_flight;

  // ------------------------------------------------------------
  // Output register
  // ------------------------------------------------------------

  logic output_load;
  logic output_clk;

  assign output_load = header_load
                     | (level1_result & result_group[0] & (mode1 != STORE))
                     | (tag1.valid & tag1.send);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pyr_valid <= 1'b0;
    end else begin
      if (pyr_valid & pyr_ready) begin
        pyr_valid <= 1'b0;
      end
      if (output_load) begin
        pyr_valid <= 1'b1;
      end
    end
  end

  // The output bank takes its reset through the gate, which the core reset
  // holds open.
  ofe_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (test_enable),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (!rst_n) begin
      pyr_first <= 1'b0;
      pyr_last  <= 1'b0;
      pyr_data  <= '0;
    end else if (header_load) begin
      pyr_first <= 1'b1;
      pyr_last  <= 1'b0;
      if (state == HEAD1) begin
        pyr_data <= {103'd0, row1, 12'd0, 4'd3};
      end else begin
        pyr_data <= {103'd0, row2, 12'd0, 4'd3};
      end
      pyr_data[5:4] <= (state == HEAD1) ? 2'd1 : 2'd2;
    end else if (level1_result & result_group[0] & (mode1 != STORE)) begin
      pyr_first <= 1'b0;
      pyr_last  <= result_group == groups1 - 6'd1;
      pyr_data  <= {result_pixels, level1_low};
    end else begin
      pyr_first <= 1'b0;
      pyr_last  <= received == beats2 - 4'd1;
      pyr_data  <= memory_read_data;
    end
  end

  assign pending = (state != IDLE) | pyr_valid;

endmodule
