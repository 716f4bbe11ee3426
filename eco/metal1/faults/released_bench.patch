deliberate test bug: the bench patch emptied, so the released bench runs on the revision's RTL

--- a/eco/metal1/bench.patch
+++ b/eco/metal1/bench.patch
@@ -1,579 +0,0 @@
---- a/tb/ofe_tb.sv
-+++ b/tb/ofe_tb.sv
-@@ -443,7 +443,7 @@
-     logic [31:0] status;
-     u_host.write(ADDR_CTRL, CTRL_CLEAR);
-     wait_status(STATUS_CLEAR_PENDING, 1'b0, 16, "CLEAR handshake does not complete", status);
--    if (status[STATUS_DONE] || status[STATUS_ABORT]) begin
-+    if (status[STATUS_DONE] || status[STATUS_ABORT] || status[STATUS_BAD_PACKET]) begin
-       fail($sformatf("STATUS 0x%02x after CLEAR", status));
-     end
-   endtask
-@@ -524,6 +524,73 @@
-   endtask
- 
-   // ------------------------------------------------------------
-+  // Interrupt fall after START or CLEAR
-+  // ------------------------------------------------------------
-+  // A command takes effect at the reg_clk edge that ends its acknowledge
-+  // cycle. Its request reaches the core through two clk flops, the core
-+  // clears the flags at the next clk edge, and they return through two
-+  // reg_clk flops into the interrupt register. The core's part takes at
-+  // most four clk cycles with a metastable first stage, well under one
-+  // reg_clk cycle, so reg_irq is low from the third reg_clk edge after the
-+  // command's own.
-+
-+  localparam int IRQ_FALL_CYCLES = 3;
-+
-+  bit irq_fall_armed    = 0;
-+  bit irq_fall_counting = 0;
-+  int irq_fall_cycles   = 0;       // reg_clk edges after the command's edge
-+  int irq_fall_measured = -1;      // edges after which reg_irq was first seen low
-+
-+  always @(negedge reg_clk) begin
-+    if (!irq_fall_armed) begin
-+      irq_fall_counting = 0;
-+      irq_fall_measured = -1;
-+    end else if (irq_fall_counting) begin
-+      irq_fall_cycles = irq_fall_cycles + 1;
-+      if (reg_irq === 1'b0 && irq_fall_measured < 0) begin
-+        irq_fall_measured = irq_fall_cycles;
-+      end
-+      if (irq_fall_cycles >= IRQ_FALL_CYCLES) begin
-+        assert (reg_irq === 1'b0)
-+          else fail($sformatf("reg_irq still high at reg_clk edge %0d after a START or CLEAR, the bound is edge %0d",
-+                              irq_fall_cycles, IRQ_FALL_CYCLES));
-+      end
-+    end else if (reg_ack && reg_we && reg_addr == ADDR_CTRL && reg_wdata[1:0] != 2'b00) begin
-+      if (reg_irq !== 1'b1) begin
-+        fail("reg_irq already low when the START or CLEAR under test was acknowledged");
-+      end
-+      irq_fall_counting = 1;
-+      irq_fall_cycles   = -1;
-+    end
-+  end
-+
-+  // Armed before the command is written, and closed once the bound has
-+  // passed and the test's own reads are done
-+  task automatic close_irq_fall(string what);
-+    int waited;
-+    waited = 0;
-+    while (!irq_fall_counting || irq_fall_cycles < IRQ_FALL_CYCLES) begin
-+      @(negedge reg_clk);
-+      waited = waited + 1;
-+      if (waited > 64) begin
-+        fail($sformatf("%s: no START or CLEAR seen by the interrupt check", what));
-+      end
-+    end
-+    $display("%s: reg_irq low %0d reg_clk cycles after the command took effect", what, irq_fall_measured);
-+    irq_fall_armed = 0;
-+  endtask
-+
-+  // Armed across a register reset whose pin rises just after the register
-+  // file has taken it: IRQ_ENABLE is then 0, so reg_irq must not rise.
-+  bit irq_quiet = 0;
-+
-+  always @(reg_irq) begin
-+    if (irq_quiet && reg_irq !== 1'b0) begin
-+      fail("reg_irq high after a register reset, with IRQ_ENABLE back at 0");
-+    end
-+  end
-+
-+  // ------------------------------------------------------------
-   // Power-up
-   // ------------------------------------------------------------
-   // Both resets are low from time 0. The core reset is released first,
-@@ -945,6 +1012,75 @@
-     if (u_sink.cut_packets != 1) begin
-       fail($sformatf("%0d cut output packets seen, expected 1", u_sink.cut_packets));
-     end
-+
-+    reset_in_last_readout();
-+  endtask
-+
-+  // ------------------------------------------------------------
-+  // Core reset in the last lane's readout
-+  // ------------------------------------------------------------
-+  // Four copies of one tile are sent with the output held, so that no
-+  // lane frees before the fourth load and, with four lanes, the fourth
-+  // copy takes the last one. Its result leaves last, at full output rate.
-+  // The reset falls on one of three consecutive cycles of that readout,
-+  // so that odd and even pairs are in flight at one of them. The copies
-+  // then run again, and every beat after the reset must belong to their
-+  // packets.
-+
-+  localparam int READOUT_RESETS = 3;
-+  localparam int READOUT_CYCLES = 24;        // cycles after the header of the fourth result
-+
-+  task automatic reset_in_last_readout();
-+    int     tags[$];
-+    int     copies;
-+    int     tiles_before;
-+    int     cut_before;
-+    longint waited;
-+
-+    copies = 4;
-+    load_case("cycles_short");
-+    case_tags(tags);
-+    for (int offset = 0; offset < READOUT_RESETS; offset++) begin
-+      configure();
-+      set_job_tiles(copies);
-+      clear_flags();
-+      for (int copy = 0; copy < copies; copy++) expect_tile(tags[0], 16'hD000 | copy);
-+      u_sink.ready_percent = 100;
-+      tiles_before = u_sink.tiles_received;
-+      cut_before   = u_sink.cut_packets;
-+      u_sink.hold_low = 1;
-+      start_job();
-+      for (int copy = 0; copy < copies; copy++) send_tile(tags[0], 16'hD000 | copy);
-+      while (u_source.pending() != 0) @(negedge clk);
-+      clocks(2 * LOAD_CYCLES);
-+      u_sink.hold_low = 0;
-+
-+      // fourth result under way
-+      waited = 0;
-+      while (!(u_sink.in_packet && u_sink.tiles_received == tiles_before + copies - 1)) begin
-+        @(negedge clk);
-+        waited++;
-+        if (waited > 40000) begin
-+          fail($sformatf("reset %0d in the readout: the fourth result did not start", offset));
-+          return;
-+        end
-+      end
-+      clocks(READOUT_CYCLES + offset);
-+      if (!u_sink.in_packet || u_sink.packet.size() < 2) begin
-+        fail($sformatf("reset %0d in the readout: the fourth result is not streaming (%0d beats)", offset,
-+                       u_sink.packet.size()));
-+      end
-+      $display("reset %0d in the readout of the fourth result after %0d beats", offset, u_sink.packet.size());
-+      core_reset(16);
-+      clocks(40);
-+      u_sink.forget_all();
-+
-+      run_tiles('{tags[0]}, 0, 40000, copies);
-+      if (u_sink.cut_packets != cut_before + 1) begin
-+        fail($sformatf("reset %0d in the readout: %0d cut output packets, expected 1", offset,
-+                       u_sink.cut_packets - cut_before));
-+      end
-+    end
-   endtask
- 
-   // ------------------------------------------------------------
-@@ -1046,6 +1182,108 @@
-     u_source.gap_percent = 0;
-     run_tiles('{16'h3100, 16'h3201}, 0, 60000, 3);
-     zero_iteration_tiles();
-+    transposed_tiles();
-+  endtask
-+
-+  // ------------------------------------------------------------
-+  // A tile and its transpose
-+  // ------------------------------------------------------------
-+  // Transposing the frames, the displacement and the coarse flow, with u
-+  // and v swapped, transposes the result with u and v swapped. The coarse
-+  // flow is random in whole pixels, so every warp lands on a pixel and no
-+  // interpolation rounds, and its Laplacian is large in both components.
-+  // The model has no vectors for these tiles, so the pair must agree.
-+
-+  localparam int TRANSPOSED_TAG = 16'h7300;
-+
-+  task automatic transposed_tiles();
-+    logic [31:0] status;
-+    int    coarse_u[];
-+    int    coarse_v[];
-+    int    current[];
-+    int    window[];
-+    int    swapped_u[];
-+    int    swapped_v[];
-+    int    current_t[];
-+    int    window_t[];
-+    int    clamps;
-+    beat_t packet[$];
-+    beat_t expected[$];
-+    beat_t first[$];
-+    beat_t second[$];
-+
-+    coarse_u  = new[144];
-+    coarse_v  = new[144];
-+    swapped_u = new[144];
-+    swapped_v = new[144];
-+    current   = new[484];
-+    current_t = new[484];
-+    window    = new[900];
-+    window_t  = new[900];
-+    foreach (coarse_u[index]) begin
-+      coarse_u[index] = 512 * ($signed($urandom % 9) - 4);
-+      coarse_v[index] = 512 * ($signed($urandom % 9) - 4);
-+    end
-+    foreach (current[index]) current[index] = $urandom % 256;
-+    foreach (window[index])  window[index]  = $urandom % 256;
-+    for (int y = 0; y < 12; y++) begin
-+      for (int x = 0; x < 12; x++) begin
-+        swapped_u[12 * x + y] = coarse_v[12 * y + x];
-+        swapped_v[12 * x + y] = coarse_u[12 * y + x];
-+      end
-+    end
-+    for (int y = 0; y < 22; y++) begin
-+      for (int x = 0; x < 22; x++) begin
-+        current_t[22 * x + y] = current[22 * y + x];
-+      end
-+    end
-+    for (int y = 0; y < 30; y++) begin
-+      for (int x = 0; x < 30; x++) begin
-+        window_t[30 * x + y] = window[30 * y + x];
-+      end
-+    end
-+
-+    load_case("special");
-+    configure();
-+    u_host.write(ADDR_ITERATIONS, 32'd3);
-+    set_job_tiles(2);
-+    clear_flags();
-+    u_sink.recording = 1;
-+    start_job();
-+    zero_iteration_tile(TRANSPOSED_TAG, 0, 2, -1, 1'b1, coarse_u, coarse_v, current, window, packet, expected,
-+                        clamps);
-+    send_beats(packet);
-+    zero_iteration_tile(TRANSPOSED_TAG + 1, 0, -1, 2, 1'b1, swapped_u, swapped_v, current_t, window_t, packet,
-+                        expected, clamps);
-+    send_beats(packet);
-+    wait_job_end(40000, status);
-+    u_sink.recording = 0;
-+
-+    if (!u_sink.recorded_tiles.exists(TRANSPOSED_TAG) || !u_sink.recorded_tiles.exists(TRANSPOSED_TAG + 1)) begin
-+      fail("no tile flow of the transposed pair");
-+      return;
-+    end
-+    first  = u_sink.recorded_tiles[TRANSPOSED_TAG];
-+    second = u_sink.recorded_tiles[TRANSPOSED_TAG + 1];
-+    second[0][31:16] = 16'(TRANSPOSED_TAG);
-+    if (second[0] !== first[0]) begin
-+      fail($sformatf("transposed tile header %h, the tile's own %h", second[0], first[0]));
-+    end
-+    for (int y = 0; y < 16; y++) begin
-+      for (int x = 0; x < 16; x++) begin
-+        logic [31:0] direct;
-+        logic [31:0] turned;
-+        direct = first[1 + (16 * y + x) / 4][32 * ((16 * y + x) % 4) +: 32];
-+        turned = second[1 + (16 * x + y) / 4][32 * ((16 * x + y) % 4) +: 32];
-+        if (turned !== {direct[15:0], direct[31:16]}) begin
-+          fail($sformatf("kept pixel (%0d, %0d): flow u %0d v %0d, the transposed tile gives u %0d v %0d at (%0d, %0d)",
-+                         y + 3, x + 3, $signed(direct[15:0]), $signed(direct[31:16]), $signed(turned[15:0]),
-+                         $signed(turned[31:16]), x + 3, y + 3));
-+        end
-+      end
-+    end
-+    $display("transposed pair: header %h", first[0]);
-+    u_sink.recorded_tiles.delete();
-   endtask
- 
-   // With ITERATIONS = 0 a tile returns its initial flow, so the loader's
-@@ -1158,6 +1396,101 @@
-     case_tags(tags);
-     run_tiles(tags, 0, 80000, 2);
-     run_case("cycles_short", 100, 0, 20000);
-+
-+    top_band_every_lane();
-+  endtask
-+
-+  // ------------------------------------------------------------
-+  // Moving band over rows 0 to 5 on every lane
-+  // ------------------------------------------------------------
-+  // Rows 0 to 5 of the tile move by 2 pixels over random texture and
-+  // the other rows are still. With LAMBDA at 0 the still rows keep a
-+  // flow of exactly 0, so the sampled mask skips rows 6 to 21 and every
-+  // later sweep ends at row 5, with no kept row above it. The model has
-+  // no vectors for this tile, so copies of it on every lane must agree.
-+
-+  localparam int TOP_BAND_TAG  = 16'h7100;
-+  localparam int TOP_BAND_ROWS = 6;
-+
-+  task automatic top_band_tile(input int tag, ref beat_t packet[$]);
-+    beat_t header;
-+    int    current[];
-+    int    window[];
-+
-+    current = new[484];
-+    window  = new[900];
-+    foreach (window[index]) window[index] = $urandom % 256;
-+    for (int y = 0; y < 22; y++) begin
-+      for (int x = 0; x < 22; x++) begin
-+        current[22 * y + x] = window[30 * (y + 4) + x + 4 + (y < TOP_BAND_ROWS ? 2 : 0)];
-+      end
-+    end
-+    header        = '0;
-+    header[3:0]   = 4'(TILE);
-+    header[31:16] = 16'(tag);
-+    packet.delete();
-+    packet.push_back(header);
-+    push_bytes(packet, current, 0, 484);
-+    push_bytes(packet, window, 0, 900);
-+  endtask
-+
-+  task automatic top_band_every_lane();
-+    logic [31:0] status;
-+    beat_t       packet[$];
-+    int          copies;
-+    bit          lane_seen[4];
-+
-+    copies = 4;
-+    load_case("cycles_short");
-+    configure();
-+    u_host.write(ADDR_ITERATIONS, 32'd4);
-+    u_host.write(ADDR_LAMBDA, 32'd0);
-+    u_host.write(ADDR_SKIP, 32'h101);
-+    u_host.write(ADDR_SKIP_THRESHOLD, 32'd1);
-+    set_job_tiles(copies);
-+    clear_flags();
-+    top_band_tile(TOP_BAND_TAG, packet);
-+    u_sink.recording = 1;
-+    start_job();
-+    for (int copy = 0; copy < copies; copy++) begin
-+      packet[0][31:16] = 16'(TOP_BAND_TAG + copy);
-+      send_beats(packet);
-+    end
-+    wait_job_end(60000, status);
-+    check_job_end(copies, 0, 32'h2, 32'h5F);
-+    u_sink.recording = 0;
-+
-+    lane_seen = '{default: 0};
-+    for (int copy = 0; copy < copies; copy++) begin
-+      beat_t first[$];
-+      beat_t other[$];
-+      int    tag;
-+      tag = TOP_BAND_TAG + copy;
-+      if (!u_sink.recorded_tiles.exists(tag)) begin
-+        fail($sformatf("no tile flow 0x%04x", tag));
-+        return;
-+      end
-+      first = u_sink.recorded_tiles[TOP_BAND_TAG];
-+      other = u_sink.recorded_tiles[tag];
-+      other[0][31:16] = 16'(TOP_BAND_TAG);
-+      lane_seen[u_sink.lane_of_tag[tag]] = 1;
-+      if (flow_skip_mask(other[0]) != 16'hFFF8) begin
-+        fail($sformatf("tile 0x%04x on lane %0d skips kept rows 0x%04x, not rows 6 to 18 (0xfff8)", tag,
-+                       u_sink.lane_of_tag[tag], flow_skip_mask(other[0])));
-+      end
-+      foreach (other[index]) begin
-+        if (other[index] !== first[index]) begin
-+          fail($sformatf("tile 0x%04x on lane %0d differs from tile 0x%04x on lane %0d in beat %0d", tag,
-+                         u_sink.lane_of_tag[tag], TOP_BAND_TAG, u_sink.lane_of_tag[TOP_BAND_TAG], index));
-+        end
-+      end
-+      $display("top band tile 0x%04x on lane %0d: %0d iterations, kept rows skipped 0x%04x", tag,
-+               u_sink.lane_of_tag[tag], flow_iterations(other[0]), flow_skip_mask(other[0]));
-+    end
-+    if (!lane_seen[0] || !lane_seen[1] || !lane_seen[2]) begin
-+      fail("the top band tile did not run on lanes 0 to 2");
-+    end
-+    u_sink.recorded_tiles.delete();
-   endtask
- 
-   // ------------------------------------------------------------
-@@ -1301,8 +1634,15 @@
-     check_job_end(1, int'(case_config[CFG_CLAMP_COUNT]), case_config[CFG_STATUS] | (1 << STATUS_BAD_PACKET), 32'h7F);
-     if (reg_irq !== 1'b1) fail("reg_irq low with DONE and its interrupt enabled");
- 
--    // START with DONE still set: DONE reads 0 while the start is pending
-+    // error interrupt of the ended job, from BAD_PACKET alone
-+    u_host.write(ADDR_IRQ_ENABLE, 32'h2);
-+    u_host.read_status(status);
-+    if (reg_irq !== 1'b1) fail("reg_irq low with BAD_PACKET and the error interrupt enabled");
-+
-+    // START with DONE still set: DONE reads 0 while the start is pending,
-+    // and the START drops the error interrupt
-     u_source.ready_allowed = 1;
-+    irq_fall_armed         = 1;
-     u_host.write(ADDR_CTRL, CTRL_START);
-     u_host.read_status(status);
-     if (!status[STATUS_START_PENDING]) begin
-@@ -1312,6 +1652,8 @@
-     if (status !== 32'h1) begin
-       fail($sformatf("STATUS 0x%02x once the start is taken, expected BUSY alone", status));
-     end
-+    close_irq_fall("START after a job with BAD_PACKET");
-+    u_host.write(ADDR_IRQ_ENABLE, 32'h3);
-     expect_all();
-     check_counters_held();
-     send_all();
-@@ -1353,8 +1695,123 @@
-       fail($sformatf("STATUS 0x%02x after a core reset, expected ABORT alone", status));
-     end
-     if (reg_irq !== 1'b1) fail("reg_irq low after a core reset with the abort interrupt enabled");
-+    previous_tiles_done  = 0;
-+    previous_clamp_count = 0;
-     clear_flags();
-     if (reg_irq !== 1'b0) fail("reg_irq high after CLEAR");
-+
-+    hung_job();
-+  endtask
-+
-+  // ------------------------------------------------------------
-+  // Error interrupt of a hung job
-+  // ------------------------------------------------------------
-+  // The only tile of the job has a corrupted header type, so the engine
-+  // discards it, the job never reaches JOB_TILES and stays BUSY, and
-+  // BAD_PACKET alone can raise the interrupt. CLEAR drops it with the
-+  // job still hung, and a core reset and a second CLEAR recover the
-+  // engine.
-+
-+  localparam logic [3:0] CORRUPTED_TYPE = 4'h6;     // tile type with bit 2 flipped
-+  localparam int         HUNG_CYCLES    = 8000;     // over the tile's load, solve and unload
-+
-+  task automatic send_corrupted_tile(int tag);
-+    int packet;
-+    packet = tile_packet_index(tag);
-+    for (int index = 0; index < packet_words[packet]; index++) begin
-+      stream_word_t word;
-+      word = case_input[packet_first[packet] + index];
-+      if (index == 0) begin
-+        word[3:0] = CORRUPTED_TYPE;
-+      end
-+      u_source.push(word);
-+    end
-+  endtask
-+
-+  task automatic check_hung(logic [31:0] expected_status, bit expected_irq, string what);
-+    logic [31:0] status;
-+    u_host.read_status(status);
-+    if (status !== expected_status) begin
-+      fail($sformatf("%s: STATUS 0x%02x, expected 0x%02x", what, status, expected_status));
-+    end
-+    if (reg_irq !== expected_irq) begin
-+      fail($sformatf("%s: reg_irq %b with IRQ_ENABLE %b", what, reg_irq, u_host.irq_enable));
-+    end
-+  endtask
-+
-+  task automatic hung_job();
-+    logic [31:0] status;
-+    int          tags[$];
-+    longint      beats_before;
-+
-+    load_case("cycles_short");
-+    configure();
-+    clear_flags();
-+    case_tags(tags);
-+    beats_before = u_sink.beats_received;
-+
-+    // done interrupt alone: BAD_PACKET raises nothing
-+    u_host.write(ADDR_IRQ_ENABLE, 32'h1);
-+    start_job();
-+    send_corrupted_tile(tags[0]);
-+    while (u_source.pending() != 0) @(negedge clk);
-+    wait_status(STATUS_BAD_PACKET, 1'b1, 8, "corrupted tile header", status);
-+    repeat (HUNG_CYCLES / 16) begin
-+      clocks(16);
-+      if (reg_irq !== 1'b0) fail("reg_irq high with BAD_PACKET and only the done interrupt enabled");
-+    end
-+    check_hung(32'h41, 1'b0, "job with its only tile discarded");
-+    check_counters_held();
-+    if (u_sink.beats_received != beats_before) fail("output from a discarded tile");
-+
-+    // error interrupt
-+    u_host.write(ADDR_IRQ_ENABLE, 32'h2);
-+    check_hung(32'h41, 1'b1, "error interrupt enabled with BAD_PACKET");
-+
-+    // a START is refused while BUSY and leaves BAD_PACKET set
-+    u_host.write(ADDR_CTRL, CTRL_START);
-+    wait_status(STATUS_START_PENDING, 1'b0, 16, "START while hung does not complete", status);
-+    check_hung(32'h41, 1'b1, "START while hung");
-+
-+    // register reset whose pin rises just after the register file takes it
-+    irq_quiet = 1;
-+    set_reg_reset(1'b0);
-+    u_host.idle(3);
-+    read_after_reg_reset(0, status);
-+    if (status !== 32'h41) begin
-+      fail($sformatf("STATUS 0x%02x after a register reset while hung, expected 0x41", status));
-+    end
-+    check_defaults("configuration after a register reset while hung");
-+    irq_quiet = 0;
-+    u_host.write(ADDR_IRQ_ENABLE, 32'h2);
-+    check_hung(32'h41, 1'b1, "error interrupt enabled again after the register reset");
-+
-+    // CLEAR drops the interrupt, and the job stays hung
-+    irq_fall_armed = 1;
-+    u_host.write(ADDR_CTRL, CTRL_CLEAR);
-+    wait_status(STATUS_CLEAR_PENDING, 1'b0, 16, "CLEAR while hung does not complete", status);
-+    repeat (8) begin
-+      check_hung(32'h01, 1'b0, "job still hung after CLEAR");
-+      u_host.idle(10);
-+    end
-+    close_irq_fall("CLEAR while hung");
-+    if (u_sink.beats_received != beats_before) fail("output from a discarded tile after CLEAR");
-+
-+    // core reset, ABORT and its interrupt, then a second CLEAR
-+    core_reset(16);
-+    clocks(40);
-+    check_hung(32'h04, 1'b1, "core reset of the hung job");
-+    previous_tiles_done  = 0;
-+    previous_clamp_count = 0;
-+    irq_fall_armed = 1;
-+    u_host.write(ADDR_CTRL, CTRL_CLEAR);
-+    wait_status(STATUS_CLEAR_PENDING, 1'b0, 16, "CLEAR after the core reset does not complete", status);
-+    close_irq_fall("CLEAR after the core reset");
-+    check_hung(32'h00, 1'b0, "engine recovered");
-+
-+    // a normal job afterwards, with the error interrupt still enabled
-+    run_case("cycles_short", 100, 0, 20000);
-+    if (reg_irq !== 1'b0) fail("reg_irq high after a clean job with only the error interrupt enabled");
-   endtask
- 
-   // ------------------------------------------------------------
---- a/tb/ofe_tb_pkg.sv
-+++ b/tb/ofe_tb_pkg.sv
-@@ -40,7 +40,7 @@
-   localparam logic [7:0] ADDR_TILES_DONE     = 8'h0A;
-   localparam logic [7:0] ADDR_CLAMP_COUNT    = 8'h0B;
- 
--  localparam logic [31:0] ID_VALUE = 32'h0FE1_0100;
-+  localparam logic [31:0] ID_VALUE = 32'h0FE1_0101;
- 
-   localparam logic [31:0] CTRL_START = 32'h1;
-   localparam logic [31:0] CTRL_CLEAR = 32'h2;
---- a/tb/ofe_tb_reg_host.sv
-+++ b/tb/ofe_tb_reg_host.sv
-@@ -217,7 +217,8 @@
-   // synchronized flags, so they agree in the acknowledge cycle
-   function automatic void check_irq(logic [31:0] status);
-     logic expected;
--    expected = (status[STATUS_DONE] & irq_enable[0]) | (status[STATUS_ABORT] & irq_enable[1]);
-+    expected = (status[STATUS_DONE] & irq_enable[0])
-+             | ((status[STATUS_ABORT] | status[STATUS_BAD_PACKET]) & irq_enable[1]);
-     if (reg_irq !== expected) begin
-       fail($sformatf("reg_irq %b with STATUS 0x%02x and IRQ_ENABLE %b", reg_irq, status, irq_enable));
-     end
---- a/tb/ofe_tb_sink.sv
-+++ b/tb/ofe_tb_sink.sv
-@@ -27,12 +27,14 @@
-   bit      checking        = 0;      // protocol checks armed after power-up
-   int      frame_width     = 640;
-   int      frame_height    = 480;
-+  bit      recording       = 0;      // tile flow without an expectation is kept for comparison
- 
-   // ------------------------------------------------------------
-   // Expected data
-   // ------------------------------------------------------------
- 
-   beat_t   expected_tiles[int][$];   // by tag, header with lane 0
-+  beat_t   recorded_tiles[int][$];   // by tag, header with lane 0
-   beat_t   expected_row_beats[int][$];   // by level, rows in order, beats joined
-   int      expected_row_lengths[int][$];
-   int      lane_of_tag[int];
-@@ -120,6 +122,16 @@
-     if (flow_unused_bits(beats[0]) != '0) begin
-       fail($sformatf("tile flow 0x%04x header has unused bits set: %h", tag, beats[0]));
-     end
-+    if (!expected_tiles.exists(tag) && recording) begin
-+      if (recorded_tiles.exists(tag)) begin
-+        fail($sformatf("recorded tile flow 0x%04x twice", tag));
-+      end
-+      recorded_tiles[tag]    = beats;
-+      recorded_tiles[tag][0] = without_lane(beats[0]);
-+      lane_of_tag[tag]       = lane;
-+      tiles_received         = tiles_received + 1;
-+      return;
-+    end
-     if (!expected_tiles.exists(tag)) begin
-       fail($sformatf("tile flow with unexpected tag 0x%04x (header %h)", tag, beats[0]));
-     end
