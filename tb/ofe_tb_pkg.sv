// ============================================================
// ofe_tb_pkg.sv
// Testbench types, register map, packet fields and formulas
// ============================================================

`timescale 1ns / 1ps

package ofe_tb_pkg;

  // ------------------------------------------------------------
  // Stream words
  // ------------------------------------------------------------

  typedef logic [127:0] beat_t;
  typedef logic [129:0] stream_word_t;      // {tlast, tuser, tdata}

  localparam int FRAME_ROW   = 1;
  localparam int TILE        = 2;
  localparam int PYRAMID_ROW = 3;
  localparam int TILE_FLOW   = 4;

  localparam int TILE_BEATS        = 89;
  localparam int TILE_COARSE_BEATS = 125;
  localparam int FLOW_BEATS        = 65;

  // ------------------------------------------------------------
  // Register map
  // ------------------------------------------------------------

  localparam logic [7:0] ADDR_ID             = 8'h00;
  localparam logic [7:0] ADDR_CTRL           = 8'h01;
  localparam logic [7:0] ADDR_STATUS         = 8'h02;
  localparam logic [7:0] ADDR_IRQ_ENABLE     = 8'h03;
  localparam logic [7:0] ADDR_FRAME_SIZE     = 8'h04;
  localparam logic [7:0] ADDR_JOB_TILES      = 8'h05;
  localparam logic [7:0] ADDR_ITERATIONS     = 8'h06;
  localparam logic [7:0] ADDR_LAMBDA         = 8'h07;
  localparam logic [7:0] ADDR_SKIP           = 8'h08;
  localparam logic [7:0] ADDR_SKIP_THRESHOLD = 8'h09;
  localparam logic [7:0] ADDR_TILES_DONE     = 8'h0A;
  localparam logic [7:0] ADDR_CLAMP_COUNT    = 8'h0B;

  localparam logic [31:0] ID_VALUE = 32'h0FE1_0100;

  localparam logic [31:0] CTRL_START = 32'h1;
  localparam logic [31:0] CTRL_CLEAR = 32'h2;

  localparam int STATUS_BUSY          = 0;
  localparam int STATUS_DONE          = 1;
  localparam int STATUS_ABORT         = 2;
  localparam int STATUS_START_PENDING = 3;
  localparam int STATUS_CLEAR_PENDING = 4;
  localparam int STATUS_RESTARTED     = 5;
  localparam int STATUS_BAD_PACKET    = 6;

  // Writable fields and reset values, indexed by address
  function automatic logic [31:0] register_mask(logic [7:0] address);
    case (address)
      ADDR_IRQ_ENABLE:     return 32'h0000_0003;
      ADDR_FRAME_SIZE:     return 32'h03FF_03FF;
      ADDR_JOB_TILES:      return 32'h0000_FFFF;
      ADDR_ITERATIONS:     return 32'h0000_00FF;
      ADDR_LAMBDA:         return 32'h0000_0FFF;
      ADDR_SKIP:           return 32'h0000_01FF;
      ADDR_SKIP_THRESHOLD: return 32'h0000_FFFF;
      default:             return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] register_default(logic [7:0] address);
    case (address)
      ADDR_IRQ_ENABLE:     return 32'h0;
      ADDR_FRAME_SIZE:     return {6'd0, 10'd480, 6'd0, 10'd640};
      ADDR_JOB_TILES:      return 32'd1580;
      ADDR_ITERATIONS:     return 32'd50;
      ADDR_LAMBDA:         return 32'd64;
      ADDR_SKIP:           return {23'd0, 1'b1, 8'd10};
      ADDR_SKIP_THRESHOLD: return 32'd16;
      default:             return 32'h0;
    endcase
  endfunction

  // ------------------------------------------------------------
  // Header fields
  // ------------------------------------------------------------

  function automatic int packet_type(beat_t header);
    return int'(header[3:0]);
  endfunction

  function automatic int packet_level(beat_t header);
    return int'(header[5:4]);
  endfunction

  function automatic int packet_tag(beat_t header);
    return int'(header[31:16]);
  endfunction

  function automatic int pyramid_row_index(beat_t header);
    return int'(header[24:16]);
  endfunction

  function automatic int flow_iterations(beat_t header);
    return int'(header[39:32]);
  endfunction

  function automatic int flow_restarts(beat_t header);
    return int'(header[47:40]);
  endfunction

  function automatic int flow_skip_mask(beat_t header);
    return int'(header[63:48]);
  endfunction

  function automatic int flow_clamps(beat_t header);
    return int'(header[72:64]);
  endfunction

  function automatic int flow_lane(beat_t header);
    return int'(header[77:76]);
  endfunction

  function automatic beat_t without_lane(beat_t header);
    beat_t result;
    result         = header;
    result[77:76]  = 2'b00;
    return result;
  endfunction

  // Bits that no field of the output header covers
  function automatic beat_t flow_unused_bits(beat_t header);
    beat_t mask;
    mask          = '1;
    mask[72:0]    = '0;
    mask[77:76]   = '0;
    mask[15:6]    = '1;
    return header & mask;
  endfunction

  function automatic beat_t pyramid_unused_bits(beat_t header);
    beat_t mask;
    mask          = '1;
    mask[5:0]     = '0;
    mask[24:16]   = '0;
    return header & mask;
  endfunction

  // ------------------------------------------------------------
  // Packet builders
  // ------------------------------------------------------------

  function automatic void push_bytes(ref beat_t beats[$], input int values[], input int first,
                                     input int count);
    beat_t word;
    word = '0;
    for (int index = 0; index < count; index++) begin
      word[8*(index % 16) +: 8] = 8'(values[first + index]);
      if (index % 16 == 15 || index == count - 1) begin
        beats.push_back(word);
        word = '0;
      end
    end
  endfunction

  function automatic void push_vectors(ref beat_t beats[$], input int u[], input int v[],
                                       input int count);
    beat_t word;
    word = '0;
    for (int index = 0; index < count; index++) begin
      word[32*(index % 4) +: 16]      = 16'(u[index]);
      word[32*(index % 4) + 16 +: 16] = 16'(v[index]);
      if (index % 4 == 3 || index == count - 1) begin
        beats.push_back(word);
        word = '0;
      end
    end
  endfunction

  // ------------------------------------------------------------
  // Initial flow and clamp count of the tile loader
  // ------------------------------------------------------------
  // Coarse sample (j, i) sits at tile position (2j - 1, 2i - 1): an odd
  // tile row lies on coarse row (y + 1) / 2, an even one between y / 2
  // and y / 2 + 1, and x0 is twice the bilinear value, rounded half up
  // and saturated to 16 bits.

  function automatic int coarse_below(int position);
    return (position % 2 == 1) ? (position + 1) / 2 : position / 2;
  endfunction

  function automatic int coarse_above(int position);
    return (position % 2 == 1) ? (position + 1) / 2 : position / 2 + 1;
  endfunction

  function automatic int initial_flow(int coarse[], int y, int x);
    int sum;
    sum = coarse[12 * coarse_below(y) + coarse_below(x)] + coarse[12 * coarse_above(y) + coarse_below(x)]
        + coarse[12 * coarse_below(y) + coarse_above(x)] + coarse[12 * coarse_above(y) + coarse_above(x)];
    sum = (sum + 1) >>> 1;
    if (sum > 32767)  sum = 32767;
    if (sum < -32768) sum = -32768;
    return sum;
  endfunction

  // A warp position outside 0 to 28 + 255/256 window pixels is clamped
  function automatic bit position_clamped(int position);
    return position < 0 || position > 7423;
  endfunction

  // ------------------------------------------------------------
  // Tile with ITERATIONS = 0
  // ------------------------------------------------------------
  // With no iteration the lane unloads the loaded flow, so the result
  // is x0 over the kept 16 x 16 block and the header's clamp count is
  // the loader's.

  function automatic void zero_iteration_tile(input int tag, input int level, input int dx, input int dy,
                                              input bit coarse_present, input int coarse_u[],
                                              input int coarse_v[], input int current[],
                                              input int window[], ref beat_t packet[$],
                                              ref beat_t expected[$], output int clamps);
    beat_t header;
    int    flow_u[];
    int    flow_v[];

    flow_u         = new[256];
    flow_v         = new[256];
    header         = '0;
    header[3:0]    = 4'(TILE);
    header[5:4]    = 2'(level);
    header[6]      = coarse_present;
    header[31:16]  = 16'(tag);
    header[39:32]  = 8'(dx);
    header[47:40]  = 8'(dy);
    packet.delete();
    packet.push_back(header);
    push_bytes(packet, current, 0, 484);
    push_bytes(packet, window, 0, 900);
    if (coarse_present) begin
      push_vectors(packet, coarse_u, coarse_v, 144);
    end

    clamps = 0;
    for (int y = 0; y < 22; y++) begin
      for (int x = 0; x < 22; x++) begin
        int u0;
        int v0;
        u0 = coarse_present ? initial_flow(coarse_u, y, x) : 0;
        v0 = coarse_present ? initial_flow(coarse_v, y, x) : 0;
        if (position_clamped(256 * (x + 4) + u0 - 256 * dx) || position_clamped(256 * (y + 4) + v0 - 256 * dy)) begin
          clamps = clamps + 1;
        end
        if (y >= 3 && y <= 18 && x >= 3 && x <= 18) begin
          flow_u[16 * (y - 3) + (x - 3)] = u0;
          flow_v[16 * (y - 3) + (x - 3)] = v0;
        end
      end
    end

    header         = '0;
    header[3:0]    = 4'(TILE_FLOW);
    header[5:4]    = 2'(level);
    header[31:16]  = 16'(tag);
    header[72:64]  = 9'(clamps);
    expected.delete();
    expected.push_back(header);
    push_vectors(expected, flow_u, flow_v, 256);
  endfunction

  // ------------------------------------------------------------
  // Pyramid level
  // ------------------------------------------------------------
  // Separable 1-4-6-4-1 sums, exact and rounded half up once. Pixels
  // beyond the frame repeat the nearest edge pixel.

  function automatic int clamp_index(int index, int size);
    if (index < 0)     return 0;
    if (index >= size) return size - 1;
    return index;
  endfunction

  function automatic void pyramid_level(input int source[], input int width, input int height,
                                        output int result[]);
    int weights[5];
    weights = '{1, 4, 6, 4, 1};
    result  = new[(width / 2) * (height / 2)];
    for (int row = 0; row < height / 2; row++) begin
      for (int column = 0; column < width / 2; column++) begin
        int sum;
        sum = 0;
        for (int tap_row = 0; tap_row < 5; tap_row++) begin
          int horizontal;
          int source_row;
          source_row = clamp_index(2 * row + tap_row - 2, height);
          horizontal = 0;
          for (int tap = 0; tap < 5; tap++) begin
            horizontal = horizontal
                       + weights[tap] * source[width * source_row + clamp_index(2 * column + tap - 2, width)];
          end
          sum = sum + weights[tap_row] * horizontal;
        end
        result[(width / 2) * row + column] = (sum + 128) >> 8;
      end
    end
  endfunction

  function automatic void pyramid_row_packet(input int level, input int row, input int pixels[],
                                             input int width, ref beat_t packet[$]);
    beat_t header;
    header        = '0;
    header[3:0]   = 4'(PYRAMID_ROW);
    header[5:4]   = 2'(level);
    header[24:16] = 9'(row);
    packet.delete();
    packet.push_back(header);
    push_bytes(packet, pixels, width * row, width);
  endfunction

  function automatic void frame_row_packet(input int row, input int pixels[], input int width,
                                           ref beat_t packet[$]);
    beat_t header;
    header        = '0;
    header[3:0]   = 4'(FRAME_ROW);
    header[24:16] = 9'(row);
    packet.delete();
    packet.push_back(header);
    push_bytes(packet, pixels, width * row, width);
  endfunction

  // ------------------------------------------------------------
  // Verdict
  // ------------------------------------------------------------

  // Only the first failure is printed: the run ends at the close of the time step
  bit failed = 0;

  function automatic void fail(string reason);
    if (!failed) begin
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, reason);
    end
    failed = 1;
    $finish;
  endfunction

endpackage
