// ============================================================
// ofe_tb.sv
// Self-checking top-level testbench of the engine
// ============================================================

`timescale 1ns / 1ps

module ofe_tb;

  import ofe_tb_pkg::*;

  // ------------------------------------------------------------
  // Cycle counts of the specification
  // ------------------------------------------------------------

  localparam int TILE_50_CYCLES = 53668;   // tile of 50 iterations with loading
  localparam int LOAD_CYCLES    = 1737;    // grant to load_done, smooth coarse flow
  localparam int LOAD_MARGIN    = 32;      // staging hand-off, start phase and output stage

  // ------------------------------------------------------------
  // Clocks and resets
  // ------------------------------------------------------------

  localparam real REG_PERIOD_NS = 10.0;
  localparam real REG_PHASE_NS  = 3.7;

  real  period_ns = 1.176;
  logic clk       = 1'b0;
  logic reg_clk   = 1'b0;
  logic rst_n     = 1'b0;
  logic reg_rst_n = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.176;
    end
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #(REG_PHASE_NS);
    forever #(REG_PERIOD_NS / 2.0) reg_clk = ~reg_clk;
  end

  // ------------------------------------------------------------
  // Design
  // ------------------------------------------------------------

  logic [127:0] s_axis_tdata;
  logic         s_axis_tvalid;
  logic         s_axis_tready;
  logic         s_axis_tlast;
  logic         s_axis_tuser;
  logic [127:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tready;
  logic         m_axis_tlast;
  logic         m_axis_tuser;
  logic         reg_req;
  logic         reg_ack;
  logic         reg_we;
  logic [7:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic [31:0]  reg_rdata;
  logic         reg_irq;
  logic         test_mode = 1'b0;
  logic         scan_en   = 1'b0;
  logic [15:0]  scan_in   = '0;
  logic [15:0]  scan_out;

  ofe dut (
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
  // Stream and register agents
  // ------------------------------------------------------------

  ofe_tb_source u_source (
    .clk    (clk),
    .rst_n  (rst_n),
    .tdata  (s_axis_tdata),
    .tvalid (s_axis_tvalid),
    .tlast  (s_axis_tlast),
    .tuser  (s_axis_tuser),
    .tready (s_axis_tready)
  );

  ofe_tb_sink u_sink (
    .clk    (clk),
    .rst_n  (rst_n),
    .tdata  (m_axis_tdata),
    .tvalid (m_axis_tvalid),
    .tready (m_axis_tready),
    .tlast  (m_axis_tlast),
    .tuser  (m_axis_tuser)
  );

  ofe_tb_reg_host u_host (
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .reg_irq   (reg_irq)
  );

  // ------------------------------------------------------------
  // Scan outputs stay at 0 in functional mode
  // ------------------------------------------------------------

  bit power_up_done = 0;

  always @(negedge clk) begin
    if (power_up_done && scan_out !== '0) begin
      fail($sformatf("scan_out 0x%04x with test_mode low", scan_out));
    end
  end

  // ------------------------------------------------------------
  // Case vectors
  // ------------------------------------------------------------

  localparam int CASE_INPUT_WORDS = 8192;
  localparam int CASE_TILE_WORDS  = 4096;
  localparam int CASE_ROW_WORDS   = 2048;
  localparam int CASE_CONFIG_WORDS = 17;

  localparam int CFG_FRAME_SIZE       = 0;
  localparam int CFG_JOB_TILES        = 1;
  localparam int CFG_ITERATIONS       = 2;
  localparam int CFG_LAMBDA           = 3;
  localparam int CFG_SKIP             = 4;
  localparam int CFG_SKIP_THRESHOLD   = 5;
  localparam int CFG_INPUT_BEATS      = 6;
  localparam int CFG_TILE_PACKETS     = 7;
  localparam int CFG_LEVEL1_ROWS      = 8;
  localparam int CFG_LEVEL2_ROWS      = 9;
  localparam int CFG_LEVEL1_BEATS     = 10;
  localparam int CFG_LEVEL2_BEATS     = 11;
  localparam int CFG_TILES_DONE       = 12;
  localparam int CFG_CLAMP_COUNT      = 13;
  localparam int CFG_STATUS           = 14;
  localparam int CFG_ITERATION_CYCLES = 15;
  localparam int CFG_TILE_CYCLES_MAX  = 16;

  string        case_name;
  logic [31:0]  case_config [0:CASE_CONFIG_WORDS-1];
  stream_word_t case_input  [0:CASE_INPUT_WORDS-1];
  beat_t        case_tiles  [0:CASE_TILE_WORDS-1];
  beat_t        case_rows   [0:CASE_ROW_WORDS-1];

  int           packet_first[$];                  // input packets, first word
  int           packet_words[$];
  int           tile_first[int];                  // expected tile flow by tag, first word

  task automatic load_case(string name);
    int first;
    case_name = name;
    foreach (case_config[index]) case_config[index] = '1;
    foreach (case_input[index])  case_input[index]  = '1;
    foreach (case_tiles[index])  case_tiles[index]  = '1;
    foreach (case_rows[index])   case_rows[index]   = '1;
    $readmemh({"tests/cases/", name, ".cfg.hex"}, case_config);
    $readmemh({"tests/cases/", name, ".in.hex"}, case_input);
    $readmemh({"tests/cases/", name, ".tiles.hex"}, case_tiles);
    $readmemh({"tests/cases/", name, ".pyr.hex"}, case_rows);

    if (case_config[CASE_CONFIG_WORDS-1] === '1 || case_config[CFG_INPUT_BEATS] > CASE_INPUT_WORDS
        || case_config[CFG_TILE_PACKETS] * FLOW_BEATS > CASE_TILE_WORDS) begin
      fail($sformatf("case %s: configuration file missing or out of range", name));
    end

    // input packets
    packet_first.delete();
    packet_words.delete();
    first = 0;
    for (int index = 0; index < int'(case_config[CFG_INPUT_BEATS]); index++) begin
      if (case_input[index] === '1) begin
        fail($sformatf("case %s: input file shorter than %0d beats", name, case_config[CFG_INPUT_BEATS]));
      end
      if (case_input[index][128]) first = index;
      if (case_input[index][129]) begin
        packet_first.push_back(first);
        packet_words.push_back(index - first + 1);
        if (packet_type(case_input[first][127:0]) == TILE
            && index - first + 1 != (case_input[first][6] ? TILE_COARSE_BEATS : TILE_BEATS)) begin
          fail($sformatf("case %s: tile packet at beat %0d has %0d beats", name, first, index - first + 1));
        end
      end
    end

    // expected tile flow
    tile_first.delete();
    for (int tile = 0; tile < int'(case_config[CFG_TILE_PACKETS]); tile++) begin
      beat_t header;
      header = case_tiles[tile * FLOW_BEATS];
      if (header === '1 || packet_type(header) != TILE_FLOW) begin
        fail($sformatf("case %s: tile file entry %0d is not a tile flow header", name, tile));
      end
      tile_first[packet_tag(header)] = tile * FLOW_BEATS;
    end
    if (case_tiles[int'(case_config[CFG_TILE_PACKETS]) * FLOW_BEATS - 1] === '1 && case_config[CFG_TILE_PACKETS] != 0) begin
      fail($sformatf("case %s: tile file shorter than expected", name));
    end

    $display("case %s: %0d input packets, %0d tiles, %0d + %0d pyramid rows", name, packet_first.size(),
             case_config[CFG_TILE_PACKETS], case_config[CFG_LEVEL1_ROWS], case_config[CFG_LEVEL2_ROWS]);
  endtask

  function automatic beat_t input_header(int packet);
    return case_input[packet_first[packet]][127:0];
  endfunction

  function automatic int tile_packet_index(int tag);
    for (int packet = 0; packet < packet_first.size(); packet++) begin
      if (packet_type(input_header(packet)) == TILE && packet_tag(input_header(packet)) == tag) begin
        return packet;
      end
    end
    fail($sformatf("case %s has no input tile 0x%04x", case_name, tag));
    return -1;
  endfunction

  function automatic int expected_clamps(int tag);
    return flow_clamps(case_tiles[tile_first[tag]]);
  endfunction

  task automatic case_tags(output int tags[$]);
    tags.delete();
    foreach (tile_first[tag]) tags.push_back(tag);
  endtask

  // ------------------------------------------------------------
  // Sending and expecting
  // ------------------------------------------------------------

  task automatic send_words(int packet, int skip, int count);
    for (int index = skip; index < skip + count && index < packet_words[packet]; index++) begin
      u_source.push(case_input[packet_first[packet] + index]);
    end
  endtask

  task automatic send_packet(int packet);
    send_words(packet, 0, packet_words[packet]);
  endtask

  task automatic send_beats(beat_t beats[$]);
    foreach (beats[index]) begin
      u_source.push({index == beats.size() - 1, index == 0, beats[index]});
    end
  endtask

  task automatic send_all();
    for (int packet = 0; packet < packet_first.size(); packet++) begin
      send_packet(packet);
    end
  endtask

  // A copy under another tag runs the same tile on another lane
  task automatic send_tile(int tag, int as_tag = -1);
    int packet;
    packet = tile_packet_index(tag);
    for (int index = 0; index < packet_words[packet]; index++) begin
      stream_word_t word;
      word = case_input[packet_first[packet] + index];
      if (index == 0 && as_tag >= 0) begin
        word[31:16] = 16'(as_tag);
      end
      u_source.push(word);
    end
  endtask

  task automatic expect_tile(int tag, int as_tag = -1);
    beat_t beats[$];
    beats.delete();
    if (!tile_first.exists(tag)) begin
      fail($sformatf("case %s has no expected tile 0x%04x", case_name, tag));
      return;
    end
    for (int index = 0; index < FLOW_BEATS; index++) begin
      beats.push_back(case_tiles[tile_first[tag] + index]);
    end
    if (as_tag >= 0) begin
      beats[0][31:16] = 16'(as_tag);
    end
    u_sink.expect_tile(beats);
  endtask

  task automatic expect_all();
    int word;
    foreach (tile_first[tag]) begin
      expect_tile(tag);
    end
    word = 0;
    for (int level = 1; level <= 2; level++) begin
      int rows;
      int length;
      rows   = int'(case_config[level == 1 ? CFG_LEVEL1_ROWS : CFG_LEVEL2_ROWS]);
      length = int'(case_config[level == 1 ? CFG_LEVEL1_BEATS : CFG_LEVEL2_BEATS]);
      for (int row = 0; row < rows; row++) begin
        beat_t beats[$];
        beats.delete();
        for (int index = 0; index < length; index++) begin
          if (case_rows[word] === '1) begin
            fail($sformatf("case %s: pyramid file shorter than expected", case_name));
          end
          beats.push_back(case_rows[word]);
          word = word + 1;
        end
        u_sink.expect_row(level, beats);
      end
    end
  endtask

  // ------------------------------------------------------------
  // Clock and reset helpers
  // ------------------------------------------------------------

  task automatic clocks(int count);
    repeat (count) @(negedge clk);
  endtask

  // Resets change between a falling and the next rising edge, never on an edge
  task automatic set_core_reset(logic level);
    @(negedge clk);
    #(period_ns * (0.1 + 0.3 * real'($urandom % 100) / 100.0));
    rst_n = level;
  endtask

  task automatic set_reg_reset(logic level);
    @(negedge reg_clk);
    #(1.0 + 3.0 * real'($urandom % 100) / 100.0);
    reg_rst_n = level;
  endtask

  // Releases that overlap a register access started right after them
  event release_reg_reset;
  event release_core_reset;
  int   reg_release_delay  = 0;     // reg_clk cycles
  int   core_release_delay = 0;     // clk cycles

  initial begin
    forever begin
      @(release_reg_reset);
      repeat (reg_release_delay) @(negedge reg_clk);
      set_reg_reset(1'b1);
    end
  end

  initial begin
    forever begin
      @(release_core_reset);
      clocks(core_release_delay);
      set_core_reset(1'b1);
    end
  end

  task automatic assert_core_reset();
    set_core_reset(1'b0);
    clocks(3);
    u_source.ready_allowed = 0;
  endtask

  task automatic core_reset(int cycles);
    assert_core_reset();
    clocks(cycles - 3);
    set_core_reset(1'b1);
  endtask

  // ------------------------------------------------------------
  // Register helpers
  // ------------------------------------------------------------

  task automatic configure();
    u_host.write(ADDR_FRAME_SIZE,     case_config[CFG_FRAME_SIZE]);
    u_host.write(ADDR_JOB_TILES,      case_config[CFG_JOB_TILES]);
    u_host.write(ADDR_ITERATIONS,     case_config[CFG_ITERATIONS]);
    u_host.write(ADDR_LAMBDA,         case_config[CFG_LAMBDA]);
    u_host.write(ADDR_SKIP,           case_config[CFG_SKIP]);
    u_host.write(ADDR_SKIP_THRESHOLD, case_config[CFG_SKIP_THRESHOLD]);
    u_sink.frame_width  = int'(case_config[CFG_FRAME_SIZE][9:0]);
    u_sink.frame_height = int'(case_config[CFG_FRAME_SIZE][25:16]);
  endtask

  task automatic check_configuration(string when);
    u_host.expect_read(ADDR_FRAME_SIZE,     case_config[CFG_FRAME_SIZE],     when);
    u_host.expect_read(ADDR_ITERATIONS,     case_config[CFG_ITERATIONS],     when);
    u_host.expect_read(ADDR_LAMBDA,         case_config[CFG_LAMBDA],         when);
    u_host.expect_read(ADDR_SKIP,           case_config[CFG_SKIP],           when);
    u_host.expect_read(ADDR_SKIP_THRESHOLD, case_config[CFG_SKIP_THRESHOLD], when);
  endtask

  task automatic check_defaults(string when);
    logic [7:0] addresses[$] = '{ADDR_IRQ_ENABLE, ADDR_FRAME_SIZE, ADDR_JOB_TILES, ADDR_ITERATIONS,
                                 ADDR_LAMBDA, ADDR_SKIP, ADDR_SKIP_THRESHOLD};
    foreach (addresses[index]) begin
      u_host.expect_read(addresses[index], register_default(addresses[index]), when);
    end
  endtask

  task automatic set_job_tiles(int tiles);
    u_host.write(ADDR_JOB_TILES, tiles);
  endtask

  task automatic wait_status(int bit_index, logic level, int reads, string what,
                             output logic [31:0] status);
    for (int attempt = 0; attempt < reads; attempt++) begin
      u_host.read_status(status);
      if (status[bit_index] == level) return;
    end
    fail($sformatf("%s: STATUS 0x%02x after %0d reads", what, status, reads));
  endtask

  task automatic clear_flags();
    logic [31:0] status;
    u_host.write(ADDR_CTRL, CTRL_CLEAR);
    wait_status(STATUS_CLEAR_PENDING, 1'b0, 16, "CLEAR handshake does not complete", status);
    if (status[STATUS_DONE] || status[STATUS_ABORT]) begin
      fail($sformatf("STATUS 0x%02x after CLEAR", status));
    end
  endtask

  // BUSY and DONE cross with the acknowledge, so both are settled when
  // the start stops being pending
  task automatic start_job();
    logic [31:0] status;
    u_source.ready_allowed = 1;
    u_host.write(ADDR_CTRL, CTRL_START);
    wait_status(STATUS_START_PENDING, 1'b0, 16, "START handshake does not complete", status);
    if (!status[STATUS_BUSY] || status[STATUS_DONE]) begin
      fail($sformatf("STATUS 0x%02x once the start handshake has completed", status));
    end
  endtask

  task automatic wait_job_end(longint limit_cycles, output logic [31:0] status);
    longint started;
    started = u_sink.edge_count;
    forever begin
      u_host.read_status(status);
      if (status[STATUS_DONE] && !status[STATUS_BUSY] && !status[STATUS_START_PENDING]) break;
      if (u_sink.edge_count - started > limit_cycles) begin
        fail($sformatf("job of case %s not done after %0d cycles: STATUS 0x%02x, %0d input beats waiting, %0d outputs outstanding",
                       case_name, limit_cycles, status, u_source.pending(), u_sink.outstanding()));
        return;
      end
      u_host.idle(16);
    end
    u_source.ready_allowed = 0;
  endtask

  // Every expected output has arrived, and the counters agree with it
  int previous_tiles_done  = 0;
  int previous_clamp_count = 0;

  task automatic check_job_end(int tiles, int clamps, logic [31:0] expected_status, logic [31:0] status_mask);
    logic [31:0] status;
    logic [31:0] value;
    u_host.read_status(status);
    if (u_source.pending() != 0) begin
      fail($sformatf("job done with %0d input beats not taken", u_source.pending()));
    end
    if (u_sink.outstanding() != 0) begin
      fail($sformatf("job done with %0d expected output packets missing", u_sink.outstanding()));
    end
    if ((status & status_mask) !== (expected_status & status_mask)) begin
      fail($sformatf("STATUS 0x%02x at the end of the job, expected 0x%02x under mask 0x%02x", status,
                     expected_status, status_mask));
    end
    u_host.read(ADDR_TILES_DONE, value);
    if (value !== tiles) begin
      fail($sformatf("TILES_DONE %0d, expected %0d", value, tiles));
    end
    u_host.read(ADDR_CLAMP_COUNT, value);
    if (value !== clamps) begin
      fail($sformatf("CLAMP_COUNT %0d, expected %0d", value, clamps));
    end
    previous_tiles_done  = tiles;
    previous_clamp_count = clamps;
  endtask

  // TILES_DONE and CLAMP_COUNT hold the previous job's counts while BUSY
  task automatic check_counters_held();
    logic [31:0] status_first;
    logic [31:0] tiles;
    logic [31:0] clamps;
    logic [31:0] status_last;
    u_host.read_status(status_first);
    u_host.read(ADDR_TILES_DONE, tiles);
    u_host.read(ADDR_CLAMP_COUNT, clamps);
    u_host.read_status(status_last);
    if (status_first[STATUS_BUSY] && status_last[STATUS_BUSY]
        && (tiles !== previous_tiles_done || clamps !== previous_clamp_count)) begin
      fail($sformatf("TILES_DONE %0d and CLAMP_COUNT %0d while BUSY, the last job left %0d and %0d",
                     tiles, clamps, previous_tiles_done, previous_clamp_count));
    end
  endtask

  // ------------------------------------------------------------
  // Power-up
  // ------------------------------------------------------------
  // Both resets are low from time 0. The core reset is released first,
  // so STATUS read in the first cycle after the register reset window
  // shows the settled core state.

  task automatic check_control_outputs_known(string when);
    if ($isunknown({s_axis_tready, m_axis_tvalid, reg_ack, reg_irq, scan_out})) begin
      fail($sformatf("control output unknown %s: tready %b tvalid %b ack %b irq %b scan_out %b", when,
                     s_axis_tready, m_axis_tvalid, reg_ack, reg_irq, scan_out));
    end
  endtask

  task automatic read_after_reg_reset(int delay, output logic [31:0] status);
    reg_release_delay = delay;
    -> release_reg_reset;
    u_host.read_status(status);
    if (u_host.last_ack_release != u_host.FIRST_ACK) begin
      fail($sformatf("access held over the register reset acknowledged after edge %0d of reg_clk, not %0d",
                     u_host.last_ack_release, u_host.FIRST_ACK));
    end
    reg_release_delay = 0;
  endtask

  task automatic power_up();
    logic [31:0] status;
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    clocks(3);
    u_sink.checking = 1;
    repeat (3) @(negedge reg_clk);
    u_host.checking = 1;
    clocks(8);
    check_control_outputs_known("in reset");
    if (s_axis_tready || m_axis_tvalid || reg_ack || reg_irq) begin
      fail("a handshake output is high during the power-up reset");
    end
    u_source.ready_allowed = 0;
    power_up_done = 1;
    set_core_reset(1'b1);
    clocks(40);
    check_control_outputs_known("after the core reset");
    read_after_reg_reset(0, status);
    check_control_outputs_known("after both resets");
    if (status !== 32'h4) begin
      fail($sformatf("STATUS 0x%08x after power-up, expected ABORT alone (0x4)", status));
    end
    if (reg_irq !== 1'b0) begin
      fail("reg_irq high after power-up with IRQ_ENABLE at 0");
    end
  endtask

  // ------------------------------------------------------------
  // Jobs
  // ------------------------------------------------------------

  task automatic run_case(string name, int ready_percent, int gap_percent, longint limit_cycles);
    logic [31:0] status;
    load_case(name);
    configure();
    clear_flags();
    expect_all();
    u_sink.ready_percent = ready_percent;
    u_source.gap_percent = gap_percent;
    start_job();
    send_all();
    check_counters_held();
    wait_job_end(limit_cycles, status);
    check_job_end(int'(case_config[CFG_TILES_DONE]), int'(case_config[CFG_CLAMP_COUNT]),
                  case_config[CFG_STATUS], 32'h7F);
  endtask

  // Some tiles of the loaded case in one job, each sent once the one
  // before has left when one_by_one is set. With copies above 1 every
  // tile is also sent under new tags, so that it runs on several lanes.
  task automatic run_tiles(int tags[$], bit one_by_one, longint limit_cycles, int copies = 1);
    logic [31:0] status;
    logic [31:0] expected_status;
    int clamps;
    int sent[$];
    configure();
    set_job_tiles(tags.size() * copies);
    clear_flags();
    clamps          = 0;
    expected_status = 32'h2;
    sent.delete();
    foreach (tags[index]) begin
      for (int copy = 0; copy < copies; copy++) begin
        int as_tag;
        as_tag = (copy == 0) ? tags[index] : (16'hC000 | (index << 4) | copy);
        expect_tile(tags[index], as_tag);
        sent.push_back(as_tag);
        clamps = clamps + expected_clamps(tags[index]);
        if (flow_restarts(case_tiles[tile_first[tags[index]]]) != 0) begin
          expected_status[STATUS_RESTARTED] = 1'b1;
        end
      end
    end
    start_job();
    foreach (tags[index]) begin
      for (int copy = 0; copy < copies; copy++) begin
        send_tile(tags[index], sent[index * copies + copy]);
        if (one_by_one) begin
          while (u_sink.tile_outstanding(sent[index * copies + copy])) @(negedge clk);
        end
      end
    end
    wait_job_end(limit_cycles, status);
    check_job_end(tags.size() * copies, clamps, expected_status, 32'h7F);
  endtask

  // ------------------------------------------------------------
  // Run: workload
  // ------------------------------------------------------------
  // The same tile at 2 and 6 iterations, skipping off, gives the
  // cycles of one iteration at the ports. Its first beat is taken on
  // the same edge modulo 4 after reset in both jobs, so the lane starts
  // on the same phase and the difference is exact.

  task automatic timed_tile(string name, output longint in_to_out, output longint last_to_last);
    logic [31:0] status;
    load_case(name);
    configure();
    clear_flags();
    expect_all();
    u_sink.ready_percent = 100;
    u_source.gap_percent = 0;
    start_job();
    while (s_axis_tready !== 1'b1) @(negedge clk);
    @(posedge clk);
    #(period_ns * 0.25);
    while (u_source.edge_count % 4 != 3) begin
      @(posedge clk);
      #(period_ns * 0.25);
    end
    send_all();
    while (u_sink.tiles_received == 0 || u_sink.outstanding() != 0) @(negedge clk);
    in_to_out    = u_sink.first_beat_edge - u_source.first_beat_edge;
    last_to_last = u_sink.last_beat_edge - u_source.last_beat_edge;
    wait_job_end(20000, status);
    check_job_end(int'(case_config[CFG_TILES_DONE]), int'(case_config[CFG_CLAMP_COUNT]),
                  case_config[CFG_STATUS], 32'h7F);
    $display("%s: first input beat to first output beat %0d cycles, last input beat to last output beat %0d cycles",
             name, in_to_out, last_to_last);
  endtask

  task automatic test_workload();
    longint short_cycles;
    longint long_cycles;
    longint short_last;
    longint long_last;
    longint difference;
    longint model_iteration;
    longint model_tile;
    longint tile_50;
    longint job_first;
    longint job_last;
    int     lanes;

    timed_tile("cycles_short", short_cycles, short_last);
    timed_tile("cycles_long", long_cycles, long_last);
    model_iteration = case_config[CFG_ITERATION_CYCLES];
    model_tile      = case_config[CFG_TILE_CYCLES_MAX];
    difference      = long_cycles - short_cycles;
    $display("FIGURE iteration_cycles %0d", (difference + 2) / 4);
    $display("FIGURE tile_cycles %0d", long_last);
    $display("4 iterations: %0d cycles at the ports, lane model 4 x %0d", difference, model_iteration);
    $display("tile of 6 iterations: %0d cycles from its last input beat to its last output beat, lane model %0d from its start",
             long_last, model_tile);
    if (difference != 4 * model_iteration) begin
      fail($sformatf("4 iterations took %0d cycles at the ports, the lane's count is 4 x %0d",
                     difference, model_iteration));
    end
    if (difference > 4 * 1040) begin
      fail($sformatf("4 iterations took %0d cycles, over 4 x 1040", difference));
    end
    tile_50 = long_last + 44 * (difference / 4);
    $display("FIGURE tile_cycles_50 %0d", tile_50);
    $display("FIGURE load_cycles %0d", long_last - model_tile);
    if (long_last - model_tile < LOAD_CYCLES || long_last - model_tile > LOAD_CYCLES + LOAD_MARGIN) begin
      fail($sformatf("tile took %0d cycles from its last input beat, the lane's %0d and a load of %0d plus up to %0d",
                     long_last, model_tile, LOAD_CYCLES, LOAD_MARGIN));
    end
    if (tile_50 > TILE_50_CYCLES) begin
      fail($sformatf("a tile of 50 iterations would take %0d cycles with loading, over the specification's %0d",
                     tile_50, TILE_50_CYCLES));
    end

    // sustained job on every lane
    u_sink.lane_tiles   = '{default: 0};
    u_sink.highest_lane = -1;
    job_first = u_sink.edge_count;
    $display("FIGURE busy_from_ns %0d", longint'($realtime));
    run_case("workload", 100, 0, 200000);
    job_last = u_sink.last_beat_edge;
    $display("FIGURE busy_to_ns %0d", longint'($realtime));
    lanes = u_sink.highest_lane + 1;
    if (lanes != 3 && lanes != 4) begin
      fail($sformatf("tile flow came from %0d lanes, the engine has 3 or 4", lanes));
    end
    for (int lane = 0; lane < lanes; lane++) begin
      $display("lane %0d: %0d tiles", lane, u_sink.lane_tiles[lane]);
      if (u_sink.lane_tiles[lane] == 0) begin
        fail($sformatf("lane %0d took no tile of the workload", lane));
      end
    end
    $display("FIGURE tiles %0d", case_config[CFG_TILES_DONE]);
    $display("FIGURE lanes %0d", lanes);
    $display("FIGURE cycles %0d", job_last - job_first);
    $display("FIGURE cycles_per_tile %0d", (job_last - job_first) / case_config[CFG_TILES_DONE]);
    $display("FIGURE frame_rate_fps %0.1f", 850.0e6 * lanes / (1580.0 * tile_50));

    // idle window, clock running and no tile loaded
    clocks(200);
    $display("FIGURE idle_from_ns %0d", longint'($realtime));
    clocks(2000);
    $display("FIGURE idle_to_ns %0d", longint'($realtime));
  endtask

  // ------------------------------------------------------------
  // Run: back-pressure
  // ------------------------------------------------------------

  bit vary_ready = 0;

  initial begin
    forever begin
      clocks(50 + ($urandom % 400));
      if (vary_ready) begin
        u_sink.ready_percent = 5 + ($urandom % 90);
        u_sink.hold_low      = ($urandom % 8) == 0;
      end
    end
  end

  task automatic test_backpressure();
    vary_ready = 1;
    run_case("workload", 50, 30, 300000);
    vary_ready      = 0;
    u_sink.hold_low = 0;
  endtask

  // ------------------------------------------------------------
  // Run: pyramid rows
  // ------------------------------------------------------------

  // The second job holds the last frame row back until the last tile
  // is leaving, and then takes only the header of the last output
  // packet for a while. The job must not end while the rest of that
  // packet waits in the output stage.
  task automatic test_pyramid();
    logic [31:0] status;
    int last_row;
    int tiles_before;

    run_case("pyramid", 60, 25, 100000);
    if (u_sink.rows_received != case_config[CFG_LEVEL1_ROWS] + case_config[CFG_LEVEL2_ROWS]) begin
      fail($sformatf("%0d pyramid rows checked", u_sink.rows_received));
    end

    configure();
    clear_flags();
    expect_all();
    u_sink.ready_percent = 100;
    u_source.gap_percent = 0;
    tiles_before         = u_sink.tiles_received;
    start_job();
    last_row = -1;
    for (int packet = 0; packet < packet_first.size(); packet++) begin
      if (packet_type(input_header(packet)) == FRAME_ROW) last_row = packet;
    end
    for (int packet = 0; packet < packet_first.size(); packet++) begin
      if (packet != last_row) send_packet(packet);
    end
    while (!(u_sink.in_packet && u_sink.tiles_received == tiles_before + case_config[CFG_TILE_PACKETS] - 1
             && packet_type(u_sink.packet[0]) == TILE_FLOW)) begin
      @(negedge clk);
    end
    u_sink.hold_low = 1;
    send_packet(last_row);
    clocks(600);
    u_sink.hold_last_cycles = 400;
    u_sink.hold_low         = 0;
    wait_job_end(20000, status);
    check_job_end(int'(case_config[CFG_TILES_DONE]), int'(case_config[CFG_CLAMP_COUNT]),
                  case_config[CFG_STATUS], 32'h7F);
    if (u_sink.hold_last_cycles != 0) begin
      fail("the last output packet of the held job was never refused");
    end

    u_sink.ready_percent = 70;
    u_source.gap_percent = 20;
    random_frame(640, 8);
    random_frame(64, 6);
    short_frames();
  endtask

  // A random frame whose pyramid rows are computed here from the
  // specification's formula, followed by the still tile of the special
  // case to end the job. Its pixels lie from lowest to highest.
  task automatic random_frame(int width, int height, int lowest = 0, int highest = 255);
    logic [31:0] status;
    int    frame[];
    int    level1[];
    int    level2[];
    beat_t packet[$];

    load_case("special");
    configure();
    u_host.write(ADDR_FRAME_SIZE, {6'd0, 10'(height), 6'd0, 10'(width)});
    u_sink.frame_width  = width;
    u_sink.frame_height = height;
    set_job_tiles(1);
    clear_flags();
    frame = new[width * height];
    foreach (frame[index]) frame[index] = lowest + $urandom % (highest - lowest + 1);
    pyramid_level(frame, width, height, level1);
    pyramid_level(level1, width / 2, height / 2, level2);
    for (int row = 0; row < height / 2; row++) begin
      pyramid_row_packet(1, row, level1, width / 2, packet);
      u_sink.expect_row(1, packet);
    end
    for (int row = 0; row < height / 4; row++) begin
      pyramid_row_packet(2, row, level2, width / 4, packet);
      u_sink.expect_row(2, packet);
    end
    expect_tile(16'h3000);
    start_job();
    for (int row = 0; row < height; row++) begin
      frame_row_packet(row, frame, width, packet);
      send_beats(packet);
    end
    send_tile(16'h3000);
    wait_job_end(40000, status);
    check_job_end(1, expected_clamps(16'h3000), 32'h2, 32'h7F);
    $display("random %0d x %0d frame: %0d level 1 and %0d level 2 rows checked", width, height, height / 2,
             height / 4);
  endtask

  // Frames of 4 and 5 rows. Level 1 then has two rows, so the only
  // level-2 row is the one owed after the frame, whose taps are level-1
  // rows -2 to 1, and rows -2 and -1 read row 0 (weights 11 and 5). Each
  // short frame follows a taller one of bright pixels, which leaves
  // level-1 rows 2 and 3 of its own in level-2 slots 2 and 3 of the line
  // buffer. The short frame's pixels are dark, so taps that read those
  // stale slots with weights 1 and 4 raise every pixel of the level-2 row
  // by some 5 x 16 x 65 / 256 = 20 levels or more. One pair is at the
  // widest frame, the other at the narrowest.
  task automatic short_frames();
    random_frame(640, 8, 160, 255);
    random_frame(640, 4, 0, 95);
    random_frame(64, 12, 160, 255);
    random_frame(64, 5, 0, 95);
  endtask

  // ------------------------------------------------------------
  // Run: core reset in mid-traffic
  // ------------------------------------------------------------
  // Three tiles and the first 40 beats of a fourth go in, then the
  // first result is stalled after 20 beats. The core reset hits with
  // both packets cut and the rest of the cut input packet offered.
  // After it the parser must drop that rest, the cut output packet
  // ends at the next header, and every tile is sent again.

  task automatic test_core_reset();
    logic [31:0] status;
    int tags[$] = '{16'h3000, 16'h3100, 16'h3200, 16'h3201};
    int cut;
    int clamps;
    longint waited;
    longint beats_before;

    load_case("special");
    configure();
    set_job_tiles(16);
    clear_flags();
    u_host.write(ADDR_IRQ_ENABLE, 32'h2);
    foreach (tags[index]) expect_tile(tags[index]);
    u_sink.ready_percent = 30;
    start_job();
    for (int index = 0; index < 3; index++) send_tile(tags[index]);
    cut = tile_packet_index(tags[3]);
    send_words(cut, 0, 40);

    // first result stalled after 20 beats
    waited = 0;
    while (!(u_sink.in_packet && u_sink.packet.size() >= 20)) begin
      @(negedge clk);
      waited++;
      if (waited > 30000) begin
        fail("no output packet started before the core reset");
        return;
      end
    end
    u_sink.hold_low = 1;
    while (u_source.pending() != 0) @(negedge clk);
    clocks(20);
    if (u_source.packet_beats == 0 || u_sink.tiles_received != 0) begin
      fail($sformatf("core reset not in mid-traffic: %0d beats of the input packet taken, %0d tiles out",
                     u_source.packet_beats, u_sink.tiles_received));
    end

    // reset with the rest of the cut input packet offered and ready high
    send_words(cut, 40, packet_words[cut] - 40);
    u_sink.hold_low      = 0;
    u_sink.ready_percent = 100;
    assert_core_reset();
    clocks(61);
    core_release_delay = 0;
    -> release_core_reset;
    u_host.read_status(status);
    if (status !== 32'h4) begin
      fail($sformatf("STATUS 0x%02x in the first access after the core reset, expected ABORT alone", status));
    end
    if (reg_irq !== 1'b1) begin
      fail("reg_irq low after a core reset with the abort interrupt enabled");
    end
    u_host.expect_read(ADDR_JOB_TILES, 32'd16, "JOB_TILES after a core reset");
    check_configuration("configuration after a core reset");
    beats_before = u_sink.beats_received;
    clocks(300);
    if (u_sink.beats_received != beats_before) begin
      fail("output beats after the core reset while idle");
    end

    // the same tiles again
    set_job_tiles(4);
    clear_flags();
    u_sink.ready_percent = 40;
    start_job();
    foreach (tags[index]) send_tile(tags[index]);
    wait_job_end(40000, status);
    clamps = 0;
    foreach (tags[index]) clamps = clamps + expected_clamps(tags[index]);
    check_job_end(4, clamps, 32'h2, 32'h5F);
    if (u_sink.cut_packets != 1) begin
      fail($sformatf("%0d cut output packets seen, expected 1", u_sink.cut_packets));
    end
  endtask

  // ------------------------------------------------------------
  // Run: register reset in mid-job
  // ------------------------------------------------------------
  // A STATUS read is held over the register reset and must be taken in
  // the first cycle after the window. The job keeps its captured
  // configuration, and a START while BUSY is dropped.

  task automatic test_reg_reset();
    logic [31:0] status;
    int tags[$] = '{16'h3100, 16'h3200, 16'h3201, 16'h3000};
    int clamps;

    load_case("special");
    configure();
    set_job_tiles(tags.size());
    clear_flags();
    u_host.write(ADDR_IRQ_ENABLE, 32'h1);
    clamps = 0;
    foreach (tags[index]) begin
      expect_tile(tags[index]);
      clamps = clamps + expected_clamps(tags[index]);
    end
    u_sink.ready_percent = 70;
    start_job();
    foreach (tags[index]) send_tile(tags[index]);
    clocks(1500);

    set_reg_reset(1'b0);
    u_host.idle(2);
    read_after_reg_reset(3, status);
    if (status !== 32'h1) begin
      fail($sformatf("STATUS 0x%02x in the first access after the register reset, expected BUSY alone", status));
    end
    check_defaults("configuration after the register reset");

    // configuration written while BUSY, and a START that must be dropped
    u_host.write(ADDR_ITERATIONS, 32'd9);
    u_host.write(ADDR_JOB_TILES, 32'd1);
    u_host.write(ADDR_CTRL, CTRL_START);
    wait_status(STATUS_START_PENDING, 1'b0, 16, "START while BUSY does not complete its handshake", status);
    if (status[STATUS_BUSY] !== 1'b1 || status[STATUS_DONE] !== 1'b0) begin
      fail($sformatf("STATUS 0x%02x after a START while BUSY", status));
    end

    // a START pending when the register reset hits is withdrawn
    u_host.write(ADDR_CTRL, CTRL_START);
    set_reg_reset(1'b0);
    u_host.idle(2);
    read_after_reg_reset(0, status);
    if (status !== 32'h1) begin
      fail($sformatf("STATUS 0x%02x after a register reset with a START pending, expected BUSY alone", status));
    end

    wait_job_end(60000, status);
    check_job_end(tags.size(), clamps, 32'h2, 32'h5F);
    repeat (12) begin
      u_host.read_status(status);
      if (status[STATUS_BUSY]) begin
        fail("a job started after the one running at the START");
      end
      u_host.idle(8);
    end
  endtask

  // ------------------------------------------------------------
  // Run: two tiles back to back on one lane
  // ------------------------------------------------------------
  // Each tile goes in once the one before has left, so the lowest idle
  // lane takes all three. The band tile ends with rows skipped and the
  // still tile with a zero residual, so state carried over shows in the
  // tile that follows.

  task automatic test_back_to_back();
    int tags[$] = '{16'h1300, 16'h1400, 16'h1000, 16'h1100};
    load_case("workload");
    u_sink.ready_percent = 100;
    run_tiles(tags, 1, 80000);
    foreach (tags[index]) begin
      if (u_sink.lane_of_tag[tags[index]] != u_sink.lane_of_tag[tags[0]]) begin
        fail($sformatf("tile 0x%04x ran on lane %0d, tile 0x%04x on lane %0d", tags[index],
                       u_sink.lane_of_tag[tags[index]], tags[0], u_sink.lane_of_tag[tags[0]]));
      end
    end
  endtask

  // ------------------------------------------------------------
  // Run: motion boundary, clamped warps, unknown packet
  // ------------------------------------------------------------

  task automatic test_boundary();
    load_case("special");
    if (expected_clamps(16'h3200) == 0 || expected_clamps(16'h3201) == 0) begin
      fail("the clamp tiles of the special case clamp no pixel");
    end
    run_case("special", 80, 10, 60000);
    u_sink.ready_percent = 100;
    u_source.gap_percent = 0;
    run_tiles('{16'h3100, 16'h3201}, 0, 60000, 3);
    zero_iteration_tiles();
  endtask

  // With ITERATIONS = 0 a tile returns its initial flow, so the loader's
  // upsampling, saturation and clamp count are checked against the
  // specification's formulas on coarse flow of every size. The tiles are
  // made here: random coarse flow up to 8, 1 and 128 pixels, the two
  // extreme values, and no coarse flow with a large displacement.
  task automatic zero_iteration_tiles();
    logic [31:0] status;
    int    count;
    int    total_clamps;
    beat_t packets[$];
    int    lengths[$];

    load_case("special");
    configure();
    u_host.write(ADDR_ITERATIONS, 32'd0);
    count = 6;
    set_job_tiles(count);
    clear_flags();
    total_clamps = 0;
    packets.delete();
    lengths.delete();
    for (int tile = 0; tile < count; tile++) begin
      int    coarse_u[];
      int    coarse_v[];
      int    current[];
      int    window[];
      int    range;
      int    clamps;
      int    dx;
      int    dy;
      beat_t packet[$];
      beat_t expected[$];
      coarse_u = new[144];
      coarse_v = new[144];
      current  = new[484];
      window   = new[900];
      case (tile)
        0:       range = 2048;
        1:       range = 256;
        2:       range = 32768;
        default: range = 0;
      endcase
      foreach (coarse_u[index]) begin
        if (tile == 3) begin
          coarse_u[index] = -32768;
          coarse_v[index] = 32767;
        end else if (tile == 4) begin
          coarse_u[index] = 32767;
          coarse_v[index] = -32768;
        end else begin
          coarse_u[index] = $signed($urandom % (2 * range)) - range;
          coarse_v[index] = $signed($urandom % (2 * range)) - range;
        end
      end
      foreach (current[index]) current[index] = $urandom % 256;
      foreach (window[index])  window[index]  = $urandom % 256;
      dx = (tile == 5) ? 9 : $signed($urandom % 7) - 3;
      dy = (tile == 5) ? -6 : $signed($urandom % 7) - 3;
      zero_iteration_tile(16'h7000 + tile, tile % 3, dx, dy, tile != 5, coarse_u, coarse_v, current, window,
                          packet, expected, clamps);
      u_sink.expect_tile(expected);
      total_clamps = total_clamps + clamps;
      foreach (packet[index]) packets.push_back(packet[index]);
      lengths.push_back(packet.size());
    end
    start_job();
    begin
      int first;
      first = 0;
      foreach (lengths[tile]) begin
        beat_t packet[$];
        packet.delete();
        for (int index = 0; index < lengths[tile]; index++) packet.push_back(packets[first + index]);
        send_beats(packet);
        first = first + lengths[tile];
      end
    end
    wait_job_end(40000, status);
    check_job_end(count, total_clamps, 32'h2, 32'h7F);
    $display("%0d tiles at 0 iterations checked against the initial flow, %0d pixels clamped", count, total_clamps);
  endtask

  // ------------------------------------------------------------
  // Run: textured still band and moving band, and a CG restart
  // ------------------------------------------------------------
  // The restart case's tiles have indefinite coefficient blocks, so the
  // lane restarts CG and the job ends with RESTARTED, which the next
  // START must clear.

  task automatic test_skip();
    int tags[$];

    load_case("band");
    foreach (tile_first[tag]) begin
      if (flow_skip_mask(case_tiles[tile_first[tag]]) == 0) begin
        fail("the band case skips no row");
      end
    end
    run_case("band", 100, 0, 40000);
    case_tags(tags);
    run_tiles(tags, 0, 60000, 4);

    load_case("restart");
    if (!case_config[CFG_STATUS][STATUS_RESTARTED]) begin
      fail("the restart case sets no RESTARTED");
    end
    run_case("restart", 100, 0, 80000);
    case_tags(tags);
    run_tiles(tags, 0, 80000, 2);
    run_case("cycles_short", 100, 0, 20000);
  endtask

  // ------------------------------------------------------------
  // Run: zero residual and every row still
  // ------------------------------------------------------------
  // With SKIP_THRESHOLD at its maximum every row is still in the
  // sampled sweep, iteration K + 1, and the lane's turn decision ends
  // the tile there with the whole row mask set. The tile at 6
  // iterations with K = 1 therefore returns the flow and iteration
  // count of the same tile at 2 iterations without skipping, with
  // every kept row marked in its header.

  task automatic test_zero_residual();
    logic [31:0] status;
    beat_t expected[$];
    beat_t header;

    load_case("special");
    run_tiles('{16'h3000}, 0, 20000);

    load_case("cycles_short");
    configure();
    u_host.write(ADDR_ITERATIONS, 32'd6);
    u_host.write(ADDR_SKIP, 32'h101);
    u_host.write(ADDR_SKIP_THRESHOLD, 32'hFFFF);
    clear_flags();
    expected.delete();
    for (int index = 0; index < FLOW_BEATS; index++) begin
      expected.push_back(case_tiles[index]);
    end
    header        = expected[0];
    header[63:48] = 16'hFFFF;
    expected[0]   = header;
    u_sink.expect_tile(expected);
    start_job();
    send_all();
    wait_job_end(20000, status);
    check_job_end(1, expected_clamps(packet_tag(header)), 32'h2, 32'h5F);
  endtask

  // ------------------------------------------------------------
  // Run: core reset during the start handshake
  // ------------------------------------------------------------
  // A START written while the core is in reset, and STARTs followed by
  // a core reset a few cycles later, must leave the engine idle. The
  // next START then runs a job normally.

  task automatic check_stays_idle(string what);
    logic [31:0] status;
    wait_status(STATUS_START_PENDING, 1'b0, 16, {what, ": the start handshake does not complete"}, status);
    repeat (8) begin
      u_host.read_status(status);
      if (status[STATUS_BUSY]) begin
        fail($sformatf("%s: a job started by itself, STATUS 0x%02x", what, status));
      end
      u_host.idle(10);
    end
  endtask

  event assert_core_reset_later;
  real  core_assert_delay_ns = 0.0;

  initial begin
    forever begin
      @(assert_core_reset_later);
      #(core_assert_delay_ns);
      rst_n = 1'b0;
    end
  end

  task automatic test_start_reset();
    load_case("cycles_short");
    configure();
    clear_flags();

    // START written while the core is in reset
    assert_core_reset();
    u_host.write(ADDR_CTRL, CTRL_START);
    clocks(20);
    set_core_reset(1'b1);
    check_stays_idle("START during a core reset");

    // core reset at steps across the start handshake, from before the
    // request rises to after the core has taken it
    for (int step = 0; step < 10; step++) begin
      clear_flags();
      u_source.ready_allowed = 1;
      core_assert_delay_ns   = 2.9 * step + 0.3;
      -> assert_core_reset_later;
      u_host.write(ADDR_CTRL, CTRL_START);
      while (rst_n) @(negedge clk);
      clocks(3);
      u_source.ready_allowed = 0;
      clocks(20);
      set_core_reset(1'b1);
      check_stays_idle($sformatf("core reset %0.1f ns after the START write began", core_assert_delay_ns));
    end

    // a normal job afterwards
    run_case("cycles_short", 100, 0, 20000);
  endtask

  // ------------------------------------------------------------
  // Run: CLEAR, interrupts and DONE while START_PENDING
  // ------------------------------------------------------------

  task automatic test_clear();
    logic [31:0] status;
    logic [31:0] first;
    logic [31:0] second;

    // abort interrupt from the power-up reset
    u_host.write(ADDR_IRQ_ENABLE, 32'h2);
    u_host.read_status(status);
    if (reg_irq !== 1'b1) fail("reg_irq low with ABORT and its interrupt enabled");
    u_host.write(ADDR_IRQ_ENABLE, 32'h1);
    u_host.read_status(status);
    if (reg_irq !== 1'b0) fail("reg_irq high with only the done interrupt enabled and DONE low");

    // CLEAR, and a second CLEAR while the first is pending
    u_host.write(ADDR_IRQ_ENABLE, 32'h3);
    u_host.write(ADDR_CTRL, CTRL_CLEAR);
    u_host.write(ADDR_CTRL, CTRL_CLEAR);
    u_host.read_status(status);
    if (!status[STATUS_CLEAR_PENDING]) begin
      fail($sformatf("STATUS 0x%02x right after CLEAR, CLEAR_PENDING expected", status));
    end
    wait_status(STATUS_CLEAR_PENDING, 1'b0, 16, "CLEAR does not complete", status);
    if (status !== 32'h0) fail($sformatf("STATUS 0x%02x after CLEAR", status));

    // a job with a packet of unknown type in front
    load_case("cycles_short");
    configure();
    expect_all();
    start_job();
    u_source.push({2'b01, 128'h1234_000B});
    u_source.push({2'b00, 128'h55 << 64});
    u_source.push({2'b10, 128'hAA});
    send_all();
    wait_job_end(20000, status);
    check_job_end(1, int'(case_config[CFG_CLAMP_COUNT]), case_config[CFG_STATUS] | (1 << STATUS_BAD_PACKET), 32'h7F);
    if (reg_irq !== 1'b1) fail("reg_irq low with DONE and its interrupt enabled");

    // START with DONE still set: DONE reads 0 while the start is pending
    u_source.ready_allowed = 1;
    u_host.write(ADDR_CTRL, CTRL_START);
    u_host.read_status(status);
    if (!status[STATUS_START_PENDING]) begin
      fail($sformatf("STATUS 0x%02x right after START, START_PENDING expected", status));
    end
    wait_status(STATUS_START_PENDING, 1'b0, 16, "START does not complete", status);
    if (status !== 32'h1) begin
      fail($sformatf("STATUS 0x%02x once the start is taken, expected BUSY alone", status));
    end
    expect_all();
    check_counters_held();
    send_all();
    wait_job_end(20000, status);
    check_job_end(1, int'(case_config[CFG_CLAMP_COUNT]), case_config[CFG_STATUS], 32'h7F);

    // START and CLEAR in one write
    u_source.ready_allowed = 1;
    u_host.write(ADDR_CTRL, CTRL_START | CTRL_CLEAR);
    wait_status(STATUS_START_PENDING, 1'b0, 16, "START with CLEAR does not complete", status);
    wait_status(STATUS_CLEAR_PENDING, 1'b0, 16, "CLEAR with START does not complete", status);
    expect_all();
    send_all();
    wait_job_end(20000, status);
    check_job_end(1, int'(case_config[CFG_CLAMP_COUNT]), case_config[CFG_STATUS], 32'h7F);

    // accesses back to back
    u_host.read_pair(ADDR_ID, ADDR_ITERATIONS, first, second);
    if (first !== ID_VALUE || second !== case_config[CFG_ITERATIONS]) begin
      fail($sformatf("back-to-back reads gave 0x%08x and 0x%08x", first, second));
    end

    // register reset alone: the interrupt falls, DONE stays
    set_reg_reset(1'b0);
    u_host.idle(3);
    read_after_reg_reset(2, status);
    if (status !== case_config[CFG_STATUS]) begin
      fail($sformatf("STATUS 0x%02x after a register reset, the core still holds 0x%02x", status,
                     case_config[CFG_STATUS]));
    end
    if (reg_irq !== 1'b0) fail("reg_irq high after a register reset");
    check_defaults("configuration after the register reset");

    // core reset alone: ABORT and its interrupt
    u_host.write(ADDR_IRQ_ENABLE, 32'h2);
    core_reset(64);
    u_host.read_status(status);
    if (status !== 32'h4) begin
      fail($sformatf("STATUS 0x%02x after a core reset, expected ABORT alone", status));
    end
    if (reg_irq !== 1'b1) fail("reg_irq low after a core reset with the abort interrupt enabled");
    clear_flags();
    if (reg_irq !== 1'b0) fail("reg_irq high after CLEAR");
  endtask

  // ------------------------------------------------------------
  // Run: power-up and register map
  // ------------------------------------------------------------

  task automatic test_power_up();
    logic [31:0] status;
    logic [7:0]  writable[$] = '{ADDR_IRQ_ENABLE, ADDR_FRAME_SIZE, ADDR_JOB_TILES, ADDR_ITERATIONS,
                                 ADDR_LAMBDA, ADDR_SKIP, ADDR_SKIP_THRESHOLD};
    logic [7:0]  others[$]   = '{ADDR_ID, ADDR_CTRL, ADDR_STATUS, ADDR_TILES_DONE, ADDR_CLAMP_COUNT,
                                 8'h0C, 8'h0F, 8'h10, 8'h44, 8'h80, 8'h8A, 8'hFF};

    // map and reset values
    u_host.expect_read(ADDR_ID, ID_VALUE, "ID");
    u_host.expect_read(ADDR_CTRL, 32'h0, "CTRL reads 0");
    u_host.expect_read(ADDR_TILES_DONE, 32'h0, "TILES_DONE after power-up");
    u_host.expect_read(ADDR_CLAMP_COUNT, 32'h0, "CLAMP_COUNT after power-up");
    check_defaults("reset value");

    // every writable bit, and no other
    foreach (writable[index]) begin
      u_host.write(writable[index], 32'hFFFF_FFFF);
      u_host.expect_read(writable[index], register_mask(writable[index]), "all ones written");
      u_host.write(writable[index], 32'h0);
      u_host.expect_read(writable[index], 32'h0, "zero written");
    end
    foreach (writable[index]) begin
      u_host.write(writable[index], (32'h9E37_79B9 * (index + 1)) & register_mask(writable[index]));
    end
    foreach (others[index]) begin
      if (others[index] != ADDR_CTRL) u_host.write(others[index], 32'hFFFF_FFFF);
    end
    foreach (writable[index]) begin
      u_host.expect_read(writable[index], (32'h9E37_79B9 * (index + 1)) & register_mask(writable[index]),
                         "after writes to other addresses");
    end
    foreach (others[index]) begin
      if (others[index] > ADDR_CLAMP_COUNT) u_host.expect_read(others[index], 32'h0, "unmapped address");
    end
    u_host.expect_read(ADDR_ID, ID_VALUE, "ID after a write");
    u_host.write(ADDR_IRQ_ENABLE, 32'h0);
    u_host.read_status(status);
    if (status !== 32'h4) fail($sformatf("STATUS 0x%02x after writes, expected 0x4", status));

    // input offered while idle is refused
    load_case("cycles_short");
    send_all();
    clocks(400);
    if (u_source.accepted_beats != 0) fail("input beats taken before any START");

    // register reset alone while idle
    configure();
    set_reg_reset(1'b0);
    u_host.idle(2);
    read_after_reg_reset(1, status);
    if (status !== 32'h4) fail($sformatf("STATUS 0x%02x after a register reset while idle", status));
    check_defaults("configuration after the register reset");

    // core reset alone while idle keeps the configuration
    configure();
    clear_flags();
    core_reset(12);
    clocks(40);
    u_host.read_status(status);
    if (status !== 32'h4) fail($sformatf("STATUS 0x%02x after a core reset while idle", status));
    check_configuration("configuration after a core reset");

    // the offered tile runs once a job starts
    clear_flags();
    expect_all();
    start_job();
    wait_job_end(20000, status);
    check_job_end(1, int'(case_config[CFG_CLAMP_COUNT]), case_config[CFG_STATUS], 32'h7F);

    // both resets again, the register side released first
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    clocks(12);
    if (s_axis_tready || m_axis_tvalid || reg_ack || reg_irq) begin
      fail("a handshake output is high during the second power-up reset");
    end
    read_after_reg_reset(0, status);
    if (status !== 32'h4) fail($sformatf("STATUS 0x%02x with the core still in reset", status));
    check_control_outputs_known("after the register reset");
    set_core_reset(1'b1);
    clocks(40);
    check_control_outputs_known("after the core reset");
    u_host.read_status(status);
    if (status !== 32'h4) fail($sformatf("STATUS 0x%02x after the second power-up", status));
    check_defaults("configuration after the second power-up");
  endtask

  // ------------------------------------------------------------
  // Dispatch
  // ------------------------------------------------------------

  string  test_name;
  longint watchdog_cycles;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    case (test_name)
      "workload":      watchdog_cycles = 300000;
      "backpressure":  watchdog_cycles = 300000;
      default:         watchdog_cycles = 150000;
    endcase
    #(period_ns * watchdog_cycles);
    fail($sformatf("watchdog: run %s not finished after %0d cycles", test_name, watchdog_cycles));
  end

  initial begin
    #0;
    $display("run %s, clk period %0.3f ns", test_name, period_ns);
    power_up();
    case (test_name)
      "workload":      test_workload();
      "backpressure":  test_backpressure();
      "pyramid":       test_pyramid();
      "core_reset":    test_core_reset();
      "reg_reset":     test_reg_reset();
      "back_to_back":  test_back_to_back();
      "boundary":      test_boundary();
      "skip":          test_skip();
      "zero_residual": test_zero_residual();
      "start_reset":   test_start_reset();
      "clear":         test_clear();
      "power_up":      test_power_up();
      default:         fail($sformatf("unknown test %s", test_name));
    endcase
    clocks(10);
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
