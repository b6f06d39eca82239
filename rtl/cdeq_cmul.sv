// Complex multiplier of one tap, to a registered carry-save pair.
// Each sample part is recoded into radix-4 Booth digits, and each digit selects 0, 1 or 2 times a coefficient
// part, inverted when the digit is negative. For each output part the eight partial product rows and one row
// of carry-ins are reduced by 3:2 compressors to a carry-save pair, which is registered. The adder tree adds
// the pairs, so that the tap's product itself, coef_i * sample_i - coef_q * sample_q for I and
// coef_i * sample_q + coef_q * sample_i for Q, is never resolved or registered.
module cdeq_cmul
  import cdeq_pkg::*;
(
  input  logic                     partial_clk,
  input  logic [COEF_WIDTH-1:0]    coef_i,
  input  logic [COEF_WIDTH-1:0]    coef_q,
  input  logic [SAMPLE_WIDTH-1:0]  sample_i,
  input  logic [SAMPLE_WIDTH-1:0]  sample_q,
  output logic [PRODUCT_WIDTH-1:0] sum_i,
  output logic [PRODUCT_WIDTH-1:0] carry_i,
  output logic [PRODUCT_WIDTH-1:0] sum_q,
  output logic [PRODUCT_WIDTH-1:0] carry_q
);

  localparam int DIGITS = SAMPLE_WIDTH / 2;
  localparam int ROW_WIDTH = COEF_WIDTH + 2;
  localparam int ROWS = 2 * DIGITS + 1;

  // Rows left after a number of 3:2 levels
  function automatic int rows_after(input int rows, input int levels);
    int remaining;
    remaining = rows;
    for (int level = 0; level < levels; level++) begin
      remaining = remaining - remaining / 3;
    end
    return remaining;
  endfunction

  // 3:2 levels down to a carry-save pair
  function automatic int levels_to_pair(input int rows);
    int remaining;
    int levels;
    remaining = rows;
    levels = 0;
    while (remaining > 2) begin
      remaining = remaining - remaining / 3;
      levels = levels + 1;
    end
    return levels;
  endfunction

  // Lowest bit of the final carry row that can be nonzero. Row d of a term starts at bit 2d, or at 2d-2 with
  // the +1 of the row before, and a 3:2 carry is nonzero only above a bit that two of its rows reach. The
  // carry register leaves out the bits below, which are always zero.
  function automatic int carry_low_bit();
    int low [ROWS];
    int next [ROWS];
    int remaining;
    int groups;
    int lowest;
    int highest;
    for (int k = 0; k < 2; k++) begin
      for (int d = 0; d < DIGITS; d++) begin
        low[k*DIGITS+d] = (d == 0) ? 0 : 2*d - 2;
      end
    end
    low[ROWS-1] = 2*DIGITS - 2;
    remaining = ROWS;
    while (remaining > 2) begin
      groups = remaining / 3;
      for (int g = 0; g < groups; g++) begin
        lowest = low[3*g];
        highest = low[3*g];
        for (int r = 3*g + 1; r < 3*g + 3; r++) begin
          lowest = (low[r] < lowest) ? low[r] : lowest;
          highest = (low[r] > highest) ? low[r] : highest;
        end
        next[2*g] = lowest;
        next[2*g+1] = low[3*g] + low[3*g+1] + low[3*g+2] - lowest - highest + 1;
      end
      for (int r = 3 * groups; r < remaining; r++) begin
        next[r-groups] = low[r];
      end
      remaining = remaining - groups;
      for (int r = 0; r < remaining; r++) begin
        low[r] = next[r];
      end
    end
    return low[1];
  endfunction

  localparam int LEVELS = levels_to_pair(ROWS);
  localparam int CARRY_LOW = carry_low_bit();

  // Each row is kept with its sign bit inverted and without sign extension, which leaves out -2^(ROW_WIDTH-1)
  // at the row's weight. Every row is then a positive number, and the pair adds up to the product plus
  // PRODUCT_BIAS, below 2^PRODUCT_WIDTH, so no carry leaves the pair's width.

  // Booth digits of the samples, index 0 for I and 1 for Q
  logic [SAMPLE_WIDTH:0] booth_bits [2];
  logic [DIGITS-1:0]     digit_one [2];
  logic [DIGITS-1:0]     digit_two [2];
  logic [DIGITS-1:0]     digit_neg [2];

  assign booth_bits[0] = {sample_i, 1'b0};
  assign booth_bits[1] = {sample_q, 1'b0};

  for (genvar s = 0; s < 2; s++) begin : g_sample
    for (genvar d = 0; d < DIGITS; d++) begin : g_digit
      assign digit_one[s][d] = booth_bits[s][2*d+1] ^ booth_bits[s][2*d];
      assign digit_two[s][d] = (booth_bits[s][2*d+2] ^ booth_bits[s][2*d+1]) & ~digit_one[s][d];
      assign digit_neg[s][d] = booth_bits[s][2*d+2];
    end
  end

  // Coefficient multiples, index 0 for I and 1 for Q
  logic [ROW_WIDTH-1:0] coef_single [2];
  logic [ROW_WIDTH-1:0] coef_double [2];

  assign coef_single[0] = {{2{coef_i[COEF_WIDTH-1]}}, coef_i};
  assign coef_single[1] = {{2{coef_q[COEF_WIDTH-1]}}, coef_q};
  assign coef_double[0] = {coef_i[COEF_WIDTH-1], coef_i, 1'b0};
  assign coef_double[1] = {coef_q[COEF_WIDTH-1], coef_q, 1'b0};

  // Partial products and compressor tree, part 0 for I and 1 for Q.
  // Term k of a part multiplies coefficient part k by sample part p ^ k, and the term coef_q * sample_q of
  // the I part is subtracted by negating its digits.
  logic [PRODUCT_WIDTH-1:0] pair_sum [2];
  logic [PRODUCT_WIDTH-1:0] pair_carry [2];

  for (genvar p = 0; p < 2; p++) begin : g_part
    logic [ROW_WIDTH-1:0]     row_bits [2][DIGITS];
    logic [DIGITS-1:0]        row_neg [2];
    logic [PRODUCT_WIDTH-1:0] rows [ROWS];

    for (genvar k = 0; k < 2; k++) begin : g_term
      localparam int SAMPLE_PART = p ^ k;
      localparam bit SUBTRACT = (p == 0) && (k == 1);

      for (genvar d = 0; d < DIGITS; d++) begin : g_row
        logic [ROW_WIDTH-1:0] selected;

        assign selected = ({ROW_WIDTH{digit_one[SAMPLE_PART][d]}} & coef_single[k])
                        | ({ROW_WIDTH{digit_two[SAMPLE_PART][d]}} & coef_double[k]);
        assign row_neg[k][d] = digit_neg[SAMPLE_PART][d] ^ SUBTRACT;
        assign row_bits[k][d] = selected ^ {ROW_WIDTH{row_neg[k][d]}};

        // The +1 that completes a negated row goes into the free low bits of the next row
        if (d == 0) begin : g_first
          assign rows[k*DIGITS+d] = PRODUCT_WIDTH'({~row_bits[k][d][ROW_WIDTH-1], row_bits[k][d][ROW_WIDTH-2:0]});
        end else begin : g_next
          assign rows[k*DIGITS+d] = (PRODUCT_WIDTH'({~row_bits[k][d][ROW_WIDTH-1], row_bits[k][d][ROW_WIDTH-2:0]}) << (2*d))
                                  | (PRODUCT_WIDTH'(row_neg[k][d-1]) << (2*d-2));
        end
      end
    end

    // Carry-in row, with the +1 of the last row of each term
    assign rows[ROWS-1] = (PRODUCT_WIDTH'(row_neg[0][DIGITS-1]) + PRODUCT_WIDTH'(row_neg[1][DIGITS-1])) << (2*DIGITS-2);

    // 3:2 levels, each taking the rows of the level before
    for (genvar level = 0; level < LEVELS; level++) begin : g_level
      localparam int IN_ROWS = rows_after(ROWS, level);
      localparam int GROUPS = IN_ROWS / 3;
      localparam int OUT_ROWS = IN_ROWS - GROUPS;

      logic [PRODUCT_WIDTH-1:0] level_in [IN_ROWS];
      logic [PRODUCT_WIDTH-1:0] level_out [OUT_ROWS];

      if (level == 0) begin : g_from_rows
        assign level_in = rows;
      end else begin : g_from_level
        assign level_in = g_level[level-1].level_out;
      end

      for (genvar g = 0; g < GROUPS; g++) begin : g_compress
        logic [PRODUCT_WIDTH-1:0] a;
        logic [PRODUCT_WIDTH-1:0] b;
        logic [PRODUCT_WIDTH-1:0] c;

        assign a = level_in[3*g];
        assign b = level_in[3*g+1];
        assign c = level_in[3*g+2];
        assign level_out[2*g] = a ^ b ^ c;
        assign level_out[2*g+1] = ((a & b) | (a & c) | (b & c)) << 1;
      end

      for (genvar r = 3 * GROUPS; r < IN_ROWS; r++) begin : g_pass
        assign level_out[r-GROUPS] = level_in[r];
      end
    end

    assign pair_sum[p] = g_level[LEVELS-1].level_out[0];
    assign pair_carry[p] = g_level[LEVELS-1].level_out[1];
  end

  // Carry-save register. The carry row's bits below CARRY_LOW are always zero and are not registered.
  logic [PRODUCT_WIDTH-1:0]         partial_sum [2];
  logic [PRODUCT_WIDTH-1:CARRY_LOW] partial_carry [2];

  always_ff @(posedge partial_clk) begin
    for (int p = 0; p < 2; p++) begin
      partial_sum[p] <= pair_sum[p];
      partial_carry[p] <= pair_carry[p][PRODUCT_WIDTH-1:CARRY_LOW];
    end
  end

  assign sum_i = partial_sum[0];
  assign carry_i = {partial_carry[0], CARRY_LOW'(0)};
  assign sum_q = partial_sum[1];
  assign carry_q = {partial_carry[1], CARRY_LOW'(0)};

endmodule
