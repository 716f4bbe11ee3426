// ============================================================
// ofe_tile_loader.sv
// Tile staging, warp and lane record loader
// ============================================================

module ofe_tile_loader #(
  parameter int LANES = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             test_enable,
  input  logic [11:0]      lambda,

  input  logic             tile_valid,
  output logic             tile_ready,
  input  logic [127:0]     tile_data,
  input  logic             tile_first,
  input  logic             tile_last,

  output logic             busy,
  output logic             staged,
  input  logic             grant,
  input  logic [1:0]       grant_lane,

  output logic [LANES-1:0] load_select,
  output logic             load_we,
  output logic [7:0]       load_addr,
  output logic [255:0]     load_data,
  output logic             load_done,
  output logic [15:0]      load_tag,
  output logic [1:0]       load_level,
  output logic [8:0]       load_clamps
);

  // Staging layout: current tile at byte 0, previous window at byte 484,
  // coarse flow at byte 1384 (word 173), packed without gaps.
  localparam logic [10:0] WINDOW_BASE = 11'd484;
  localparam logic [7:0]  COARSE_WORD = 8'd173;
  localparam int          CURRENT_BEATS = 31;
  localparam int          WINDOW_END    = 88;
  localparam int          COARSE_END    = 124;

  typedef enum logic [2:0] {
    IDLE    = 3'd0,
    RECEIVE = 3'd1,
    STAGED  = 3'd2,
    LOAD    = 3'd3,
    FINISH  = 3'd4
  } phase_t;

  typedef enum logic [1:0] {
    READ_NONE   = 2'd0,
    READ_STREAM = 2'd1,
    READ_WINDOW = 2'd2
  } read_kind_t;

  // Read tag: kind, word address and, for a stream read, its destination
  typedef struct packed {
    read_kind_t kind;
    logic [7:0] word;
    logic [2:0] target;
    logic       second;
  } read_tag_t;

  phase_t      phase;
  logic        coarse_present;
  logic [15:0] tile_tag;
  logic [1:0]  tile_level;
  logic signed [7:0] shift_x;
  logic signed [7:0] shift_y;

  logic        memory_enable;
  logic        memory_write;
  logic [7:0]  memory_address;
  logic [63:0] memory_write_data;
  logic [63:0] memory_read_data;
  read_tag_t   issue_tag;
  read_tag_t   return_tag;

  ofe_sram_256x64 u_staging (
    .clk          (clk),
    .test_mode    (test_mode),
    .chip_enable  (memory_enable),
    .write_enable (memory_write),
    .address      (memory_address),
    .write_data   (memory_write_data),
    .read_data    (memory_read_data)
  );

  // ------------------------------------------------------------
  // Reception
  // ------------------------------------------------------------

  // A payload beat is written in two cycles straight from the input
  // register, which holds it until it is taken in the third.
  typedef enum logic [1:0] {
    WAIT_BEAT   = 2'd0,
    FIRST_WORD  = 2'd1,
    SECOND_WORD = 2'd2,
    TAKE_HEADER = 2'd3
  } receive_step_t;

  receive_step_t receive_step;
  logic        accept;
  logic        header_beat;
  logic [6:0]  beat_count;
  logic [7:0]  write_pointer;
  logic [31:0] carry;
  logic        section_window;
  logic        section_current;
  logic        receive_end;
  logic        packet_end;
  logic        beat_write;
  logic        beat_taken;
  logic        header_clk;
  logic        carry_clk;

  assign accept          = tile_valid & tile_ready;
  assign header_beat     = accept & tile_first;
  assign section_current = beat_count < 7'(CURRENT_BEATS);
  assign section_window  = ~section_current & (beat_count < 7'(WINDOW_END));
  assign packet_end      = tile_last
                         | (beat_count == 7'(COARSE_END - 1))
                         | (~coarse_present & (beat_count == 7'(WINDOW_END - 1)));
  assign receive_end     = (receive_step == SECOND_WORD) & accept & packet_end;
  assign beat_write      = (phase == RECEIVE) & (receive_step == WAIT_BEAT) & tile_valid & ~tile_first;
  assign beat_taken      = accept & (receive_step == SECOND_WORD);

  // The window section starts four bytes into a word, so its beats are
  // shifted by a carry of four bytes from the beat before.
  always_comb begin
    if (receive_step == SECOND_WORD) begin
      memory_write_data = section_window ? tile_data[95:32] : tile_data[127:64];
    end else begin
      memory_write_data = section_window ? {tile_data[31:0], carry} : tile_data[63:0];
    end
  end

  // Header fields and carry
  ofe_clock_gate u_header_gate (
    .clk         (clk),
    .enable      (header_beat),
    .test_enable (test_enable),
    .gated_clk   (header_clk)
  );

  ofe_clock_gate u_carry_gate (
    .clk         (clk),
    .enable      (beat_taken & ~header_beat),
    .test_enable (test_enable),
    .gated_clk   (carry_clk)
  );

  always_ff @(posedge header_clk) begin
    if (!rst_n) begin
      coarse_present <= 1'b0;
      tile_tag       <= '0;
      tile_level     <= '0;
      shift_x        <= '0;
      shift_y        <= '0;
    end else begin
      coarse_present <= tile_data[6];
      tile_level     <= tile_data[5:4];
      tile_tag       <= tile_data[31:16];
      shift_x        <= tile_data[39:32];
      shift_y        <= tile_data[47:40];
    end
  end

  always_ff @(posedge carry_clk) begin
    if (!rst_n) begin
      carry <= '0;
    end else begin
      carry <= section_window ? tile_data[127:96] : tile_data[31:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      receive_step   <= WAIT_BEAT;
      tile_ready     <= 1'b0;
      beat_count     <= '0;
      write_pointer  <= '0;
    end else begin
      if (header_beat) begin
        beat_count     <= '0;
        write_pointer  <= '0;
      end else if (beat_taken) begin
        beat_count <= beat_count + 7'd1;
        if (beat_count == 7'(CURRENT_BEATS - 1)) begin
          write_pointer <= write_pointer;
        end else if (beat_count == 7'(WINDOW_END - 1)) begin
          write_pointer <= COARSE_WORD;
        end else begin
          write_pointer <= write_pointer + 8'd2;
        end
      end

      if (phase == IDLE) begin
        receive_step <= WAIT_BEAT;
        tile_ready   <= ~header_beat;
      end else if (phase == RECEIVE) begin
        case (receive_step)
          WAIT_BEAT: begin
            if (tile_valid) begin
              receive_step <= tile_first ? TAKE_HEADER : FIRST_WORD;
              tile_ready   <= tile_first;
            end
          end
          FIRST_WORD: begin
            receive_step <= SECOND_WORD;
            tile_ready   <= 1'b1;
          end
          default: begin
            receive_step <= WAIT_BEAT;
            tile_ready   <= 1'b0;
          end
        endcase
      end else begin
        receive_step <= WAIT_BEAT;
        tile_ready   <= 1'b0;
      end
    end
  end

  // ------------------------------------------------------------
  // Phase
  // ------------------------------------------------------------

  logic load_start;
  logic load_finished;

  assign load_start = (phase == STAGED) & grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase       <= IDLE;
      staged      <= 1'b0;
      load_select <= '0;
      load_done   <= 1'b0;
    end else begin
      load_done <= 1'b0;
      case (phase)
        IDLE: begin
          if (header_beat) begin
            phase <= RECEIVE;
          end
        end
        RECEIVE: begin
          if (receive_end) begin
            phase  <= STAGED;
            staged <= 1'b1;
          end
        end
        STAGED: begin
          if (grant) begin
            phase  <= LOAD;
            staged <= 1'b0;
            for (int lane = 0; lane < LANES; lane++) begin
              load_select[lane] <= grant_lane == 2'(lane);
            end
          end
        end
        LOAD: begin
          if (load_finished) begin
            phase     <= FINISH;
            load_done <= 1'b1;
          end
        end
        default: begin
          phase       <= IDLE;
          load_select <= '0;
        end
      endcase
    end
  end

  assign busy       = phase != IDLE;
  assign load_tag   = tile_tag;
  assign load_level = tile_level;

  // ------------------------------------------------------------
  // Stream windows: three current-tile rows and three coarse rows
  // ------------------------------------------------------------

  // Pairs go by column strip: (y, m) for y = 0..21, then the next strip m.
  // Pair row y uses current rows clamp(y-1, 0, 19) .. +2 at columns
  // clamp(2m-1, 0, 18) .. +3, and coarse rows (y+1)/2 - 1 .. +1 at columns
  // m .. m+2.
  logic [4:0]   stream_y;
  logic [3:0]   stream_m;
  logic         stream_active;
  logic [31:0]  current_rows [3];
  logic [95:0]  coarse_rows  [3];
  logic [9:0]   stream_needed;
  logic [9:0]   stream_issued;
  logic [2:0]   stream_outstanding;
  logic         stream_ready;
  logic         stream_advance;
  logic         stream_request;
  logic         stream_grant;
  logic [3:0]   stream_index;
  logic [7:0]   stream_word;
  logic [10:0]  row_address [3];
  logic [7:0]   coarse_word [3];
  logic [4:0]   next_y;
  logic [3:0]   next_m;
  logic [10:0]  next_address [3];
  logic [10:0]  start_address [3];

  function automatic logic [4:0] first_column(input logic [3:0] m);
    if (m == 4'd0) begin
      return 5'd0;
    end else if (m == 4'd10) begin
      return 5'd18;
    end
    return {m, 1'b0} - 5'd1;
  endfunction

  function automatic logic [10:0] current_address(input logic [4:0] y, input int k, input logic [3:0] m);
    logic [4:0] row;
    row = (y == 5'd0) ? 5'(k) : y + 5'd1;
    return 11'(row) * 11'd22 + 11'(first_column(m));
  endfunction

  // Reads of a stream pair: two per current row (the second only when its
  // four bytes cross a word) and two per coarse row.
  function automatic logic [9:0] stream_reads(input logic [4:0]  y,
                                               input logic        coarse,
                                               input logic [10:0] address [3]);
    logic [9:0] reads;
    reads = '0;
    if (y == 5'd0) begin
      for (int k = 0; k < 3; k++) begin
        reads[2 * k]     = 1'b1;
        reads[2 * k + 1] = address[k][2:0] > 3'd4;
      end
      reads[9:6] = {4{coarse}};
    end else begin
      if (y >= 5'd2 && y <= 5'd20) begin
        reads[4] = 1'b1;
        reads[5] = address[2][2:0] > 3'd4;
      end
      if (y[0] && y <= 5'd19) begin
        reads[9:8] = {2{coarse}};
      end
    end
    return reads;
  endfunction

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      row_address[k] = current_address(stream_y, k, stream_m);
    end
    coarse_word[0] = '0;
    for (int k = 1; k < 3; k++) begin
      logic [3:0] row;
      row            = (stream_y == 5'd0) ? 4'(k - 1) : 4'(stream_y[4:1]) + 4'd2;
      coarse_word[k] = COARSE_WORD + 8'(row) * 8'd6 + 8'(stream_m[3:1]);
    end
  end

  always_comb begin
    stream_index   = '0;
    stream_request = 1'b0;
    for (int k = 9; k >= 0; k--) begin
      if (stream_needed[k] & ~stream_issued[k]) begin
        stream_index   = 4'(k);
        stream_request = 1'b1;
      end
    end
    if (stream_index < 4'd6) begin
      stream_word = row_address[stream_index[2:1]][10:3] + 8'(stream_index[0]);
    end else begin
      stream_word = coarse_word[(stream_index >= 4'd8) ? 2 : 1] + 8'(stream_index[0]);
    end
  end

  assign stream_ready = stream_active & (stream_needed == stream_issued) & (stream_outstanding == 3'd0);

  always_comb begin
    if (stream_y == 5'd21) begin
      next_y = 5'd0;
      next_m = stream_m + 4'd1;
    end else begin
      next_y = stream_y + 5'd1;
      next_m = stream_m;
    end
    for (int k = 0; k < 3; k++) begin
      next_address[k]  = current_address(next_y, k, next_m);
      start_address[k] = current_address(5'd0, k, 4'd0);
    end
  end

  // Returned stream words land in the rows; a new pair first moves the rows
  // it keeps. Each byte of a current row and each 32-bit segment of a coarse
  // row has its own clock gate, opened by its shift or its write.
  logic        stream_return;
  logic        current_shift;
  logic        coarse_shift;
  logic [2:0]  coarse_segments;
  logic [95:0] coarse_fill;
  logic [2:0]  fill_offset;
  logic [7:0]  fill_bytes [4];

  assign stream_return = return_tag.kind == READ_STREAM;
  assign current_shift = stream_advance & (next_y >= 5'd2) & (next_y <= 5'd20);
  assign coarse_shift  = stream_advance & next_y[0];

  // Coarse word alignment by strip parity
  always_comb begin
    coarse_fill[31:0]  = stream_m[0] ? memory_read_data[63:32] : memory_read_data[31:0];
    coarse_fill[63:32] = stream_m[0] ? memory_read_data[31:0] : memory_read_data[63:32];
    coarse_fill[95:64] = coarse_fill[31:0];
    coarse_segments[0] = ~return_tag.second;
    coarse_segments[1] = stream_m[0] == return_tag.second;
    coarse_segments[2] = return_tag.second;
  end

  // Current word alignment by the target row's first byte. A row's bytes
  // lie in its first word up to the word's end and in its second word after
  // it, so the read's second flag picks the bytes that it fills.
  always_comb begin
    case (return_tag.target)
      3'd1:    fill_offset = row_address[1][2:0];
      3'd2:    fill_offset = row_address[2][2:0];
      default: fill_offset = row_address[0][2:0];
    endcase
    for (int b = 0; b < 4; b++) begin
      fill_bytes[b] = memory_read_data[8 * 3'(fill_offset + 3'(b)) +: 8];
    end
  end

  for (genvar row = 0; row < 3; row++) begin : g_current_row
    for (genvar b = 0; b < 4; b++) begin : g_byte
      logic       second_word;
      logic       write;
      logic       byte_clk;
      logic [7:0] row_byte;

      assign second_word = 4'(row_address[row][2:0]) + 4'(b) >= 4'd8;
      assign write       = stream_return & (return_tag.target == 3'(row)) & (second_word == return_tag.second);

      assign current_rows[row][8 * b +: 8] = row_byte;

      if (row < 2) begin : g_shift
        ofe_clock_gate u_gate (
          .clk         (clk),
          .enable      (write | current_shift),
          .test_enable (test_enable),
          .gated_clk   (byte_clk)
        );

        always_ff @(posedge byte_clk) begin
          row_byte <= write ? fill_bytes[b] : current_rows[row + 1][8 * b +: 8];
        end
      end else begin : g_fill
        ofe_clock_gate u_gate (
          .clk         (clk),
          .enable      (write),
          .test_enable (test_enable),
          .gated_clk   (byte_clk)
        );

        always_ff @(posedge byte_clk) begin
          row_byte <= fill_bytes[b];
        end
      end
    end
  end

  logic        coarse_clk;
  logic [95:0] coarse_oldest;

  assign coarse_rows[0] = coarse_oldest;

  ofe_clock_gate u_coarse_gate (
    .clk         (clk),
    .enable      (coarse_shift),
    .test_enable (test_enable),
    .gated_clk   (coarse_clk)
  );

  always_ff @(posedge coarse_clk) begin
    coarse_oldest <= coarse_rows[1];
  end

  for (genvar row = 1; row < 3; row++) begin : g_coarse_row
    for (genvar segment = 0; segment < 3; segment++) begin : g_segment
      logic        write;
      logic        segment_clk;
      logic [31:0] row_segment;

      assign write = stream_return & (return_tag.target == 3'(row + 2)) & coarse_segments[segment];

      assign coarse_rows[row][32 * segment +: 32] = row_segment;

      if (row == 1) begin : g_shift
        ofe_clock_gate u_gate (
          .clk         (clk),
          .enable      (write | coarse_shift),
          .test_enable (test_enable),
          .gated_clk   (segment_clk)
        );

        always_ff @(posedge segment_clk) begin
          row_segment <= write ? coarse_fill[32 * segment +: 32] : coarse_rows[row + 1][32 * segment +: 32];
        end
      end else begin : g_fill
        ofe_clock_gate u_gate (
          .clk         (clk),
          .enable      (write),
          .test_enable (test_enable),
          .gated_clk   (segment_clk)
        );

        always_ff @(posedge segment_clk) begin
          row_segment <= coarse_fill[32 * segment +: 32];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_y           <= '0;
      stream_m           <= '0;
      stream_active      <= 1'b0;
      stream_needed      <= '0;
      stream_issued      <= '0;
      stream_outstanding <= '0;
    end else begin
      stream_outstanding <= stream_outstanding + 3'(stream_grant) - 3'(stream_return);
      if (load_start) begin
        stream_y      <= '0;
        stream_m      <= '0;
        stream_active <= 1'b1;
        stream_needed <= stream_reads(5'd0, coarse_present, start_address);
        stream_issued <= '0;
      end else if (stream_advance) begin
        stream_y      <= next_y;
        stream_m      <= next_m;
        stream_active <= next_m != 4'd11;
        stream_needed <= stream_reads(next_y, coarse_present, next_address);
        stream_issued <= '0;
      end else if (stream_grant) begin
        stream_issued[stream_index] <= 1'b1;
      end
    end
  end

  // ------------------------------------------------------------
  // Initial flow, gradients and current pixels of a pair
  // ------------------------------------------------------------

  // Two value slots let one pair wait for its window samples while the
  // next one is formed.
  typedef struct packed {
    logic signed [15:0] flow_u;
    logic signed [15:0] flow_v;
    logic signed [18:0] laplacian_u;
    logic signed [18:0] laplacian_v;
    logic signed [7:0]  gradient_x;
    logic signed [7:0]  gradient_y;
    logic [7:0]         current;
  } pixel_values_t;

  pixel_values_t values [2][2];
  logic [1:0]    slot_full;
  logic          slot_write;
  logic [4:0]    slot_y [2];
  logic [3:0]    slot_m [2];

  logic          flow_take;
  logic          flow_second;
  logic          flow_result_u;
  logic          flow_result_v;
  logic          flow_slot_u;
  logic          flow_slot_v;
  logic signed [15:0] patch [3][3];
  logic signed [15:0] flow_left;
  logic signed [15:0] flow_right;
  logic signed [18:0] laplacian_left;
  logic signed [18:0] laplacian_right;

  assign flow_take      = stream_ready & ~flow_second & ~slot_full[slot_write];
  assign stream_advance = flow_second;

  // The patch gives u in the first cycle and v in the second
  always_comb begin
    for (int r = 0; r < 3; r++) begin
      for (int c = 0; c < 3; c++) begin
        patch[r][c] = flow_second ? coarse_rows[r][32 * c + 16 +: 16] : coarse_rows[r][32 * c +: 16];
      end
    end
  end

  // The flow unit holds only registers enabled by its two load cycles
  logic flow_clk;

  ofe_clock_gate u_flow_gate (
    .clk         (clk),
    .enable      (flow_take | flow_second),
    .test_enable (test_enable),
    .gated_clk   (flow_clk)
  );

  ofe_tile_loader_flow u_flow (
    .clk             (flow_clk),
    .present         (coarse_present),
    .odd_row         (stream_y[0]),
    .top             (stream_y == 5'd0),
    .bottom          (stream_y == 5'd21),
    .left            (stream_m == 4'd0),
    .right           (stream_m == 4'd10),
    .patch           (patch),
    .flow_left       (flow_left),
    .flow_right      (flow_right),
    .laplacian_left  (laplacian_left),
    .laplacian_right (laplacian_right)
  );

  // Gradients: central differences halved, taken at the nearest inner pixel
  // on the tile edge. Columns are relative to the fetched four.
  logic [1:0] middle_row;
  logic [1:0] centre_column [2];
  logic [1:0] pixel_column  [2];

  always_comb begin
    if (stream_y == 5'd0) begin
      middle_row = 2'd0;
    end else if (stream_y == 5'd21) begin
      middle_row = 2'd2;
    end else begin
      middle_row = 2'd1;
    end
    if (stream_m == 4'd0) begin
      centre_column = '{2'd1, 2'd1};
      pixel_column  = '{2'd0, 2'd1};
    end else if (stream_m == 4'd10) begin
      centre_column = '{2'd2, 2'd2};
      pixel_column  = '{2'd2, 2'd3};
    end else begin
      centre_column = '{2'd1, 2'd2};
      pixel_column  = '{2'd1, 2'd2};
    end
  end

  function automatic logic signed [7:0] half_difference(input logic [7:0] high, input logic [7:0] low);
    logic signed [8:0] difference;
    difference = $signed({1'b0, high}) - $signed({1'b0, low});
    return difference[8:1];
  endfunction

  logic [7:0]        row_middle       [4];
  logic [7:0]        pixel_current    [2];
  logic signed [7:0] pixel_gradient_x [2];
  logic signed [7:0] pixel_gradient_y [2];

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      row_middle[c] = current_rows[middle_row][8 * c +: 8];
    end
    for (int k = 0; k < 2; k++) begin
      pixel_current[k]    = row_middle[pixel_column[k]];
      pixel_gradient_x[k] = half_difference(row_middle[centre_column[k] + 2'd1],
                                            row_middle[centre_column[k] - 2'd1]);
      pixel_gradient_y[k] = half_difference(current_rows[2][8 * pixel_column[k] +: 8],
                                            current_rows[0][8 * pixel_column[k] +: 8]);
    end
  end

  // Each slot has three clock gates: the pixel fields open on flow_take,
  // the u and v fields on the flow unit's two results.
  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    logic               pixel_clk;
    logic               u_clk;
    logic               v_clk;
    logic [4:0]         y;
    logic [3:0]         m;
    logic [7:0]         current     [2];
    logic signed [7:0]  gradient_x  [2];
    logic signed [7:0]  gradient_y  [2];
    logic signed [15:0] flow_u      [2];
    logic signed [18:0] laplacian_u [2];
    logic signed [15:0] flow_v      [2];
    logic signed [18:0] laplacian_v [2];

    ofe_clock_gate u_pixel_gate (
      .clk         (clk),
      .enable      (flow_take & (slot_write == 1'(slot))),
      .test_enable (test_enable),
      .gated_clk   (pixel_clk)
    );

    ofe_clock_gate u_u_gate (
      .clk         (clk),
      .enable      (flow_result_u & (flow_slot_u == 1'(slot))),
      .test_enable (test_enable),
      .gated_clk   (u_clk)
    );

    ofe_clock_gate u_v_gate (
      .clk         (clk),
      .enable      (flow_result_v & (flow_slot_v == 1'(slot))),
      .test_enable (test_enable),
      .gated_clk   (v_clk)
    );

    always_ff @(posedge pixel_clk) begin
      y          <= stream_y;
      m          <= stream_m;
      current    <= pixel_current;
      gradient_x <= pixel_gradient_x;
      gradient_y <= pixel_gradient_y;
    end

    always_ff @(posedge u_clk) begin
      flow_u      <= '{flow_left, flow_right};
      laplacian_u <= '{laplacian_left, laplacian_right};
    end

    always_ff @(posedge v_clk) begin
      flow_v      <= '{flow_left, flow_right};
      laplacian_v <= '{laplacian_left, laplacian_right};
    end

    assign slot_y[slot] = y;
    assign slot_m[slot] = m;

    for (genvar k = 0; k < 2; k++) begin : g_pixel
      assign values[slot][k] = {flow_u[k], flow_v[k], laplacian_u[k], laplacian_v[k],
                                gradient_x[k], gradient_y[k], current[k]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flow_second   <= 1'b0;
      flow_result_u <= 1'b0;
      flow_result_v <= 1'b0;
      flow_slot_u   <= 1'b0;
      flow_slot_v   <= 1'b0;
    end else begin
      flow_second   <= flow_take;
      flow_result_u <= flow_take;
      flow_result_v <= flow_result_u;
      flow_slot_u   <= slot_write;
      flow_slot_v   <= flow_slot_u;
    end
  end

  // ------------------------------------------------------------
  // Window positions and byte addresses
  // ------------------------------------------------------------

  typedef struct packed {
    logic [10:0] address;
    logic [7:0]  fraction_u;
    logic [7:0]  fraction_v;
    logic        clamped;
  } position_t;

  typedef struct packed {
    logic [4:0] row;
    logic [4:0] column;
    logic [7:0] fraction_u;
    logic [7:0] fraction_v;
    logic       clamped;
  } sample_point_t;

  logic [1:0]    values_done;
  logic [1:0]    position_done;
  logic          position_slot;
  logic          point_valid;
  sample_point_t point [2];
  position_t     positions [2][2];

  // A position outside [0, 29) on either axis, in Q8.8 window pixels, is
  // clamped to that range and counted.
  function automatic sample_point_t sample_point(input logic [5:0]         column,
                                                 input logic [4:0]         row,
                                                 input logic signed [15:0] flow_u,
                                                 input logic signed [15:0] flow_v,
                                                 input logic signed [7:0]  shift_u,
                                                 input logic signed [7:0]  shift_v);
    logic signed [18:0] position_u;
    logic signed [18:0] position_v;
    logic               clamped;
    sample_point_t      point_value;
    position_u = $signed({5'd0, column + 6'd4, 8'd0}) + 19'(flow_u) - (19'(shift_u) <<< 8);
    position_v = $signed({6'd0, row + 5'd4, 8'd0}) + 19'(flow_v) - (19'(shift_v) <<< 8);
    clamped    = 1'b0;
    if (position_u < 0) begin
      position_u = '0;
      clamped    = 1'b1;
    end else if (position_u > 19'sd7423) begin
      position_u = 19'sd7423;
      clamped    = 1'b1;
    end
    if (position_v < 0) begin
      position_v = '0;
      clamped    = 1'b1;
    end else if (position_v > 19'sd7423) begin
      position_v = 19'sd7423;
      clamped    = 1'b1;
    end
    point_value.column     = position_u[12:8];
    point_value.fraction_u = position_u[7:0];
    point_value.row        = position_v[12:8];
    point_value.fraction_v = position_v[7:0];
    point_value.clamped    = clamped;
    return point_value;
  endfunction

  // The sample points are formed in the cycle the v flow leaves the flow
  // unit, beside its copy into the value slot.
  logic point_clk;

  ofe_clock_gate u_point_gate (
    .clk         (clk),
    .enable      (flow_result_v),
    .test_enable (test_enable),
    .gated_clk   (point_clk)
  );

  always_ff @(posedge point_clk) begin
    point[0] <= sample_point(6'({slot_m[flow_slot_v], 1'b0}), slot_y[flow_slot_v],
                             values[flow_slot_v][0].flow_u, flow_left, shift_x, shift_y);
    point[1] <= sample_point(6'({slot_m[flow_slot_v], 1'b1}), slot_y[flow_slot_v],
                             values[flow_slot_v][1].flow_u, flow_right, shift_x, shift_y);
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_position
    logic      position_clk;
    position_t position [2];

    ofe_clock_gate u_gate (
      .clk         (clk),
      .enable      (point_valid & (position_slot == 1'(slot))),
      .test_enable (test_enable),
      .gated_clk   (position_clk)
    );

    always_ff @(posedge position_clk) begin
      for (int k = 0; k < 2; k++) begin
        position[k].address    <= WINDOW_BASE + 11'(point[k].row) * 11'd30 + 11'(point[k].column);
        position[k].fraction_u <= point[k].fraction_u;
        position[k].fraction_v <= point[k].fraction_v;
        position[k].clamped    <= point[k].clamped;
      end
    end

    assign positions[slot] = position;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      point_valid   <= 1'b0;
      position_slot <= 1'b0;
    end else begin
      point_valid   <= flow_result_v;
      position_slot <= flow_slot_v;
    end
  end

  // ------------------------------------------------------------
  // Window fetch
  // ------------------------------------------------------------

  // Eight bytes per pair: rows r and r+1 at columns c and c+1 for each
  // pixel. Their words are read in a fixed order, and a word equal to one
  // of the last two read for the pair is not read again.
  logic         fetch_active;
  logic         fetch_slot;
  logic [3:0]   fetch_pointer;
  logic [7:0]   fetch_last [2];
  logic [1:0]   fetch_last_valid;
  logic [2:0]   fetch_outstanding;
  logic         fetch_issue;
  logic         fetch_more;
  logic         stream_urgent;
  logic         fetch_next;
  logic [7:0]   fetch_first;
  logic [7:0]   fetch_word;
  logic [2:0]   fetch_index;
  logic         fetch_finish;
  logic         fetch_begin;
  logic [7:0]   need_word [8];
  logic [2:0]   need_offset [8];
  logic [7:0]   samples [8];
  logic         transfer_second;
  logic         transfer_slot;
  logic         pair_release;
  logic         release_slot;
  logic         window_return;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      logic [10:0] address;
      address = positions[fetch_slot][k].address;
      for (int e = 0; e < 4; e++) begin
        logic [10:0] byte_address;
        byte_address = address + ((e >= 2) ? 11'd30 : 11'd0) + 11'(e % 2);
        need_word[4 * k + e]   = byte_address[10:3];
        need_offset[4 * k + e] = byte_address[2:0];
      end
    end
  end

  // Issue order A upper, B upper, A lower, B lower
  function automatic int issue_entry(input int order);
    int entries [8] = '{0, 1, 4, 5, 2, 3, 6, 7};
    return entries[order];
  endfunction

  always_comb begin
    fetch_more  = 1'b0;
    fetch_index = '0;
    for (int order = 7; order >= 0; order--) begin
      logic [7:0] word;
      logic       repeated;
      word     = need_word[issue_entry(order)];
      repeated = (fetch_last_valid[0] & (fetch_last[0] == word)) | (fetch_last_valid[1] & (fetch_last[1] == word));
      if ((4'(order) >= fetch_pointer) & ~repeated) begin
        fetch_more  = fetch_active;
        fetch_index = 3'(order);
      end
    end
  end

  // A pair's first read leaves in the cycle its fetch begins, which may be
  // the cycle the previous pair finishes.
  assign window_return = return_tag.kind == READ_WINDOW;
  assign fetch_finish  = fetch_active & ~fetch_more & (fetch_outstanding == 3'd0);
  assign fetch_next    = fetch_active ? ~fetch_slot : fetch_slot;
  assign fetch_begin   = (~fetch_active | fetch_finish) & position_done[fetch_next] & (phase == LOAD);
  assign fetch_first   = positions[fetch_next][0].address[10:3];
  assign fetch_issue   = (fetch_more | fetch_begin) & ~stream_urgent;
  assign fetch_word    = fetch_begin ? fetch_first : need_word[issue_entry(int'(fetch_index))];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_active      <= 1'b0;
      fetch_slot        <= 1'b0;
      fetch_pointer     <= '0;
      fetch_last_valid  <= '0;
      fetch_outstanding <= '0;
    end else begin
      fetch_outstanding <= fetch_outstanding + 3'(fetch_issue) - 3'(window_return);
      if (fetch_begin & ~stream_urgent) begin
        fetch_active     <= 1'b1;
        fetch_slot       <= fetch_next;
        fetch_pointer    <= 4'd1;
        fetch_last[0]    <= fetch_first;
        fetch_last_valid <= 2'b01;
      end else if (fetch_finish) begin
        fetch_active <= 1'b0;
        fetch_slot   <= ~fetch_slot;
      end else if (fetch_more & ~stream_urgent) begin
        fetch_pointer    <= 4'(fetch_index) + 4'd1;
        fetch_last[1]    <= fetch_last[0];
        fetch_last[0]    <= fetch_word;
        fetch_last_valid <= {fetch_last_valid[0], 1'b1};
      end else if (~fetch_more) begin
        fetch_pointer <= 4'd8;
      end
    end
  end

  // Every returned window word fills each byte that lies in it
  for (genvar e = 0; e < 8; e++) begin : g_sample
    logic       sample_clk;
    logic [7:0] sample;

    ofe_clock_gate u_gate (
      .clk         (clk),
      .enable      (window_return & (need_word[e] == return_tag.word)),
      .test_enable (test_enable),
      .gated_clk   (sample_clk)
    );

    always_ff @(posedge sample_clk) begin
      sample <= memory_read_data[8 * need_offset[e] +: 8];
    end

    assign samples[e] = sample;
  end

  // ------------------------------------------------------------
  // Slot bookkeeping
  // ------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n || load_start) begin
      slot_full     <= '0;
      values_done   <= '0;
      position_done <= '0;
      slot_write    <= 1'b0;
    end else begin
      if (flow_take) begin
        slot_full[slot_write] <= 1'b1;
        slot_write            <= ~slot_write;
      end
      if (flow_result_v) begin
        values_done[flow_slot_v] <= 1'b1;
      end
      if (point_valid) begin
        position_done[position_slot] <= 1'b1;
      end
      if (pair_release) begin
        slot_full[release_slot]     <= 1'b0;
        values_done[release_slot]   <= 1'b0;
        position_done[release_slot] <= 1'b0;
      end
    end
  end

  // ------------------------------------------------------------
  // Records
  // ------------------------------------------------------------

  // Pixel A goes to the record pipeline in the cycle its fetch finishes,
  // pixel B two cycles later. The pair's slot is still released in the
  // cycle after A, because a later release holds up the next pair.
  logic          record_valid;
  logic          record_slot;
  logic          record_pixel;
  logic [98:0]   record;
  logic [2:1]    late_slot;
  logic [2:1]    late_pixel;
  logic          record_out;
  logic          record_early;
  logic [8:0]    clamp_count;

  assign record_valid = fetch_finish | transfer_second;
  assign record_slot  = transfer_second ? transfer_slot : fetch_slot;
  assign record_pixel = transfer_second;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_release    <= 1'b0;
      release_slot    <= 1'b0;
      transfer_second <= 1'b0;
      transfer_slot   <= 1'b0;
    end else begin
      pair_release    <= fetch_finish;
      release_slot    <= fetch_slot;
      transfer_second <= pair_release;
      transfer_slot   <= release_slot;
    end
  end

  always_ff @(posedge clk) begin
    late_slot  <= {late_slot[1], record_slot};
    late_pixel <= {late_pixel[1], record_pixel};
  end

  // Pixel B reads its slot's pixel fields as it enters, one cycle after the
  // release, and its u and v fields one and two cycles later. A pair taken
  // into the slot at the release would overwrite them first.
  slot_kept_for_record : assert property (
    @(posedge clk) disable iff (!rst_n)
    pair_release |-> !(flow_take && slot_write == release_slot)
  ) else $error("value slot %0d taken while its pair is still entering the record pipeline", $sampled(release_slot));

  // A window word returned at the release would overwrite pixel B's samples
  // before B enters.
  samples_kept_for_record : assert property (
    @(posedge clk) disable iff (!rst_n)
    pair_release |-> !window_return
  ) else $error("window word returned before the second pixel of its pair entered the record pipeline");

  ofe_tile_loader_record u_record (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .lambda      (lambda),
    .in_valid    (record_valid),
    .sample_a    (samples[{record_pixel, 2'd0}]),
    .sample_b    (samples[{record_pixel, 2'd1}]),
    .sample_c    (samples[{record_pixel, 2'd2}]),
    .sample_d    (samples[{record_pixel, 2'd3}]),
    .fraction_u  (positions[record_slot][record_pixel].fraction_u),
    .fraction_v  (positions[record_slot][record_pixel].fraction_v),
    .current     (values[record_slot][record_pixel].current),
    .gradient_x  (values[record_slot][record_pixel].gradient_x),
    .gradient_y  (values[record_slot][record_pixel].gradient_y),
    .flow_u      (values[late_slot[1]][late_pixel[1]].flow_u),
    .flow_v      (values[late_slot[2]][late_pixel[2]].flow_v),
    .laplacian_u (values[late_slot[1]][late_pixel[1]].laplacian_u),
    .laplacian_v (values[late_slot[2]][late_pixel[2]].laplacian_v),
    .out_early   (record_early),
    .out_valid   (record_out),
    .record      (record)
  );

  always_ff @(posedge clk) begin
    if (!rst_n || load_start) begin
      clamp_count <= '0;
    end else if (record_valid) begin
      clamp_count <= clamp_count + 9'(positions[record_slot][record_pixel].clamped);
    end
  end

  assign load_clamps = clamp_count;

  // ------------------------------------------------------------
  // Lane writes
  // ------------------------------------------------------------

  logic       output_right;
  logic [4:0] output_y;
  logic [3:0] output_m;

  // The left record waits in a register; the right one is the record
  // pipeline's own output register in the write cycle.
  logic [98:0]  left_record;
  logic         left_clk;

  ofe_clock_gate u_left_gate (
    .clk         (clk),
    .enable      (record_out & ~output_right),
    .test_enable (test_enable),
    .gated_clk   (left_clk)
  );

  always_ff @(posedge left_clk) begin
    left_record <= record;
  end

  assign load_data = {29'd0, record, 29'd0, left_record};

  // The write leaves with the right record, so it is decided a cycle
  // ahead from the record pipeline's early valid.
  logic right_next;

  assign right_next = output_right ^ record_out;

  always_ff @(posedge clk) begin
    if (!rst_n || load_start) begin
      output_right <= 1'b0;
      output_y     <= '0;
      output_m     <= '0;
      load_we      <= 1'b0;
      load_addr    <= '0;
    end else begin
      output_right <= right_next;
      load_we      <= record_early & right_next;
      if (record_early & right_next) begin
        load_addr <= 8'(output_y) * 8'd11 + 8'(output_m);
        if (output_y == 5'd21) begin
          output_y <= '0;
          output_m <= output_m + 4'd1;
        end else begin
          output_y <= output_y + 5'd1;
        end
      end
    end
  end

  assign load_finished = load_we & (load_addr == 8'd241);

  // ------------------------------------------------------------
  // Staging port
  // ------------------------------------------------------------

  // Reception writes while a packet arrives; during a load the window
  // fetch comes first and the stream rows take the other cycles.
  // The stream rows go first while a free value slot waits for them
  assign stream_urgent = stream_request & ~slot_full[slot_write];
  assign stream_grant  = (phase == LOAD) & stream_request & ~fetch_issue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      memory_enable  <= 1'b0;
      memory_write   <= 1'b0;
      memory_address <= '0;
      issue_tag      <= '0;
      return_tag     <= '0;
    end else begin
      memory_enable <= 1'b0;
      memory_write  <= 1'b0;
      issue_tag     <= '0;
      return_tag    <= issue_tag;
      if (beat_write) begin
        memory_enable  <= 1'b1;
        memory_write   <= 1'b1;
        memory_address <= write_pointer;
      end else if (receive_step == FIRST_WORD) begin
        memory_enable  <= 1'b1;
        memory_write   <= 1'b1;
        memory_address <= write_pointer + 8'd1;
      end else if (fetch_issue) begin
        memory_enable   <= 1'b1;
        memory_address  <= fetch_word;
        issue_tag.kind  <= READ_WINDOW;
        issue_tag.word  <= fetch_word;
      end else if (stream_grant) begin
        memory_enable    <= 1'b1;
        memory_address   <= stream_word;
        issue_tag.kind   <= READ_STREAM;
        issue_tag.word   <= stream_word;
        issue_tag.target <= (stream_index < 4'd6) ? 3'(stream_index[3:1]) : ((stream_index >= 4'd8) ? 3'd4 : 3'd3);
        issue_tag.second <= stream_index[0];
      end
    end
  end

endmodule
