// ============================================================
// ofe_stream_out.sv
// Round-robin packet arbiter and output skid buffer
// ============================================================

module ofe_stream_out #(
  parameter int SOURCES = 5
) (
  input  logic                       clk,
  input  logic                       boundary_rst_n,
  input  logic                       rst_n,

  // Sources, the pyramid builder first
  input  logic [SOURCES-1:0]         source_valid,
  output logic [SOURCES-1:0]         source_ready,
  input  logic [SOURCES-1:0][127:0]  source_data,
  input  logic [SOURCES-1:0]         source_first,
  input  logic [SOURCES-1:0]         source_last,

  // Output stream
  output logic [127:0]               m_axis_tdata,
  output logic                       m_axis_tvalid,
  input  logic                       m_axis_tready,
  output logic                       m_axis_tlast,
  output logic                       m_axis_tuser,

  // Status
  output logic                       active,
  output logic                       tile_sent
);

  localparam int INDEX_WIDTH = $clog2(SOURCES);

  // ------------------------------------------------------------
  // Arbitration
  // ------------------------------------------------------------

  logic [SOURCES-1:0]     grant;
  logic [INDEX_WIDTH-1:0] last_index;
  logic                   pick_valid;
  logic [INDEX_WIDTH-1:0] pick_index;
  logic                   in_packet;

  assign in_packet = |grant;

  // First requesting source after the last one served: the lowest one
  // above it, else the lowest one of all
  always_comb begin
    pick_valid = 1'b0;
    pick_index = '0;
    for (int source = SOURCES - 1; source >= 0; source--) begin
      if (source_valid[source]) begin
        pick_valid = 1'b1;
        pick_index = INDEX_WIDTH'(source);
      end
    end
    for (int source = SOURCES - 1; source >= 0; source--) begin
      if (source_valid[source] && INDEX_WIDTH'(source) > last_index) begin
        pick_index = INDEX_WIDTH'(source);
      end
    end
  end

  // ------------------------------------------------------------
  // Selected source
  // ------------------------------------------------------------

  logic         input_valid;
  logic         input_ready;
  logic [127:0] input_data;
  logic         input_first;
  logic         input_last;
  logic         input_tile;

  always_comb begin
    input_valid = 1'b0;
    input_data  = '0;
    input_first = 1'b0;
    input_last  = 1'b0;
    for (int source = 0; source < SOURCES; source++) begin
      input_valid = input_valid | (grant[source] & source_valid[source]);
      input_data  = input_data  | ({128{grant[source]}} & source_data[source]);
      input_first = input_first | (grant[source] & source_first[source]);
      input_last  = input_last  | (grant[source] & source_last[source]);
    end
  end

  assign input_tile   = in_packet & ~grant[0];
  assign source_ready = grant & {SOURCES{input_ready}};

  // A grant holds until the last beat of its packet has been taken, so
  // packets are never interleaved. A new grant starts in the next cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant      <= '0;
      last_index <= INDEX_WIDTH'(SOURCES - 1);
    end else if (!in_packet) begin
      if (pick_valid) begin
        grant      <= SOURCES'(1) << pick_index;
        last_index <= pick_index;
      end
    end else if (input_valid && input_ready && input_last) begin
      grant <= '0;
    end
  end

  // ------------------------------------------------------------
  // Skid buffer
  // ------------------------------------------------------------

  logic         skid_valid;
  logic [127:0] skid_data;
  logic         skid_first;
  logic         skid_last;
  logic         skid_tile;
  logic         output_tile;
  logic         output_load;
  logic         skid_load;
  logic         input_fire;

  assign input_ready = ~skid_valid;
  assign input_fire  = input_valid & input_ready;

  // m_axis_tready drives only these load enables, to fit its input budget.
  assign output_load = ~m_axis_tvalid | m_axis_tready;
  assign skid_load   = input_fire & m_axis_tvalid & ~m_axis_tready;

  // The valid flag leaves reset one cycle ahead of the rest of the unit, so
  // no beat is offered while the logic behind it is in reset.
  always_ff @(posedge clk) begin
    if (!boundary_rst_n) begin
      m_axis_tvalid <= 1'b0;
    end else if (output_load) begin
      m_axis_tvalid <= skid_valid | input_fire;
    end
  end

  always_ff @(posedge clk) begin
    if (output_load && (skid_valid || input_fire)) begin
      m_axis_tdata <= skid_valid ? skid_data : input_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axis_tuser <= 1'b0;
      m_axis_tlast <= 1'b0;
      output_tile  <= 1'b0;
    end else if (output_load && (skid_valid || input_fire)) begin
      m_axis_tuser <= skid_valid ? skid_first : input_first;
      m_axis_tlast <= skid_valid ? skid_last  : input_last;
      output_tile  <= skid_valid ? skid_tile  : input_tile;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else if (output_load) begin
      skid_valid <= 1'b0;
    end else if (skid_load) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_load) begin
      skid_data  <= input_data;
      skid_first <= input_first;
      skid_last  <= input_last;
      skid_tile  <= input_tile;
    end
  end

  // ------------------------------------------------------------
  // Status
  // ------------------------------------------------------------

  // The tile pulse is left combinational because this unit's clock may stop
  // right after the last beat, which would hold a registered pulse high.
  assign active    = in_packet | skid_valid | m_axis_tvalid;
  assign tile_sent = m_axis_tvalid & m_axis_tready & m_axis_tlast & output_tile;

endmodule
