// ============================================================
// ofe_tb_pkg.sv
// Testbench types, register map and packet fields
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
