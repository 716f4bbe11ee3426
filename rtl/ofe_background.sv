// ============================================================
// ofe_background.sv
// Still-row detector over the lanes' updated flow
// ============================================================

module ofe_background #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [15:0]            threshold,
  input  logic [LANES-1:0]       sweep_start,
  input  logic [LANES-1:0]       sample_valid,
  input  logic [LANES-1:0][4:0]  sample_row,
  input  logic [LANES-1:0][15:0] sample_u,
  input  logic [LANES-1:0][15:0] sample_v,
  output logic [LANES-1:0][21:0] still_rows
);

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane

    // ------------------------------------------------------------
    // Motion test
    // ------------------------------------------------------------

    // A flow component outside -4096..4095 squares to at least 2^24, which
    // beats any threshold, so only 13-bit signed components are multiplied.
    logic signed [12:0] short_u;
    logic signed [12:0] short_v;
    logic               component_large;
    logic [25:0]        energy;
    logic               moving;

    always_comb begin
      short_u         = sample_u[lane][12:0];
      short_v         = sample_v[lane][12:0];
      component_large = !(&sample_u[lane][15:12] || ~|sample_u[lane][15:12])
                     || !(&sample_v[lane][15:12] || ~|sample_v[lane][15:12]);
      energy          = 26'(short_u * short_u) + 26'(short_v * short_v);
      moving          = component_large || energy >= {2'b00, threshold, 8'h00};
    end

    logic       moving_valid;
    logic [4:0] moving_row;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        moving_valid <= 1'b0;
      end else begin
        moving_valid <= sample_valid[lane] && moving;
      end
    end

    always_ff @(posedge clk) begin
      moving_row <= sample_row[lane];
    end

    // ------------------------------------------------------------
    // Row marks
    // ------------------------------------------------------------

    // A sweep start overrides a mark cleared in the same cycle, because that
    // sample was presented before the sweep began.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        still_rows[lane] <= '0;
      end else if (sweep_start[lane]) begin
        still_rows[lane] <= '1;
      end else if (moving_valid) begin
        still_rows[lane][moving_row] <= 1'b0;
      end
    end

    // ------------------------------------------------------------
    // Sample check
    // ------------------------------------------------------------

    sample_row_in_tile : assert property (
      @(posedge clk) disable iff (!rst_n)
      sample_valid[lane] |-> sample_row[lane] < 5'd22
    ) else $error("background sample of lane %0d in tile row %0d", lane, $sampled(sample_row[lane]));

  end

endmodule
