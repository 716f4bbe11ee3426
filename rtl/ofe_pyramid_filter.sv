// ============================================================
// ofe_pyramid_filter.sv
// Eight horizontal 1-4-6-4-1 sums at even positions
// ============================================================

module ofe_pyramid_filter (
  input  logic [15:0]  previous,
  input  logic [127:0] current,
  input  logic [7:0]   next,
  output logic [95:0]  sums
);

  logic [7:0] pixels [19];

  // Window of 19 pixels, two before and one after the beat
  always_comb begin
    pixels[0]  = previous[7:0];
    pixels[1]  = previous[15:8];
    for (int i = 0; i < 16; i++) begin
      pixels[i + 2] = current[8 * i +: 8];
    end
    pixels[18] = next;
  end

  // Sum k is centred on pixel 2k of the beat
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      sums[12 * k +: 12] = 12'({4'd0, pixels[2 * k]}) + 12'({4'd0, pixels[2 * k + 4]})
                         + 12'({2'd0, pixels[2 * k + 1], 2'd0}) + 12'({2'd0, pixels[2 * k + 3], 2'd0})
                         + 12'({2'd0, pixels[2 * k + 2], 2'd0}) + 12'({3'd0, pixels[2 * k + 2], 1'b0});
    end
  end

endmodule
