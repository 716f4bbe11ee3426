// ============================================================
// ofe_scan_tb.sv
// Scan shift and capture through every chain
// ============================================================

`timescale 1ns / 1ps

module ofe_scan_tb;

  localparam int  CHAINS         = 16;
  localparam int  REGISTER_CHAIN = 15;
  localparam int  COMPARED       = 64;
  localparam real SHIFT_PERIOD   = 10.0;

  // ------------------------------------------------------------
  // Chains
  // ------------------------------------------------------------

  // One word a chain from the tracing step: bit 31 set when the chain
  // inverts, bits 30:0 its length in flops.
  logic [31:0] chain_word [CHAINS];
  int          chain_length [CHAINS];
  logic        chain_inverts [CHAINS];
  int          longest = 0;
  string       chain_file;

  // ------------------------------------------------------------
  // Design in test mode
  // ------------------------------------------------------------

  // The resets are held off and reach the logic straight from the pins in
  // test mode.
  logic         clk       = 1'b0;
  logic         reg_clk   = 1'b0;
  logic         scan_en   = 1'b1;
  logic [15:0]  scan_in   = '0;
  logic [15:0]  scan_out;
  logic         s_axis_tready;
  logic [127:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic         m_axis_tuser;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         reg_irq;

  ofe u_dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .s_axis_tdata  (128'd0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (1'b0),
    .s_axis_tuser  (1'b0),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b1),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .reg_clk       (reg_clk),
    .reg_rst_n     (1'b1),
    .reg_req       (1'b0),
    .reg_ack       (reg_ack),
    .reg_we        (1'b0),
    .reg_addr      (8'd0),
    .reg_wdata     (32'd0),
    .reg_rdata     (reg_rdata),
    .reg_irq       (reg_irq),
    .test_mode     (1'b1),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ------------------------------------------------------------
  // Tester cycles
  // ------------------------------------------------------------

  int errors = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 16) $display("scan: %s", message);
  endtask

  // The clocks named rise at mid-period and fall at its end. Shift cycles
  // pulse both clocks, because every chain stays within one domain.
  task automatic tester_cycle(logic core, logic register);
    #(SHIFT_PERIOD / 2.0);
    clk     = core;
    reg_clk = register;
    #(SHIFT_PERIOD / 2.0);
    clk     = 1'b0;
    reg_clk = 1'b0;
  endtask

  // ------------------------------------------------------------
  // Capture protocol
  // ------------------------------------------------------------

  // The scan constraints cut hold between the clk and reg_clk registers,
  // whose clock trees have different insertion delays. A capture window,
  // from the fall of scan_en to its rise, may therefore pulse one domain
  // only.
  logic core_captured     = 1'b0;
  logic register_captured = 1'b0;
  int   capture_windows   = 0;

  always @(negedge scan_en) begin
    core_captured     = 1'b0;
    register_captured = 1'b0;
    capture_windows++;
  end

  always @(posedge clk) begin
    if (!scan_en) begin
      core_captured = 1'b1;
      assert (!register_captured)
        else fail($sformatf("clk and reg_clk both pulsed in capture window %0d at %0.0f ns",
                            capture_windows, $realtime));
    end
  end

  always @(posedge reg_clk) begin
    if (!scan_en) begin
      register_captured = 1'b1;
      assert (!core_captured)
        else fail($sformatf("clk and reg_clk both pulsed in capture window %0d at %0.0f ns",
                            capture_windows, $realtime));
    end
  end

  // ------------------------------------------------------------
  // Patterns
  // ------------------------------------------------------------

  logic [31:0] generator [CHAINS];

  function automatic logic [31:0] next_state(logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // ------------------------------------------------------------
  // Shift, capture and compare
  // ------------------------------------------------------------

  // At falling edge k the chain has shifted k times. The bit applied at
  // edge k must leave scan_out at edge k + length, inverted once for each
  // inversion on the way, and nothing known may leave before it. A capture
  // at edge c replaces the contents of the chains of the pulsed clock, so
  // their bits out at edges c to c + length - 1 are not compared. The
  // chains of the other clock must shift on as if nothing had happened.
  logic pattern  [CHAINS][$];
  int   first_known [CHAINS];
  int   matched  [CHAINS];
  int   compared [CHAINS];
  int   changed  [CHAINS];
  int   captured_from [CHAINS];
  int   captured_to [CHAINS];
  int   core_capture_edge;
  int   register_capture_edge;
  int   last_edge;
  int   core_changed     = 0;
  int   register_changed = 0;

  task automatic capture(logic core, logic register, int edge_count);
    scan_en = 1'b0;
    tester_cycle(core, register);
    scan_en = 1'b1;
    foreach (chain_length[chain]) begin
      if (chain == REGISTER_CHAIN ? register : core) begin
        captured_from[chain] = edge_count;
        captured_to[chain]   = edge_count + chain_length[chain];
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("chains=%s", chain_file)) begin
      $display("SCAN FAIL: no +chains= file");
      $fatal(1, "scan shift check failed");
    end
    foreach (chain_word[chain]) chain_word[chain] = 'x;
    $readmemh(chain_file, chain_word);
    foreach (chain_word[chain]) begin
      if ($isunknown(chain_word[chain]) || chain_word[chain][30:0] == 0) begin
        fail($sformatf("chain %0d has no length in %s", chain, chain_file));
      end
      chain_length[chain]  = int'(chain_word[chain][30:0]);
      chain_inverts[chain] = chain_word[chain][31];
      if (chain_length[chain] > longest) longest = chain_length[chain];
      generator[chain]     = 32'h9E37_79B9 * (chain + 1);
      first_known[chain]   = -1;
      matched[chain]       = 0;
      compared[chain]      = 0;
      changed[chain]       = 0;
      captured_from[chain] = -1;
      captured_to[chain]   = -1;
    end

    // Each capture follows a full flush, so every chain holds known bits
    // when it is pulsed and is emptied of captured bits before the next one.
    core_capture_edge     = longest + COMPARED;
    register_capture_edge = 2 * (longest + COMPARED);
    last_edge             = 3 * (longest + COMPARED);

    for (int edge_count = 0; edge_count < last_edge; edge_count++) begin
      if (edge_count == core_capture_edge)     capture(1'b1, 1'b0, edge_count);
      if (edge_count == register_capture_edge) capture(1'b0, 1'b1, edge_count);

      foreach (scan_out[chain]) begin
        logic seen;
        seen = scan_out[chain];
        if (!$isunknown(seen) && first_known[chain] < 0) first_known[chain] = edge_count;
        if (edge_count >= captured_from[chain] && edge_count < captured_to[chain]) begin
          logic shifted;
          shifted = pattern[chain][edge_count - chain_length[chain]] ^ chain_inverts[chain];
          if (!$isunknown(seen) && seen !== shifted) changed[chain]++;
        end else if (edge_count >= chain_length[chain]) begin
          logic expected;
          expected = pattern[chain][edge_count - chain_length[chain]] ^ chain_inverts[chain];
          compared[chain]++;
          if (matched[chain] >= 0 && seen === expected) matched[chain]++;
          else if (matched[chain] >= 0) begin
            fail($sformatf("chain %0d: shift %0d gave %b, expected %b", chain, edge_count, seen, expected));
            matched[chain] = -1;
          end
        end
        generator[chain] = next_state(generator[chain]);
        pattern[chain].push_back(generator[chain][0]);
        scan_in[chain] = generator[chain][0];
      end
      tester_cycle(1'b1, 1'b1);
    end

    foreach (chain_length[chain]) begin
      if (first_known[chain] != chain_length[chain]) begin
        fail($sformatf("chain %0d: first known bit after %0d shifts, length %0d", chain,
                       first_known[chain], chain_length[chain]));
      end
      $display("scan: chain %2d  %5d flops  inverts %b  first bit out after %5d shifts  %0d of %0d compared  %0d changed by capture",
               chain, chain_length[chain], chain_inverts[chain], first_known[chain],
               matched[chain] < 0 ? 0 : matched[chain], compared[chain], changed[chain]);
      if (chain == REGISTER_CHAIN) register_changed += changed[chain];
      else                         core_changed     += changed[chain];
    end

    // A capture that changes no bit of its domain did not take place.
    if (capture_windows != 2) begin
      fail($sformatf("%0d capture windows run, 2 planned", capture_windows));
    end
    if (core_changed == 0 || register_changed == 0) begin
      fail($sformatf("captures changed %0d clk and %0d reg_clk bits", core_changed, register_changed));
    end
    if (errors == 0) begin
      $display("SCAN PASS: %0d chains shifted %0d times, each pattern out after exactly its chain's length, %0d capture windows of one clock each (%0d clk and %0d reg_clk bits changed)",
               CHAINS, last_edge, capture_windows, core_changed, register_changed);
      $finish;
    end else begin
      $display("SCAN FAIL: %0d errors, the first listed above", errors);
      $fatal(1, "scan shift check failed");
    end
  end

endmodule
