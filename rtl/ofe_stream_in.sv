// ============================================================
// ofe_stream_in.sv
// Input stream skid buffer and packet router
// ============================================================

module ofe_stream_in (
  input  logic         clk,
  input  logic         boundary_rst_n,
  input  logic         rst_n,
  input  logic         enable,

  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tuser,

  output logic         row_valid,
  input  logic         row_ready,
  output logic [127:0] row_data,
  output logic         row_first,
  output logic         row_last,

  output logic         tile_valid,
  input  logic         tile_ready,
  output logic [127:0] tile_data,
  output logic         tile_first,
  output logic         tile_last,

  output logic         bad_packet
);

  localparam logic [3:0] FRAME_ROW = 4'd1;
  localparam logic [3:0] TILE      = 4'd2;

  typedef enum logic [1:0] {
    HEADER  = 2'd0,
    ROW     = 2'd1,
    TILES   = 2'd2,
    DISCARD = 2'd3
  } parse_state_t;

  parse_state_t state;

  logic         accept;
  logic         header_beat;
  logic         forward;
  logic         forward_tile;
  logic         unknown_type;
  logic         push;
  logic         pop;

  logic         head_valid;
  logic         head_tile;
  logic         head_drop;
  logic         head_first;
  logic         head_last;
  logic [127:0] head_data;
  logic         tail_valid;
  logic         tail_tile;
  logic         tail_drop;
  logic         tail_first;
  logic         tail_last;
  logic [127:0] tail_data;
  logic [1:0]   occupancy_next;

  // ------------------------------------------------------------
  // Classification of an accepted beat
  // ------------------------------------------------------------

  assign accept       = s_axis_tvalid & s_axis_tready;
  assign header_beat  = s_axis_tuser;
  assign unknown_type = header_beat & (s_axis_tdata[3:0] != FRAME_ROW) & (s_axis_tdata[3:0] != TILE);

  always_comb begin
    if (header_beat) begin
      forward      = ~unknown_type;
      forward_tile = s_axis_tdata[3:0] == TILE;
    end else begin
      forward      = (state == ROW) | (state == TILES);
      forward_tile = state == TILES;
    end
  end

  // Every accepted beat enters the buffer, so the valid bits do not wait
  // for the type decode; a beat that is not forwarded carries a drop mark
  // and leaves the head in one cycle.
  assign push = accept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state      <= HEADER;
      bad_packet <= 1'b0;
    end else begin
      bad_packet <= accept & unknown_type;
      if (accept) begin
        if (s_axis_tlast) begin
          state <= HEADER;
        end else if (header_beat) begin
          if (unknown_type) begin
            state <= DISCARD;
          end else if (forward_tile) begin
            state <= TILES;
          end else begin
            state <= ROW;
          end
        end
      end
    end
  end

  // ------------------------------------------------------------
  // Two-entry skid buffer
  // ------------------------------------------------------------

  assign pop = head_valid & (head_drop | (head_tile ? tile_ready : row_ready));

  // The entries load from the pins whenever they are free, whether or not
  // a beat is taken, so the wide loads do not depend on s_axis_tvalid; the
  // valid bits say what is stored.
  always_ff @(posedge clk) begin
    if (pop & tail_valid) begin
      head_data  <= tail_data;
      head_first <= tail_first;
      head_last  <= tail_last;
      head_tile  <= tail_tile;
      head_drop  <= tail_drop;
    end else if (~head_valid | pop) begin
      head_data  <= s_axis_tdata;
      head_first <= s_axis_tuser;
      head_last  <= s_axis_tlast;
      head_tile  <= forward_tile;
      head_drop  <= ~forward;
    end
  end

  always_ff @(posedge clk) begin
    if (~tail_valid | pop) begin
      tail_data  <= s_axis_tdata;
      tail_first <= s_axis_tuser;
      tail_last  <= s_axis_tlast;
      tail_tile  <= forward_tile;
      tail_drop  <= ~forward;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      if (~head_valid | pop) begin
        head_valid <= tail_valid | push;
      end
      if (tail_valid) begin
        tail_valid <= ~pop | push;
      end else begin
        tail_valid <= push & head_valid & ~pop;
      end
    end
  end

  assign occupancy_next = {1'b0, head_valid} + {1'b0, tail_valid} + {1'b0, push} - {1'b0, pop};

  // Ready leaves from a register. It is cleared by the boundary reset one
  // cycle before the rest of the unit resets, and stays low until both
  // resets have ended and a job runs.
  always_ff @(posedge clk) begin
    if (!boundary_rst_n) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= rst_n & enable & (occupancy_next < 2'd2);
    end
  end

  // ------------------------------------------------------------
  // Outputs
  // ------------------------------------------------------------

  assign row_valid  = head_valid & ~head_drop & ~head_tile;
  assign row_data   = head_data;
  assign row_first  = head_first;
  assign row_last   = head_last;
  assign tile_valid = head_valid & ~head_drop & head_tile;
  assign tile_data  = head_data;
  assign tile_first = head_first;
  assign tile_last  = head_last;

endmodule
