// One output lane of the equalizer.
// The tile registers its 16 samples, multiplies them by the active coefficients in TAPS complex multipliers
// to carry-save pairs, sums the pairs in a two-stage adder tree, rounds and saturates the sum, and registers
// it once more at the output, six registers from in_* to out_*. Each data stage is clocked through its own
// gate, opened by the valid bit of the stage before it, and data registers hold their value while that bit
// is low.
module cdeq_tile
  import cdeq_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,
  input  logic [TILE_SCAN_CHAINS-1:0]           scan_in,
  output logic [TILE_SCAN_CHAINS-1:0]           scan_out,
  input  logic                                  in_valid,
  input  logic [TILE_SAMPLES*SAMPLE_WIDTH-1:0]  in_i,
  input  logic [TILE_SAMPLES*SAMPLE_WIDTH-1:0]  in_q,
  input  logic                                  coef_write,
  input  logic [$clog2(BEATS)-1:0]              coef_beat,
  input  logic [BEAT_WIDTH-1:0]                 coef_data,
  input  logic                                  coef_swap,
  output logic                                  out_valid,
  output logic [OUT_WIDTH-1:0]                  out_i,
  output logic [OUT_WIDTH-1:0]                  out_q
);

  // Chains are stitched after placement
  assign scan_out = '0;

  // Valid pipeline
  logic sample_valid;
  logic partial_valid;
  logic group_valid;
  logic total_valid;
  logic rounded_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      partial_valid <= 1'b0;
      group_valid <= 1'b0;
      total_valid <= 1'b0;
      rounded_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      sample_valid <= in_valid;
      partial_valid <= sample_valid;
      group_valid <= partial_valid;
      total_valid <= group_valid;
      rounded_valid <= total_valid;
      out_valid <= rounded_valid;
    end
  end

  // Stage clock gates
  logic sample_clk;
  logic partial_clk;
  logic group_clk;
  logic total_clk;
  logic round_clk;
  logic out_clk;

  cdeq_clock_gate u_gate_sample (
    .clk       (clk),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .gated_clk (sample_clk)
  );

  cdeq_clock_gate u_gate_partial (
    .clk       (clk),
    .enable    (sample_valid),
    .scan_en   (scan_en),
    .gated_clk (partial_clk)
  );

  cdeq_clock_gate u_gate_group (
    .clk       (clk),
    .enable    (partial_valid),
    .scan_en   (scan_en),
    .gated_clk (group_clk)
  );

  cdeq_clock_gate u_gate_total (
    .clk       (clk),
    .enable    (group_valid),
    .scan_en   (scan_en),
    .gated_clk (total_clk)
  );

  cdeq_clock_gate u_gate_round (
    .clk       (clk),
    .enable    (total_valid),
    .scan_en   (scan_en),
    .gated_clk (round_clk)
  );

  // The output gate also closes under rst_n, so that a result in flight when the reset starts does not
  // replace the last valid output while out_valid is low.
  logic out_enable;

  assign out_enable = rounded_valid && rst_n;

  cdeq_clock_gate u_gate_out (
    .clk       (clk),
    .enable    (out_enable),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  // Coefficients
  logic [TAPS-1:0][2*COEF_WIDTH-1:0] active;

  cdeq_coef_regs u_coef_regs (
    .clk        (clk),
    .scan_en    (scan_en),
    .coef_write (coef_write),
    .coef_beat  (coef_beat),
    .coef_data  (coef_data),
    .coef_swap  (coef_swap),
    .active     (active)
  );

  // Tile input register. Tap t takes sample 15 - t, so with fewer than 16 taps the oldest samples are unused.
  logic [TAPS-1:0][SAMPLE_WIDTH-1:0] sample_i;
  logic [TAPS-1:0][SAMPLE_WIDTH-1:0] sample_q;

  always_ff @(posedge sample_clk) begin
    for (int t = 0; t < TAPS; t++) begin
      sample_i[t] <= in_i[(TILE_SAMPLES-1-t)*SAMPLE_WIDTH +: SAMPLE_WIDTH];
      sample_q[t] <= in_q[(TILE_SAMPLES-1-t)*SAMPLE_WIDTH +: SAMPLE_WIDTH];
    end
  end

  // Tap multipliers
  logic [TAPS-1:0][PRODUCT_WIDTH-1:0] sum_i;
  logic [TAPS-1:0][PRODUCT_WIDTH-1:0] carry_i;
  logic [TAPS-1:0][PRODUCT_WIDTH-1:0] sum_q;
  logic [TAPS-1:0][PRODUCT_WIDTH-1:0] carry_q;

  for (genvar t = 0; t < TAPS; t++) begin : g_tap
    cdeq_cmul u_cmul (
      .partial_clk (partial_clk),
      .coef_i      (active[t][COEF_WIDTH-1:0]),
      .coef_q      (active[t][2*COEF_WIDTH-1:COEF_WIDTH]),
      .sample_i    (sample_i[t]),
      .sample_q    (sample_q[t]),
      .sum_i       (sum_i[t]),
      .carry_i     (carry_i[t]),
      .sum_q       (sum_q[t]),
      .carry_q     (carry_q[t])
    );
  end

  // Adder trees. Bits below the rounding bit are never read, so the trees do not register them.
  localparam int FRACTION_BITS = COEF_WIDTH - 1;

  logic [TOTAL_SPLIT-1:FRACTION_BITS-1] total_low_i;
  logic [TOTAL_CARRY_WIDTH-1:0]         total_carry_i;
  logic [SUM_WIDTH-1:TOTAL_SPLIT]       total_high_i;
  logic [TOTAL_SPLIT-1:FRACTION_BITS-1] total_low_q;
  logic [TOTAL_CARRY_WIDTH-1:0]         total_carry_q;
  logic [SUM_WIDTH-1:TOTAL_SPLIT]       total_high_q;

  cdeq_adder_tree #(
    .LOW_BIT (FRACTION_BITS - 1)
  ) u_tree_i (
    .group_clk   (group_clk),
    .total_clk   (total_clk),
    .sums        (sum_i),
    .carries     (carry_i),
    .total_low   (total_low_i),
    .total_carry (total_carry_i),
    .total_high  (total_high_i)
  );

  cdeq_adder_tree #(
    .LOW_BIT (FRACTION_BITS - 1)
  ) u_tree_q (
    .group_clk   (group_clk),
    .total_clk   (total_clk),
    .sums        (sum_q),
    .carries     (carry_q),
    .total_low   (total_low_q),
    .total_carry (total_carry_q),
    .total_high  (total_high_q)
  );

  // Rounding, registered with the saturation decision, and the saturated values
  logic [OUT_WIDTH-1:0] rounded_i;
  logic [OUT_WIDTH-1:0] rounded_q;

  cdeq_round #(
    .FRACTION_BITS (FRACTION_BITS)
  ) u_round_i (
    .round_clk   (round_clk),
    .total_low   (total_low_i),
    .total_carry (total_carry_i),
    .total_high  (total_high_i),
    .saturated   (rounded_i)
  );

  cdeq_round #(
    .FRACTION_BITS (FRACTION_BITS)
  ) u_round_q (
    .round_clk   (round_clk),
    .total_low   (total_low_q),
    .total_carry (total_carry_q),
    .total_high  (total_high_q),
    .saturated   (rounded_q)
  );

  // Output register, after the saturation. The tap products are never registered, so this stage keeps the
  // tile at six registers and the window-to-output latency at its fixed value.
  always_ff @(posedge out_clk) begin
    out_i <= rounded_i;
    out_q <= rounded_q;
  end

endmodule
