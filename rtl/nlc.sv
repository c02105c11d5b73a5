// Palencia-NLC fiber-link nonlinearity post-compensator
//
// Two 12-bit samples a cycle enter on the west edge, pass a memory polynomial of orders 2 and 3 over TAPS
// samples, and leave eight cycles later under the notch. Pilot windows are captured to SRAM and an RLS
// estimator learns the next coefficient set, which swaps in at a window boundary. Configuration arrives
// as AXI4-Stream packets on the fabric clock and crosses to the core through two asynchronous FIFOs.
module nlc
  import nlc_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        in_valid,
  input  logic        in_pilot,
  input  logic [23:0] in_data,
  output logic        out_valid,
  output logic        out_pilot,
  output logic [23:0] out_data,

  input  logic        fabric_clk,
  input  logic        fabric_rst_n,
  input  logic        cfg_in_tvalid,
  output logic        cfg_in_tready,
  input  logic [31:0] cfg_in_tdata,
  input  logic        cfg_in_tlast,
  output logic        cfg_out_tvalid,
  input  logic        cfg_out_tready,
  output logic [31:0] cfg_out_tdata,
  output logic        cfg_out_tlast,

  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // chains are stitched in the layout
  assign scan_out = '0;

  // core reset and handshake
  logic rst;
  logic fabric_abort;
  logic core_request;
  logic core_ack;
  logic fabric_request;
  logic fabric_ack;
  logic core_fifo_halt;
  logic core_fifo_clear;
  logic fabric_fifo_halt;
  logic fabric_fifo_clear;

  nlc_reset_control u_reset_control (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .fabric_request (fabric_request),
    .fabric_ack     (fabric_ack),
    .core_request   (core_request),
    .core_ack       (core_ack),
    .rst            (rst),
    .fabric_abort   (fabric_abort),
    .fifo_halt      (core_fifo_halt),
    .fifo_clear     (core_fifo_clear)
  );

  // fabric port
  logic        in_fifo_valid;
  logic [32:0] in_fifo_data;
  logic        in_fifo_ready;
  logic        out_fifo_valid;
  logic [32:0] out_fifo_data;
  logic        out_fifo_ready;

  nlc_fabric_port u_fabric_port (
    .clk            (fabric_clk),
    .rst_n          (fabric_rst_n),
    .scan_en        (scan_en),
    .core_request   (core_request),
    .core_ack       (core_ack),
    .fabric_request (fabric_request),
    .fabric_ack     (fabric_ack),
    .fifo_halt      (fabric_fifo_halt),
    .fifo_clear     (fabric_fifo_clear),
    .cfg_in_tvalid  (cfg_in_tvalid),
    .cfg_in_tdata   (cfg_in_tdata),
    .cfg_in_tlast   (cfg_in_tlast),
    .cfg_in_tready  (cfg_in_tready),
    .cfg_out_tvalid (cfg_out_tvalid),
    .cfg_out_tdata  (cfg_out_tdata),
    .cfg_out_tlast  (cfg_out_tlast),
    .cfg_out_tready (cfg_out_tready),
    .in_fifo_valid  (in_fifo_valid),
    .in_fifo_data   (in_fifo_data),
    .in_fifo_ready  (in_fifo_ready),
    .out_fifo_valid (out_fifo_valid),
    .out_fifo_data  (out_fifo_data),
    .out_fifo_ready (out_fifo_ready)
  );

  // clock crossing FIFOs
  logic        request_valid;
  logic [32:0] request_data;
  logic        request_ready;
  logic        response_valid;
  logic [32:0] response_data;
  logic        response_ready;

  nlc_stream_fifo u_request_fifo (
    .scan_en  (scan_en),
    .wr_clk   (fabric_clk),
    .wr_halt  (fabric_fifo_halt),
    .wr_clear (fabric_fifo_clear),
    .wr_valid (in_fifo_valid),
    .wr_data  (in_fifo_data),
    .wr_ready (in_fifo_ready),
    .rd_clk   (core_clk),
    .rd_halt  (core_fifo_halt),
    .rd_clear (core_fifo_clear),
    .rd_valid (request_valid),
    .rd_data  (request_data),
    .rd_ready (request_ready)
  );

  nlc_stream_fifo u_response_fifo (
    .scan_en  (scan_en),
    .wr_clk   (core_clk),
    .wr_halt  (core_fifo_halt),
    .wr_clear (core_fifo_clear),
    .wr_valid (response_valid),
    .wr_data  (response_data),
    .wr_ready (response_ready),
    .rd_clk   (fabric_clk),
    .rd_halt  (fabric_fifo_halt),
    .rd_clear (fabric_fifo_clear),
    .rd_valid (out_fifo_valid),
    .rd_data  (out_fifo_data),
    .rd_ready (out_fifo_ready)
  );

  // input stage
  logic        swap1;
  logic        s1_valid;
  logic        s1_pilot;
  logic        s1_boundary;
  logic [23:0] s1_data;
  logic        s2_valid;
  logic        s3_valid;
  logic        s3_swap;
  logic        s4_valid;
  logic        s4_pilot;

  nlc_input u_input (
    .clk         (core_clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .in_valid    (in_valid),
    .in_pilot    (in_pilot),
    .in_data     (in_data),
    .swap1       (swap1),
    .s1_valid    (s1_valid),
    .s1_pilot    (s1_pilot),
    .s1_boundary (s1_boundary),
    .s1_data     (s1_data),
    .s2_valid    (s2_valid),
    .s3_valid    (s3_valid),
    .s3_swap     (s3_swap),
    .s4_valid    (s4_valid),
    .s4_pilot    (s4_pilot)
  );

  // basis, one per lane
  logic [1:0][11:0] s4_x;
  logic [1:0][22:0] s4_p2;
  logic [1:0][33:0] s4_p3;
  logic [1:0]       s4_cube;
  logic             cube_enable;

  for (genvar lane = 0; lane < 2; lane++) begin : g_basis
    nlc_basis u_basis (
      .clk         (core_clk),
      .rst         (rst),
      .scan_en     (scan_en),
      .s1_valid    (s1_valid),
      .s2_valid    (s2_valid),
      .s3_valid    (s3_valid),
      .cube_enable (cube_enable),
      .x           (s1_data[12*lane +: 12]),
      .s4_x        (s4_x[lane]),
      .s4_p2       (s4_p2[lane]),
      .s4_p3       (s4_p3[lane]),
      .s4_cube     (s4_cube[lane])
    );
  end

  // history
  logic [1:0][TAPS-1:0][22:0] tap_p2;
  logic [1:0][TAPS-1:0][33:0] tap_p3;

  nlc_history u_history (
    .clk          (core_clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .s4_valid     (s4_valid),
    .lane0_p2     (s4_p2[0]),
    .lane0_p3     (s4_p3[0]),
    .lane1_p2     (s4_p2[1]),
    .lane1_p3     (s4_p3[1]),
    .pair_cube    (s4_cube[1]),
    .lane0_tap_p2 (tap_p2[0]),
    .lane0_tap_p3 (tap_p3[0]),
    .lane1_tap_p2 (tap_p2[1]),
    .lane1_tap_p3 (tap_p3[1])
  );

  // coefficient bank
  logic                    est_publish;
  logic [NREG*16-1:0]      est_coeff;
  logic                    cfg_pending_we;
  logic [NREG*16-1:0]      cfg_pending_coeff;
  logic                    cfg_enables_we;
  logic [1:0]              cfg_order_en;
  logic [TAPS-1:0]         cfg_tap_en;
  logic                    cfg_swap_now;
  logic [NREG*16-1:0]      active_coeff;
  logic [1:0]              active_order_en;
  logic [TAPS-1:0]         active_tap_en;
  logic [NREG*16-1:0]      pending_coeff;
  logic [1:0]              pending_order_en;
  logic [TAPS-1:0]         pending_tap_en;
  logic                    pending_ready;
  logic                    swap_pulse;

  nlc_coeff_bank u_coeff_bank (
    .clk               (core_clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .s1_boundary       (s1_boundary),
    .est_publish       (est_publish),
    .est_coeff         (est_coeff),
    .cfg_pending_we    (cfg_pending_we),
    .cfg_pending_coeff (cfg_pending_coeff),
    .cfg_enables_we    (cfg_enables_we),
    .cfg_order_en      (cfg_order_en),
    .cfg_tap_en        (cfg_tap_en),
    .cfg_swap_now      (cfg_swap_now),
    .swap1             (swap1),
    .active_coeff      (active_coeff),
    .active_order_en   (active_order_en),
    .active_tap_en     (active_tap_en),
    .pending_coeff     (pending_coeff),
    .pending_order_en  (pending_order_en),
    .pending_tap_en    (pending_tap_en),
    .pending_ready     (pending_ready),
    .swap_pulse        (swap_pulse)
  );

  // The order-3 enable that the pair at stage 1 is corrected with: the active set's, or the pending set's when the
  // pair carries a swap token (nlc_coeff_bank loads the active set from the pending set on that edge).
  assign cube_enable = rst | (swap1 ? pending_order_en[1] : active_order_en[1]);

  // product array, lane by lane
  logic [1:0] lane_valid;
  logic [1:0] lane_pilot;

  logic [1:0][TAPS-1:0][39:0] row2_sum;
  logic [1:0][TAPS-1:0][39:0] row2_carry;
  logic [1:0][TAPS-1:0][49:0] row3_sum;
  logic [1:0][TAPS-1:0][49:0] row3_carry;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    for (genvar tap = 0; tap < TAPS; tap++) begin : g_tap
      nlc_product #(
        .ORDER (2)
      ) u_order2 (
        .clk       (core_clk),
        .rst       (rst),
        .scan_en   (scan_en),
        .s3_valid  (s3_valid),
        .s3_swap   (s3_swap),
        .coeff_in  (active_coeff[16*tap +: 16]),
        .enable_in (active_order_en[0] & active_tap_en[tap]),
        .basis     (tap_p2[lane][tap]),
        .row_sum   (row2_sum[lane][tap]),
        .row_carry (row2_carry[lane][tap])
      );

      nlc_product #(
        .ORDER (3)
      ) u_order3 (
        .clk       (core_clk),
        .rst       (rst),
        .scan_en   (scan_en),
        .s3_valid  (s3_valid),
        .s3_swap   (s3_swap),
        .coeff_in  (active_coeff[16*(TAPS+tap) +: 16]),
        .enable_in (active_order_en[1] & active_tap_en[tap]),
        .basis     (tap_p3[lane][tap]),
        .row_sum   (row3_sum[lane][tap]),
        .row_carry (row3_carry[lane][tap])
      );
    end

    nlc_lane_sum u_lane_sum (
      .clk        (core_clk),
      .rst        (rst),
      .scan_en    (scan_en),
      .s4_valid   (s4_valid),
      .s4_pilot   (s4_pilot),
      .s4_x       (s4_x[lane]),
      .row2_sum   (row2_sum[lane]),
      .row2_carry (row2_carry[lane]),
      .row3_sum   (row3_sum[lane]),
      .row3_carry (row3_carry[lane]),
      .out_valid  (lane_valid[lane]),
      .out_pilot  (lane_pilot[lane]),
      .out_data   (out_data[12*lane +: 12])
    );
  end

  // both lanes carry the same valid and pilot; lane 0's copy drives the ports
  assign out_valid = lane_valid[0];
  assign out_pilot = lane_pilot[0];

  // capture
  logic            ref_valid;
  logic            ref_wr_req;
  logic            ref_write_start;
  logic [7:0]      every;
  logic            every_we;
  logic            est_take;
  logic            est_release;
  logic            est_rd_en;
  logic            est_rd_bank;
  logic [8:0]      est_rd_word;
  logic [63:0]     est_rd_data;
  logic [1:0][1:0] bank_state;
  logic            full_available;
  logic            oldest_full_bank;
  logic [11:0]     oldest_full_len;
  logic            window_seen;
  logic            window_captured;
  logic            window_dropped;
  logic            window_overlong;

  nlc_capture u_capture (
    .clk              (core_clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .s1_valid         (s1_valid),
    .s1_pilot         (s1_pilot),
    .s1_boundary      (s1_boundary),
    .s1_data          (s1_data),
    .ref_valid        (ref_valid),
    .ref_wr_req       (ref_wr_req),
    .ref_write_start  (ref_write_start),
    .every            (every),
    .every_we         (every_we),
    .est_take         (est_take),
    .est_release      (est_release),
    .est_rd_en        (est_rd_en),
    .est_rd_bank      (est_rd_bank),
    .est_rd_word      (est_rd_word),
    .est_rd_data      (est_rd_data),
    .bank_state       (bank_state),
    .full_available   (full_available),
    .oldest_full_bank (oldest_full_bank),
    .oldest_full_len  (oldest_full_len),
    .window_seen      (window_seen),
    .window_captured  (window_captured),
    .window_dropped   (window_dropped),
    .window_overlong  (window_overlong)
  );

  // estimator
  logic [31:0] lambda;
  logic [31:0] delta_inv;
  logic [31:0] floor;
  logic        restart;
  logic        ref_wr_grant;
  logic        ref_wr_en;
  logic [8:0]  ref_wr_word;
  logic [63:0] ref_wr_data;
  logic        busy;
  logic        published;
  logic        discarded;
  logic        skipped;
  logic        abandoned;

  nlc_estimator u_estimator (
    .clk              (core_clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .full_available   (full_available),
    .oldest_full_bank (oldest_full_bank),
    .oldest_full_len  (oldest_full_len),
    .est_take         (est_take),
    .est_release      (est_release),
    .est_rd_en        (est_rd_en),
    .est_rd_bank      (est_rd_bank),
    .est_rd_word      (est_rd_word),
    .est_rd_data      (est_rd_data),
    .ref_valid        (ref_valid),
    .lambda           (lambda),
    .delta_inv        (delta_inv),
    .floor            (floor),
    .order_en         (pending_order_en),
    .tap_en           (pending_tap_en),
    .restart          (restart),
    .ref_wr_req       (ref_wr_req),
    .ref_wr_grant     (ref_wr_grant),
    .ref_wr_en        (ref_wr_en),
    .ref_wr_word      (ref_wr_word),
    .ref_wr_data      (ref_wr_data),
    .est_publish      (est_publish),
    .est_coeff        (est_coeff),
    .busy             (busy),
    .published        (published),
    .discarded        (discarded),
    .skipped          (skipped),
    .abandoned        (abandoned)
  );

  // configuration
  nlc_config u_config (
    .clk               (core_clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .fabric_abort      (fabric_abort),
    .in_valid          (request_valid),
    .in_data           (request_data),
    .in_ready          (request_ready),
    .out_valid         (response_valid),
    .out_data          (response_data),
    .out_ready         (response_ready),
    .lambda            (lambda),
    .delta_inv         (delta_inv),
    .floor             (floor),
    .restart           (restart),
    .every             (every),
    .every_we          (every_we),
    .ref_valid         (ref_valid),
    .ref_write_start   (ref_write_start),
    .ref_wr_req        (ref_wr_req),
    .ref_wr_grant      (ref_wr_grant),
    .ref_wr_en         (ref_wr_en),
    .ref_wr_word       (ref_wr_word),
    .ref_wr_data       (ref_wr_data),
    .cfg_pending_we    (cfg_pending_we),
    .cfg_pending_coeff (cfg_pending_coeff),
    .cfg_enables_we    (cfg_enables_we),
    .cfg_order_en      (cfg_order_en),
    .cfg_tap_en        (cfg_tap_en),
    .cfg_swap_now      (cfg_swap_now),
    .active_coeff      (active_coeff),
    .active_order_en   (active_order_en),
    .active_tap_en     (active_tap_en),
    .pending_coeff     (pending_coeff),
    .pending_order_en  (pending_order_en),
    .pending_tap_en    (pending_tap_en),
    .pending_ready     (pending_ready),
    .swap_pulse        (swap_pulse),
    .bank_state        (bank_state),
    .window_seen       (window_seen),
    .window_captured   (window_captured),
    .window_dropped    (window_dropped),
    .window_overlong   (window_overlong),
    .busy              (busy),
    .published         (published),
    .discarded         (discarded),
    .skipped           (skipped),
    .abandoned         (abandoned)
  );

endmodule
