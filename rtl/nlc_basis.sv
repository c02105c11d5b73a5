// Square and cube of one lane's sample
//
// Stage 2 forms x^2 from a squarer array on w = |x| - (x < 0), using x^2 = w^2 + (x < 0)(2w + 1), so no Booth
// coding sits in front of its tree and carry-propagate add. Stage 3 multiplies x^2 by the Booth-coded x into
// carry-save form and stage 4 resolves it, so p2, p3 and x leave together at stage 4.
module nlc_basis (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        s1_valid,
  input  logic        s2_valid,
  input  logic        s3_valid,
  input  logic [11:0] x,
  output logic [11:0] s4_x,
  output logic [22:0] s4_p2,
  output logic [33:0] s4_p3
);

  localparam int SQUARE_BITS = 23;
  localparam int CUBE_BITS = 34;
  localparam int DIGITS = 6;

  // Each Booth row is made nonnegative by inverting its sign bit, which adds 2^24 * 4^i. The correction row removes
  // the sum of these offsets again, modulo 2^34.
  localparam longint DIGIT_WEIGHTS = 1365;
  localparam logic [CUBE_BITS-1:0] CUBE_CORRECTION = CUBE_BITS'(-(DIGIT_WEIGHTS << 24));

  typedef struct packed {
    logic negative;
    logic one;
    logic two;
  } digit_t;

  logic stage2_clk;
  logic stage3_clk;
  logic stage4_clk;

  logic [11:0] s2_x;
  logic [22:0] s2_p2;
  logic [11:0] s3_x;
  logic [22:0] s3_p2;
  logic [CUBE_BITS-1:0] s3_cube_sum;
  logic [CUBE_BITS-1:0] s3_cube_carry;

  logic [10:0] magnitude;
  logic [SQUARE_BITS-1:0] square_rows [7];
  logic [SQUARE_BITS-1:0] square_sum;
  logic [SQUARE_BITS-1:0] square_carry;
  digit_t [DIGITS-1:0] digits;
  logic [CUBE_BITS-1:0] cube_rows [DIGITS+1];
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

  // stage 2: x^2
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

  nlc_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (s1_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    s2_x <= x;
    s2_p2 <= square_sum + square_carry;
  end

  // stage 3: x^2 times x, carry-save
  always_comb begin
    logic [12:0] padded;
    logic [2:0] bits;
    padded = {s2_x, 1'b0};
    for (int i = 0; i < DIGITS; i++) begin
      bits = padded[2*i +: 3];
      digits[i].negative = bits[2] & ~(bits[1] & bits[0]);
      digits[i].one = bits[1] ^ bits[0];
      digits[i].two = bits[2] ? ~(bits[1] | bits[0]) : (bits[1] & bits[0]);
    end
  end

  always_comb begin
    logic [24:0] selected;
    logic [24:0] row;
    logic [CUBE_BITS-1:0] negatives;
    negatives = CUBE_CORRECTION;
    for (int i = 0; i < DIGITS; i++) begin
      selected = ({2'b00, s2_p2} & {25{digits[i].one}}) | ({1'b0, s2_p2, 1'b0} & {25{digits[i].two}});
      row = selected ^ {25{digits[i].negative}};
      cube_rows[i] = CUBE_BITS'({~row[24], row[23:0]}) << (2 * i);
      negatives[2*i] = digits[i].negative;
    end
    cube_rows[DIGITS] = negatives;
  end

  always_comb begin
    logic [CUBE_BITS-1:0] level1_sum;
    logic [CUBE_BITS-1:0] level1_carry;
    logic [CUBE_BITS-1:0] level1_odd_sum;
    logic [CUBE_BITS-1:0] level1_odd_carry;
    {level1_carry, level1_sum} = cube_compress(cube_rows[0], cube_rows[1], cube_rows[2], cube_rows[3]);
    {level1_odd_carry, level1_odd_sum} = cube_csa(cube_rows[4], cube_rows[5], cube_rows[6]);
    {cube_carry, cube_sum} = cube_compress(level1_sum, level1_carry, level1_odd_sum, level1_odd_carry);
  end

  nlc_clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (s2_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    s3_x <= s2_x;
    s3_p2 <= s2_p2;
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
    s4_p3 <= s3_cube_sum + s3_cube_carry;
  end

endmodule
