// Active and pending coefficient sets and the swap token
//
// Configuration and the estimator write the pending set, and any write makes it ready. A ready set becomes active at
// the boundary pair of a pilot window unless it was written on the edge that registered that pair, and SWAP_NOW makes
// it active, ready or not, from the pair registered on the edge that takes the request. Swaps are at least eight
// slots apart, so a boundary swap that comes sooner waits for the next boundary and SWAP_NOW for the eighth slot. A
// swap raises swap1 in the stage-1 slot, and that token then loads the new set into every product group.
module nlc_coeff_bank
  import nlc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 s1_boundary,
  input  logic                 est_publish,
  input  logic [NREG*16-1:0]   est_coeff,
  input  logic                 cfg_pending_we,
  input  logic [NREG*16-1:0]   cfg_pending_coeff,
  input  logic                 cfg_enables_we,
  input  logic [1:0]           cfg_order_en,
  input  logic [TAPS-1:0]      cfg_tap_en,
  input  logic                 cfg_swap_now,
  output logic                 swap1,
  output logic [NREG*16-1:0]   active_coeff,
  output logic [1:0]           active_order_en,
  output logic [TAPS-1:0]      active_tap_en,
  output logic [NREG*16-1:0]   pending_coeff,
  output logic [1:0]           pending_order_en,
  output logic [TAPS-1:0]      pending_tap_en,
  output logic                 pending_ready,
  output logic                 swap_pulse
);

  // cycles from one swap slot to the earliest next one
  localparam int SWAP_SPACING = 8;

  logic pending_clk;
  logic active_clk;
  logic pending_write;
  logic just_written;
  logic swap_now_waiting;
  logic [2:0] holdoff;
  logic spacing_met;

  assign pending_write = cfg_pending_we | est_publish | cfg_enables_we;
  assign spacing_met = (holdoff == '0);

  // A set written on the edge that registered the boundary pair waits for the next boundary.
  assign swap1 = spacing_met & ((s1_boundary & pending_ready & ~just_written) | swap_now_waiting);

  // pending set
  nlc_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (cfg_pending_we | est_publish | rst),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  // A configuration write wins over a publication in the same cycle.
  always_ff @(posedge pending_clk) begin
    if (rst) begin
      pending_coeff <= '0;
    end else if (cfg_pending_we) begin
      pending_coeff <= cfg_pending_coeff;
    end else begin
      pending_coeff <= est_coeff;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_order_en <= '1;
      pending_tap_en <= '1;
    end else if (cfg_enables_we) begin
      pending_order_en <= cfg_order_en;
      pending_tap_en <= cfg_tap_en;
    end
  end

  // ready bit
  // A write in the same cycle as a swap leaves the new set ready, since the swap takes the set written before it.
  always_ff @(posedge clk) begin
    if (rst) begin
      pending_ready <= 1'b0;
      just_written <= 1'b0;
    end else begin
      just_written <= pending_write;
      if (pending_write) begin
        pending_ready <= 1'b1;
      end else if (swap1) begin
        pending_ready <= 1'b0;
      end
    end
  end

  // swap spacing and SWAP_NOW deferral
  always_ff @(posedge clk) begin
    if (rst) begin
      holdoff <= '0;
      swap_now_waiting <= 1'b0;
      swap_pulse <= 1'b0;
    end else begin
      swap_pulse <= swap1;
      swap_now_waiting <= cfg_swap_now | (swap_now_waiting & ~swap1);
      if (swap1) begin
        holdoff <= 3'(SWAP_SPACING - 1);
      end else if (!spacing_met) begin
        holdoff <= holdoff - 3'd1;
      end
    end
  end

  // active set
  nlc_clock_gate u_active_gate (
    .clk         (clk),
    .enable      (swap1 | rst),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk) begin
    if (rst) begin
      active_coeff <= '0;
      active_order_en <= '1;
      active_tap_en <= '1;
    end else begin
      active_coeff <= pending_coeff;
      active_order_en <= pending_order_en;
      active_tap_en <= pending_tap_en;
    end
  end

endmodule
