// ============================================================
// ofe_fourstate_tb.sv
// Power-up from unknown state, control outputs must resolve
// ============================================================

`timescale 1ns / 1ps

module ofe_fourstate_tb;

  localparam real CLK_PERIOD_NS     = 1.176;
  localparam real REG_PERIOD_NS     = 10.0;
  localparam int  RESET_CYCLES      = 8;
  localparam int  POWER_UP_REGISTER_CYCLES = 4;
  localparam int  SETTLE_CYCLES     = 8;
  localparam int  WAIT_LIMIT        = 200;
  localparam int  IDLE_CYCLES       = 400;

  localparam logic [7:0]  ADDR_ID         = 8'h00;
  localparam logic [7:0]  ADDR_CTRL       = 8'h01;
  localparam logic [7:0]  ADDR_STATUS     = 8'h02;
  localparam logic [7:0]  ADDR_FRAME_SIZE = 8'h04;
  localparam logic [7:0]  ADDR_JOB_TILES  = 8'h05;
  localparam logic [31:0] ID_VALUE        = 32'h0FE1_0100;
  localparam int          STATUS_BUSY     = 0;
  localparam int          STATUS_ABORT    = 2;
  localparam int          STATUS_BAD      = 6;

  // ------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------

  // The core clock starts high, so every clock gate latch keeps its
  // power-up state through the first half cycle.
  logic clk     = 1'b1;
  logic reg_clk = 1'b0;

  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;
  always #(REG_PERIOD_NS / 2.0) reg_clk = ~reg_clk;

  // ------------------------------------------------------------
  // Design
  // ------------------------------------------------------------

  logic         rst_n         = 1'b0;
  logic         reg_rst_n     = 1'b0;
  logic [127:0] s_axis_tdata  = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic         s_axis_tlast  = 1'b0;
  logic         s_axis_tuser  = 1'b0;
  logic [127:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b1;
  logic         m_axis_tlast;
  logic         m_axis_tuser;
  logic         reg_req       = 1'b0;
  logic         reg_ack;
  logic         reg_we        = 1'b0;
  logic [7:0]   reg_addr      = '0;
  logic [31:0]  reg_wdata     = '0;
  logic [31:0]  reg_rdata;
  logic         reg_irq;
  logic         test_mode     = 1'b0;
  logic         scan_en       = 1'b0;
  logic [15:0]  scan_in       = '0;
  logic [15:0]  scan_out;

  ofe u_dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .reg_req       (reg_req),
    .reg_ack       (reg_ack),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (reg_rdata),
    .reg_irq       (reg_irq),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ------------------------------------------------------------
  // Verdict
  // ------------------------------------------------------------

  int errors = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 10) $display("fourstate: %0.3f ns: %s", $realtime, message);
  endtask

  task automatic finish_run(string summary);
    if (errors == 0) begin
      $display("FOURSTATE PASS: %s", summary);
      $finish;
    end else begin
      $display("FOURSTATE FAIL: %0d errors, the first listed above", errors);
      $fatal(1, "four-state check failed");
    end
  endtask

  // ------------------------------------------------------------
  // Unknown control outputs
  // ------------------------------------------------------------

  logic core_checked     = 1'b0;
  logic register_checked = 1'b0;
  logic in_core_reset    = 1'b0;
  int   core_samples     = 0;
  int   register_samples = 0;

  always @(negedge clk) begin
    if (core_checked) begin
      core_samples++;
      if ($isunknown(s_axis_tready)) fail("s_axis_tready is unknown");
      if ($isunknown(m_axis_tvalid)) fail("m_axis_tvalid is unknown");
      if ($isunknown(m_axis_tuser))  fail("m_axis_tuser is unknown");
      if ($isunknown(m_axis_tlast))  fail("m_axis_tlast is unknown");
      if ($isunknown(scan_out))      fail($sformatf("scan_out is %b", scan_out));
    end
    if (in_core_reset && (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0)) begin
      fail($sformatf("stream handshake not held low in reset: s_axis_tready %b, m_axis_tvalid %b",
                     s_axis_tready, m_axis_tvalid));
    end
  end

  always @(negedge reg_clk) begin
    if (register_checked) begin
      register_samples++;
      if ($isunknown(reg_ack)) fail("reg_ack is unknown");
      if ($isunknown(reg_irq)) fail("reg_irq is unknown");
    end
  end

  // ------------------------------------------------------------
  // Register host
  // ------------------------------------------------------------

  // Requests change at falling edges and are held until the edge that
  // ends the acknowledge cycle.
  task automatic register_access(input logic write, input logic [7:0] address,
                                 input logic [31:0] data, output logic [31:0] read_data);
    int waited = 0;
    @(negedge reg_clk);
    reg_req   = 1'b1;
    reg_we    = write;
    reg_addr  = address;
    reg_wdata = data;
    @(negedge reg_clk);
    while (reg_ack !== 1'b1 && waited < WAIT_LIMIT) begin
      @(negedge reg_clk);
      waited++;
    end
    if (reg_ack !== 1'b1) fail($sformatf("no acknowledge for address 0x%02x", address));
    read_data = reg_rdata;
    @(negedge reg_clk);
    reg_req = 1'b0;
    reg_we  = 1'b0;
  endtask

  task automatic register_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    register_access(1'b1, address, data, ignored);
  endtask

  task automatic register_read(input logic [7:0] address, output logic [31:0] data);
    register_access(1'b0, address, '0, data);
    if ($isunknown(data)) fail($sformatf("read of 0x%02x returned %h", address, data));
  endtask

  // ------------------------------------------------------------
  // Stream source
  // ------------------------------------------------------------

  int beats_taken = 0;

  task automatic send_beat(input logic [127:0] data, input logic first, input logic last);
    int waited = 0;
    s_axis_tdata  = data;
    s_axis_tuser  = first;
    s_axis_tlast  = last;
    s_axis_tvalid = 1'b1;
    while (s_axis_tready !== 1'b1 && waited < WAIT_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (s_axis_tready !== 1'b1) fail("input beat not taken");
    else beats_taken++;
    @(negedge clk);
    s_axis_tvalid = 1'b0;
    s_axis_tuser  = 1'b0;
    s_axis_tlast  = 1'b0;
  endtask

  // ------------------------------------------------------------
  // Core reset
  // ------------------------------------------------------------

  // rst_n is sampled by a two-stage synchronizer, so the stream handshakes
  // must read low from the third clk edge of the reset on.
  task automatic core_reset(input logic power_up);
    if (power_up) @(negedge clk);
    else rst_n = 1'b0;
    repeat (3) @(negedge clk);
    in_core_reset = 1'b1;
    repeat (RESET_CYCLES - 3) @(negedge clk);
    rst_n = 1'b1;
    in_core_reset = 1'b0;
  endtask

  // ------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------

  logic [31:0] value;
  logic [31:0] id_read;
  logic [31:0] status_after_packet;
  logic [31:0] status_after_reset;

  initial begin
    // Power-up reset of both domains, each for its minimum
    fork
      begin
        repeat (RESET_CYCLES) @(posedge reg_clk);
        @(negedge reg_clk);
        reg_rst_n = 1'b1;
        repeat (SETTLE_CYCLES) @(negedge reg_clk);
        register_checked = 1'b1;
      end
      begin
        // At power-up the core leaves reset only after the register side
        // has taken its own, so no request of unknown state can reach it.
        repeat (POWER_UP_REGISTER_CYCLES) @(posedge reg_clk);
        core_reset(1'b1);
        repeat (SETTLE_CYCLES) @(negedge clk);
        core_checked = 1'b1;
      end
    join

    // One register read
    register_read(ADDR_ID, id_read);
    if (id_read !== ID_VALUE) fail($sformatf("ID read %h, expected %h", id_read, ID_VALUE));
    register_read(ADDR_STATUS, value);
    if (value[STATUS_BUSY] !== 1'b0 || value[STATUS_ABORT] !== 1'b1) begin
      fail($sformatf("STATUS after power-up %h, expected BUSY 0 and ABORT 1", value));
    end

    // Job of one small frame
    register_write(ADDR_FRAME_SIZE, {6'd0, 10'd64, 6'd0, 10'd64});
    register_write(ADDR_JOB_TILES, 32'd1);
    register_write(ADDR_CTRL, 32'd1);
    value = '0;
    for (int poll = 0; poll < 16 && value[STATUS_BUSY] !== 1'b1; poll++) begin
      register_read(ADDR_STATUS, value);
    end
    if (value[STATUS_BUSY] !== 1'b1) fail("the job did not start");

    // One short packet of an unknown type, then one frame row
    @(negedge clk);
    send_beat(128'h0F, 1'b1, 1'b0);
    send_beat(128'h0, 1'b0, 1'b1);
    send_beat({103'd0, 9'd0, 12'd0, 4'h1}, 1'b1, 1'b0);
    for (int beat = 0; beat < 4; beat++) begin
      send_beat({16{8'(beat * 16 + 8)}}, 1'b0, beat == 3);
    end
    repeat (IDLE_CYCLES) @(negedge clk);
    register_read(ADDR_STATUS, status_after_packet);
    if (status_after_packet[STATUS_BAD] !== 1'b1 || status_after_packet[STATUS_BUSY] !== 1'b1) begin
      fail($sformatf("STATUS after the packets %h, expected BUSY 1 and BAD_PACKET 1", status_after_packet));
    end

    // Core reset alone in the job
    @(negedge clk);
    core_reset(1'b0);
    repeat (IDLE_CYCLES) @(negedge clk);
    register_read(ADDR_STATUS, status_after_reset);
    if (status_after_reset[STATUS_BUSY] !== 1'b0 || status_after_reset[STATUS_ABORT] !== 1'b1) begin
      fail($sformatf("STATUS after the core reset %h, expected BUSY 0 and ABORT 1", status_after_reset));
    end

    finish_run($sformatf("%0d clk and %0d reg_clk samples of the control outputs known, ID %h, %0d beats taken, STATUS %h then %h",
                         core_samples, register_samples, id_read, beats_taken, status_after_packet, status_after_reset));
  end

  // ------------------------------------------------------------
  // Watchdog
  // ------------------------------------------------------------

  initial begin
    #50us;
    fail("watchdog expired");
    finish_run("");
  end

endmodule
