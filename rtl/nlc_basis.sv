// Square and cube of one lane's sample
//
// Stage 2 forms x^2 in carry-save form from a squarer array on w = |x| - (x < 0), using x^2 = w^2 + (x < 0)(2w + 1),
// and Booth codes x. Every partial product of the squarer is nonnegative, so its two rows add up to x^2 exactly.
// Stage 3 resolves x^2 and, in parallel, multiplies both rows by x in carry-save form, and stage 4 resolves x^3.
// This keeps a carry-propagate add out of every stage that also compresses partial products.
//
// A pair that is corrected with order 3 disabled has p3 = 0 (plan, Arithmetic). Its Booth code is stored as zero,
// so the cube array holds still, and the cube registers of stages 3 and 4 are clocked only while they or the pair
// that arrives hold a pair with order 3 enabled. A register that holds a pair with order 3 disabled holds exactly
// what that pair would load, so skipping its clock changes nothing. Each stage keeps that pair's order-3 bit.
module nlc_basis (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        s1_valid,
  input  logic        s2_valid,
  input  logic        s3_valid,
  input  logic        cube_enable,
  input  logic [11:0] x,
  output logic [11:0] s4_x,
  output logic [22:0] s4_p2,
  output logic [33:0] s4_p3,
  output logic        s4_cube
);

  localparam int SQUARE_BITS = 23;
  localparam int CUBE_BITS = 34;
  localparam int DIGITS = 6;
  localparam int CUBE_ROWS = 2 * DIGITS + 2;

  // Each Booth row is made nonnegative by inverting its sign bit, which adds 2^24 * 4^i. The correction constant
  // removes these offsets for the rows of both multiplicands again, modulo 2^34.
  localparam longint DIGIT_WEIGHTS = 1365;
  localparam logic [CUBE_BITS-1:0] CUBE_CORRECTION = CUBE_BITS'(-((2 * DIGIT_WEIGHTS) << 24));

  logic stage2_clk;
  logic stage3_clk;
  logic stage4_clk;
  logic cube3_clk;
  logic cube4_clk;
  logic s2_cube;
  logic s3_cube;

  logic [11:0] s2_x;
  logic [DIGITS-1:0] s2_negative;
  logic [DIGITS-1:0] s2_one;
  logic [DIGITS-1:0] s2_two;
  logic [SQUARE_BITS-1:0] s2_square_sum;
  logic [SQUARE_BITS-1:0] s2_square_carry;
  logic [11:0] s3_x;
  logic [22:0] s3_p2;
  logic [CUBE_BITS-1:0] s3_cube_sum;
  logic [CUBE_BITS-1:0] s3_cube_carry;

  logic [10:0] magnitude;
  logic [SQUARE_BITS-1:0] square_rows [7];
  logic [SQUARE_BITS-1:0] square_sum;
  logic [SQUARE_BITS-1:0] square_carry;
  logic [DIGITS-1:0] negative;
  logic [DIGITS-1:0] one;
  logic [DIGITS-1:0] two;
  logic [CUBE_BITS-1:0] cube_rows [CUBE_ROWS];
  logic [CUBE_BITS-1:0] cube_sum;
  logic [CUBE_BITS-1:0] cube_carry;

  // carry-save adders, 3:2 and 4:2
  function automatic logic [2*SQUARE_BITS-1:0] square_csa(input logic [SQUARE_BITS-1:0] a,
                                                         input logic [SQUARE_BITS-1:0] b,
                                                         input logic [SQUARE_BITS-1:0] c);
    logic [SQUARE_BITS-1:0] sum;
    logic [SQUARE_BITS-1:0] carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  function automatic logic [2*SQUARE_BITS-1:0] square_compress(input logic [SQUARE_BITS-1:0] a,
                                                              input logic [SQUARE_BITS-1:0] b,
                                                              input logic [SQUARE_BITS-1:0] c,
                                                              input logic [SQUARE_BITS-1:0] d);
    logic [SQUARE_BITS-1:0] partial;
    logic [SQUARE_BITS-1:0] transfer;
    {transfer, partial} = square_csa(a, b, c);
    return square_csa(partial, d, transfer);
  endfunction

  function automatic logic [2*CUBE_BITS-1:0] cube_csa(input logic [CUBE_BITS-1:0] a,
                                                     input logic [CUBE_BITS-1:0] b,
                                                     input logic [CUBE_BITS-1:0] c);
    logic [CUBE_BITS-1:0] sum;
    logic [CUBE_BITS-1:0] carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  function automatic logic [2*CUBE_BITS-1:0] cube_compress(input logic [CUBE_BITS-1:0] a,
                                                          input logic [CUBE_BITS-1:0] b,
                                                          input logic [CUBE_BITS-1:0] c,
                                                          input logic [CUBE_BITS-1:0] d);
    logic [CUBE_BITS-1:0] partial;
    logic [CUBE_BITS-1:0] transfer;
    {transfer, partial} = cube_csa(a, b, c);
    return cube_csa(partial, d, transfer);
  endfunction

  // one row of the squarer array: w_i at 2i and w_i w_j at i + j + 1 for j > i
  function automatic logic [SQUARE_BITS-1:0] square_row(input logic [10:0] w, input int i);
    logic [SQUARE_BITS-1:0] row;
    row = '0;
    row[2*i] = w[i];
    for (int j = i + 1; j < 11; j++) begin
      row[i+j+1] = w[i] & w[j];
    end
    return row;
  endfunction

  // stage 2: x^2 in carry-save form
  // Rows i and i + 6 of the array do not overlap, so the eleven rows pack into six.
  assign magnitude = x[10:0] ^ {11{x[11]}};

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      square_rows[i] = square_row(magnitude, i) | square_row(magnitude, i + 6);
    end
    square_rows[5] = square_row(magnitude, 5);
    square_rows[6] = SQUARE_BITS'({magnitude & {11{x[11]}}, x[11]});
  end

  always_comb begin
    logic [SQUARE_BITS-1:0] level1_sum;
    logic [SQUARE_BITS-1:0] level1_carry;
    logic [SQUARE_BITS-1:0] level1_odd_sum;
    logic [SQUARE_BITS-1:0] level1_odd_carry;
    {level1_carry, level1_sum} = square_compress(square_rows[0], square_rows[1], square_rows[2], square_rows[3]);
    {level1_odd_carry, level1_odd_sum} = square_csa(square_rows[4], square_rows[5], square_rows[6]);
    {square_carry, square_sum} = square_compress(level1_sum, level1_carry, level1_odd_sum, level1_odd_carry);
  end

  // Booth code of x for stage 3
  always_comb begin
    logic [12:0] padded;
    logic [2:0] bits;
    padded = {x, 1'b0};
    for (int i = 0; i < DIGITS; i++) begin
      bits = padded[2*i +: 3];
      negative[i] = bits[2] & ~(bits[1] & bits[0]);
      one[i] = bits[1] ^ bits[0];
      two[i] = bits[2] ? ~(bits[1] | bits[0]) : (bits[1] & bits[0]);
    end
  end

  nlc_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (s1_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    s2_x <= x;
    s2_cube <= cube_enable;
    s2_negative <= negative & {DIGITS{cube_enable}};
    s2_one <= one & {DIGITS{cube_enable}};
    s2_two <= two & {DIGITS{cube_enable}};
    s2_square_sum <= square_sum;
    s2_square_carry <= square_carry;
  end

  // stage 3: x^2 resolved, and both of its rows times x in carry-save form
  always_comb begin
    logic [24:0] sum_selected;
    logic [24:0] carry_selected;
    logic [24:0] sum_row;
    logic [24:0] carry_row;
    logic [CUBE_BITS-1:0] sum_negatives;
    logic [CUBE_BITS-1:0] carry_negatives;
    sum_negatives = CUBE_CORRECTION;
    carry_negatives = '0;
    for (int i = 0; i < DIGITS; i++) begin
      sum_selected = ({2'b00, s2_square_sum} & {25{s2_one[i]}})
                   | ({1'b0, s2_square_sum, 1'b0} & {25{s2_two[i]}});
      carry_selected = ({2'b00, s2_square_carry} & {25{s2_one[i]}})
                     | ({1'b0, s2_square_carry, 1'b0} & {25{s2_two[i]}});
      sum_row = sum_selected ^ {25{s2_negative[i]}};
      carry_row = carry_selected ^ {25{s2_negative[i]}};
      cube_rows[2*i] = CUBE_BITS'({~sum_row[24], sum_row[23:0]}) << (2 * i);
      cube_rows[2*i+1] = CUBE_BITS'({~carry_row[24], carry_row[23:0]}) << (2 * i);
      sum_negatives[2*i] = s2_negative[i];
      carry_negatives[2*i] = s2_negative[i];
    end
    cube_rows[2*DIGITS] = sum_negatives;
    cube_rows[2*DIGITS+1] = carry_negatives;
  end

  always_comb begin
    logic [CUBE_BITS-1:0] level1_sum [3];
    logic [CUBE_BITS-1:0] level1_carry [3];
    logic [CUBE_BITS-1:0] level2_sum [2];
    logic [CUBE_BITS-1:0] level2_carry [2];
    for (int group = 0; group < 3; group++) begin
      {level1_carry[group], level1_sum[group]} = cube_compress(cube_rows[4*group], cube_rows[4*group+1],
                                                               cube_rows[4*group+2], cube_rows[4*group+3]);
    end
    {level2_carry[0], level2_sum[0]} = cube_compress(level1_sum[0], level1_carry[0], level1_sum[1], level1_carry[1]);
    {level2_carry[1], level2_sum[1]} = cube_compress(level1_sum[2], level1_carry[2], cube_rows[12], cube_rows[13]);
    {cube_carry, cube_sum} = cube_compress(level2_sum[0], level2_carry[0], level2_sum[1], level2_carry[1]);
  end

  nlc_clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (s2_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    s3_x <= s2_x;
    s3_p2 <= s2_square_sum + s2_square_carry;
  end

  nlc_clock_gate u_cube3_gate (
    .clk         (clk),
    .enable      ((s2_valid & (s2_cube | s3_cube)) | rst),
    .test_enable (scan_en),
    .gated_clk   (cube3_clk)
  );

  always_ff @(posedge cube3_clk) begin
    s3_cube <= s2_cube;
    s3_cube_sum <= cube_sum;
    s3_cube_carry <= cube_carry;
  end

  // stage 4: resolved basis
  nlc_clock_gate u_stage4_gate (
    .clk         (clk),
    .enable      (s3_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (stage4_clk)
  );

  always_ff @(posedge stage4_clk) begin
    s4_x <= s3_x;
    s4_p2 <= s3_p2;
  end

  nlc_clock_gate u_cube4_gate (
    .clk         (clk),
    .enable      ((s3_valid & (s3_cube | s4_cube)) | rst),
    .test_enable (scan_en),
    .gated_clk   (cube4_clk)
  );

  always_ff @(posedge cube4_clk) begin
    s4_cube <= s3_cube;
    s4_p3 <= s3_cube_sum + s3_cube_carry;
  end

endmodule
