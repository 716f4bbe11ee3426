// ============================================================
// ofe_tb_sink.sv
// Output stream sink, protocol checks and scoreboard
// ============================================================

`timescale 1ns / 1ps

module ofe_tb_sink
  import ofe_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [127:0] tdata,
  input  logic         tvalid,
  output logic         tready,
  input  logic         tlast,
  input  logic         tuser
);

  // ------------------------------------------------------------
  // Settings from the test
  // ------------------------------------------------------------

  int      ready_percent   = 100;
  bit      hold_low        = 0;      // forced back-pressure
  int      hold_last_cycles = 0;     // cycles to refuse the beat after the last packet's header
  bit      checking        = 0;      // protocol checks armed after power-up
  int      frame_width     = 640;
  int      frame_height    = 480;

  // ------------------------------------------------------------
  // Expected data
  // ------------------------------------------------------------

  beat_t   expected_tiles[int][$];   // by tag, header with lane 0
  beat_t   expected_row_beats[int][$];   // by level, rows in order, beats joined
  int      expected_row_lengths[int][$];
  int      lane_of_tag[int];
  int      lane_tiles[4];
  int      tiles_received   = 0;
  int      rows_received    = 0;
  int      clamps_received  = 0;
  int      highest_lane     = -1;

  // ------------------------------------------------------------
  // Packet assembly state
  // ------------------------------------------------------------

  beat_t   packet[$];
  bit      in_packet        = 0;
  bit      cut_allowed      = 0;
  int      cut_packets      = 0;
  bit      stalled          = 0;
  logic [129:0] sampled_word = '0;     // {tlast, tuser, tdata} before the next rising edge
  bit      moving           = 0;
  longint  edge_count       = 0;
  longint  beats_received   = 0;
  longint  first_beat_edge  = 0;
  longint  last_beat_edge   = 0;
  int      edges_in_reset   = 0;
  int      packet_beats_taken = 0;

  initial begin
    tready = 1'b0;
  end

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  // ------------------------------------------------------------
  // Expectations
  // ------------------------------------------------------------

  task automatic expect_tile(beat_t beats[$]);
    int tag;
    tag = packet_tag(beats[0]);
    if (expected_tiles.exists(tag)) begin
      fail($sformatf("two expected tiles with tag 0x%04x", tag));
    end
    expected_tiles[tag] = beats;
  endtask

  task automatic expect_row(int level, beat_t beats[$]);
    foreach (beats[index]) expected_row_beats[level].push_back(beats[index]);
    expected_row_lengths[level].push_back(beats.size());
  endtask

  function automatic int outstanding();
    int rows;
    rows = 0;
    foreach (expected_row_lengths[level]) rows = rows + expected_row_lengths[level].size();
    return expected_tiles.num() + rows;
  endfunction

  function automatic bit tile_outstanding(int tag);
    return expected_tiles.exists(tag);
  endfunction

  task automatic forget_all();
    expected_tiles.delete();
    expected_row_beats.delete();
    expected_row_lengths.delete();
  endtask

  // ------------------------------------------------------------
  // Packet checks
  // ------------------------------------------------------------

  task automatic check_tile(beat_t beats[$]);
    int tag;
    int lane;
    beat_t expected[$];
    expected.delete();
    tag  = packet_tag(beats[0]);
    lane = flow_lane(beats[0]);
    if (beats.size() != FLOW_BEATS) begin
      fail($sformatf("tile flow 0x%04x has %0d beats, not %0d", tag, beats.size(), FLOW_BEATS));
    end
    if (flow_unused_bits(beats[0]) != '0) begin
      fail($sformatf("tile flow 0x%04x header has unused bits set: %h", tag, beats[0]));
    end
    if (!expected_tiles.exists(tag)) begin
      fail($sformatf("tile flow with unexpected tag 0x%04x (header %h)", tag, beats[0]));
    end
    expected = expected_tiles[tag];
    if (without_lane(beats[0]) != expected[0]) begin
      fail($sformatf("tile 0x%04x header %h, expected %h with lane 0 (level %0d/%0d iterations %0d/%0d restarts %0d/%0d skip %04x/%04x clamps %0d/%0d)",
                     tag, beats[0], expected[0],
                     packet_level(beats[0]), packet_level(expected[0]),
                     flow_iterations(beats[0]), flow_iterations(expected[0]),
                     flow_restarts(beats[0]), flow_restarts(expected[0]),
                     flow_skip_mask(beats[0]), flow_skip_mask(expected[0]),
                     flow_clamps(beats[0]), flow_clamps(expected[0])));
    end
    for (int index = 1; index < FLOW_BEATS; index++) begin
      if (beats[index] !== expected[index]) begin
        int vector;
        for (vector = 0; vector < 4; vector++) begin
          if (beats[index][32*vector +: 32] !== expected[index][32*vector +: 32]) break;
        end
        fail($sformatf("tile 0x%04x kept pixel (%0d, %0d) flow u %0d v %0d, expected u %0d v %0d (beat %0d)",
                       tag, (4 * (index - 1) + vector) / 16 + 3, (4 * (index - 1) + vector) % 16 + 3,
                       $signed(beats[index][32*vector +: 16]), $signed(beats[index][32*vector+16 +: 16]),
                       $signed(expected[index][32*vector +: 16]), $signed(expected[index][32*vector+16 +: 16]),
                       index));
      end
    end
    expected_tiles.delete(tag);
    lane_of_tag[tag]  = lane;
    lane_tiles[lane]  = lane_tiles[lane] + 1;
    if (lane > highest_lane) highest_lane = lane;
    tiles_received    = tiles_received + 1;
    clamps_received   = clamps_received + flow_clamps(beats[0]);
  endtask

  task automatic check_row(beat_t beats[$]);
    int level;
    int row;
    int length;
    beat_t expected[$];
    expected.delete();
    level = packet_level(beats[0]);
    row   = pyramid_row_index(beats[0]);
    if (level != 1 && level != 2) begin
      fail($sformatf("pyramid row with level %0d (header %h)", level, beats[0]));
    end
    if (row >= (frame_height >> level)) begin
      fail($sformatf("level %0d pyramid row %0d of a frame %0d rows high", level, row, frame_height));
    end
    if (pyramid_unused_bits(beats[0]) != '0) begin
      fail($sformatf("pyramid row header has unused bits set: %h", beats[0]));
    end
    if (beats.size() != 1 + (frame_width >> level) / 16) begin
      fail($sformatf("level %0d row %0d has %0d beats, not %0d", level, row, beats.size(),
                     1 + (frame_width >> level) / 16));
    end
    if (!expected_row_lengths.exists(level) || expected_row_lengths[level].size() == 0) begin
      fail($sformatf("unexpected level %0d pyramid row %0d", level, row));
      return;
    end
    length = expected_row_lengths[level].pop_front();
    for (int index = 0; index < length; index++) begin
      expected.push_back(expected_row_beats[level].pop_front());
    end
    if (beats.size() != expected.size()) begin
      fail($sformatf("level %0d row %0d has %0d beats, expected %0d", level, row, beats.size(),
                     expected.size()));
    end
    if (beats[0] != expected[0]) begin
      fail($sformatf("level %0d pyramid row header %h (row %0d), expected %h (row %0d)", level,
                     beats[0], row, expected[0], pyramid_row_index(expected[0])));
    end
    for (int index = 1; index < beats.size(); index++) begin
      if (beats[index] !== expected[index]) begin
        int pixel;
        for (pixel = 0; pixel < 16; pixel++) begin
          if (beats[index][8*pixel +: 8] !== expected[index][8*pixel +: 8]) break;
        end
        fail($sformatf("level %0d row %0d pixel %0d is %0d, expected %0d", level, row,
                       16 * (index - 1) + pixel, beats[index][8*pixel +: 8],
                       expected[index][8*pixel +: 8]));
      end
    end
    rows_received = rows_received + 1;
  endtask

  task automatic finish_packet();
    case (packet_type(packet[0]))
      TILE_FLOW:   check_tile(packet);
      PYRAMID_ROW: check_row(packet);
      default:     fail($sformatf("output packet of type %0d (header %h)", packet_type(packet[0]),
                                  packet[0]));
    endcase
    packet.delete();
  endtask

  // ------------------------------------------------------------
  // Sink
  // ------------------------------------------------------------
  // The boundary register clears at the first synchronized edge, so
  // m_axis_tvalid may stay high for the first edges after rst_n falls.
  // A packet cut by the reset ends at the next header beat.

  always @(negedge clk) begin
    if (!rst_n) begin
      edges_in_reset = edges_in_reset + 1;
      cut_allowed    = 1;
      if (edges_in_reset >= 3 && tvalid) begin
        fail("m_axis_tvalid high while rst_n is asserted");
      end
    end else begin
      edges_in_reset = 0;
    end

    // beat taken at the last rising edge, as sampled before that edge
    if (moving) begin
      beats_received = beats_received + 1;
      if (sampled_word[128]) begin
        if (in_packet) begin
          if (!cut_allowed) begin
            fail($sformatf("output tuser before tlast, %0d beats into a packet", packet.size()));
          end
          cut_packets = cut_packets + 1;
          packet.delete();
        end
        if (rst_n) begin
          cut_allowed = 0;
        end
        in_packet       = 1;
        first_beat_edge = edge_count;
      end else if (!in_packet) begin
        fail("output beat outside a packet (no tuser)");
      end
      packet.push_back(sampled_word[127:0]);
      if (sampled_word[129]) begin
        last_beat_edge = edge_count;
        in_packet      = 0;
        finish_packet();
      end
    end

    // data held while stalled
    if (checking && stalled && rst_n) begin
      if (!tvalid) begin
        fail("m_axis_tvalid dropped before the beat was taken");
      end
      if ({tlast, tuser, tdata} !== sampled_word) begin
        fail("m_axis data changed while stalled");
      end
    end

    // ready for the next rising edge
    if (!checking) begin
      tready = 1'b0;
    end else if (hold_low) begin
      tready = 1'b0;
    end else if (hold_last_cycles > 0 && in_packet && packet.size() == 1 && outstanding() == 1) begin
      tready           = 1'b0;
      hold_last_cycles = hold_last_cycles - 1;
    end else if (ready_percent >= 100) begin
      tready = 1'b1;
    end else begin
      tready = (($urandom % 100) < ready_percent);
    end

    moving       = tvalid && tready;
    stalled      = tvalid && !tready && rst_n;
    sampled_word = {tlast, tuser, tdata};
  end

endmodule
