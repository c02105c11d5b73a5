// Lane merge, rounding and output registers for one lane
//
// Stage 6 carries the product rows across the die and compresses the four rows of each tap to two on the way, and
// stage 7 reduces these and the aligned sample row with 4:2 compressors to one carry-save pair of 53 bits. Stage 8
// resolves the sum Y into Y / 2^36 rounded down, a half bit and a sticky bit, and stage 9 rounds half to even and
// saturates to 12 bits in the output registers. The signed carry rows are widened by inverting their sign bits, and
// the sample row carries the constant that this needs.
module nlc_lane_sum
  import nlc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  s4_valid,
  input  logic                  s4_pilot,
  input  logic [11:0]           s4_x,
  input  logic [TAPS-1:0][39:0] row2_sum,
  input  logic [TAPS-1:0][39:0] row2_carry,
  input  logic [TAPS-1:0][49:0] row3_sum,
  input  logic [TAPS-1:0][49:0] row3_carry,
  output logic                  out_valid,
  output logic                  out_pilot,
  output logic [11:0]           out_data
);

  localparam int SUM_BITS = 53;
  localparam int ROWS = 2 * TAPS + 1;

  // x plus the sign-bit constants, -2^50 for every order-2 carry row and -2^49 for every order-3 carry row
  localparam logic [16:0] SAMPLE_FILL = 17'(-(TAPS * ((1 << 14) + (1 << 13))));

  function automatic int rows_after(input int count);
    return 2 * (count / 4) + (((count % 4) == 3) ? 2 : (count % 4));
  endfunction

  function automatic int rows_at(input int level);
    int count;
    count = ROWS;
    for (int i = 0; i < level; i++) begin
      count = rows_after(count);
    end
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count = ROWS;
    levels = 0;
    while (count > 2) begin
      count = rows_after(count);
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  function automatic logic [2*SUM_BITS-1:0] csa(input logic [SUM_BITS-1:0] a,
                                               input logic [SUM_BITS-1:0] b,
                                               input logic [SUM_BITS-1:0] c);
    logic [SUM_BITS-1:0] partial;
    logic [SUM_BITS-1:0] transfer;
    partial = a ^ b ^ c;
    transfer = ((a & b) | (a & c) | (b & c)) << 1;
    return {transfer, partial};
  endfunction

  function automatic logic [2*SUM_BITS-1:0] compress(input logic [SUM_BITS-1:0] a,
                                                    input logic [SUM_BITS-1:0] b,
                                                    input logic [SUM_BITS-1:0] c,
                                                    input logic [SUM_BITS-1:0] d);
    logic [SUM_BITS-1:0] partial;
    logic [SUM_BITS-1:0] transfer;
    {transfer, partial} = csa(a, b, c);
    return csa(partial, d, transfer);
  endfunction

  logic stage5_clk;
  logic stage7_clk;
  logic stage8_clk;
  logic output_clk;
  logic sample_clk;
  logic [TAPS-1:0] transport_clk;

  (* keep *) logic s5_valid;
  logic s6_valid;
  logic s7_valid;
  logic s8_valid;

  logic s5_pilot;
  logic [16:0] s5_sample_row;
  logic s6_pilot;
  logic [16:0] s6_sample_row;
  logic [SUM_BITS-1:0] s6_tap_sum [TAPS];
  logic [SUM_BITS-1:0] s6_tap_carry [TAPS];
  logic s7_pilot;
  logic [SUM_BITS-1:0] s7_sum;
  logic [SUM_BITS-1:0] s7_carry;
  logic s8_pilot;
  logic [16:0] s8_quotient;
  logic s8_half;
  logic s8_sticky;

  logic [SUM_BITS-1:0] tree [LEVELS+1][ROWS];
  logic [SUM_BITS-1:0] merge_sum;
  logic [SUM_BITS-1:0] merge_carry;
  logic [SUM_BITS-1:35] total;
  logic fraction_zero;
  logic round_up;
  logic [16:0] rounded;

  // stage valids
  always_ff @(posedge clk) begin
    if (rst) begin
      s5_valid <= 1'b0;
      s6_valid <= 1'b0;
      s7_valid <= 1'b0;
      s8_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      s5_valid <= s4_valid;
      s6_valid <= s5_valid;
      s7_valid <= s6_valid;
      s8_valid <= s7_valid;
      out_valid <= s8_valid;
    end
  end

  // stage 5: sample row beside the products
  nlc_clock_gate u_stage5_gate (
    .clk         (clk),
    .enable      (s4_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (stage5_clk)
  );

  always_ff @(posedge stage5_clk) begin
    s5_pilot <= s4_pilot;
    s5_sample_row <= {{5{s4_x[11]}}, s4_x} + SAMPLE_FILL;
  end

  // stage 6: transport, with one 4:2 level per tap
  nlc_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (s5_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    s6_pilot <= s5_pilot;
    s6_sample_row <= s5_sample_row;
  end

  for (genvar m = 0; m < TAPS; m++) begin : g_transport
    logic [2*SUM_BITS-1:0] tap_rows;
    logic [SUM_BITS-1:0] tap_sum;
    logic [SUM_BITS-1:0] tap_carry;

    assign tap_rows = compress(SUM_BITS'(row2_sum[m]) << 11,
                               SUM_BITS'({~row2_carry[m][39], row2_carry[m][38:0]}) << 11,
                               SUM_BITS'(row3_sum[m]),
                               SUM_BITS'({~row3_carry[m][49], row3_carry[m][48:0]}));

    nlc_clock_gate u_transport_gate (
      .clk         (clk),
      .enable      (s5_valid | rst),
      .test_enable (scan_en),
      .gated_clk   (transport_clk[m])
    );

    always_ff @(posedge transport_clk[m]) begin
      tap_sum <= tap_rows[SUM_BITS-1:0];
      tap_carry <= tap_rows[2*SUM_BITS-1:SUM_BITS];
    end

    assign s6_tap_sum[m] = tap_sum;
    assign s6_tap_carry[m] = tap_carry;
  end

  // stage 7: merge to carry-save
  // Level 0 of the tree holds the merge rows, and each level reduces groups of four rows to two.
  always_comb begin
    logic [2*SUM_BITS-1:0] pair;
    int count;
    int groups;
    for (int level = 0; level <= LEVELS; level++) begin
      for (int row = 0; row < ROWS; row++) begin
        tree[level][row] = '0;
      end
    end
    for (int m = 0; m < TAPS; m++) begin
      tree[0][2*m] = s6_tap_sum[m];
      tree[0][2*m+1] = s6_tap_carry[m];
    end
    tree[0][2*TAPS] = {s6_sample_row, 36'd0};
    for (int level = 0; level < LEVELS; level++) begin
      count = rows_at(level);
      groups = count / 4;
      for (int group = 0; group < ROWS / 4; group++) begin
        if (group < groups) begin
          pair = compress(tree[level][4*group], tree[level][4*group+1], tree[level][4*group+2],
                          tree[level][4*group+3]);
          tree[level+1][2*group] = pair[SUM_BITS-1:0];
          tree[level+1][2*group+1] = pair[2*SUM_BITS-1:SUM_BITS];
        end
      end
      if ((count % 4) == 3) begin
        pair = csa(tree[level][4*groups], tree[level][4*groups+1], tree[level][4*groups+2]);
        tree[level+1][2*groups] = pair[SUM_BITS-1:0];
        tree[level+1][2*groups+1] = pair[2*SUM_BITS-1:SUM_BITS];
      end else begin
        for (int rest = 0; rest < 3; rest++) begin
          if (rest < (count % 4)) begin
            tree[level+1][2*groups+rest] = tree[level][4*groups+rest];
          end
        end
      end
    end
    merge_sum = tree[LEVELS][0];
    merge_carry = tree[LEVELS][1];
  end

  nlc_clock_gate u_stage7_gate (
    .clk         (clk),
    .enable      (s6_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (stage7_clk)
  );

  always_ff @(posedge stage7_clk) begin
    s7_pilot <= s6_pilot;
    s7_sum <= merge_sum;
    s7_carry <= merge_carry;
  end

  // stage 8: carry-propagate add, half bit and sticky bit
  assign total = 18'((s7_sum + s7_carry) >> 35);

  // The low 35 bits of the sum are zero exactly when every bit of sum ^ carry equals the (sum | carry) bit below it,
  // so the sticky bit needs no carry chain and is ready long before the add.
  assign fraction_zero = ((s7_sum[34:0] ^ s7_carry[34:0]) == {s7_sum[33:0] | s7_carry[33:0], 1'b0});

  nlc_clock_gate u_stage8_gate (
    .clk         (clk),
    .enable      (s7_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (stage8_clk)
  );

  always_ff @(posedge stage8_clk) begin
    s8_pilot <= s7_pilot;
    s8_quotient <= total[52:36];
    s8_half <= total[35];
    s8_sticky <= ~fraction_zero;
  end

  // stage 9: half-even rounding, saturation and output registers
  assign round_up = s8_half & (s8_sticky | s8_quotient[0]);
  assign rounded = s8_quotient + 17'(round_up);

  nlc_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (s8_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (rst) begin
      out_pilot <= 1'b0;
      out_data <= '0;
    end else begin
      out_pilot <= s8_pilot;
      if (rounded[16:11] == {6{rounded[11]}}) begin
        out_data <= rounded[11:0];
      end else begin
        out_data <= {rounded[16], {11{~rounded[16]}}};
      end
    end
  end

endmodule
