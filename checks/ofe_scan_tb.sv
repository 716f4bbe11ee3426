// ============================================================
// ofe_scan_tb.sv
// Scan shift through every chain of the stitched netlist
// ============================================================

`timescale 1ns / 1ps

module ofe_scan_tb;

  localparam int  CHAINS       = 16;
  localparam int  COMPARED     = 64;
  localparam real SHIFT_PERIOD = 10.0;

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
  // Design in shift
  // ------------------------------------------------------------

  // Both clocks shift together at the scan rate; the resets are held off
  // and reach the logic straight from the pins in test mode.
  logic         clk       = 1'b0;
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

  always #(SHIFT_PERIOD / 2.0) clk = ~clk;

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
    .reg_clk       (clk),
    .reg_rst_n     (1'b1),
    .reg_req       (1'b0),
    .reg_ack       (reg_ack),
    .reg_we        (1'b0),
    .reg_addr      (8'd0),
    .reg_wdata     (32'd0),
    .reg_rdata     (reg_rdata),
    .reg_irq       (reg_irq),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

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
  // Shift and compare
  // ------------------------------------------------------------

  // At falling edge k the chain has shifted k times. The bit applied at
  // edge k must leave scan_out at edge k + length, inverted once for each
  // inversion on the way, and nothing known may leave before it.
  logic pattern  [CHAINS][$];
  int   first_known [CHAINS];
  int   matched  [CHAINS];
  int   errors = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 16) $display("scan: %s", message);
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
      generator[chain]   = 32'h9E37_79B9 * (chain + 1);
      first_known[chain] = -1;
      matched[chain]     = 0;
    end

    for (int edge_count = 0; edge_count < longest + COMPARED; edge_count++) begin
      foreach (scan_out[chain]) begin
        logic seen;
        seen = scan_out[chain];
        if (!$isunknown(seen) && first_known[chain] < 0) first_known[chain] = edge_count;
        if (edge_count >= chain_length[chain]) begin
          logic expected;
          expected = pattern[chain][edge_count - chain_length[chain]] ^ chain_inverts[chain];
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
      @(negedge clk);
    end

    foreach (chain_length[chain]) begin
      if (first_known[chain] != chain_length[chain]) begin
        fail($sformatf("chain %0d: first known bit after %0d shifts, length %0d", chain,
                       first_known[chain], chain_length[chain]));
      end
      $display("scan: chain %2d  %5d flops  inverts %b  first bit out after %5d shifts  %0d of %0d compared",
               chain, chain_length[chain], chain_inverts[chain], first_known[chain],
               matched[chain] < 0 ? 0 : matched[chain], longest + COMPARED - chain_length[chain]);
    end
    if (errors == 0) begin
      $display("SCAN PASS: %0d chains shifted %0d times, each pattern out after exactly its chain's length",
               CHAINS, longest + COMPARED);
      $finish;
    end else begin
      $display("SCAN FAIL: %0d errors, the first listed above", errors);
      $fatal(1, "scan shift check failed");
    end
  end

endmodule
