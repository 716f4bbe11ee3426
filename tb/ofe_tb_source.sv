// ============================================================
// ofe_tb_source.sv
// Input stream driver with random gaps
// ============================================================

`timescale 1ns / 1ps

module ofe_tb_source
  import ofe_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  output logic [127:0] tdata,
  output logic         tvalid,
  output logic         tlast,
  output logic         tuser,
  input  logic         tready
);

  // ------------------------------------------------------------
  // State
  // ------------------------------------------------------------

  stream_word_t queue[$];

  int      gap_percent     = 0;
  int      gap_longest     = 4;
  int      gap_left        = 0;
  bit      moving          = 0;
  bit      ready_allowed   = 1;      // cleared while the engine must refuse input
  longint  accepted_beats  = 0;
  longint  accepted_packets = 0;
  int      packet_beats    = 0;      // beats of the current packet taken so far
  longint  edge_count      = 0;
  longint  first_beat_edge = 0;
  longint  last_beat_edge  = 0;
  int      edges_in_reset  = 0;

  initial begin
    tdata  = '0;
    tvalid = 1'b0;
    tlast  = 1'b0;
    tuser  = 1'b0;
  end

  // ------------------------------------------------------------
  // Control from the test
  // ------------------------------------------------------------

  task automatic push(stream_word_t word);
    queue.push_back(word);
  endtask

  function automatic int pending();
    return queue.size() + (tvalid ? 1 : 0);
  endfunction

  // ------------------------------------------------------------
  // Driver
  // ------------------------------------------------------------
  // All driving and sampling happens at the falling edge, so the
  // handshake seen here is the one that the next rising edge takes.
  // The boundary register clears at the first synchronized edge, so a
  // handshake may still complete in the first edges after rst_n falls.

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  always @(negedge clk) begin
    if (!rst_n) begin
      edges_in_reset = edges_in_reset + 1;
      if (edges_in_reset >= 3 && tready) begin
        fail("s_axis_tready high while rst_n is asserted");
      end
    end else begin
      edges_in_reset = 0;
    end

    // beat taken at the last rising edge
    if (moving) begin
      accepted_beats = accepted_beats + 1;
      packet_beats   = packet_beats + 1;
      if (tuser) begin
        first_beat_edge = edge_count;
      end
      if (tlast) begin
        accepted_packets = accepted_packets + 1;
        last_beat_edge   = edge_count;
        packet_beats     = 0;
      end
      tvalid = 1'b0;
      if (gap_percent > 0 && ($urandom % 100) < gap_percent) begin
        gap_left = 1 + ($urandom % gap_longest);
      end
    end

    // next beat, held until taken
    if (!tvalid) begin
      if (gap_left > 0) begin
        gap_left = gap_left - 1;
      end else if (queue.size() > 0) begin
        stream_word_t word;
        word   = queue.pop_front();
        tdata  = word[127:0];
        tuser  = word[128];
        tlast  = word[129];
        tvalid = 1'b1;
      end
    end

    moving = tvalid && tready;
    if (tready && !ready_allowed && edges_in_reset == 0) begin
      fail("s_axis_tready high while the engine is idle");
    end
  end

endmodule
