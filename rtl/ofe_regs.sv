// ============================================================
// ofe_regs.sv
// Register file, handshake requests and status crossing
// ============================================================

module ofe_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reset_pin_n,

  // Register port
  input  logic        write_strobe,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data,
  output logic        reg_irq,

  // Configuration
  output logic [9:0]  frame_width,
  output logic [9:0]  frame_height,
  output logic [15:0] job_tiles,
  output logic [7:0]  iterations,
  output logic [11:0] lambda,
  output logic [7:0]  skip_k,
  output logic        skip_enable,
  output logic [15:0] skip_threshold,

  // Start and clear handshakes
  output logic        start_request,
  output logic        clear_request,
  input  logic        start_ack,
  input  logic        clear_ack,

  // Core status
  input  logic        core_busy,
  input  logic        core_done,
  input  logic        core_abort,
  input  logic        core_restarted,
  input  logic        core_bad_packet,
  input  logic [15:0] core_tiles_done,
  input  logic [23:0] core_clamp_count
);

  localparam logic [7:0] ADDR_ID             = 8'h00;
  localparam logic [7:0] ADDR_CTRL           = 8'h01;
  localparam logic [7:0] ADDR_STATUS         = 8'h02;
  localparam logic [7:0] ADDR_IRQ_ENABLE     = 8'h03;
  localparam logic [7:0] ADDR_FRAME_SIZE     = 8'h04;
  localparam logic [7:0] ADDR_JOB_TILES      = 8'h05;
  localparam logic [7:0] ADDR_ITERATIONS     = 8'h06;
  localparam logic [7:0] ADDR_LAMBDA         = 8'h07;
  localparam logic [7:0] ADDR_SKIP           = 8'h08;
  localparam logic [7:0] ADDR_SKIP_THRESHOLD = 8'h09;
  localparam logic [7:0] ADDR_TILES_DONE     = 8'h0A;
  localparam logic [7:0] ADDR_CLAMP_COUNT    = 8'h0B;

  localparam logic [31:0] BLOCK_ID = 32'h0FE1_0100;

  // ------------------------------------------------------------
  // Synchronizers
  // ------------------------------------------------------------

  logic start_ack_sync;
  logic clear_ack_sync;
  logic busy_sync;
  logic done_sync;
  logic abort_sync;
  logic restarted_sync;
  logic bad_packet_sync;

  ofe_sync #(
    .WIDTH (2)
  ) u_ack_sync (
    .clk      (clk),
    .async_in ({clear_ack, start_ack}),
    .sync_out ({clear_ack_sync, start_ack_sync})
  );

  ofe_sync #(
    .WIDTH (5)
  ) u_status_sync (
    .clk      (clk),
    .async_in ({core_bad_packet, core_restarted, core_abort, core_done, core_busy}),
    .sync_out ({bad_packet_sync, restarted_sync, abort_sync, done_sync, busy_sync})
  );

  // ------------------------------------------------------------
  // Configuration registers
  // ------------------------------------------------------------

  logic [1:0] irq_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_enable     <= 2'b00;
      frame_width    <= 10'd640;
      frame_height   <= 10'd480;
      job_tiles      <= 16'd1580;
      iterations     <= 8'd50;
      lambda         <= 12'd64;
      skip_k         <= 8'd10;
      skip_enable    <= 1'b1;
      skip_threshold <= 16'd16;
    end else if (write_strobe) begin
      case (address)
        ADDR_IRQ_ENABLE: begin
          irq_enable <= write_data[1:0];
        end
        ADDR_FRAME_SIZE: begin
          frame_width  <= write_data[9:0];
          frame_height <= write_data[25:16];
        end
        ADDR_JOB_TILES: begin
          job_tiles <= write_data[15:0];
        end
        ADDR_ITERATIONS: begin
          iterations <= write_data[7:0];
        end
        ADDR_LAMBDA: begin
          lambda <= write_data[11:0];
        end
        ADDR_SKIP: begin
          skip_k      <= write_data[7:0];
          skip_enable <= write_data[8];
        end
        ADDR_SKIP_THRESHOLD: begin
          skip_threshold <= write_data[15:0];
        end
        default: begin
        end
      endcase
    end
  end

  // ------------------------------------------------------------
  // Start and clear requests
  // ------------------------------------------------------------

  // Four-phase handshakes: a request falls when its acknowledge is seen,
  // and the handshake stays pending until the acknowledge has fallen too.
  // A command written while its own handshake is pending is ignored.
  logic start_pending;
  logic clear_pending;
  logic ctrl_write;

  assign start_pending = start_request | start_ack_sync;
  assign clear_pending = clear_request | clear_ack_sync;
  assign ctrl_write    = write_strobe & (address == ADDR_CTRL);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_request <= 1'b0;
      clear_request <= 1'b0;
    end else begin
      if (start_request && start_ack_sync) begin
        start_request <= 1'b0;
      end else if (ctrl_write && write_data[0] && !start_pending) begin
        start_request <= 1'b1;
      end

      if (clear_request && clear_ack_sync) begin
        clear_request <= 1'b0;
      end else if (ctrl_write && write_data[1] && !clear_pending) begin
        clear_request <= 1'b1;
      end
    end
  end

  // ------------------------------------------------------------
  // Status and interrupt
  // ------------------------------------------------------------

  // The done flag of the previous job is masked until the core has taken
  // the start and its cleared flag has crossed back.
  logic       status_done;
  logic [6:0] status;

  assign status_done = done_sync & ~start_pending;
  assign status      = {bad_packet_sync, restarted_sync, clear_pending, start_pending,
                        abort_sync, status_done, busy_sync};

  logic irq_level;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_level <= 1'b0;
    end else begin
      irq_level <= (status_done & irq_enable[0]) | (abort_sync & irq_enable[1]);
    end
  end

  // The synchronized reset clears IRQ_ENABLE two cycles after the pin, so
  // the pin itself holds the interrupt low meanwhile. It feeds no flop.
  assign reg_irq = irq_level & reset_pin_n;

  // ------------------------------------------------------------
  // Job counters
  // ------------------------------------------------------------

  // Qualified crossing: the core counters change only while the core is
  // busy or right after it takes a start, and both are covered by the
  // synchronized busy flag and the pending start handshake.
  logic        counter_capture;
  logic [15:0] tiles_done;
  logic [23:0] clamp_count;

  assign counter_capture = ~busy_sync & ~start_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tiles_done  <= '0;
      clamp_count <= '0;
    end else if (counter_capture) begin
      tiles_done  <= core_tiles_done;
      clamp_count <= core_clamp_count;
    end
  end

  // ------------------------------------------------------------
  // Read multiplexer
  // ------------------------------------------------------------

  always_comb begin
    case (address)
      ADDR_ID:             read_data = BLOCK_ID;
      ADDR_STATUS:         read_data = {25'd0, status};
      ADDR_IRQ_ENABLE:     read_data = {30'd0, irq_enable};
      ADDR_FRAME_SIZE:     read_data = {6'd0, frame_height, 6'd0, frame_width};
      ADDR_JOB_TILES:      read_data = {16'd0, job_tiles};
      ADDR_ITERATIONS:     read_data = {24'd0, iterations};
      ADDR_LAMBDA:         read_data = {20'd0, lambda};
      ADDR_SKIP:           read_data = {23'd0, skip_enable, skip_k};
      ADDR_SKIP_THRESHOLD: read_data = {16'd0, skip_threshold};
      ADDR_TILES_DONE:     read_data = {16'd0, tiles_done};
      ADDR_CLAMP_COUNT:    read_data = {8'd0, clamp_count};
      default:             read_data = '0;
    endcase
  end

endmodule
