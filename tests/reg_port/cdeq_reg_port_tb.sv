// Register port alone: SWAP_DONE against a clearing write on the edges around a SWAP's completion
`timescale 1ns/1ps

module cdeq_reg_port_tb;

  import cdeq_pkg::*;

  localparam realtime REG_CLK_PERIOD = 10ns;
  localparam int RESET_CYCLES = 8;
  localparam int WAIT_CYCLES = 20;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0004;
  localparam logic [15:0] ADDRESS_COMMAND = 16'h0008;
  localparam logic [31:0] CODE_SWAP = 32'd3;
  localparam logic [31:0] CLEAR_SWAP_DONE = 32'h0000_0020;
  localparam int BUSY_BIT = 0;
  localparam int SWAP_DONE_BIT = 5;

  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b0;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic request;
  logic [2:0] command_code;
  logic [BANK_ADDR_WIDTH-1:0] command_bank;
  logic [BANK_WIDTH-1:0] stage_word;
  logic acknowledge = 1'b0;
  logic [BANK_ADDR_WIDTH-1:0] active_bank = '0;

  cdeq_reg_port dut (
    .reg_clk         (reg_clk),
    .reg_rst_n       (reg_rst_n),
    .scan_en         (1'b0),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .request         (request),
    .command_code    (command_code),
    .command_bank    (command_bank),
    .stage_word      (stage_word),
    .acknowledge     (acknowledge),
    .clk_reset_n     (1'b1),
    .bist_done       (1'b0),
    .bist_pass       (1'b0),
    .active_bank     (active_bank),
    .shadow_bank     (6'd0),
    .fail_word       (6'd0),
    .fail_element    (3'd0),
    .fail_background (1'b0)
  );

  always #(REG_CLK_PERIOD / 2) reg_clk = ~reg_clk;

  int passed = 0;
  int failed = 0;

  function automatic void verdict(bit good, string what);
    if (good) begin
      passed++;
      $display("pass %s", what);
    end else begin
      failed++;
      $display("FAIL %s", what);
      $error("check failed");
    end
  endfunction

  // Edges that take a SWAP's reply and a SWAP_DONE clearing write
  int edge_count = 0;
  int completion_edge;
  int clearing_edge;

  always @(posedge reg_clk)
    edge_count++;

  always @(negedge reg_clk) begin
    if (dut.reply && command_code == 3'(CODE_SWAP))
      completion_edge = edge_count + 1;
    if (dut.write_access && dut.hit_status && reg_wdata[SWAP_DONE_BIT])
      clearing_edge = edge_count + 1;
  end

  // One transfer, started and ended at a falling edge of reg_clk
  task automatic transfer(input logic write, input logic [15:0] address, input logic [31:0] data,
                          output logic [31:0] value);
    bit acked = 1'b0;
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    value = 'x;
    for (int cycle = 0; cycle < WAIT_CYCLES && !acked; cycle++) begin
      @(negedge reg_clk);
      if (reg_ack === 1'b1) begin
        acked = 1'b1;
        value = reg_rdata;
      end
    end
    if (!acked)
      verdict(1'b0, $sformatf("transfer to %h is acknowledged", address));
    reg_req = 1'b0;
    @(negedge reg_clk);
  endtask

  // Command engine side. The acknowledge is a level that follows the request, so it falls once the port has
  // dropped its request after the reply. Returns STATUS once BUSY reads 0.
  task automatic finish_handshake(output logic [31:0] status);
    logic [31:0] value;
    for (int cycle = 0; cycle < WAIT_CYCLES && request !== 1'b0; cycle++)
      @(negedge reg_clk);
    acknowledge = 1'b0;

    status = 'x;
    for (int poll = 0; poll < WAIT_CYCLES; poll++) begin
      transfer(1'b0, ADDRESS_STATUS, '0, value);
      status = value;
      if (value[BUSY_BIT] === 1'b0)
        break;
    end
    if (status[BUSY_BIT] !== 1'b0)
      verdict(1'b0, $sformatf("BUSY clears after the handshake (STATUS %h)", status));
  endtask

  task automatic start_swap(input logic [BANK_ADDR_WIDTH-1:0] bank);
    logic [31:0] value;
    active_bank = bank;
    transfer(1'b1, ADDRESS_COMMAND, CODE_SWAP, value);
    verdict(request === 1'b1 && command_code === 3'(CODE_SWAP),
            $sformatf("SWAP to bank %0d is accepted", bank));
  endtask

  // A SWAP and a clearing write performed offset edges after the SWAP's completion. The synchronizer takes
  // the acknowledge at the next rising edge A and the port takes the reply at A+2, while a write started at a
  // falling edge is performed at the second rising edge after it.
  task automatic swap_against_clear(input int offset, input logic expected, input logic [BANK_ADDR_WIDTH-1:0] bank,
                                    input string what);
    logic [31:0] value;
    logic [31:0] status;
    start_swap(bank);
    completion_edge = 0;
    clearing_edge = 0;

    acknowledge = 1'b1;
    repeat (offset + 1) @(negedge reg_clk);
    transfer(1'b1, ADDRESS_STATUS, CLEAR_SWAP_DONE, value);
    finish_handshake(status);

    verdict(completion_edge != 0 && clearing_edge - completion_edge == offset,
            $sformatf("%s: completion at edge %0d, clearing write at edge %0d", what, completion_edge,
                      clearing_edge));
    verdict(status[13:8] === bank && status[SWAP_DONE_BIT] === expected,
            $sformatf("%s: STATUS %h, SWAP_DONE reads %b, expected %b", what, status, status[SWAP_DONE_BIT],
                      expected));
  endtask

  logic [31:0] status;
  logic [31:0] value;

  initial begin
    // Reset and the status refresh after it
    repeat (RESET_CYCLES) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    for (int cycle = 0; cycle < WAIT_CYCLES && request !== 1'b1; cycle++)
      @(negedge reg_clk);
    acknowledge = 1'b1;
    finish_handshake(status);
    verdict(status[SWAP_DONE_BIT] === 1'b0, $sformatf("SWAP_DONE reads 0 after the refresh (STATUS %h)", status));

    // A SWAP alone sets it, a clearing write alone clears it
    start_swap(6'd5);
    acknowledge = 1'b1;
    finish_handshake(status);
    verdict(status[13:8] === 6'd5 && status[SWAP_DONE_BIT] === 1'b1,
            $sformatf("SWAP alone: STATUS %h, SWAP_DONE reads %b, expected 1", status, status[SWAP_DONE_BIT]));

    transfer(1'b1, ADDRESS_STATUS, CLEAR_SWAP_DONE, value);
    transfer(1'b0, ADDRESS_STATUS, '0, status);
    verdict(status[SWAP_DONE_BIT] === 1'b0, $sformatf("clearing write alone: STATUS %h, SWAP_DONE reads %b, expected 0",
                                                  status, status[SWAP_DONE_BIT]));

    // Clearing write on, before and after the completion's edge
    swap_against_clear(0, 1'b1, 6'd17, "same edge");
    swap_against_clear(-1, 1'b1, 6'd42, "write one edge before");
    swap_against_clear(1, 1'b0, 6'd63, "write one edge after");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "register port bench failed");
    $display("PASS cdeq_reg_port_tb");
    $finish;
  end

  // Guard against a hang
  initial begin
    #10us;
    $display("FAIL the bench timed out");
    $fatal(1, "time-out");
  end

endmodule
