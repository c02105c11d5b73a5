// One coefficient times one basis term, in carry-save form
//
// The group keeps its own Booth-coded copy of the negated coefficient and its enable, and loads them when the swap
// token passes stage 3, so the pair that carries the token is the first to see them at stage 4. Stage 5 holds the
// product as two rows whose sum, with the carry row read as signed, is exactly -C times the basis. The rows are
// clocked only for valid pairs while the group is enabled, and they read as zero while it is disabled. A disabled
// group loads the Booth code of zero, so its array holds still while the basis keeps changing.
module nlc_product #(
  parameter  int ORDER = 2,
  localparam int BASIS_BITS = (ORDER == 2) ? 23 : 34,
  localparam int ROW_BITS = (ORDER == 2) ? 40 : 50
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  s3_valid,
  input  logic                  s3_swap,
  input  logic [15:0]           coeff_in,
  input  logic                  enable_in,
  input  logic [BASIS_BITS-1:0] basis,
  output logic [ROW_BITS-1:0]   row_sum,
  output logic [ROW_BITS-1:0]   row_carry
);

  localparam int DIGITS = 8;

  // multiplicand as a signed number, and one Booth row
  localparam int MULTIPLICAND_BITS = (ORDER == 2) ? 24 : 34;
  localparam int SELECT_BITS = MULTIPLICAND_BITS + 1;

  // Every row is made nonnegative by inverting its sign bit, which adds 2^(SELECT_BITS-1) * 4^i. The constant row
  // tops that bias up to 2^(ROW_BITS-1), so the tree stays exact and a zero output means a zero product.
  localparam longint DIGIT_WEIGHTS = 21845;
  localparam longint OFFSET = longint'(1) << (ROW_BITS - 1);
  localparam logic [ROW_BITS-1:0] OFFSET_FILL = ROW_BITS'(OFFSET - (DIGIT_WEIGHTS << (SELECT_BITS - 1)));

  logic coeff_clk;
  logic row_clk;
  logic next_enable;
  logic s4_enable;
  (* keep *) logic s4_active;
  (* keep *) logic s5_enable;
  logic [DIGITS-1:0] negative;
  logic [DIGITS-1:0] one;
  logic [DIGITS-1:0] two;
  logic [DIGITS-1:0] next_negative;
  logic [DIGITS-1:0] next_one;
  logic [DIGITS-1:0] next_two;
  logic [MULTIPLICAND_BITS-1:0] multiplicand;
  logic [ROW_BITS-1:0] rows [DIGITS+1];
  logic [ROW_BITS-1:0] sum;
  logic [ROW_BITS-1:0] carry;
  logic [ROW_BITS-1:0] s5_sum;
  logic [ROW_BITS-1:0] s5_carry;

  function automatic logic [2*ROW_BITS-1:0] csa(input logic [ROW_BITS-1:0] a,
                                               input logic [ROW_BITS-1:0] b,
                                               input logic [ROW_BITS-1:0] c);
    logic [ROW_BITS-1:0] partial;
    logic [ROW_BITS-1:0] transfer;
    partial = a ^ b ^ c;
    transfer = ((a & b) | (a & c) | (b & c)) << 1;
    return {transfer, partial};
  endfunction

  function automatic logic [2*ROW_BITS-1:0] compress(input logic [ROW_BITS-1:0] a,
                                                    input logic [ROW_BITS-1:0] b,
                                                    input logic [ROW_BITS-1:0] c,
                                                    input logic [ROW_BITS-1:0] d);
    logic [ROW_BITS-1:0] partial;
    logic [ROW_BITS-1:0] transfer;
    {transfer, partial} = csa(a, b, c);
    return csa(partial, d, transfer);
  endfunction

  // Booth code of -C
  always_comb begin
    logic [16:0] padded;
    logic [2:0] bits;
    padded = {coeff_in, 1'b0};
    for (int i = 0; i < DIGITS; i++) begin
      bits = padded[2*i +: 3];
      next_negative[i] = ~bits[2] & (bits[1] | bits[0]);
      next_one[i] = bits[1] ^ bits[0];
      next_two[i] = bits[2] ? ~(bits[1] | bits[0]) : (bits[1] & bits[0]);
    end
  end

  nlc_clock_gate u_coeff_gate (
    .clk         (clk),
    .enable      (s3_swap | rst),
    .test_enable (scan_en),
    .gated_clk   (coeff_clk)
  );

  always_ff @(posedge coeff_clk) begin
    if (rst) begin
      negative <= '0;
      one <= '0;
      two <= '0;
      s4_enable <= 1'b1;
    end else begin
      negative <= next_negative & {DIGITS{enable_in}};
      one <= next_one & {DIGITS{enable_in}};
      two <= next_two & {DIGITS{enable_in}};
      s4_enable <= enable_in;
    end
  end

  // This is the local copy of the stage-4 valid, already qualified by the enable that the token loads with it.
  // Folding the enable in also keeps synthesis from merging the copies of all groups into one flop.
  assign next_enable = s3_swap ? enable_in : s4_enable;

  always_ff @(posedge clk) begin
    if (rst) begin
      s4_active <= 1'b0;
      s5_enable <= 1'b1;
    end else begin
      s4_active <= s3_valid & next_enable;
      s5_enable <= s4_enable;
    end
  end

  // partial products
  if (ORDER == 2) begin : g_unsigned
    assign multiplicand = {1'b0, basis};
  end else begin : g_signed
    assign multiplicand = basis;
  end

  always_comb begin
    logic [SELECT_BITS-1:0] selected;
    logic [SELECT_BITS-1:0] row;
    logic [ROW_BITS-1:0] negatives;
    negatives = OFFSET_FILL;
    for (int i = 0; i < DIGITS; i++) begin
      selected = ({multiplicand[MULTIPLICAND_BITS-1], multiplicand} & {SELECT_BITS{one[i]}})
               | ({multiplicand, 1'b0} & {SELECT_BITS{two[i]}});
      row = selected ^ {SELECT_BITS{negative[i]}};
      rows[i] = ROW_BITS'({~row[SELECT_BITS-1], row[SELECT_BITS-2:0]}) << (2 * i);
      negatives[2*i] = negative[i];
    end
    rows[DIGITS] = negatives;
  end

  // 9 rows to 2
  always_comb begin
    logic [ROW_BITS-1:0] low_sum;
    logic [ROW_BITS-1:0] low_carry;
    logic [ROW_BITS-1:0] high_sum;
    logic [ROW_BITS-1:0] high_carry;
    logic [ROW_BITS-1:0] merged_sum;
    logic [ROW_BITS-1:0] merged_carry;
    {low_carry, low_sum} = compress(rows[0], rows[1], rows[2], rows[3]);
    {high_carry, high_sum} = compress(rows[4], rows[5], rows[6], rows[7]);
    {merged_carry, merged_sum} = compress(low_sum, low_carry, high_sum, high_carry);
    {carry, sum} = csa(merged_sum, merged_carry, rows[DIGITS]);
  end

  // stage 5 rows
  nlc_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (s4_active | rst),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  // The carry row's top bit is stored inverted, which subtracts the offset and makes that row signed.
  always_ff @(posedge row_clk) begin
    s5_sum <= sum;
    s5_carry <= {~carry[ROW_BITS-1], carry[ROW_BITS-2:0]};
  end

  // isolation
  assign row_sum = s5_sum & {ROW_BITS{s5_enable}};
  assign row_carry = s5_carry & {ROW_BITS{s5_enable}};

endmodule
