// Sequential reciprocal for gamma and 1/lambda.
// A restoring divider forms floor((2^54 + v) / 2v) for gamma, or floor((2^61 + v) / 2v) for 1/lambda, one
// quotient bit per cycle. Since v < 2^31, the numerator above bit 30 is the constant 2^23 or 2^30, which starts
// the remainder, and the 31 bits below it are the low bits of v. The result is ready 32 cycles after start,
// and overflow is set when v <= 0 or the quotient does not fit in 31 bits.
module nlc_reciprocal (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        start,
  input  logic        inverse_lambda,
  input  logic [31:0] operand,
  output logic        busy,
  output logic        done,
  output logic        overflow,
  output logic [31:0] quotient
);

  logic [32:0] start_remainder;
  logic [32:0] divisor_start;

  assign start_remainder = inverse_lambda ? 33'd1 << 30 : 33'd1 << 23;
  assign divisor_start = {operand, 1'b0};

  // control
  logic [4:0] count;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      done <= 1'b0;
      overflow <= 1'b0;
      count <= '0;
    end else begin
      done <= 1'b0;
      if (start) begin
        busy <= 1'b1;
        count <= 5'd30;
        overflow <= operand[31] || (start_remainder >= divisor_start);
      end else if (busy) begin
        count <= count - 5'd1;
        if (count == 5'd0) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  // remainder and quotient
  logic [32:0] remainder;
  logic [32:0] divisor;
  logic [30:0] bits;
  logic [33:0] trial;
  logic [33:0] difference;
  logic        divide_clk;

  assign trial = {remainder, bits[30]};
  assign difference = trial - {1'b0, divisor};

  nlc_clock_gate divide_gate (
    .clk         (clk),
    .enable      (start | busy | rst),
    .test_enable (scan_en),
    .gated_clk   (divide_clk)
  );

  always_ff @(posedge divide_clk) begin
    if (start) begin
      remainder <= start_remainder;
      divisor <= divisor_start;
      bits <= operand[30:0];
    end else begin
      // the numerator bit leaves at the top of bits as the quotient bit enters at the bottom
      if (difference[33]) begin
        remainder <= trial[32:0];
        bits <= {bits[29:0], 1'b0};
      end else begin
        remainder <= difference[32:0];
        bits <= {bits[29:0], 1'b1};
      end
    end
  end

  assign quotient = {1'b0, bits};

endmodule
