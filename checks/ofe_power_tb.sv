// ============================================================
// ofe_power_tb.sv
// Idle and workload activity windows for the power check
// ============================================================

`timescale 1ns / 1ps

module ofe_power_tb;

  localparam real CLK_PERIOD_NS   = 1.176;
  localparam real REG_PERIOD_NS   = 10.0;
  localparam real WINDOW_START_NS = 2000.0;
  localparam int  IDLE_CYCLES     = 4000;
  localparam int  WORKLOAD_LIMIT  = 400000;
  localparam int  STALL_LIMIT     = 50000;
  localparam int  WAIT_LIMIT      = 200;
  localparam int  CONFIG_WORDS    = 17;
  localparam int  INPUT_WORDS     = 8192;

  localparam logic [7:0] ADDR_CTRL   = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_FIRST  = 8'h04;

  // Case words after the six configuration registers
  localparam int CFG_INPUT_BEATS  = 6;
  localparam int CFG_TILE_PACKETS = 7;
  localparam int CFG_LEVEL1_ROWS  = 8;
  localparam int CFG_LEVEL2_ROWS  = 9;

  // ------------------------------------------------------------
  // Clocks and design
  // ------------------------------------------------------------

  logic clk     = 1'b0;
  logic reg_clk = 1'b0;

  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;
  always #(REG_PERIOD_NS / 2.0) reg_clk = ~reg_clk;

  logic         rst_n         = 1'b0;
  logic         reg_rst_n     = 1'b0;
  logic [127:0] s_axis_tdata  = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic         s_axis_tlast  = 1'b0;
  logic         s_axis_tuser  = 1'b0;
  logic [127:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic         m_axis_tuser;
  logic         reg_req       = 1'b0;
  logic         reg_ack;
  logic         reg_we        = 1'b0;
  logic [7:0]   reg_addr      = '0;
  logic [31:0]  reg_wdata     = '0;
  logic [31:0]  reg_rdata;
  logic         reg_irq;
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
    .m_axis_tready (1'b1),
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
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  task automatic fail(string message);
    $display("POWER FAIL: %s", message);
    $fatal(1, "power window failed");
  endtask

  // ------------------------------------------------------------
  // Register host
  // ------------------------------------------------------------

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

  // ------------------------------------------------------------
  // Output sink
  // ------------------------------------------------------------

  int packets_out = 0;

  always @(posedge clk) begin
    if (m_axis_tvalid === 1'b1 && m_axis_tlast === 1'b1) packets_out++;
  end

  // ------------------------------------------------------------
  // Windows
  // ------------------------------------------------------------

  logic [31:0]  case_config [CONFIG_WORDS];
  logic [129:0] case_input  [INPUT_WORDS];
  string        window;
  logic [31:0]  value;
  int           expected_packets;
  int           cycles;
  int           stalled;

  initial begin
    if (!$value$plusargs("window=%s", window) || !(window inside {"idle", "workload"})) begin
      fail("give +window=idle or +window=workload");
    end
    foreach (case_config[index]) case_config[index] = 'x;
    $readmemh("tests/cases/workload.cfg.hex", case_config);
    $readmemh("tests/cases/workload.in.hex", case_input);
    if ($isunknown(case_config[CONFIG_WORDS-1]) || case_config[CFG_INPUT_BEATS] > INPUT_WORDS) begin
      fail("workload case missing or out of range");
    end
    expected_packets = case_config[CFG_TILE_PACKETS] + case_config[CFG_LEVEL1_ROWS]
                     + case_config[CFG_LEVEL2_ROWS];

    // Reset, configuration and START ahead of the window
    repeat (8) @(negedge reg_clk);
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
    repeat (8) @(negedge reg_clk);
    for (int register = 0; register < 6; register++) begin
      register_access(1'b1, ADDR_FIRST + 8'(register), case_config[register], value);
    end
    register_access(1'b1, ADDR_CTRL, 32'd1, value);
    value = '0;
    for (int poll = 0; poll < 16 && value[0] !== 1'b1; poll++) begin
      register_access(1'b0, ADDR_STATUS, 32'd0, value);
    end
    if (value[0] !== 1'b1) fail("the job did not start");
    if ($realtime >= WINDOW_START_NS) fail("set-up ran past the window start");
    #(WINDOW_START_NS - $realtime);
    @(negedge clk);
    $display("POWER window %s from %0.3f ns", window, $realtime);

    // Idle: the job waits for input and no tile is loaded
    if (window == "idle") begin
      repeat (IDLE_CYCLES) @(negedge clk);
      if (s_axis_tready !== 1'b1) fail("the engine left its idle wait");
      cycles = IDLE_CYCLES;
    end

    // Workload: every input beat back to back, until every output packet
    else begin
      cycles = 0;
      for (int beat = 0; beat < int'(case_config[CFG_INPUT_BEATS]); beat++) begin
        s_axis_tdata  = case_input[beat][127:0];
        s_axis_tuser  = case_input[beat][128];
        s_axis_tlast  = case_input[beat][129];
        s_axis_tvalid = 1'b1;
        stalled       = 0;
        while (s_axis_tready !== 1'b1) begin
          @(negedge clk);
          cycles++;
          stalled++;
          if (stalled > STALL_LIMIT) fail($sformatf("input beat %0d not taken in %0d cycles", beat, stalled));
        end
        @(negedge clk);
        cycles++;
      end
      s_axis_tvalid = 1'b0;
      while (packets_out < expected_packets) begin
        @(negedge clk);
        cycles++;
        if (cycles > WORKLOAD_LIMIT) begin
          fail($sformatf("%0d of %0d output packets after %0d cycles", packets_out, expected_packets, cycles));
        end
      end
    end

    $display("POWER window %s to %0.3f ns, %0d cycles, %0d output packets", window, $realtime, cycles, packets_out);
    $display("POWER PASS: window %s %0d cycles", window, cycles);
    $finish;
  end

endmodule
