// Sizes and widths shared by the tile and the top
package cdeq_pkg;

  // Filter
  localparam int TAPS = 16;
  localparam int LANES = 8;
  localparam int WINDOW = 23;
  localparam int COLUMNS = 4;
  localparam int TILE_SAMPLES = 16;
  localparam int COLUMN_SAMPLES = 17;

  // Datapath widths
  localparam int SAMPLE_WIDTH = 8;
  localparam int COEF_WIDTH = 8;
  localparam int OUT_WIDTH = 10;
  localparam int SUM_WIDTH = 21;

  // One tap product, with the extra bit that -128 times -128 needs
  localparam int PRODUCT_WIDTH = SAMPLE_WIDTH + COEF_WIDTH + 1;

  // The multiplier's carry-save pair adds up to its product plus this bias, the sign terms that its partial
  // product rows leave out (2^9 at each row's weight, two terms of four radix-4 rows). The pair is then
  // never negative and fits in PRODUCT_WIDTH bits, and the adder tree takes the bias off.
  localparam int PRODUCT_BIAS = (2 ** (COEF_WIDTH + 2)) * ((4 ** (SAMPLE_WIDTH / 2) - 1) / 3);

  // The adder tree registers its total in two parts, split at bit TOTAL_SPLIT, with the carries out of the low
  // part apart, and the rounding stage adds them in. The low part is below 2^(TOTAL_SPLIT + 3).
  localparam int TOTAL_SPLIT = 11;
  localparam int TOTAL_CARRY_WIDTH = 3;

  // Coefficient banks and the load bus
  localparam int BANKS = 64;
  localparam int BANK_ADDR_WIDTH = 6;
  localparam int BANK_WIDTH = 256;
  localparam int BEAT_WIDTH = 64;
  localparam int BEATS = 4;

  // Scan chains
  localparam int TILE_SCAN_CHAINS = 4;
  localparam int TOP_CLK_CHAINS = 4;
  localparam int TOP_REG_CHAINS = 1;
  localparam int SCAN_CHAINS = LANES * TILE_SCAN_CHAINS + TOP_CLK_CHAINS + TOP_REG_CHAINS;

endpackage
