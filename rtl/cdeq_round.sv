// Rounding half up at the coefficient's binary point, saturation to the output width, register
module cdeq_round
  import cdeq_pkg::*;
#(
  parameter int FRACTION_BITS = COEF_WIDTH - 1
) (
  input  logic                                 round_clk,
  input  logic [SUM_WIDTH-1:FRACTION_BITS-1]   total,
  output logic [OUT_WIDTH-1:0]                 rounded
);

  localparam int SHIFTED_WIDTH = SUM_WIDTH - FRACTION_BITS;

  logic [SHIFTED_WIDTH-1:0]          shifted;
  logic [SHIFTED_WIDTH-OUT_WIDTH:0]  high_bits;
  logic                              in_range;
  logic [OUT_WIDTH-1:0]              saturated;

  // Adding half an output step and then shifting equals adding the half bit after the shift. The sum is
  // at most half the range of SUM_WIDTH, so the increment cannot overflow.
  assign shifted = total[SUM_WIDTH-1:FRACTION_BITS] + SHIFTED_WIDTH'(total[FRACTION_BITS-1]);

  // Saturation
  assign high_bits = shifted[SHIFTED_WIDTH-1:OUT_WIDTH-1];
  assign in_range = (&high_bits) | ~(|high_bits);
  assign saturated = in_range ? shifted[OUT_WIDTH-1:0] : {shifted[SHIFTED_WIDTH-1], {(OUT_WIDTH-1){~shifted[SHIFTED_WIDTH-1]}}};

  always_ff @(posedge round_clk) begin
    rounded <= saturated;
  end

endmodule
