// ============================================================
// ofe_lane_unload.sv
// Kept flow of a finished tile as one output packet
// ============================================================

module ofe_lane_unload (
  input  logic         clk,
  input  logic         clock_test_enable,
  input  logic         rst_n,
  input  logic         unload_begin,
  input  logic [127:0] header,
  input  logic [63:0]  record_flow,

  // Tile memory reads
  output logic         read_request,
  output logic [7:0]   read_address,
  output logic         read_capture,

  // Output stream
  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data,
  output logic         out_first,
  output logic         out_last,
  output logic         unload_done
);

  localparam logic [4:0] FIRST_ROW  = 5'd3;
  localparam logic [4:0] LAST_ROW   = 5'd18;
  localparam logic [3:0] FIRST_PAIR = 4'd1;
  localparam logic [3:0] LAST_PAIR  = 4'd9;

  // ------------------------------------------------------------
  // Read pointer
  // ------------------------------------------------------------

  // Reads go out one per cycle over pairs 1 to 9 of rows 3 to 18. A read
  // reaches the own record three cycles after its request.
  typedef struct packed {
    logic       valid;
    logic [4:0] row;
    logic [3:0] pair;
  } read_tag_t;

  logic       issuing;
  logic [4:0] issue_row;
  logic [3:0] issue_pair;
  read_tag_t  in_flight [3];
  logic       reject;
  logic       completing;
  logic       accepted;

  assign read_request = issuing && !reject;
  assign read_address = 8'(issue_row * 5'd11) + 8'(issue_pair);
  assign read_capture = in_flight[1].valid;
  assign completing   = in_flight[2].valid && in_flight[2].pair[0] && in_flight[2].pair != FIRST_PAIR;
  assign accepted     = out_valid && out_ready;

  // A beat that completes while the output register still holds an
  // unaccepted beat is dropped with the reads behind it, and the pointer
  // goes back to its pair, because read data cannot be stalled.
  assign reject = completing && out_valid && !out_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issuing <= 1'b0;
    end else if (unload_begin) begin
      issuing <= 1'b1;
    end else if (reject) begin
      issuing <= 1'b1;
    end else if (read_request && issue_row == LAST_ROW && issue_pair == LAST_PAIR) begin
      issuing <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (unload_begin) begin
      issue_row  <= FIRST_ROW;
      issue_pair <= FIRST_PAIR;
    end else if (reject) begin
      issue_row  <= in_flight[2].row;
      issue_pair <= in_flight[2].pair;
    end else if (read_request) begin
      if (issue_pair == LAST_PAIR) begin
        issue_row  <= issue_row + 5'd1;
        issue_pair <= FIRST_PAIR;
      end else begin
        issue_pair <= issue_pair + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight[0].valid <= 1'b0;
      in_flight[1].valid <= 1'b0;
      in_flight[2].valid <= 1'b0;
    end else begin
      in_flight[0].valid <= read_request;
      in_flight[1].valid <= in_flight[0].valid && !reject;
      in_flight[2].valid <= in_flight[1].valid && !reject;
    end
  end

  always_ff @(posedge clk) begin
    in_flight[0].row  <= issue_row;
    in_flight[0].pair <= issue_pair;
    in_flight[1].row  <= in_flight[0].row;
    in_flight[1].pair <= in_flight[0].pair;
    in_flight[2].row  <= in_flight[1].row;
    in_flight[2].pair <= in_flight[1].pair;
  end

  // ------------------------------------------------------------
  // Beat assembly
  // ------------------------------------------------------------

  // Record flow holds {right v, right u, left v, left u}. A beat takes the
  // right pixel of an odd pair, both pixels of the next even pair and the
  // left pixel of the odd pair after it. Each group of beat registers
  // loads under a gated clock, whose test enable is high in scan shift and
  // in core reset.
  logic [31:0] left_vector;
  logic [31:0] right_vector;
  logic [31:0] odd_right_vector;
  logic [31:0] even_left_vector;
  logic [31:0] even_right_vector;
  logic        last_beat;
  logic        beat_load;
  logic        odd_clk;
  logic        even_clk;
  logic        beat_clk;

  assign left_vector  = record_flow[31:0];
  assign right_vector = record_flow[63:32];
  assign last_beat    = in_flight[2].row == LAST_ROW && in_flight[2].pair == LAST_PAIR;
  assign beat_load    = unload_begin || (completing && !reject);

  ofe_clock_gate u_odd_gate (
    .clk         (clk),
    .enable      (in_flight[2].valid && !reject && in_flight[2].pair[0]),
    .test_enable (clock_test_enable),
    .gated_clk   (odd_clk)
  );

  ofe_clock_gate u_even_gate (
    .clk         (clk),
    .enable      (in_flight[2].valid && !reject && !in_flight[2].pair[0]),
    .test_enable (clock_test_enable),
    .gated_clk   (even_clk)
  );

  ofe_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (beat_load),
    .test_enable (clock_test_enable),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge odd_clk) begin
    odd_right_vector <= right_vector;
  end

  always_ff @(posedge even_clk) begin
    even_left_vector  <= left_vector;
    even_right_vector <= right_vector;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (beat_load) begin
      out_valid <= 1'b1;
    end else if (accepted) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge beat_clk) begin
    if (unload_begin) begin
      out_data <= header;
    end else begin
      out_data <= {left_vector, even_right_vector, even_left_vector, odd_right_vector};
    end
  end

  always_ff @(posedge beat_clk) begin
    if (!rst_n) begin
      out_first <= 1'b0;
      out_last  <= 1'b0;
    end else if (unload_begin) begin
      out_first <= 1'b1;
      out_last  <= 1'b0;
    end else begin
      out_first <= 1'b0;
      out_last  <= last_beat;
    end
  end

  assign unload_done = accepted && out_last;

endmodule
