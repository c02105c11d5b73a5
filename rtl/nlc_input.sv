// Input registers, stage valid pipeline and window boundary
//
// The data flops take the pins with no logic in front of them. The valid, pilot and swap token flops carry each slot
// down to stage 4, where the products and the lane sums take over.
module nlc_input (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic        in_pilot,
  input  logic [23:0] in_data,
  input  logic        swap1,
  output logic        s1_valid,
  output logic        s1_pilot,
  output logic        s1_boundary,
  output logic [23:0] s1_data,
  output logic        s2_valid,
  output logic        s3_valid,
  output logic        s3_swap,
  output logic        s4_valid,
  output logic        s4_pilot
);

  logic input_clk;
  logic prior_low;
  logic s2_pilot;
  logic s3_pilot;
  logic s2_swap;

  // input registers
  nlc_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (in_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    s1_data <= in_data;
    s1_pilot <= in_pilot;
  end

  // stage valids
  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
    end else begin
      s1_valid <= in_valid;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
    end
  end

  // pilot and swap token
  always_ff @(posedge clk) begin
    if (rst) begin
      s2_pilot <= 1'b0;
      s3_pilot <= 1'b0;
      s4_pilot <= 1'b0;
      s2_swap <= 1'b0;
      s3_swap <= 1'b0;
    end else begin
      s2_pilot <= s1_valid & s1_pilot;
      s3_pilot <= s2_pilot;
      s4_pilot <= s3_pilot;
      s2_swap <= swap1;
      s3_swap <= s2_swap;
    end
  end

  // window boundary
  // No pair has been seen after a reset, so a window that was open across the reset never produces a boundary.
  always_ff @(posedge clk) begin
    if (rst) begin
      prior_low <= 1'b0;
    end else if (s1_valid) begin
      prior_low <= ~s1_pilot;
    end
  end

  assign s1_boundary = s1_valid & s1_pilot & prior_low;

endmodule
