// Rounding half up at the coefficient's binary point, registered with the saturation decision; the saturated
// value, for the tile's output register. The total comes as the adder tree registers it: its low part, the
// carries out of the low part, and its high part without them.
module cdeq_round
  import cdeq_pkg::*;
#(
  parameter int FRACTION_BITS = COEF_WIDTH - 1
) (
  input  logic                                 round_clk,
  input  logic [TOTAL_SPLIT-1:FRACTION_BITS-1] total_low,
  input  logic [TOTAL_CARRY_WIDTH-1:0]         total_carry,
  input  logic [SUM_WIDTH-1:TOTAL_SPLIT]       total_high,
  output logic [OUT_WIDTH-1:0]                 saturated
);

  localparam int SHIFTED_WIDTH = SUM_WIDTH - FRACTION_BITS;

  logic [SUM_WIDTH-1:FRACTION_BITS-1] total;
  logic [SHIFTED_WIDTH-1:0]           shifted;
  logic [SHIFTED_WIDTH-OUT_WIDTH:0]   high_bits;
  logic                               in_range;
  logic [OUT_WIDTH-1:0]               rounded;
  logic                               rounded_in_range;
  logic                               rounded_sign;

  // The total, modulo 2^SUM_WIDTH, with the low part's carries taken in
  assign total = {total_high + (SUM_WIDTH - TOTAL_SPLIT)'(total_carry), total_low};

  // Adding half an output step and then shifting equals adding the half bit after the shift. The sum is
  // at most half the range of SUM_WIDTH, so the increment cannot overflow.
  assign shifted = total[SUM_WIDTH-1:FRACTION_BITS] + SHIFTED_WIDTH'(total[FRACTION_BITS-1]);

  // Whether the rounded value fits the output width
  assign high_bits = shifted[SHIFTED_WIDTH-1:OUT_WIDTH-1];
  assign in_range = (&high_bits) | ~(|high_bits);

  always_ff @(posedge round_clk) begin
    rounded <= shifted[OUT_WIDTH-1:0];
    rounded_in_range <= in_range;
    rounded_sign <= shifted[SHIFTED_WIDTH-1];
  end

  // Saturation, ahead of the output register
  assign saturated = rounded_in_range ? rounded : {rounded_sign, {(OUT_WIDTH-1){~rounded_sign}}};

endmodule
