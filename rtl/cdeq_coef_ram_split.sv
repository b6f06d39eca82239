// Coefficient SRAM of 128 banks in four fakeram7_128x64 macros, one beat in each.
// Macro k holds beat k of every bank (taps 4k to 4k+3) at the bank's own word, so a write takes all four
// macros at once and a load reads one macro a beat. Each macro has its own clock gate, opened by its enable,
// because a macro's clock pin draws its energy on every edge whether or not the macro is accessed.
module cdeq_coef_ram_split
  import cdeq_pkg::BANK_WIDTH, cdeq_pkg::BEAT_WIDTH, cdeq_pkg::BEATS;
(
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic [BEATS-1:0]      enable,
  input  logic                  write,
  input  logic [6:0]            address,
  input  logic [BANK_WIDTH-1:0] write_data,
  output logic [BANK_WIDTH-1:0] read_data
);

  for (genvar k = 0; k < BEATS; k++) begin : g_macro
    logic ram_clk;

    cdeq_clock_gate u_gate_ram (
      .clk       (clk),
      .enable    (enable[k]),
      .scan_en   (scan_en),
      .gated_clk (ram_clk)
    );

    fakeram7_128x64 u_ram (
      .clk     (ram_clk),
      .ce_in   (enable[k]),
      .we_in   (write),
      .addr_in (address),
      .wd_in   (write_data[k*BEAT_WIDTH +: BEAT_WIDTH]),
      .rd_out  (read_data[k*BEAT_WIDTH +: BEAT_WIDTH])
    );
  end

endmodule
