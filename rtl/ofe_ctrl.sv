// ============================================================
// ofe_ctrl.sv
// Job sequencer, lane allocation and clock gate enables
// ============================================================

module ofe_ctrl #(
  parameter int LANES = 4
) (
  input  logic             clk,
  input  logic             rst_n,

  // Start and clear handshakes
  input  logic             start_request,
  input  logic             clear_request,
  output logic             start_ack,
  output logic             clear_ack,

  // Configuration from the register clock domain
  input  logic [9:0]       config_frame_width,
  input  logic [9:0]       config_frame_height,
  input  logic [15:0]      config_job_tiles,
  input  logic [7:0]       config_iterations,
  input  logic [11:0]      config_lambda,
  input  logic [7:0]       config_skip_k,
  input  logic             config_skip_enable,
  input  logic [15:0]      config_skip_threshold,

  // Configuration captured at job start
  output logic [9:0]       frame_width,
  output logic [9:0]       frame_height,
  output logic [7:0]       iterations,
  output logic [11:0]      lambda,
  output logic [7:0]       skip_k,
  output logic             skip_enable,
  output logic [15:0]      skip_threshold,

  // Status
  output logic             busy,
  output logic             done,
  output logic             abort,
  output logic             restarted,
  output logic             bad_packet,
  output logic [15:0]      tiles_done,
  output logic [23:0]      clamp_count,

  // Input stream and pyramid builder
  output logic             stream_enable,
  input  logic             bad_packet_pulse,
  input  logic             row_valid,
  input  logic             pyramid_pending,
  input  logic             pyramid_valid,

  // Tile loader
  input  logic             tile_valid,
  input  logic             loader_busy,
  input  logic             staged,
  output logic             grant,
  output logic [1:0]       grant_lane,
  input  logic             load_done,
  input  logic [8:0]       load_clamps,

  // Lanes
  output logic [1:0]       phase,
  output logic [LANES-1:0] lane_start,
  input  logic [LANES-1:0] lane_busy,
  input  logic [LANES-1:0] lane_out_valid,
  input  logic [LANES-1:0] lane_restarted,

  // Output arbiter
  input  logic             output_active,
  input  logic             tile_sent,

  // Clock gate enables
  output logic [LANES-1:0] lane_clock_enable,
  output logic             pyramid_clock_enable,
  output logic             loader_clock_enable,
  output logic             divider_clock_enable,
  output logic             output_clock_enable
);

  typedef enum logic [2:0] {
    LANE_IDLE,
    LANE_LOAD,
    LANE_ARMED,
    LANE_STARTED,
    LANE_RUNNING
  } lane_state_t;

  // ------------------------------------------------------------
  // Request synchronizers
  // ------------------------------------------------------------

  logic start_request_sync;
  logic clear_request_sync;

  ofe_sync #(
    .WIDTH (2)
  ) u_request_sync (
    .clk      (clk),
    .async_in ({clear_request, start_request}),
    .sync_out ({clear_request_sync, start_request_sync})
  );

  // ------------------------------------------------------------
  // Request edges
  // ------------------------------------------------------------

  // The acknowledges follow the synchronized requests, so every handshake
  // completes. The previous-value registers reset to 1: a request that is
  // already high when the core leaves reset is acknowledged without effect.
  logic start_request_seen;
  logic clear_request_seen;
  logic start_rise;
  logic clear_rise;
  logic start_accept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_ack          <= 1'b0;
      clear_ack          <= 1'b0;
      start_request_seen <= 1'b1;
      clear_request_seen <= 1'b1;
    end else begin
      start_ack          <= start_request_sync;
      clear_ack          <= clear_request_sync;
      start_request_seen <= start_request_sync;
      clear_request_seen <= clear_request_sync;
    end
  end

  assign start_rise   = start_request_sync & ~start_request_seen;
  assign clear_rise   = clear_request_sync & ~clear_request_seen;
  assign start_accept = start_rise & ~busy;

  // ------------------------------------------------------------
  // Configuration capture
  // ------------------------------------------------------------

  // Qualified crossing: the register side holds the configuration steady
  // from before it raises the start request, and the capture is enabled
  // only by the synchronized request.
  logic [15:0] job_tiles;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_width    <= 10'd640;
      frame_height   <= 10'd480;
      job_tiles      <= 16'd1580;
      iterations     <= 8'd50;
      lambda         <= 12'd64;
      skip_k         <= 8'd10;
      skip_enable    <= 1'b1;
      skip_threshold <= 16'd16;
    end else if (start_accept) begin
      frame_width    <= config_frame_width;
      frame_height   <= config_frame_height;
      job_tiles      <= config_job_tiles;
      iterations     <= config_iterations;
      lambda         <= config_lambda;
      skip_k         <= config_skip_k;
      skip_enable    <= config_skip_enable;
      skip_threshold <= config_skip_threshold;
    end
  end

  // ------------------------------------------------------------
  // Phase counter
  // ------------------------------------------------------------

  logic [1:0] next_phase;

  assign next_phase = phase + 2'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 2'd0;
    end else begin
      phase <= next_phase;
    end
  end

  // ------------------------------------------------------------
  // Lane allocation
  // ------------------------------------------------------------

  lane_state_t [LANES-1:0] lane_state;
  logic        [LANES-1:0] lane_idle;
  logic                    loading;
  logic                    grant_valid;
  logic        [1:0]       free_lane;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_idle[lane] = (lane_state[lane] == LANE_IDLE);
    end
  end

  always_comb begin
    loading = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      loading = loading | (lane_state[lane] == LANE_LOAD);
    end
  end

  // Lowest idle lane
  always_comb begin
    free_lane = 2'd0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (lane_idle[lane]) begin
        free_lane = 2'(lane);
      end
    end
  end

  // One tile is loaded at a time, because the loader has one staging memory.
  assign grant_valid = staged & ~loading & (|lane_idle);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant      <= 1'b0;
      grant_lane <= 2'd0;
    end else begin
      grant <= grant_valid;
      if (grant_valid) begin
        grant_lane <= free_lane;
      end
    end
  end

  // ------------------------------------------------------------
  // Lane state
  // ------------------------------------------------------------

  // A loaded lane is started in a cycle where the phase equals its number,
  // so its divider slot lines up with the phase at the divider input. The
  // lane is free again once its busy flag has risen and fallen and its
  // output packet has been taken.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lane_state[lane] <= LANE_IDLE;
        lane_start[lane] <= 1'b0;
      end else begin
        lane_start[lane] <= 1'b0;
        case (lane_state[lane])
          LANE_IDLE: begin
            if (grant_valid && free_lane == 2'(lane)) begin
              lane_state[lane] <= LANE_LOAD;
            end
          end
          LANE_LOAD: begin
            if (load_done) begin
              lane_state[lane] <= LANE_ARMED;
            end
          end
          LANE_ARMED: begin
            if (next_phase == 2'(lane)) begin
              lane_state[lane] <= LANE_STARTED;
              lane_start[lane] <= 1'b1;
            end
          end
          LANE_STARTED: begin
            if (lane_busy[lane]) begin
              lane_state[lane] <= LANE_RUNNING;
            end
          end
          LANE_RUNNING: begin
            if (!lane_busy[lane] && !lane_out_valid[lane]) begin
              lane_state[lane] <= LANE_IDLE;
            end
          end
          default: begin
            lane_state[lane] <= LANE_IDLE;
          end
        endcase
      end
    end

    assign lane_clock_enable[lane] = ~lane_idle[lane] | lane_busy[lane] | lane_out_valid[lane];

  end

  // ------------------------------------------------------------
  // Job state
  // ------------------------------------------------------------

  logic tile_sent_pulse;
  logic job_complete;

  // The arbiter's pulse is combinational from the output handshake, so it
  // is registered here on the free clock before it is counted.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_sent_pulse <= 1'b0;
    end else begin
      tile_sent_pulse <= tile_sent;
    end
  end

  assign job_complete = busy
                      & (tiles_done >= job_tiles)
                      & ~tile_sent_pulse
                      & ~pyramid_pending
                      & ~pyramid_valid
                      & ~output_active;

  // A core reset sets the abort flag, so the register side sees that a job
  // was lost. Completion takes precedence over a clear in the same cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy  <= 1'b0;
      done  <= 1'b0;
      abort <= 1'b1;
    end else begin
      if (start_accept) begin
        busy <= 1'b1;
      end else if (job_complete) begin
        busy <= 1'b0;
      end

      if (job_complete) begin
        done <= 1'b1;
      end else if (start_accept || clear_rise) begin
        done <= 1'b0;
      end

      if (clear_rise) begin
        abort <= 1'b0;
      end
    end
  end

  assign stream_enable = busy;

  // ------------------------------------------------------------
  // Job counters and flags
  // ------------------------------------------------------------

  logic [24:0] clamp_sum;

  assign clamp_sum = {1'b0, clamp_count} + {16'd0, load_clamps};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tiles_done  <= '0;
      clamp_count <= '0;
      restarted   <= 1'b0;
      bad_packet  <= 1'b0;
    end else if (start_accept) begin
      tiles_done  <= '0;
      clamp_count <= '0;
      restarted   <= 1'b0;
      bad_packet  <= 1'b0;
    end else begin
      if (busy && tile_sent_pulse) begin
        tiles_done <= tiles_done + 16'd1;
      end
      if (busy && load_done) begin
        clamp_count <= clamp_sum[24] ? '1 : clamp_sum[23:0];
      end
      if (busy && |lane_restarted) begin
        restarted <= 1'b1;
      end
      if (busy && bad_packet_pulse) begin
        bad_packet <= 1'b1;
      end
    end
  end

  // ------------------------------------------------------------
  // Clock gate enables
  // ------------------------------------------------------------

  logic any_lane_running;

  always_comb begin
    any_lane_running = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      any_lane_running = any_lane_running
                       | (lane_state[lane] == LANE_STARTED)
                       | (lane_state[lane] == LANE_RUNNING)
                       | lane_busy[lane];
    end
  end

  assign pyramid_clock_enable = row_valid | pyramid_pending | pyramid_valid;
  assign loader_clock_enable  = tile_valid | loader_busy | staged | loading;
  assign divider_clock_enable = any_lane_running;
  assign output_clock_enable  = output_active | pyramid_valid | (|lane_out_valid);

endmodule
