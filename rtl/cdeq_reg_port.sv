// Register port on reg_clk, at map revision 1 or 2. ID reads the revision, and STATUS bit 5, SWAP_DONE, is
// set when the completion of an accepted SWAP updates STATUS and cleared by writing 1 to it or by reg_rst_n.
// Revision 2 has seven-bit bank fields for 128 banks and shows the failing macro in BIST_FAIL.
// A transfer is taken on the first edge that samples reg_req high after it was sampled low, and is
// performed and acknowledged on the next edge, whatever the address. An accepted COMMAND write raises the
// request of the handshake to the command engine, and the reply's status word is copied into STATUS when
// the acknowledge arrives. The command code, BANK and the staging word have no reset, and writes to them
// are refused while busy, so they stay still under the engine's capture. After reg_rst_n the port runs a
// status refresh.
module cdeq_reg_port
  import cdeq_pkg::BANK_WIDTH, cdeq_pkg::LANES, cdeq_pkg::TAPS;
#(
  parameter int BANKS = cdeq_pkg::BANKS,
  parameter int MACROS = 1,
  parameter int REVISION = 1,
  localparam int BANK_ADDR_WIDTH = $clog2(BANKS),
  localparam int MACRO_BITS = (MACROS > 1) ? $clog2(MACROS) : 1
) (
  input  logic                       reg_clk,
  input  logic                       reg_rst_n,
  input  logic                       scan_en,
  input  logic                       reg_req,
  input  logic                       reg_write,
  input  logic [15:0]                reg_addr,
  input  logic [31:0]                reg_wdata,
  output logic                       reg_ack,
  output logic [31:0]                reg_rdata,
  output logic                       request,
  output logic [2:0]                 command_code,
  output logic [BANK_ADDR_WIDTH-1:0] command_bank,
  output logic [BANK_WIDTH-1:0]      stage_word,
  input  logic                       acknowledge,
  input  logic                       clk_reset_n,
  input  logic                       bist_done,
  input  logic                       bist_pass,
  input  logic [BANK_ADDR_WIDTH-1:0] active_bank,
  input  logic [BANK_ADDR_WIDTH-1:0] shadow_bank,
  input  logic [BANK_ADDR_WIDTH-1:0] fail_word,
  input  logic [2:0]                 fail_element,
  input  logic                       fail_background,
  input  logic [MACRO_BITS-1:0]      fail_macro
);

  localparam int STAGE_REGISTERS = BANK_WIDTH / 32;
  localparam logic [31:0] ID_VALUE = {12'hCDE, 4'(REVISION), 8'(LANES), 8'(TAPS)};
  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0004;
  localparam logic [15:0] ADDRESS_COMMAND = 16'h0008;
  localparam logic [15:0] ADDRESS_BANK = 16'h000C;
  localparam logic [15:0] ADDRESS_BIST_FAIL = 16'h0010;
  localparam logic [10:0] STAGE_BLOCK = 11'h001;
  localparam int REFUSED_BIT = 1;
  localparam int SWAP_DONE_BIT = 5;
  localparam logic [2:0] CODE_SWAP = 3'd3;

  // Synchronizers
  logic acknowledge_synced;
  logic clk_out_of_reset;

  cdeq_sync #(
    .STAGES (2)
  ) u_acknowledge_sync (
    .clk (reg_clk),
    .d   (acknowledge),
    .q   (acknowledge_synced)
  );

  cdeq_sync #(
    .STAGES (2)
  ) u_in_reset_sync (
    .clk (reg_clk),
    .d   (clk_reset_n),
    .q   (clk_out_of_reset)
  );

  // Transfer. A request starts one only after a sample low, and armed comes out of reset set, so that a
  // request raised during reset is taken on the first edge after it.
  logic armed;
  logic pending;
  logic access;
  logic read_access;
  logic write_access;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      armed <= 1'b1;
      pending <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      armed <= !reg_req;
      pending <= reg_req && armed;
      reg_ack <= pending;
    end
  end

  assign access = reg_rst_n && pending;
  assign read_access = access && !reg_write;
  assign write_access = access && reg_write;

  // Address decode
  logic                                 hit_id;
  logic                                 hit_status;
  logic                                 hit_command;
  logic                                 hit_bank;
  logic                                 hit_fail;
  logic                                 hit_stage;
  logic [$clog2(STAGE_REGISTERS)-1:0]   stage_index;

  assign hit_id = reg_addr == ADDRESS_ID;
  assign hit_status = reg_addr == ADDRESS_STATUS;
  assign hit_command = reg_addr == ADDRESS_COMMAND;
  assign hit_bank = reg_addr == ADDRESS_BANK;
  assign hit_fail = reg_addr == ADDRESS_BIST_FAIL;
  assign hit_stage = (reg_addr[15:5] == STAGE_BLOCK) && (reg_addr[1:0] == 2'b00);
  assign stage_index = reg_addr[4:2];

  // Writes and refusals
  logic       refresh_code;
  logic       refresh_raise;
  logic       busy;
  logic [2:0] code_written;
  logic       code_valid;
  logic       command_accept;
  logic       command_refuse;
  logic       setting_write;
  logic       setting_accept;
  logic       refuse;
  logic       refused;

  assign busy = refresh_code || refresh_raise || request || acknowledge_synced;
  assign code_written = reg_wdata[2:0];
  assign code_valid = (code_written != 3'd0) && (code_written <= 3'd4);
  assign command_accept = write_access && hit_command && !busy && clk_out_of_reset && code_valid;
  assign command_refuse = write_access && hit_command && !command_accept;
  assign setting_write = write_access && (hit_bank || hit_stage);
  assign setting_accept = setting_write && !busy;
  assign refuse = command_refuse || (setting_write && busy);

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      refused <= 1'b0;
    end else if (refuse) begin
      refused <= 1'b1;
    end else if (write_access && hit_status && reg_wdata[REFUSED_BIT]) begin
      refused <= 1'b0;
    end
  end

  // BANK and command code
  always_ff @(posedge reg_clk) begin
    if (setting_accept && hit_bank) begin
      command_bank <= reg_wdata[BANK_ADDR_WIDTH-1:0];
    end
  end

  always_ff @(posedge reg_clk) begin
    if (command_accept) begin
      command_code <= code_written;
    end else if (reg_rst_n && refresh_code) begin
      command_code <= 3'd0;
    end
  end

  // Staging word, one gate per register
  for (genvar k = 0; k < STAGE_REGISTERS; k++) begin : g_stage
    logic        stage_enable;
    logic        stage_clk;
    logic [31:0] stage;

    assign stage_enable = setting_accept && hit_stage && (stage_index == k);

    cdeq_clock_gate u_gate_stage (
      .clk       (reg_clk),
      .enable    (stage_enable),
      .scan_en   (scan_en),
      .gated_clk (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      stage <= reg_wdata;
    end

    assign stage_word[32*k +: 32] = stage;
  end

  // Handshake. The refresh writes code 0 first and raises its request once the acknowledge of any earlier
  // command has fallen.
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      refresh_code <= 1'b1;
      refresh_raise <= 1'b0;
      request <= 1'b0;
    end else begin
      refresh_code <= 1'b0;
      if (refresh_code) begin
        refresh_raise <= 1'b1;
      end else if (!acknowledge_synced) begin
        refresh_raise <= 1'b0;
      end
      if (command_accept || (refresh_raise && !acknowledge_synced)) begin
        request <= 1'b1;
      end else if (acknowledge_synced) begin
        request <= 1'b0;
      end
    end
  end

  // Status word copy
  logic                       status_done;
  logic                       status_pass;
  logic [BANK_ADDR_WIDTH-1:0] status_active;
  logic [BANK_ADDR_WIDTH-1:0] status_shadow;
  logic [BANK_ADDR_WIDTH-1:0] status_fail_word;
  logic [2:0]                 status_fail_element;
  logic                       status_fail_background;
  logic                       reply;

  assign reply = request && acknowledge_synced;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      status_done <= 1'b0;
      status_pass <= 1'b0;
      status_fail_word <= '0;
      status_fail_element <= '0;
      status_fail_background <= 1'b0;
    end else if (reply) begin
      status_done <= bist_done;
      status_pass <= bist_pass;
      status_fail_word <= fail_word;
      status_fail_element <= fail_element;
      status_fail_background <= fail_background;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (reply) begin
      status_active <= active_bank;
      status_shadow <= shadow_bank;
    end
  end

  // Failing macro, shown from revision 2
  logic [1:0] status_fail_macro;

  if (REVISION >= 2) begin : g_fail_macro
    always_ff @(posedge reg_clk) begin
      if (!reg_rst_n) begin
        status_fail_macro <= '0;
      end else if (reply) begin
        status_fail_macro <= 2'(fail_macro);
      end
    end
  end else begin : g_no_fail_macro
    logic [MACRO_BITS-1:0] fail_macro_unused;

    assign fail_macro_unused = fail_macro;
    assign status_fail_macro = '0;
  end

  // SWAP_DONE: set by the reply to an accepted SWAP, whose code stays in command_code until the reply (the
  // refresh replaces it with code 0 only after reg_rst_n); cleared by writing 1 to it. Setting wins over a
  // clearing write in the same cycle, as for REFUSED.
  logic swap_done;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      swap_done <= 1'b0;
    end else if (reply && (command_code == CODE_SWAP)) begin
      swap_done <= 1'b1;
    end else if (write_access && hit_status && reg_wdata[SWAP_DONE_BIT]) begin
      swap_done <= 1'b0;
    end
  end

  // Read data
  logic [31:0] status_value;
  logic [31:0] fail_value;
  logic [31:0] read_value;

  assign status_value = {(16 - BANK_ADDR_WIDTH)'(0), status_shadow, (8 - BANK_ADDR_WIDTH)'(0), status_active,
                         2'd0, swap_done, status_pass, status_done, !clk_out_of_reset, refused, busy};
  assign fail_value = {14'd0, status_fail_macro, 3'd0, status_fail_background, 1'b0, status_fail_element,
                       (8 - BANK_ADDR_WIDTH)'(0), status_fail_word};

  always_comb begin
    read_value = '0;
    if (hit_id) begin
      read_value = ID_VALUE;
    end
    if (hit_status) begin
      read_value = status_value;
    end
    if (hit_bank) begin
      read_value = 32'(command_bank);
    end
    if (hit_fail) begin
      read_value = fail_value;
    end
    if (hit_stage) begin
      read_value = stage_word[32*stage_index +: 32];
    end
  end

  always_ff @(posedge reg_clk) begin
    reg_rdata <= read_access ? read_value : '0;
  end

endmodule
