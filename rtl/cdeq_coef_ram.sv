// Coefficient SRAM, one bank a word, clocked through its own gate. The gate opens in the cycles that access
// the SRAM (its chip enable), since the SRAM's clock pin draws its energy on every edge whether or not the
// SRAM is accessed. The SRAM holds its read data while it is not clocked.
module cdeq_coef_ram
  import cdeq_pkg::*;
(
  input  logic                       clk,
  input  logic                       scan_en,
  input  logic                       enable,
  input  logic                       write,
  input  logic [BANK_ADDR_WIDTH-1:0] address,
  input  logic [BANK_WIDTH-1:0]      write_data,
  output logic [BANK_WIDTH-1:0]      read_data
);

  logic ram_clk;

  cdeq_clock_gate u_gate_ram (
    .clk       (clk),
    .enable    (enable),
    .scan_en   (scan_en),
    .gated_clk (ram_clk)
  );

  fakeram7_64x256 u_ram (
    .clk     (ram_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
