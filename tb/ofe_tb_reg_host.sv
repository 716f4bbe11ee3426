// ============================================================
// ofe_tb_reg_host.sv
// Register port host and protocol monitor
// ============================================================

`timescale 1ns / 1ps

module ofe_tb_reg_host
  import ofe_tb_pkg::*;
(
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  output logic        reg_req,
  output logic        reg_we,
  output logic [7:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata,
  input  logic        reg_irq
);

  // ------------------------------------------------------------
  // State
  // ------------------------------------------------------------

  localparam int ACK_LIMIT     = 8;      // cycles to an acknowledge outside a reset window
  localparam int RESET_WINDOW  = 5;      // edges after reg_rst_n rises without an acknowledge
  localparam int FIRST_ACK     = 6;      // edge after which a held request is acknowledged

  bit      checking          = 0;
  int      release_edges     = 0;        // reg_clk edges since reg_rst_n rose
  int      reset_edges       = 0;        // reg_clk edges while reg_rst_n is low
  bit      previous_ack      = 0;
  bit      previous_req      = 0;
  longint  accesses          = 0;
  int      last_ack_release  = 0;        // release_edges at the last acknowledge
  logic [1:0] irq_enable     = 2'b00;    // IRQ_ENABLE as last written

  initial begin
    reg_req   = 1'b0;
    reg_we    = 1'b0;
    reg_addr  = '0;
    reg_wdata = '0;
  end

  always @(posedge reg_clk) begin
    if (reg_rst_n) begin
      release_edges <= release_edges + 1;
      reset_edges   <= 0;
    end else begin
      release_edges <= 0;
      reset_edges   <= reset_edges + 1;
    end
  end

  // ------------------------------------------------------------
  // Accesses
  // ------------------------------------------------------------
  // One process performs every access, so the protocol code exists
  // once however many tests call it. The request is presented at a
  // falling edge and held through the rising edge that ends the
  // acknowledge cycle, as a synchronous host that sees reg_ack at that
  // edge would hold it. A pair keeps reg_req high and presents its
  // second read right after the first acknowledge cycle.

  localparam int SINGLE = 0;
  localparam int PAIR   = 1;

  int          queued_kind[$];
  bit          queued_write[$];
  logic [7:0]  queued_address[$];
  logic [31:0] queued_data[$];
  logic [31:0] results[int];
  int          issued    = 0;
  int          completed = 0;

  task automatic wait_ack(string what);
    int waited;
    waited = 0;
    do begin
      @(negedge reg_clk);
      if (reg_rst_n && release_edges > FIRST_ACK) begin
        waited = waited + 1;
      end
      if (waited > ACK_LIMIT) begin
        fail($sformatf("no reg_ack for %s", what));
      end
    end while (!reg_ack);
    last_ack_release = release_edges;
    accesses         = accesses + 1;
  endtask

  initial begin
    forever begin
      @(negedge reg_clk);
      if (queued_kind.size() > 0) begin
        int          kind;
        bit          write;
        logic [7:0]  address;
        logic [31:0] data;
        logic [31:0] read_data;
        kind    = queued_kind.pop_front();
        write   = queued_write.pop_front();
        address = queued_address.pop_front();
        data    = queued_data.pop_front();
        reg_req   = 1'b1;
        reg_we    = write;
        reg_addr  = address;
        reg_wdata = data;
        wait_ack($sformatf("%s of address 0x%02x", write ? "write" : "read", address));
        read_data = reg_rdata;
        if (!write && address == ADDR_STATUS) begin
          check_irq(read_data);
        end
        if (kind == PAIR) begin
          results[completed] = read_data;
          completed          = completed + 1;
          address            = queued_address.pop_front();
          @(negedge reg_clk);
          reg_addr = address;
          if (reg_ack) begin
            fail("reg_ack in the cycle after an acknowledge");
          end
          @(negedge reg_clk);
          if (!reg_ack) begin
            fail("read presented after an acknowledge cycle not acknowledged one cycle later");
          end
          read_data = reg_rdata;
          accesses  = accesses + 1;
        end
        @(negedge reg_clk);
        if (write && address == ADDR_IRQ_ENABLE && reg_rst_n) begin
          irq_enable = data[1:0];
        end
        reg_req   = 1'b0;
        reg_we    = 1'b0;
        reg_wdata = '0;
        if (!write && address == ADDR_STATUS) begin
          check_status(read_data);
        end
        results[completed] = read_data;
        completed          = completed + 1;
      end
    end
  end

  task automatic access(input bit write, input logic [7:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    int ticket;
    ticket = issued;
    issued = issued + 1;
    queued_kind.push_back(SINGLE);
    queued_write.push_back(write);
    queued_address.push_back(address);
    queued_data.push_back(data);
    while (completed <= ticket) @(negedge reg_clk);
    read_data = results[ticket];
    results.delete(ticket);
  endtask

  task automatic write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    access(1'b1, address, data, ignored);
  endtask

  task automatic read(input logic [7:0] address, output logic [31:0] data);
    access(1'b0, address, '0, data);
  endtask

  task automatic read_status(output logic [31:0] status);
    read(ADDR_STATUS, status);
  endtask

  task automatic expect_read(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    read(address, data);
    if (data !== expected) begin
      fail($sformatf("%s: register 0x%02x reads 0x%08x, expected 0x%08x", what, address, data, expected));
    end
  endtask

  task automatic read_pair(input logic [7:0] first_address, input logic [7:0] second_address,
                           output logic [31:0] first_data, output logic [31:0] second_data);
    int ticket;
    ticket = issued;
    issued = issued + 2;
    queued_kind.push_back(PAIR);
    queued_write.push_back(1'b0);
    queued_address.push_back(first_address);
    queued_address.push_back(second_address);
    queued_data.push_back('0);
    while (completed <= ticket + 1) @(negedge reg_clk);
    first_data  = results[ticket];
    second_data = results[ticket + 1];
    results.delete(ticket);
    results.delete(ticket + 1);
  endtask

  task automatic idle(int cycles);
    repeat (cycles) @(negedge reg_clk);
  endtask

  // ------------------------------------------------------------
  // STATUS rules
  // ------------------------------------------------------------

  function automatic void check_status(logic [31:0] status);
    if (status[31:7] != '0) begin
      fail($sformatf("STATUS 0x%08x has bits above BAD_PACKET set", status));
    end
    if (status[STATUS_START_PENDING] && status[STATUS_DONE]) begin
      fail($sformatf("STATUS 0x%02x shows DONE while START_PENDING", status));
    end
  endfunction

  // reg_irq and STATUS are registered at the same edge from the same
  // synchronized flags, so they agree in the acknowledge cycle
  function automatic void check_irq(logic [31:0] status);
    logic expected;
    expected = (status[STATUS_DONE] & irq_enable[0]) | (status[STATUS_ABORT] & irq_enable[1]);
    if (reg_irq !== expected) begin
      fail($sformatf("reg_irq %b with STATUS 0x%02x and IRQ_ENABLE %b", reg_irq, status, irq_enable));
    end
  endfunction

  // ------------------------------------------------------------
  // Protocol monitor
  // ------------------------------------------------------------
  always @(negedge reg_clk) begin
    if (!reg_rst_n) begin
      irq_enable = 2'b00;
    end
    if (checking) begin
      if (reg_ack && previous_ack) begin
        fail("reg_ack high for two cycles");
      end
      if (reg_ack && !previous_req) begin
        fail("reg_ack without a request");
      end
      if (reg_ack && !reg_rst_n) begin
        fail("reg_ack while reg_rst_n is asserted");
      end
      if (!reg_ack && reg_rdata !== '0 && (reg_rst_n || reset_edges >= 1)) begin
        fail($sformatf("reg_rdata 0x%08x outside an acknowledge cycle", reg_rdata));
      end
      if (reg_ack && reg_rst_n && release_edges <= RESET_WINDOW) begin
        fail($sformatf("reg_ack %0d cycles after reg_rst_n released, inside the reset window",
                       release_edges));
      end
      if (reg_irq && !reg_rst_n && reset_edges >= 1) begin
        fail("reg_irq high while reg_rst_n is asserted");
      end
    end
    previous_ack = reg_ack;
    previous_req = reg_req;
  end

endmodule
