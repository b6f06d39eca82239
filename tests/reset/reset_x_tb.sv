// Power-up reset of the top's RTL from an unknown state, with the control outputs known from its effect on
`timescale 1ns/1ps

// Top under test, its bank count and its register map revision; the base's without defines
`ifndef CDEQ_TOP
`define CDEQ_TOP cdeq_top
`endif
`ifndef CDEQ_BANKS
`define CDEQ_BANKS 64
`endif
`ifndef CDEQ_REVISION
`define CDEQ_REVISION 1
`endif

module reset_x_tb;

  import cdeq_pkg::*;

  localparam realtime CLK_PERIOD = 0.6667ns;
  localparam realtime REG_CLK_PERIOD = 10ns;
  localparam int RST_CLK_CYCLES = 64;
  localparam int RST_REG_CLK_CYCLES = 6;
  localparam int REG_RST_REG_CLK_CYCLES = 8;
  localparam int EFFECT_EDGE = 3;
  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0004;
  localparam logic [15:0] ADDRESS_BIST_FAIL = 16'h0010;
  localparam int REVISION = `CDEQ_REVISION;
  localparam int BANK_BITS = $clog2(`CDEQ_BANKS);
  localparam logic [31:0] STATUS_BANKS = {8'h00, 8'((1 << BANK_BITS) - 1), 8'((1 << BANK_BITS) - 1), 8'h00};
  localparam logic [31:0] ID_VALUE = {12'hCDE, 4'(REVISION), 16'h0810};

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n;
  logic reg_rst_n;
  logic win_valid = 1'b0;
  logic [WINDOW*SAMPLE_WIDTH-1:0] win_i = '0;
  logic [WINDOW*SAMPLE_WIDTH-1:0] win_q = '0;
  logic out_valid;
  logic [LANES*OUT_WIDTH-1:0] out_i;
  logic [LANES*OUT_WIDTH-1:0] out_q;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  `CDEQ_TOP dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .win_valid (win_valid),
    .win_i     (win_i),
    .win_q     (win_q),
    .out_valid (out_valid),
    .out_i     (out_i),
    .out_q     (out_q),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // The clocks are asynchronous, so reg_clk starts at an odd offset to clk
  initial begin
    #0.2371ns;
    forever #(CLK_PERIOD / 2) clk = ~clk;
  end
  initial begin
    #3.1ns;
    forever #(REG_CLK_PERIOD / 2) reg_clk = ~reg_clk;
  end

  int passed = 0;
  int failed = 0;

  function automatic void verdict(bit good, string what);
    if (good) begin
      passed++;
      $display("pass %s", what);
    end else begin
      failed++;
      $display("FAIL %s", what);
    end
  endfunction

  // Rising edges of each clock since both resets fell
  int clk_edges = 0;
  int reg_clk_edges = 0;
  always @(posedge clk)
    clk_edges++;
  always @(posedge reg_clk)
    reg_clk_edges++;

  // Control outputs, read half a cycle after each edge of their clock from the reset's effect edge on
  int out_valid_reads = 0;
  int out_valid_unknown = 0;
  realtime out_valid_first_unknown;
  int reg_ack_reads = 0;
  int reg_ack_unknown = 0;
  realtime reg_ack_first_unknown;
  int reg_rdata_reads = 0;
  int reg_rdata_unknown = 0;
  realtime reg_rdata_first_unknown;
  int bank_fields_unknown = 0;

  always @(negedge clk)
    if (clk_edges >= EFFECT_EDGE) begin
      out_valid_reads++;
      if ($isunknown(out_valid)) begin
        if (out_valid_unknown == 0)
          out_valid_first_unknown = $realtime;
        out_valid_unknown++;
      end
    end

  always @(negedge reg_clk)
    if (reg_clk_edges >= EFFECT_EDGE) begin
      reg_ack_reads++;
      if ($isunknown(reg_ack)) begin
        if (reg_ack_unknown == 0)
          reg_ack_first_unknown = $realtime;
        reg_ack_unknown++;
      end else if (reg_ack) begin
        // ACTIVE_BANK and SHADOW_BANK in STATUS are undefined until the first LOAD and SWAP
        automatic logic [31:0] defined = reg_addr == ADDRESS_STATUS ? ~STATUS_BANKS : '1;
        reg_rdata_reads++;
        if ($isunknown(reg_rdata & ~defined))
          bank_fields_unknown++;
        if ($isunknown(reg_rdata & defined)) begin
          if (reg_rdata_unknown == 0)
            reg_rdata_first_unknown = $realtime;
          reg_rdata_unknown++;
        end
      end
    end

`ifdef CDEQ_STORE_MACROS
`ifdef CDEQ_STORE_SINGLE
`define STORE_MACRO(k) dut.u_coef_ram.u_ram
`define STORE_MACRO_NAME(k) "u_coef_ram.u_ram"
`else
`define STORE_MACRO(k) dut.u_coef_ram.g_macro[k].u_ram
`define STORE_MACRO_NAME(k) $sformatf("u_coef_ram.g_macro[%0d].u_ram", k)
`endif

  // Enables and clock pins of the store's macros, each behind its own clock gate, read a quarter period after
  // every edge of clk, so that both phases of the gated clocks are seen. A gate's latch takes the enable while
  // clk is low, so the high phase at the effect edge still carries the enable from before it; the reads start
  // at the falling edge after the effect edge, as those of out_valid do.
  localparam int STORE_MACROS = `CDEQ_STORE_MACROS;
  int store_reads [STORE_MACROS];
  int store_unknown [STORE_MACROS];
  realtime store_first_unknown [STORE_MACROS];
  string store_first_pins [STORE_MACROS];

  for (genvar k = 0; k < STORE_MACROS; k++) begin : g_store
    initial begin
      store_reads[k] = 0;
      store_unknown[k] = 0;
    end

    always @(clk) begin
      #(CLK_PERIOD / 4);
      if (clk_edges > EFFECT_EDGE || (clk_edges == EFFECT_EDGE && !clk)) begin
        automatic logic [2:0] pins = {`STORE_MACRO(k).ce_in, `STORE_MACRO(k).we_in, `STORE_MACRO(k).clk};
        store_reads[k]++;
        if ($isunknown(pins)) begin
          if (store_unknown[k] == 0) begin
            store_first_unknown[k] = $realtime;
            store_first_pins[k] = $sformatf("ce_in %b, we_in %b, clk %b", pins[2], pins[1], pins[0]);
          end
          store_unknown[k]++;
        end
      end
    end
  end
`endif

  // Cycles with out_valid high, and the clk edge that raised the last
  localparam int LATENCY = 10;
  int window_edge = 0;
  int valid_cycles = 0;
  int valid_edge = 0;
  logic [LANES*OUT_WIDTH-1:0] first_i;
  logic [LANES*OUT_WIDTH-1:0] first_q;

  always @(negedge clk)
    if (out_valid === 1'b1) begin
      valid_cycles++;
      valid_edge = clk_edges;
      first_i = out_i;
      first_q = out_q;
    end

  // One read through the port; a transfer that gets no known acknowledge within 20 cycles gives up
  task automatic read_register(input logic [15:0] address, output logic [31:0] value, output bit acked);
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_addr = address;
    acked = 1'b0;
    value = 'x;
    for (int cycle = 0; cycle < 20 && !acked; cycle++) begin
      @(negedge reg_clk);
      if (reg_ack === 1'b1) begin
        acked = 1'b1;
        value = reg_rdata;
      end else if (reg_ack !== 1'b0) begin
        break;
      end
    end
    reg_req = 1'b0;
    @(negedge reg_clk);
  endtask

  logic [31:0] status;
  logic [31:0] value;
  bit acked;
  bit settled;
  realtime rst_release;
  realtime reg_rst_release;
  string id_text;

  initial begin
    // Both resets together, each for its minimum length in edges of its clocks. They fall from unknown just
    // after time 0, since a port that starts low gives the synchronizer's flops no edge to act on.
    #0.1ns;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    clk_edges = 0;
    reg_clk_edges = 0;
    fork
      begin
        wait (clk_edges >= RST_CLK_CYCLES && reg_clk_edges >= RST_REG_CLK_CYCLES);
        @(negedge clk);
        rst_n = 1'b1;
        rst_release = $realtime;
      end
      begin
        wait (reg_clk_edges >= REG_RST_REG_CLK_CYCLES);
        @(negedge reg_clk);
        reg_rst_n = 1'b1;
        reg_rst_release = $realtime;
      end
    join
    $display("note: rst_n released at %0.3f ns (clk edge %0d), reg_rst_n at %0.3f ns (reg_clk edge %0d)",
             rst_release, clk_edges, reg_rst_release, reg_clk_edges);

    // The port samples requests again from the fifth reg_clk edge after its release
    repeat (5) @(posedge reg_clk);

    // First STATUS read: BUSY, REFUSED and IN_RESET known, the refresh possibly still running
    read_register(ADDRESS_STATUS, status, acked);
    verdict(acked, "first STATUS read after release is acknowledged");
    verdict(!$isunknown(status[2:0]), $sformatf("first STATUS read has BUSY, REFUSED, IN_RESET known (%b)",
                                                status[2:0]));

    // STATUS once the refresh is done and the clk domain is out of reset
    settled = 1'b0;
    for (int poll = 0; poll < 40 && !settled; poll++) begin
      read_register(ADDRESS_STATUS, status, acked);
      if (!acked || $isunknown(status[2:0]))
        break;
      settled = status[0] == 1'b0 && status[2] == 1'b0;
    end
    verdict(settled, $sformatf("STATUS settles with BUSY 0 and IN_RESET 0 (%b)", status[2:0]));
    verdict(status[1] === 1'b0, $sformatf("REFUSED reads 0 after reset (%b)", status[1]));
    verdict(status[4:3] === 2'b00, $sformatf("BIST_DONE and BIST_PASS read 0 after the refresh (%b)",
                                             status[4:3]));
    $display("note: ACTIVE_BANK %b and SHADOW_BANK %b, undefined until the first LOAD and SWAP",
             status[8 +: BANK_BITS], status[16 +: BANK_BITS]);

    read_register(ADDRESS_BIST_FAIL, value, acked);
    verdict(acked && value === 32'd0, $sformatf("BIST_FAIL reads 0 after reset (%h)", value));
    read_register(ADDRESS_ID, value, acked);
    id_text = $sformatf("%h", ID_VALUE);
    verdict(acked && value === ID_VALUE, $sformatf("ID reads %s, register map revision %0d (%h)", id_text.toupper(),
                                                   REVISION, value));

    // One window after the reset comes out of the tenth register behind the window port, alone
    @(negedge clk);
    win_valid = 1'b1;
    window_edge = clk_edges + 1;
    @(negedge clk);
    win_valid = 1'b0;
    repeat (20) @(posedge reg_clk);
    verdict(valid_cycles == 1 && valid_edge == window_edge + LATENCY - 1,
            $sformatf("out_valid high once, from register %0d behind the first window (%0d times, edge %0d)",
                      LATENCY, valid_cycles, valid_edge - window_edge + 1));

    verdict(out_valid_unknown == 0, $sformatf("out_valid known at %0d reads from clk edge %0d on%s",
            out_valid_reads, EFFECT_EDGE,
            out_valid_unknown ? $sformatf(", %0d unknown from %0.3f ns", out_valid_unknown,
                                          out_valid_first_unknown) : ""));
    verdict(reg_ack_unknown == 0, $sformatf("reg_ack known at %0d reads from reg_clk edge %0d on%s",
            reg_ack_reads, EFFECT_EDGE,
            reg_ack_unknown ? $sformatf(", %0d unknown from %0.3f ns", reg_ack_unknown,
                                        reg_ack_first_unknown) : ""));
    verdict(reg_rdata_reads > 0 && reg_rdata_unknown == 0,
            $sformatf("reg_rdata known at all %0d acknowledges, STATUS banks aside%s", reg_rdata_reads,
            reg_rdata_unknown ? $sformatf(", %0d unknown from %0.3f ns", reg_rdata_unknown,
                                          reg_rdata_first_unknown) : ""));
`ifdef CDEQ_STORE_MACROS
    for (int k = 0; k < STORE_MACROS; k++)
      verdict(store_reads[k] > 0 && store_unknown[k] == 0,
              $sformatf("%s ce_in, we_in and clk known at %0d reads from clk edge %0d's fall on%s",
                        `STORE_MACRO_NAME(k), store_reads[k], EFFECT_EDGE,
                        store_unknown[k] ? $sformatf(", %0d unknown from %0.3f ns (%s)", store_unknown[k],
                                                     store_first_unknown[k], store_first_pins[k]) : ""));
`endif
    $display("note: STATUS bank fields unknown at %0d of the reads", bank_fields_unknown);
    $display("note: with no coefficients loaded, the first window has %0d bits of out_i and %0d of out_q unknown",
             count_unknown(first_i), count_unknown(first_q));

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "reset check failed");
    $finish;
  end

  function automatic int count_unknown(logic [LANES*OUT_WIDTH-1:0] word);
    int count = 0;
    for (int bit_index = 0; bit_index < LANES * OUT_WIDTH; bit_index++)
      if ($isunknown(word[bit_index]))
        count++;
    return count;
  endfunction

  // Guard against a hang
  initial begin
    #20us;
    $display("FAIL the bench timed out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "time-out");
  end

endmodule
