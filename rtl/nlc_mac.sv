// Pipelined 32 x 32 signed multiply with a 72-bit accumulator.
// An operation presented in cycle t is registered with its multiplier already Booth coded, its 16 partial
// products and the addend are compressed to three rows in the next cycle, and the accumulator adds them in
// carry-save form in the cycle after. One more stage resolves the accumulator, so acc holds the result in
// cycle t + 4. Each operation adds addend + a*b (or addend - a*b) to the sum, or to zero when in_clear starts
// a new sum, and back-to-back operations on one sum need no stall.
module nlc_mac (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic        in_clear,
  input  logic        in_subtract,
  input  logic [31:0] in_a,
  input  logic [31:0] in_b,
  input  logic [71:0] in_addend,
  output logic [71:0] acc
);

  localparam int DIGITS = 16;
  localparam int ROWS = DIGITS + 3;

  // The sign extension of every partial product is replaced by an inverted sign bit, and this constant
  // (-2^33 times the sum of 4^k over the 16 rows, modulo 2^72) supplies the rest.
  localparam logic [71:0] SIGN_CONSTANT = 72'hFF_5555_5556_0000_0000;

  // radix-4 Booth coding of the multiplier
  logic [DIGITS-1:0] digit_one;
  logic [DIGITS-1:0] digit_two;
  logic [DIGITS-1:0] digit_negative;

  always_comb begin
    for (int k = 0; k < DIGITS; k++) begin
      logic high;
      logic middle;
      logic low;
      high = in_b[2*k+1];
      middle = in_b[2*k];
      low = (k == 0) ? 1'b0 : in_b[2*k-1];
      digit_one[k] = middle ^ low;
      digit_two[k] = (high & ~middle & ~low) | (~high & middle & low);
      // subtraction negates every digit, which is exact for b = -2^31 as well
      digit_negative[k] = high ^ in_subtract;
    end
  end

  // input registers
  logic              valid_0;
  logic              clear_0;
  logic [31:0]       a_0;
  logic [DIGITS-1:0] one_0;
  logic [DIGITS-1:0] two_0;
  logic [DIGITS-1:0] negative_0;
  logic [71:0]       addend_0;
  logic              input_clk;

  nlc_clock_gate input_gate (
    .clk         (clk),
    .enable      (in_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_0 <= 1'b0;
    end else begin
      valid_0 <= in_valid;
    end
  end

  always_ff @(posedge input_clk) begin
    clear_0 <= in_clear;
    a_0 <= in_a;
    one_0 <= digit_one;
    two_0 <= digit_two;
    negative_0 <= digit_negative;
    addend_0 <= in_addend;
  end

  // partial products
  logic [71:0] rows [ROWS];

  always_comb begin
    logic [71:0] negative_bits;
    negative_bits = '0;
    for (int k = 0; k < DIGITS; k++) begin
      logic [33:0] magnitude;
      logic [33:0] product;
      if (one_0[k]) begin
        magnitude = {{2{a_0[31]}}, a_0};
      end else if (two_0[k]) begin
        magnitude = {a_0[31], a_0, 1'b0};
      end else begin
        magnitude = '0;
      end
      product = magnitude ^ {34{negative_0[k]}};
      rows[k] = 72'({~product[33], product[32:0]}) << (2 * k);
      negative_bits[2*k] = negative_0[k];
    end
    rows[DIGITS] = negative_bits;
    rows[DIGITS+1] = SIGN_CONSTANT;
    rows[DIGITS+2] = addend_0;
  end

  // carry-save tree, 19 rows to 3 in five levels of full adders, the last level is in the accumulator
  function automatic logic [71:0] full_sum(input logic [71:0] x, input logic [71:0] y, input logic [71:0] z);
    return x ^ y ^ z;
  endfunction

  function automatic logic [71:0] full_carry(input logic [71:0] x, input logic [71:0] y, input logic [71:0] z);
    return ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  logic [71:0] level_1 [13];
  logic [71:0] level_2 [9];
  logic [71:0] level_3 [6];
  logic [71:0] level_4 [4];
  logic [71:0] level_5 [3];

  always_comb begin
    for (int g = 0; g < 6; g++) begin
      level_1[2*g] = full_sum(rows[3*g], rows[3*g+1], rows[3*g+2]);
      level_1[2*g+1] = full_carry(rows[3*g], rows[3*g+1], rows[3*g+2]);
    end
    level_1[12] = rows[18];

    for (int g = 0; g < 4; g++) begin
      level_2[2*g] = full_sum(level_1[3*g], level_1[3*g+1], level_1[3*g+2]);
      level_2[2*g+1] = full_carry(level_1[3*g], level_1[3*g+1], level_1[3*g+2]);
    end
    level_2[8] = level_1[12];

    for (int g = 0; g < 3; g++) begin
      level_3[2*g] = full_sum(level_2[3*g], level_2[3*g+1], level_2[3*g+2]);
      level_3[2*g+1] = full_carry(level_2[3*g], level_2[3*g+1], level_2[3*g+2]);
    end

    for (int g = 0; g < 2; g++) begin
      level_4[2*g] = full_sum(level_3[3*g], level_3[3*g+1], level_3[3*g+2]);
      level_4[2*g+1] = full_carry(level_3[3*g], level_3[3*g+1], level_3[3*g+2]);
    end

    level_5[0] = full_sum(level_4[0], level_4[1], level_4[2]);
    level_5[1] = full_carry(level_4[0], level_4[1], level_4[2]);
    level_5[2] = level_4[3];
  end

  // tree registers
  logic        valid_1;
  logic        clear_1;
  logic [71:0] tree_1 [3];
  logic        tree_clk;

  nlc_clock_gate tree_gate (
    .clk         (clk),
    .enable      (valid_0 | rst),
    .test_enable (scan_en),
    .gated_clk   (tree_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= valid_0;
    end
  end

  always_ff @(posedge tree_clk) begin
    clear_1 <= clear_0;
    for (int r = 0; r < 3; r++) begin
      tree_1[r] <= level_5[r];
    end
  end

  // Accumulator in carry-save form. The loop holds only three levels of full adders because a 72-bit
  // carry-propagate add inside it does not fit in one cycle at the slow corner.
  logic        valid_2;
  logic [71:0] sum_2;
  logic [71:0] carry_2;
  logic [71:0] base_sum;
  logic [71:0] base_carry;
  logic [71:0] first_sum;
  logic [71:0] first_carry;
  logic [71:0] second_sum;
  logic [71:0] second_carry;
  logic        accumulator_clk;

  assign base_sum = clear_1 ? 72'd0 : sum_2;
  assign base_carry = clear_1 ? 72'd0 : carry_2;
  assign first_sum = full_sum(tree_1[0], tree_1[1], tree_1[2]);
  assign first_carry = full_carry(tree_1[0], tree_1[1], tree_1[2]);
  assign second_sum = full_sum(base_sum, base_carry, first_sum);
  assign second_carry = full_carry(base_sum, base_carry, first_sum);

  nlc_clock_gate accumulator_gate (
    .clk         (clk),
    .enable      (valid_1 | rst),
    .test_enable (scan_en),
    .gated_clk   (accumulator_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
    end
  end

  always_ff @(posedge accumulator_clk) begin
    sum_2 <= full_sum(second_sum, second_carry, first_carry);
    carry_2 <= full_carry(second_sum, second_carry, first_carry);
  end

  // resolved result
  logic result_clk;

  nlc_clock_gate result_gate (
    .clk         (clk),
    .enable      (valid_2 | rst),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    acc <= sum_2 + carry_2;
  end

endmodule
