// ============================================================
// ofe_tile_loader_flow.sv
// Initial flow and its Laplacian for one pixel pair
// ============================================================

// One flow component per cycle. The pair is tile pixels (y, 2m) and
// (y, 2m+1); coarse samples j sit at tile position 2j - 1, so the patch rows
// are coarse rows (y+1)/2 - 1 .. (y+1)/2 + 1 and its columns are m .. m+2.
module ofe_tile_loader_flow (
  input  logic               clk,
  input  logic               present,
  input  logic               odd_row,
  input  logic               top,
  input  logic               bottom,
  input  logic               left,
  input  logic               right,
  input  logic signed [15:0] patch [3][3],
  output logic signed [15:0] flow_left,
  output logic signed [15:0] flow_right,
  output logic signed [18:0] laplacian_left,
  output logic signed [18:0] laplacian_right
);

  logic signed [15:0] centre  [4];
  logic signed [15:0] above   [2];
  logic signed [15:0] below   [2];
  logic               stage_top;
  logic               stage_bottom;
  logic               stage_left;
  logic               stage_right;

  function automatic logic signed [15:0] saturate(input logic signed [18:0] value);
    if (value > 19'sd32767) begin
      return 16'sh7FFF;
    end else if (value < -19'sd32768) begin
      return 16'sh8000;
    end
    return value[15:0];
  endfunction

  // Twice the bilinear value: the sum of two coarse rows at a column
  function automatic logic signed [18:0] column(input logic signed [15:0] upper,
                                                input logic signed [15:0] lower);
    return 19'(upper) + 19'(lower);
  endfunction

  // Rounded mean of two columns, half up
  function automatic logic signed [15:0] between(input logic signed [18:0] first,
                                                 input logic signed [18:0] second);
    logic signed [18:0] sum;
    sum = first + second + 19'sd1;
    return saturate(sum >>> 1);
  endfunction

  // ------------------------------------------------------------
  // Stage 1: flow at the pair and its neighbours
  // ------------------------------------------------------------

  logic signed [18:0] row_above [2];
  logic signed [18:0] row_here  [3];
  logic signed [18:0] row_below [2];

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      if (odd_row) begin
        row_here[i] = column(patch[1][i], patch[1][i]);
      end else begin
        row_here[i] = column(patch[1][i], patch[2][i]);
      end
    end
    for (int i = 0; i < 2; i++) begin
      if (odd_row) begin
        row_above[i] = column(patch[0][i], patch[1][i]);
        row_below[i] = column(patch[1][i], patch[2][i]);
      end else begin
        row_above[i] = column(patch[1][i], patch[1][i]);
        row_below[i] = column(patch[2][i], patch[2][i]);
      end
    end
  end

  // The clock runs only in the pair's u and v cycles
  always_ff @(posedge clk) begin
    if (present) begin
      centre[0] <= saturate(row_here[0]);
      centre[1] <= between(row_here[0], row_here[1]);
      centre[2] <= saturate(row_here[1]);
      centre[3] <= between(row_here[1], row_here[2]);
      above[0]  <= between(row_above[0], row_above[1]);
      above[1]  <= saturate(row_above[1]);
      below[0]  <= between(row_below[0], row_below[1]);
      below[1]  <= saturate(row_below[1]);
    end else begin
      centre <= '{default: '0};
      above  <= '{default: '0};
      below  <= '{default: '0};
    end
    stage_top    <= top;
    stage_bottom <= bottom;
    stage_left   <= left;
    stage_right  <= right;
  end

  // ------------------------------------------------------------
  // Stage 2: Laplacian with Neumann edges
  // ------------------------------------------------------------

  function automatic logic signed [18:0] edge_term(input logic               exists,
                                                   input logic signed [15:0] here,
                                                   input logic signed [15:0] there);
    return exists ? 19'(here) - 19'(there) : 19'sd0;
  endfunction

  assign flow_left  = centre[1];
  assign flow_right = centre[2];

  assign laplacian_left  = edge_term(~stage_left, centre[1], centre[0])
                         + edge_term(1'b1, centre[1], centre[2])
                         + edge_term(~stage_top, centre[1], above[0])
                         + edge_term(~stage_bottom, centre[1], below[0]);

  assign laplacian_right = edge_term(1'b1, centre[2], centre[1])
                         + edge_term(~stage_right, centre[2], centre[3])
                         + edge_term(~stage_top, centre[2], above[1])
                         + edge_term(~stage_bottom, centre[2], below[1]);

endmodule
