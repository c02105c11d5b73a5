// Basis history over the last TAPS samples, shared by both lanes
//
// Offset d counts samples back from lane 1 of the pair at stage 4, so offsets 0 and 1 are that pair itself and
// offset d >= 2 is held in a register that takes offset d - 2 whenever a valid pair leaves stage 4. Tap m of lane 1
// reads offset m and tap m of lane 0 reads offset m + 1. The registers clear on reset, so the older taps of the first
// samples read zero. The cube registers are clocked only while one of them, or the pair at stage 4, holds a pair
// with order 3 enabled; the others hold p3 = 0, which shifting would only copy (nlc_basis).
module nlc_history
  import nlc_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,
  input  logic                       s4_valid,
  input  logic [22:0]                lane0_p2,
  input  logic [33:0]                lane0_p3,
  input  logic [22:0]                lane1_p2,
  input  logic [33:0]                lane1_p3,
  input  logic                       pair_cube,
  output logic [TAPS-1:0][22:0]      lane0_tap_p2,
  output logic [TAPS-1:0][33:0]      lane0_tap_p3,
  output logic [TAPS-1:0][22:0]      lane1_tap_p2,
  output logic [TAPS-1:0][33:0]      lane1_tap_p3
);

  logic square_clk;
  logic cube_clk;
  logic [TAPS:0][22:0] p2_by_offset;
  logic [TAPS:0][33:0] p3_by_offset;
  logic [TAPS:2][22:0] p2_history;
  logic [TAPS:2][33:0] p3_history;
  logic [TAPS:2]       cube_history;
  logic [TAPS:0]       cube_by_offset;

  assign p2_by_offset[0] = lane1_p2;
  assign p2_by_offset[1] = lane0_p2;
  assign p3_by_offset[0] = lane1_p3;
  assign p3_by_offset[1] = lane0_p3;
  assign p2_by_offset[TAPS:2] = p2_history;
  assign p3_by_offset[TAPS:2] = p3_history;
  assign cube_by_offset[0] = pair_cube;
  assign cube_by_offset[1] = pair_cube;
  assign cube_by_offset[TAPS:2] = cube_history;

  nlc_clock_gate u_square_gate (
    .clk         (clk),
    .enable      (s4_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (square_clk)
  );

  nlc_clock_gate u_cube_gate (
    .clk         (clk),
    .enable      ((s4_valid & (pair_cube | (|cube_history))) | rst),
    .test_enable (scan_en),
    .gated_clk   (cube_clk)
  );

  always_ff @(posedge square_clk) begin
    if (rst) begin
      p2_history <= '0;
    end else begin
      p2_history <= p2_by_offset[TAPS-2:0];
    end
  end

  always_ff @(posedge cube_clk) begin
    if (rst) begin
      p3_history <= '0;
      cube_history <= '0;
    end else begin
      p3_history <= p3_by_offset[TAPS-2:0];
      cube_history <= cube_by_offset[TAPS-2:0];
    end
  end

  // taps by lane
  always_comb begin
    for (int m = 0; m < TAPS; m++) begin
      lane1_tap_p2[m] = p2_by_offset[m];
      lane1_tap_p3[m] = p3_by_offset[m];
      lane0_tap_p2[m] = p2_by_offset[m+1];
      lane0_tap_p3[m] = p3_by_offset[m+1];
    end
  end

endmodule
