// Register port alone, at register map revision 1 (cdeq_reg_port_tb) or 2 (cdeq_reg_port_tb_revision2):
// SWAP_DONE against a clearing write on the edges around a SWAP's completion, and the revision's fields
`timescale 1ns/1ps

module cdeq_reg_port_tb #(
  parameter int REVISION = 1
);

  import cdeq_pkg::*;

  localparam int PORT_BANKS = REVISION == 2 ? 128 : 64;
  localparam int PORT_BANK_BITS = $clog2(PORT_BANKS);

  localparam realtime REG_CLK_PERIOD = 10ns;
  localparam int RESET_CYCLES = 8;
  localparam int WAIT_CYCLES = 20;
  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0004;
  localparam logic [15:0] ADDRESS_COMMAND = 16'h0008;
  localparam logic [15:0] ADDRESS_BANK = 16'h000C;
  localparam logic [15:0] ADDRESS_BIST_FAIL = 16'h0010;
  localparam logic [31:0] CODE_LOAD = 32'd2;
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
  logic [PORT_BANK_BITS-1:0] command_bank;
  logic [BANK_WIDTH-1:0] stage_word;
  logic acknowledge = 1'b0;

  // Status word of the command engine's side
  logic bist_done = 1'b0;
  logic bist_pass = 1'b0;
  logic [PORT_BANK_BITS-1:0] active_bank = '0;
  logic [PORT_BANK_BITS-1:0] shadow_bank = '0;
  logic [PORT_BANK_BITS-1:0] fail_word = '0;
  logic [2:0] fail_element = '0;
  logic fail_background = 1'b0;
  logic [1:0] fail_macro = '0;

  // The port's transfer and status-clearing decode, for the edge bookkeeping below
  logic port_reply;
  logic port_status_write;

  if (REVISION == 2) begin : g_revision2
    cdeq_reg_port #(
      .BANKS    (PORT_BANKS),
      .MACROS   (4),
      .REVISION (2)
    ) dut (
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
      .bist_done       (bist_done),
      .bist_pass       (bist_pass),
      .active_bank     (active_bank),
      .shadow_bank     (shadow_bank),
      .fail_word       (fail_word),
      .fail_element    (fail_element),
      .fail_background (fail_background),
      .fail_macro      (fail_macro)
    );
    assign port_reply = dut.reply;
    assign port_status_write = dut.write_access && dut.hit_status;
  end else begin : g_revision1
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
      .bist_done       (bist_done),
      .bist_pass       (bist_pass),
      .active_bank     (active_bank),
      .shadow_bank     (shadow_bank),
      .fail_word       (fail_word),
      .fail_element    (fail_element),
      .fail_background (fail_background),
      .fail_macro      (1'b0)
    );
    assign port_reply = dut.reply;
    assign port_status_write = dut.write_access && dut.hit_status;
  end

  // Fields that revision 2 widens to seven bits
  function automatic logic [PORT_BANK_BITS-1:0] active_of(input logic [31:0] status);
    return REVISION == 2 ? status[14:8] : status[13:8];
  endfunction

  function automatic logic [PORT_BANK_BITS-1:0] shadow_of(input logic [31:0] status);
    return REVISION == 2 ? status[22:16] : status[21:16];
  endfunction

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
    if (port_reply && command_code == 3'(CODE_SWAP))
      completion_edge = edge_count + 1;
    if (port_status_write && reg_wdata[SWAP_DONE_BIT])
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

  task automatic start_swap(input logic [PORT_BANK_BITS-1:0] bank);
    logic [31:0] value;
    active_bank = bank;
    transfer(1'b1, ADDRESS_COMMAND, CODE_SWAP, value);
    verdict(request === 1'b1 && command_code === 3'(CODE_SWAP),
            $sformatf("SWAP to bank %0d is accepted", bank));
  endtask

  // A SWAP and a clearing write performed offset edges after the SWAP's completion. The synchronizer takes
  // the acknowledge at the next rising edge A and the port takes the reply at A+2, while a write started at a
  // falling edge is performed at the second rising edge after it.
  task automatic swap_against_clear(input int offset, input logic expected, input logic [PORT_BANK_BITS-1:0] bank,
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
    verdict(active_of(status) === bank && status[SWAP_DONE_BIT] === expected,
            $sformatf("%s: STATUS %h, SWAP_DONE reads %b, expected %b", what, status, status[SWAP_DONE_BIT],
                      expected));
  endtask

  // ID, BANK, and the status word of a LOAD's completion in STATUS and BIST_FAIL
  task automatic revision_fields(input int active, input int shadow, input int word, input logic [2:0] element,
                                 input logic background, input logic [1:0] macro);
    logic [31:0] value;
    logic [31:0] status;
    logic [31:0] expected;
    logic [31:0] unused;
    unused = REVISION == 2 ? 32'hFF80_80C0 : 32'hFFC0_C0C0;

    transfer(1'b0, ADDRESS_ID, '0, value);
    verdict(value === {12'hCDE, 4'(REVISION), 8'd8, 8'd16}, $sformatf("ID reads %h at revision %0d", value, REVISION));

    transfer(1'b1, ADDRESS_BANK, 32'hFFFF_FF80 | 32'(shadow), value);
    transfer(1'b0, ADDRESS_BANK, '0, value);
    verdict(value === 32'(shadow), $sformatf("BANK reads %h after a write of %h", value, 32'hFFFF_FF80 | 32'(shadow)));

    transfer(1'b1, ADDRESS_COMMAND, CODE_LOAD, value);
    verdict(request === 1'b1 && command_bank === PORT_BANK_BITS'(shadow),
            $sformatf("LOAD of bank %0d is accepted with command_bank %0d", shadow, command_bank));
    bist_done = 1'b1;
    bist_pass = 1'b0;
    active_bank = PORT_BANK_BITS'(active);
    shadow_bank = PORT_BANK_BITS'(shadow);
    fail_word = PORT_BANK_BITS'(word);
    fail_element = element;
    fail_background = background;
    fail_macro = macro;
    acknowledge = 1'b1;
    finish_handshake(status);
    verdict(active_of(status) === PORT_BANK_BITS'(active) && shadow_of(status) === PORT_BANK_BITS'(shadow)
            && status[4:3] === 2'b01 && (status & unused) === 32'h0,
            $sformatf("STATUS %h shows ACTIVE_BANK %0d, SHADOW_BANK %0d, BIST_DONE 1 and BIST_PASS 0", status, active,
                      shadow));

    expected = (32'(word) & 32'(PORT_BANKS - 1)) | (32'(element) << 8) | (32'(background) << 12);
    if (REVISION == 2)
      expected |= 32'(macro) << 16;
    transfer(1'b0, ADDRESS_BIST_FAIL, '0, value);
    verdict(value === expected, $sformatf("BIST_FAIL reads %h, expected %h", value, expected));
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
    start_swap(5);
    acknowledge = 1'b1;
    finish_handshake(status);
    verdict(active_of(status) === 5 && status[SWAP_DONE_BIT] === 1'b1,
            $sformatf("SWAP alone: STATUS %h, SWAP_DONE reads %b, expected 1", status, status[SWAP_DONE_BIT]));

    transfer(1'b1, ADDRESS_STATUS, CLEAR_SWAP_DONE, value);
    transfer(1'b0, ADDRESS_STATUS, '0, status);
    verdict(status[SWAP_DONE_BIT] === 1'b0, $sformatf("clearing write alone: STATUS %h, SWAP_DONE reads %b, expected 0",
                                                  status, status[SWAP_DONE_BIT]));

    // Clearing write on, before and after the completion's edge
    swap_against_clear(0, 1'b1, 17, "same edge");
    swap_against_clear(-1, 1'b1, PORT_BANKS - 22, "write one edge before");
    swap_against_clear(1, 1'b0, PORT_BANKS - 1, "write one edge after");

    // Fields of the revision, with bank numbers that set the top bit of each field and then that bit alone
    revision_fields(PORT_BANKS - 1, PORT_BANKS / 2 + 5, PORT_BANKS - 2, 3'd5, 1'b1, 2'd2);
    revision_fields(PORT_BANKS / 2, PORT_BANKS - 1, PORT_BANKS / 2, 3'd2, 1'b0, 2'd1);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "register port bench failed");
    $display("PASS %s", REVISION == 2 ? "cdeq_reg_port_tb_revision2" : "cdeq_reg_port_tb");
    $finish;
  end

  // Guard against a hang
  initial begin
    #10us;
    $display("FAIL the bench timed out");
    $fatal(1, "time-out");
  end

endmodule

// The same bench at register map revision 2, the derivative's
module cdeq_reg_port_tb_revision2;

  cdeq_reg_port_tb #(
    .REVISION (2)
  ) bench ();

endmodule
