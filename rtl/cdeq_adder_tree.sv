// Adder tree for one output part: sums of up to four taps' carry-save pairs, less their bias, registered,
// then their total, registered
module cdeq_adder_tree
  import cdeq_pkg::*;
#(
  parameter int LOW_BIT = 0
) (
  input  logic                                group_clk,
  input  logic                                total_clk,
  input  logic [TAPS-1:0][PRODUCT_WIDTH-1:0]  sums,
  input  logic [TAPS-1:0][PRODUCT_WIDTH-1:0]  carries,
  output logic [SUM_WIDTH-1:LOW_BIT]          total
);

  localparam int GROUP_TERMS = 4;
  localparam int GROUPS = (TAPS + GROUP_TERMS - 1) / GROUP_TERMS;
  localparam int GROUP_WIDTH = PRODUCT_WIDTH + 2;

  logic [GROUPS-1:0][GROUP_WIDTH-1:0] group_next;
  logic [GROUPS-1:0][GROUP_WIDTH-1:0] group_sum;
  logic [SUM_WIDTH-1:0]               total_next;

  // Group sums, the last group short when TAPS is no multiple of four. Each pair is a positive number, the
  // product plus PRODUCT_BIAS, so it is zero-extended, and the group's bias is taken off as one constant.
  // The true group sum fits in GROUP_WIDTH bits, so the sum modulo 2^GROUP_WIDTH is exact.
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_next[g] = '0;
      for (int k = 0; k < GROUP_TERMS; k++) begin
        if (g * GROUP_TERMS + k < TAPS) begin
          group_next[g] = group_next[g] - GROUP_WIDTH'(PRODUCT_BIAS)
                        + GROUP_WIDTH'(sums[g*GROUP_TERMS+k]) + GROUP_WIDTH'(carries[g*GROUP_TERMS+k]);
        end
      end
    end
  end

  always_ff @(posedge group_clk) begin
    group_sum <= group_next;
  end

  // Total. Bits below LOW_BIT are left out of the register because nothing reads them.
  always_comb begin
    total_next = '0;
    for (int g = 0; g < GROUPS; g++) begin
      total_next = total_next + SUM_WIDTH'($signed(group_sum[g]));
    end
  end

  always_ff @(posedge total_clk) begin
    total <= total_next[SUM_WIDTH-1:LOW_BIT];
  end

endmodule
