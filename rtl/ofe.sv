// ============================================================
// ofe.sv
// Swell-OFE dense optical flow engine top level
// ============================================================

// The lane count comes from the configuration's design description, which
// defines OFE_LANES; without it the block has three lanes.
`ifndef OFE_LANES
`define OFE_LANES 3
`endif

module ofe #(
  parameter int LANES = `OFE_LANES
) (
  input  logic         clk,
  input  logic         rst_n,

  // Input stream
  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tuser,

  // Output stream
  output logic [127:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic         m_axis_tlast,
  output logic         m_axis_tuser,

  // Register port
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_we,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,
  output logic         reg_irq,

  // Test
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int SOURCES = LANES + 1;

  // ------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------

  logic boundary_rst_n;
  logic core_rst_n;
  logic reg_boundary_rst_n;
  logic reg_core_rst_n;

  ofe_reset_sync u_core_reset_sync (
    .clk              (clk),
    .test_mode        (test_mode),
    .raw_reset_n      (rst_n),
    .boundary_reset_n (boundary_rst_n),
    .reset_n          (core_rst_n)
  );

  ofe_reset_sync u_reg_reset_sync (
    .clk              (reg_clk),
    .test_mode        (test_mode),
    .raw_reset_n      (reg_rst_n),
    .boundary_reset_n (reg_boundary_rst_n),
    .reset_n          (reg_core_rst_n)
  );

  // ------------------------------------------------------------
  // Scan
  // ------------------------------------------------------------

  // Scan insertion connects scan_in and replaces these ties with the chain
  // outputs, gated by test_mode so that they hold at 0 in functional mode.
  assign scan_out = '0;

  // ------------------------------------------------------------
  // Register clock domain
  // ------------------------------------------------------------

  logic        register_write;
  logic [7:0]  register_address;
  logic [31:0] register_write_data;
  logic [31:0] register_read_data;

  logic [9:0]  config_frame_width;
  logic [9:0]  config_frame_height;
  logic [15:0] config_job_tiles;
  logic [7:0]  config_iterations;
  logic [11:0] config_lambda;
  logic [7:0]  config_skip_k;
  logic        config_skip_enable;
  logic [15:0] config_skip_threshold;

  logic        start_request;
  logic        clear_request;
  logic        start_ack;
  logic        clear_ack;

  logic        job_busy;
  logic        job_done;
  logic        job_abort;
  logic        job_restarted;
  logic        job_bad_packet;
  logic [15:0] job_tiles_done;
  logic [23:0] job_clamp_count;

  ofe_reg_port u_reg_port (
    .clk          (reg_clk),
    .rst_n        (reg_boundary_rst_n),
    .reset_pin_n  (reg_rst_n),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .write_strobe (register_write),
    .address      (register_address),
    .write_data   (register_write_data),
    .read_data    (register_read_data)
  );

  ofe_regs u_regs (
    .clk              (reg_clk),
    .rst_n            (reg_core_rst_n),
    .reset_pin_n      (reg_rst_n),
    .write_strobe     (register_write),
    .address          (register_address),
    .write_data       (register_write_data),
    .read_data        (register_read_data),
    .reg_irq          (reg_irq),
    .frame_width      (config_frame_width),
    .frame_height     (config_frame_height),
    .job_tiles        (config_job_tiles),
    .iterations       (config_iterations),
    .lambda           (config_lambda),
    .skip_k           (config_skip_k),
    .skip_enable      (config_skip_enable),
    .skip_threshold   (config_skip_threshold),
    .start_request    (start_request),
    .clear_request    (clear_request),
    .start_ack        (start_ack),
    .clear_ack        (clear_ack),
    .core_busy        (job_busy),
    .core_done        (job_done),
    .core_abort       (job_abort),
    .core_restarted   (job_restarted),
    .core_bad_packet  (job_bad_packet),
    .core_tiles_done  (job_tiles_done),
    .core_clamp_count (job_clamp_count)
  );

  // ------------------------------------------------------------
  // Core nets
  // ------------------------------------------------------------

  logic [9:0]              frame_width;
  logic [9:0]              frame_height;
  logic [7:0]              iterations;
  logic [11:0]             lambda;
  logic [7:0]              skip_k;
  logic                    skip_enable;
  logic [15:0]             skip_threshold;

  logic                    stream_enable;
  logic                    bad_packet;
  logic [1:0]              phase;

  logic                    row_valid;
  logic                    row_ready;
  logic [127:0]            row_data;
  logic                    row_first;
  logic                    row_last;

  logic                    tile_valid;
  logic                    tile_ready;
  logic [127:0]            tile_data;
  logic                    tile_first;
  logic                    tile_last;

  logic                    pyramid_valid;
  logic                    pyramid_ready;
  logic [127:0]            pyramid_data;
  logic                    pyramid_first;
  logic                    pyramid_last;
  logic                    pyramid_pending;

  logic                    loader_busy;
  logic                    staged;
  logic                    grant;
  logic [1:0]              grant_lane;
  logic [LANES-1:0]        load_select;
  logic                    load_we;
  logic [7:0]              load_addr;
  logic [255:0]            load_data;
  logic                    load_done;
  logic [15:0]             load_tag;
  logic [1:0]              load_level;
  logic [8:0]              load_clamps;

  logic [LANES-1:0]        lane_start;
  logic [LANES-1:0]        lane_busy;
  logic [LANES-1:0]        lane_restarted;
  logic [LANES-1:0]        lane_out_valid;
  logic [LANES-1:0]        lane_out_ready;
  logic [LANES-1:0][127:0] lane_out_data;
  logic [LANES-1:0]        lane_out_first;
  logic [LANES-1:0]        lane_out_last;

  logic [LANES-1:0]        divider_request_valid;
  logic [LANES-1:0]        divider_request_tag;
  logic [LANES-1:0][15:0]  divider_numerator_mantissa;
  logic [LANES-1:0][7:0]   divider_numerator_exponent;
  logic [LANES-1:0][15:0]  divider_denominator_mantissa;
  logic [LANES-1:0][7:0]   divider_denominator_exponent;
  logic [LANES-1:0]        divider_result_valid;
  logic                    divider_result_tag;
  logic [15:0]             divider_quotient_mantissa;
  logic [7:0]              divider_quotient_exponent;

  logic [LANES-1:0]        background_sweep_start;
  logic [LANES-1:0]        background_sample_valid;
  logic [LANES-1:0][4:0]   background_sample_row;
  logic [LANES-1:0][15:0]  background_sample_u;
  logic [LANES-1:0][15:0]  background_sample_v;
  logic [LANES-1:0][21:0]  background_still_rows;

  logic                    output_active;
  logic                    tile_sent;

  // ------------------------------------------------------------
  // Clock gates
  // ------------------------------------------------------------

  // Every gate opens while either core reset output is asserted, so the
  // synchronous reset reaches all gated registers whatever the enables.
  logic             gate_test_enable;
  logic [LANES-1:0] lane_clock_enable;
  logic             pyramid_clock_enable;
  logic             loader_clock_enable;
  logic             divider_clock_enable;
  logic             output_clock_enable;
  logic [LANES-1:0] lane_clk;
  logic             pyramid_clk;
  logic             loader_clk;
  logic             divider_clk;
  logic             output_clk;

  assign gate_test_enable = scan_en | ~boundary_rst_n | ~core_rst_n;

  ofe_clock_gate u_pyramid_gate (
    .clk         (clk),
    .enable      (pyramid_clock_enable),
    .test_enable (gate_test_enable),
    .gated_clk   (pyramid_clk)
  );

  ofe_clock_gate u_loader_gate (
    .clk         (clk),
    .enable      (loader_clock_enable),
    .test_enable (gate_test_enable),
    .gated_clk   (loader_clk)
  );

  ofe_clock_gate u_divider_gate (
    .clk         (clk),
    .enable      (divider_clock_enable),
    .test_enable (gate_test_enable),
    .gated_clk   (divider_clk)
  );

  ofe_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_clock_enable),
    .test_enable (gate_test_enable),
    .gated_clk   (output_clk)
  );

  // ------------------------------------------------------------
  // Sequencer
  // ------------------------------------------------------------

  ofe_ctrl #(
    .LANES (LANES)
  ) u_ctrl (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .start_request         (start_request),
    .clear_request         (clear_request),
    .start_ack             (start_ack),
    .clear_ack             (clear_ack),
    .config_frame_width    (config_frame_width),
    .config_frame_height   (config_frame_height),
    .config_job_tiles      (config_job_tiles),
    .config_iterations     (config_iterations),
    .config_lambda         (config_lambda),
    .config_skip_k         (config_skip_k),
    .config_skip_enable    (config_skip_enable),
    .config_skip_threshold (config_skip_threshold),
    .frame_width           (frame_width),
    .frame_height          (frame_height),
    .iterations            (iterations),
    .lambda                (lambda),
    .skip_k                (skip_k),
    .skip_enable           (skip_enable),
    .skip_threshold        (skip_threshold),
    .busy                  (job_busy),
    .done                  (job_done),
    .abort                 (job_abort),
    .restarted             (job_restarted),
    .bad_packet            (job_bad_packet),
    .tiles_done            (job_tiles_done),
    .clamp_count           (job_clamp_count),
    .stream_enable         (stream_enable),
    .bad_packet_pulse      (bad_packet),
    .row_valid             (row_valid),
    .pyramid_pending       (pyramid_pending),
    .pyramid_valid         (pyramid_valid),
    .tile_valid            (tile_valid),
    .loader_busy           (loader_busy),
    .staged                (staged),
    .grant                 (grant),
    .grant_lane            (grant_lane),
    .load_done             (load_done),
    .load_clamps           (load_clamps),
    .phase                 (phase),
    .lane_start            (lane_start),
    .lane_busy             (lane_busy),
    .lane_out_valid        (lane_out_valid),
    .lane_restarted        (lane_restarted),
    .output_active         (output_active),
    .tile_sent             (tile_sent),
    .lane_clock_enable     (lane_clock_enable),
    .pyramid_clock_enable  (pyramid_clock_enable),
    .loader_clock_enable   (loader_clock_enable),
    .divider_clock_enable  (divider_clock_enable),
    .output_clock_enable   (output_clock_enable)
  );

  // ------------------------------------------------------------
  // Input stream
  // ------------------------------------------------------------

  ofe_stream_in u_stream_in (
    .clk            (clk),
    .boundary_rst_n (boundary_rst_n),
    .rst_n          (core_rst_n),
    .enable         (stream_enable),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tuser   (s_axis_tuser),
    .row_valid      (row_valid),
    .row_ready      (row_ready),
    .row_data       (row_data),
    .row_first      (row_first),
    .row_last       (row_last),
    .tile_valid     (tile_valid),
    .tile_ready     (tile_ready),
    .tile_data      (tile_data),
    .tile_first     (tile_first),
    .tile_last      (tile_last),
    .bad_packet     (bad_packet)
  );

  // ------------------------------------------------------------
  // Pyramid builder
  // ------------------------------------------------------------

  ofe_pyramid u_pyramid (
    .clk         (pyramid_clk),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .test_enable (gate_test_enable),
    .width       (frame_width),
    .height      (frame_height),
    .row_valid   (row_valid),
    .row_ready   (row_ready),
    .row_data    (row_data),
    .row_first   (row_first),
    .row_last    (row_last),
    .pyr_valid   (pyramid_valid),
    .pyr_ready   (pyramid_ready),
    .pyr_data    (pyramid_data),
    .pyr_first   (pyramid_first),
    .pyr_last    (pyramid_last),
    .pending     (pyramid_pending)
  );

  // ------------------------------------------------------------
  // Tile loader
  // ------------------------------------------------------------

  ofe_tile_loader #(
    .LANES (LANES)
  ) u_tile_loader (
    .clk         (loader_clk),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .test_enable (gate_test_enable),
    .lambda      (lambda),
    .tile_valid  (tile_valid),
    .tile_ready  (tile_ready),
    .tile_data   (tile_data),
    .tile_first  (tile_first),
    .tile_last   (tile_last),
    .busy        (loader_busy),
    .staged      (staged),
    .grant       (grant),
    .grant_lane  (grant_lane),
    .load_select (load_select),
    .load_we     (load_we),
    .load_addr   (load_addr),
    .load_data   (load_data),
    .load_done   (load_done),
    .load_tag    (load_tag),
    .load_level  (load_level),
    .load_clamps (load_clamps)
  );

  // ------------------------------------------------------------
  // Solver lanes
  // ------------------------------------------------------------

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane

    ofe_clock_gate u_lane_gate (
      .clk         (clk),
      .enable      (lane_clock_enable[lane]),
      .test_enable (gate_test_enable),
      .gated_clk   (lane_clk[lane])
    );

    ofe_lane #(
      .LANE_ID (lane)
    ) u_lane (
      .clk                          (lane_clk[lane]),
      .rst_n                        (core_rst_n),
      .test_mode                    (test_mode),
      .clock_test_enable            (gate_test_enable),
      .phase                        (phase),
      .iterations                   (iterations),
      .lambda                       (lambda),
      .skip_k                       (skip_k),
      .skip_enable                  (skip_enable),
      .load_select                  (load_select[lane]),
      .load_we                      (load_we),
      .load_addr                    (load_addr),
      .load_data                    (load_data),
      .load_done                    (load_done),
      .load_tag                     (load_tag),
      .load_level                   (load_level),
      .load_clamps                  (load_clamps),
      .start                        (lane_start[lane]),
      .busy                         (lane_busy[lane]),
      .restarted                    (lane_restarted[lane]),
      .out_valid                    (lane_out_valid[lane]),
      .out_ready                    (lane_out_ready[lane]),
      .out_data                     (lane_out_data[lane]),
      .out_first                    (lane_out_first[lane]),
      .out_last                     (lane_out_last[lane]),
      .divider_request_valid        (divider_request_valid[lane]),
      .divider_request_tag          (divider_request_tag[lane]),
      .divider_numerator_mantissa   (divider_numerator_mantissa[lane]),
      .divider_numerator_exponent   (divider_numerator_exponent[lane]),
      .divider_denominator_mantissa (divider_denominator_mantissa[lane]),
      .divider_denominator_exponent (divider_denominator_exponent[lane]),
      .divider_result_valid         (divider_result_valid[lane]),
      .divider_result_tag           (divider_result_tag),
      .divider_quotient_mantissa    (divider_quotient_mantissa),
      .divider_quotient_exponent    (divider_quotient_exponent),
      .background_sweep_start       (background_sweep_start[lane]),
      .background_sample_valid      (background_sample_valid[lane]),
      .background_sample_row        (background_sample_row[lane]),
      .background_sample_u          (background_sample_u[lane]),
      .background_sample_v          (background_sample_v[lane]),
      .background_still_rows        (background_still_rows[lane])
    );

  end

  // ------------------------------------------------------------
  // Divider and background detector
  // ------------------------------------------------------------

  ofe_divider #(
    .LANES (LANES)
  ) u_divider (
    .clk                  (divider_clk),
    .rst_n                (core_rst_n),
    .request_valid        (divider_request_valid),
    .request_tag          (divider_request_tag),
    .numerator_mantissa   (divider_numerator_mantissa),
    .numerator_exponent   (divider_numerator_exponent),
    .denominator_mantissa (divider_denominator_mantissa),
    .denominator_exponent (divider_denominator_exponent),
    .phase                (phase),
    .result_valid         (divider_result_valid),
    .result_tag           (divider_result_tag),
    .quotient_mantissa    (divider_quotient_mantissa),
    .quotient_exponent    (divider_quotient_exponent)
  );

  ofe_background #(
    .LANES (LANES)
  ) u_background (
    .clk          (divider_clk),
    .rst_n        (core_rst_n),
    .threshold    (skip_threshold),
    .sweep_start  (background_sweep_start),
    .sample_valid (background_sample_valid),
    .sample_row   (background_sample_row),
    .sample_u     (background_sample_u),
    .sample_v     (background_sample_v),
    .still_rows   (background_still_rows)
  );

  // ------------------------------------------------------------
  // Output stream
  // ------------------------------------------------------------

  ofe_stream_out #(
    .SOURCES (SOURCES)
  ) u_stream_out (
    .clk            (output_clk),
    .boundary_rst_n (boundary_rst_n),
    .rst_n          (core_rst_n),
    .source_valid   ({lane_out_valid, pyramid_valid}),
    .source_ready   ({lane_out_ready, pyramid_ready}),
    .source_data    ({lane_out_data, pyramid_data}),
    .source_first   ({lane_out_first, pyramid_first}),
    .source_last    ({lane_out_last, pyramid_last}),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tuser   (m_axis_tuser),
    .active         (output_active),
    .tile_sent      (tile_sent)
  );

  // ------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------

  // The lanes' and the loader's gated banks take their synchronous reset
  // only through gates that the core reset holds open. Checked on the free
  // clock, since a closed unit gate would also stop the units' own checks.
  gates_open_in_core_reset : assert property (
    @(posedge clk)
    !core_rst_n |-> gate_test_enable
  );

endmodule
