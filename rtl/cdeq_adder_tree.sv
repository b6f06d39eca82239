// Adder tree for one output part: sums of up to four taps' carry-save pairs, registered, then their total,
// registered. Neither sum is resolved in full in its own stage. Each is registered as a low part, the carries
// out of that low part, and a high part that has not yet taken them in; the next stage adds the carries in.
// This keeps each stage's carry chain to about half the sum's width, at three more register bits a sum.
module cdeq_adder_tree
  import cdeq_pkg::*;
#(
  parameter int LOW_BIT = 0
) (
  input  logic                                group_clk,
  input  logic                                total_clk,
  input  logic [TAPS-1:0][PRODUCT_WIDTH-1:0]  sums,
  input  logic [TAPS-1:0][PRODUCT_WIDTH-1:0]  carries,
  output logic [TOTAL_SPLIT-1:LOW_BIT]        total_low,
  output logic [TOTAL_CARRY_WIDTH-1:0]        total_carry,
  output logic [SUM_WIDTH-1:TOTAL_SPLIT]      total_high
);

  localparam int GROUP_TERMS = 4;
  localparam int GROUPS = (TAPS + GROUP_TERMS - 1) / GROUP_TERMS;
  localparam int GROUP_WIDTH = PRODUCT_WIDTH + 2;

  // The group sum splits at bit GROUP_SPLIT. Its low part adds the low GROUP_SPLIT bits of eight terms, so it
  // is below 8 * 2^GROUP_SPLIT and its carries fit in three bits.
  localparam int GROUP_SPLIT = 8;
  localparam int GROUP_CARRY_WIDTH = 3;
  localparam int GROUP_LOW_WIDTH = GROUP_SPLIT + GROUP_CARRY_WIDTH;
  localparam int GROUP_HIGH_WIDTH = GROUP_WIDTH - GROUP_SPLIT;

  // Each pair is a positive number, the product plus PRODUCT_BIAS, below 2^PRODUCT_WIDTH. A group of four is
  // then below 2^GROUP_WIDTH, and its high part, without the low part's carries, below 2^GROUP_HIGH_WIDTH.
  // The tree takes the bias of all taps off once, in the total.
  logic [GROUPS-1:0][GROUP_LOW_WIDTH-1:0]  group_low_next;
  logic [GROUPS-1:0][GROUP_HIGH_WIDTH-1:0] group_high_next;
  logic [GROUPS-1:0][GROUP_SPLIT-1:0]       group_sum_low;
  logic [GROUPS-1:0][GROUP_CARRY_WIDTH-1:0] group_sum_carry;
  logic [GROUPS-1:0][GROUP_HIGH_WIDTH-1:0]  group_sum_high;

  // Group sums, the last group short when TAPS is no multiple of four
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_low_next[g] = '0;
      group_high_next[g] = '0;
      for (int k = 0; k < GROUP_TERMS; k++) begin
        if (g * GROUP_TERMS + k < TAPS) begin
          group_low_next[g] = group_low_next[g]
                            + GROUP_LOW_WIDTH'(sums[g*GROUP_TERMS+k][GROUP_SPLIT-1:0])
                            + GROUP_LOW_WIDTH'(carries[g*GROUP_TERMS+k][GROUP_SPLIT-1:0]);
          group_high_next[g] = group_high_next[g]
                             + GROUP_HIGH_WIDTH'(sums[g*GROUP_TERMS+k][PRODUCT_WIDTH-1:GROUP_SPLIT])
                             + GROUP_HIGH_WIDTH'(carries[g*GROUP_TERMS+k][PRODUCT_WIDTH-1:GROUP_SPLIT]);
        end
      end
    end
  end

  always_ff @(posedge group_clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      group_sum_low[g] <= group_low_next[g][GROUP_SPLIT-1:0];
      group_sum_carry[g] <= group_low_next[g][GROUP_LOW_WIDTH-1:GROUP_SPLIT];
      group_sum_high[g] <= group_high_next[g];
    end
  end

  // Total, less the bias of all taps, modulo 2^SUM_WIDTH, split at bit TOTAL_SPLIT. Every group's terms are
  // placed at their weight: its low part at bit 0, its carries and high part at bit GROUP_SPLIT. The bias's
  // complement is a multiple of 2^TOTAL_SPLIT, so it falls wholly in the high part. Bits below LOW_BIT are
  // left out of the register because nothing reads them; they only carry into LOW_BIT.
  localparam logic [SUM_WIDTH-1:0] TAPS_BIAS_NEGATED = SUM_WIDTH'(-(TAPS * PRODUCT_BIAS));
  localparam int TOTAL_LOW_WIDTH = TOTAL_SPLIT + TOTAL_CARRY_WIDTH;

  logic [GROUPS-1:0][SUM_WIDTH-1:0]        group_terms [3];
  logic [TOTAL_LOW_WIDTH-1:0]              total_low_next;
  logic [SUM_WIDTH-1:TOTAL_SPLIT]          total_high_next;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_terms[0][g] = SUM_WIDTH'(group_sum_low[g]);
      group_terms[1][g] = SUM_WIDTH'(group_sum_carry[g]) << GROUP_SPLIT;
      group_terms[2][g] = SUM_WIDTH'(group_sum_high[g]) << GROUP_SPLIT;
    end
    total_low_next = '0;
    total_high_next = TAPS_BIAS_NEGATED[SUM_WIDTH-1:TOTAL_SPLIT];
    for (int g = 0; g < GROUPS; g++) begin
      for (int term = 0; term < 3; term++) begin
        total_low_next = total_low_next + TOTAL_LOW_WIDTH'(group_terms[term][g][TOTAL_SPLIT-1:0]);
        total_high_next = total_high_next + group_terms[term][g][SUM_WIDTH-1:TOTAL_SPLIT];
      end
    end
  end

  always_ff @(posedge total_clk) begin
    total_low <= total_low_next[TOTAL_SPLIT-1:LOW_BIT];
    total_carry <= total_low_next[TOTAL_LOW_WIDTH-1:TOTAL_SPLIT];
    total_high <= total_high_next;
  end

endmodule
