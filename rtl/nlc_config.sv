// Configuration parser, which takes cfg_in beats one at a time and finishes each packet (a write,
// a queued response or an error response) before it looks at the next. Multi-word writes are
// staged and committed only at a well-formed end, and a refused packet is discarded up to its
// tlast. Reads are answered from a snapshot taken in one cycle, a little after the last write.
module nlc_config
  import nlc_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,
  input  logic                       fabric_abort,

  input  logic                       in_valid,
  input  logic [32:0]                in_data,
  output logic                       in_ready,

  output logic                       out_valid,
  output logic [32:0]                out_data,
  input  logic                       out_ready,

  output logic [31:0]                lambda,
  output logic [31:0]                delta_inv,
  output logic [31:0]                floor,
  output logic                       restart,
  output logic [7:0]                 every,
  output logic                       every_we,

  output logic                       ref_valid,
  output logic                       ref_write_start,
  output logic                       ref_wr_req,
  input  logic                       ref_wr_grant,
  output logic                       ref_wr_en,
  output logic [8:0]                 ref_wr_word,
  output logic [63:0]                ref_wr_data,

  output logic                       cfg_pending_we,
  output logic [NREG*COEFF_BITS-1:0] cfg_pending_coeff,
  output logic                       cfg_enables_we,
  output logic [1:0]                 cfg_order_en,
  output logic [TAPS-1:0]            cfg_tap_en,
  output logic                       cfg_swap_now,

  input  logic [NREG*COEFF_BITS-1:0] active_coeff,
  input  logic [1:0]                 active_order_en,
  input  logic [TAPS-1:0]            active_tap_en,
  input  logic [NREG*COEFF_BITS-1:0] pending_coeff,
  input  logic [1:0]                 pending_order_en,
  input  logic [TAPS-1:0]            pending_tap_en,
  input  logic                       pending_ready,
  input  logic                       swap_pulse,

  input  logic [1:0][1:0]            bank_state,
  input  logic                       window_seen,
  input  logic                       window_captured,
  input  logic                       window_dropped,
  input  logic                       window_overlong,

  input  logic                       busy,
  input  logic                       published,
  input  logic                       discarded,
  input  logic                       skipped,
  input  logic                       abandoned
);

  localparam logic [7:0] OP_WRITE_REF       = 8'h01;
  localparam logic [7:0] OP_WRITE_LAMBDA    = 8'h02;
  localparam logic [7:0] OP_WRITE_DELTA_INV = 8'h03;
  localparam logic [7:0] OP_WRITE_FLOOR     = 8'h04;
  localparam logic [7:0] OP_WRITE_ENABLES   = 8'h05;
  localparam logic [7:0] OP_WRITE_EVERY     = 8'h06;
  localparam logic [7:0] OP_WRITE_PENDING   = 8'h07;
  localparam logic [7:0] OP_SWAP_NOW        = 8'h08;
  localparam logic [7:0] OP_RESTART         = 8'h09;
  localparam logic [7:0] OP_READ_COEFF      = 8'h10;
  localparam logic [7:0] OP_READ_STATUS     = 8'h11;

  localparam int REF_WORDS = 1024;
  localparam int COEFF_WORDS = 2 * TAPS + 1;
  localparam int STATUS_WORDS = 6;
  localparam int RESPONSE_WORDS = (COEFF_WORDS > STATUS_WORDS) ? COEFF_WORDS : STATUS_WORDS;
  localparam int EVENTS = 10;

  localparam logic [31:0] LAMBDA_RESET = 32'h3FBE_76C9;
  localparam logic [31:0] DELTA_INV_RESET = 32'h0800_0000;
  localparam logic [31:0] FLOOR_RESET = 32'h0000_0400;
  localparam logic [31:0] ENABLES_MASK = 32'h3 | (((32'h1 << TAPS) - 32'h1) << 8);

  // Reads wait this long after a write. It covers the pulse register, the coefficient bank and a
  // SWAP_NOW deferred by the 8-cycle spacing, with the status counter behind it.
  localparam logic [3:0] SETTLE_CYCLES = 4'd15;

  typedef enum logic [1:0] {
    HEADER,
    PAYLOAD,
    RESPOND,
    DISCARD
  } parse_state_t;

  typedef enum logic [1:0] {
    RESPONSE_ERROR,
    RESPONSE_COEFF,
    RESPONSE_STATUS
  } response_kind_t;

  parse_state_t   state;
  parse_state_t   state_next;

  logic           beat_valid;
  logic [31:0]    beat_word;
  logic           beat_last;
  logic           beat_present;
  logic           beat_take;
  logic           beat_clk;

  logic [7:0]     beat_opcode;
  logic           header_take;
  logic           header_known;
  logic [10:0]    header_words;
  logic           header_length_ok;
  logic [7:0]     request_opcode;
  logic [7:0]     request_tag;
  logic           request_clk;

  logic           payload_take;
  logic [9:0]     word_count;
  logic [9:0]     final_index;
  logic           payload_final;
  logic           payload_is_ref;
  logic           payload_is_pending;
  logic           value_ok;
  logic           lambda_ok;
  logic           delta_inv_ok;
  logic           floor_ok;
  logic           enables_ok;
  logic           every_ok;
  logic           count_clk;

  logic           ref_start;
  logic           commit;
  logic           do_swap;
  logic           do_restart;
  logic           read_wait;
  logic [3:0]     settle;

  logic           error_found;
  logic [2:0]     error_code;
  logic           error_discard;
  logic           load_coeff;
  logic           load_status;

  response_kind_t response_kind;
  logic [2:0]     response_code;
  logic           response_discard;
  logic           response_header_sent;
  logic [3:0]     response_left;
  logic           response_accept;
  logic           response_done;
  logic [15:0]    response_length;
  logic [7:0]     response_opcode;
  logic [31:0]    response_payload;
  logic           response_clk;
  logic           buffer_clk;

  logic [31:0]    staging [TAPS];
  logic [31:0]    coeff_word [COEFF_WORDS];
  logic [31:0]    enables_word;
  logic [31:0]    status_word [STATUS_WORDS];
  logic [31:0]    response_word [RESPONSE_WORDS];

  logic [EVENTS-1:0] event_pulse;
  logic [8:0]        event_seen;
  logic [15:0]       counter [EVENTS];

  logic           lambda_clk;
  logic           delta_inv_clk;
  logic           floor_clk;
  logic           every_clk;
  logic           enables_clk;

  // beat register
  assign in_ready = ~fabric_abort & (~beat_valid | beat_take);

  always_ff @(posedge clk) begin
    if (rst | fabric_abort) begin
      beat_valid <= 1'b0;
    end else if (in_ready) begin
      beat_valid <= in_valid;
    end
  end

  nlc_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      ((in_valid & in_ready) | rst),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    {beat_last, beat_word} <= in_data;
  end

  assign beat_present = beat_valid & ~fabric_abort;
  assign beat_opcode = beat_word[31:24];

  // header decode
  always_comb begin
    header_known = 1'b1;
    header_words = 11'd0;
    case (beat_opcode)
      OP_WRITE_REF: begin
        header_words = 11'(REF_WORDS);
      end
      OP_WRITE_LAMBDA, OP_WRITE_DELTA_INV, OP_WRITE_FLOOR, OP_WRITE_ENABLES, OP_WRITE_EVERY: begin
        header_words = 11'd1;
      end
      OP_WRITE_PENDING: begin
        header_words = 11'(TAPS);
      end
      OP_SWAP_NOW, OP_RESTART, OP_READ_COEFF, OP_READ_STATUS: begin
        header_words = 11'd0;
      end
      default: begin
        header_known = 1'b0;
      end
    endcase
  end

  assign header_length_ok = (beat_word[15:0] == 16'(header_words));
  assign read_wait = (beat_opcode == OP_READ_COEFF || beat_opcode == OP_READ_STATUS) && settle != 4'd0;

  // payload decode
  assign payload_is_ref = (request_opcode == OP_WRITE_REF);
  assign payload_is_pending = (request_opcode == OP_WRITE_PENDING);

  always_comb begin
    if (payload_is_ref) begin
      final_index = 10'(REF_WORDS - 1);
    end else if (payload_is_pending) begin
      final_index = 10'(TAPS - 1);
    end else begin
      final_index = 10'd0;
    end
  end

  assign payload_final = (word_count == final_index);

  assign lambda_ok = (beat_word[31:25] == 7'b0011111);
  assign delta_inv_ok = (beat_word >= 32'h0080_0000) && (beat_word <= 32'h4000_0000);
  assign floor_ok = ~beat_word[31];
  assign enables_ok = ((beat_word & ~ENABLES_MASK) == 32'h0);
  assign every_ok = (beat_word[31:8] == 24'h0) && (beat_word[7:0] != 8'h0);

  always_comb begin
    case (request_opcode)
      OP_WRITE_LAMBDA: begin
        value_ok = lambda_ok;
      end
      OP_WRITE_DELTA_INV: begin
        value_ok = delta_inv_ok;
      end
      OP_WRITE_FLOOR: begin
        value_ok = floor_ok;
      end
      OP_WRITE_ENABLES: begin
        value_ok = enables_ok;
      end
      OP_WRITE_EVERY: begin
        value_ok = every_ok;
      end
      default: begin
        value_ok = 1'b1;
      end
    endcase
  end

  // parser
  always_comb begin
    state_next = state;
    beat_take = 1'b0;
    header_take = 1'b0;
    payload_take = 1'b0;
    ref_start = 1'b0;
    commit = 1'b0;
    do_swap = 1'b0;
    do_restart = 1'b0;
    load_coeff = 1'b0;
    load_status = 1'b0;
    error_found = 1'b0;
    error_code = 3'd0;
    error_discard = 1'b0;

    case (state)
      HEADER: begin
        if (beat_present && !read_wait) begin
          beat_take = 1'b1;
          header_take = 1'b1;
          if (!header_known) begin
            error_found = 1'b1;
            error_code = 3'd1;
            error_discard = ~beat_last;
          end else if (!header_length_ok) begin
            error_found = 1'b1;
            error_code = 3'd2;
            error_discard = ~beat_last;
          end else if (header_words == 11'd0) begin
            if (!beat_last) begin
              error_found = 1'b1;
              error_code = 3'd4;
              error_discard = 1'b1;
            end else begin
              case (beat_opcode)
                OP_SWAP_NOW: begin
                  do_swap = 1'b1;
                end
                OP_RESTART: begin
                  do_restart = 1'b1;
                end
                OP_READ_COEFF: begin
                  load_coeff = 1'b1;
                  state_next = RESPOND;
                end
                default: begin
                  load_status = 1'b1;
                  state_next = RESPOND;
                end
              endcase
            end
          end else if (beat_last) begin
            error_found = 1'b1;
            error_code = 3'd3;
          end else begin
            state_next = PAYLOAD;
          end
        end
      end

      PAYLOAD: begin
        if (beat_present) begin
          // The first reference word clears the valid bit and asks the estimator to let go of the
          // reference. Every reference word then waits for the grant.
          if (payload_is_ref && word_count == 10'd0 && !ref_wr_req) begin
            ref_start = 1'b1;
          end else if (!payload_is_ref || ref_wr_grant) begin
            beat_take = 1'b1;
            payload_take = 1'b1;
            if (beat_last && !payload_final) begin
              error_found = 1'b1;
              error_code = 3'd3;
            end else if (payload_final && !beat_last) begin
              error_found = 1'b1;
              error_code = 3'd4;
              error_discard = 1'b1;
            end else if (payload_final && !value_ok) begin
              error_found = 1'b1;
              error_code = 3'd5;
            end else if (payload_final) begin
              commit = 1'b1;
              state_next = HEADER;
            end
          end
        end
      end

      RESPOND: begin
        if (response_accept && response_done && response_discard) begin
          state_next = DISCARD;
        end else if (response_accept && response_done) begin
          state_next = HEADER;
        end
      end

      default: begin
        if (beat_present) begin
          beat_take = 1'b1;
          if (beat_last) begin
            state_next = HEADER;
          end
        end
      end
    endcase

    if (error_found) begin
      state_next = RESPOND;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | fabric_abort) begin
      state <= HEADER;
      ref_wr_req <= 1'b0;
    end else begin
      state <= state_next;
      ref_wr_req <= (ref_wr_req | ref_start) & (state_next == PAYLOAD);
    end
  end

  // request fields
  nlc_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (header_take | rst),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (rst) begin
      request_opcode <= '0;
      request_tag <= '0;
    end else begin
      request_opcode <= beat_opcode;
      request_tag <= beat_word[23:16];
    end
  end

  nlc_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (header_take | payload_take | rst),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (rst | header_take) begin
      word_count <= '0;
    end else begin
      word_count <= word_count + 1'b1;
    end
  end

  // staged words
  // Word 0 also holds the even half of a reference pair until the odd word arrives.
  for (genvar m = 0; m < TAPS; m++) begin : g_staging
    logic stage_clk;
    logic stage_load;

    if (m == 0) begin : g_first
      assign stage_load = payload_take & ((payload_is_pending & (word_count == 10'd0))
                                          | (payload_is_ref & ~word_count[0]));
    end else begin : g_other
      assign stage_load = payload_take & payload_is_pending & (word_count == 10'(m));
    end

    nlc_clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (stage_load | rst),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    logic [31:0] stage_word;

    always_ff @(posedge stage_clk) begin
      stage_word <= beat_word;
    end

    assign staging[m] = stage_word;

    assign cfg_pending_coeff[m*COEFF_BITS +: COEFF_BITS] = staging[m][15:0];
    assign cfg_pending_coeff[(TAPS+m)*COEFF_BITS +: COEFF_BITS] = staging[m][31:16];
  end

  // reference port
  assign ref_wr_en = payload_take & payload_is_ref & word_count[0];
  assign ref_wr_word = word_count[9:1];
  assign ref_wr_data = {beat_word, staging[0]};

  always_ff @(posedge clk) begin
    if (rst | ref_start) begin
      ref_valid <= 1'b0;
    end else if (commit & payload_is_ref) begin
      ref_valid <= 1'b1;
    end
  end

  // settings
  nlc_clock_gate u_lambda_gate (
    .clk         (clk),
    .enable      ((commit & (request_opcode == OP_WRITE_LAMBDA)) | rst),
    .test_enable (scan_en),
    .gated_clk   (lambda_clk)
  );

  always_ff @(posedge lambda_clk) begin
    lambda <= rst ? LAMBDA_RESET : beat_word;
  end

  nlc_clock_gate u_delta_inv_gate (
    .clk         (clk),
    .enable      ((commit & (request_opcode == OP_WRITE_DELTA_INV)) | rst),
    .test_enable (scan_en),
    .gated_clk   (delta_inv_clk)
  );

  always_ff @(posedge delta_inv_clk) begin
    delta_inv <= rst ? DELTA_INV_RESET : beat_word;
  end

  nlc_clock_gate u_floor_gate (
    .clk         (clk),
    .enable      ((commit & (request_opcode == OP_WRITE_FLOOR)) | rst),
    .test_enable (scan_en),
    .gated_clk   (floor_clk)
  );

  always_ff @(posedge floor_clk) begin
    floor <= rst ? FLOOR_RESET : beat_word;
  end

  nlc_clock_gate u_every_gate (
    .clk         (clk),
    .enable      ((commit & (request_opcode == OP_WRITE_EVERY)) | rst),
    .test_enable (scan_en),
    .gated_clk   (every_clk)
  );

  always_ff @(posedge every_clk) begin
    every <= rst ? 8'd1 : beat_word[7:0];
  end

  nlc_clock_gate u_enables_gate (
    .clk         (clk),
    .enable      ((commit & (request_opcode == OP_WRITE_ENABLES)) | rst),
    .test_enable (scan_en),
    .gated_clk   (enables_clk)
  );

  always_ff @(posedge enables_clk) begin
    if (rst) begin
      cfg_order_en <= '1;
      cfg_tap_en <= '1;
    end else begin
      cfg_order_en <= beat_word[1:0];
      cfg_tap_en <= beat_word[8 +: TAPS];
    end
  end

  // Send each effect pulse one cycle after its commit, so that the new value is already in place.
  always_ff @(posedge clk) begin
    if (rst) begin
      restart <= 1'b0;
      every_we <= 1'b0;
      ref_write_start <= 1'b0;
      cfg_pending_we <= 1'b0;
      cfg_enables_we <= 1'b0;
      cfg_swap_now <= 1'b0;
    end else begin
      restart <= do_restart
                 | (commit & (request_opcode == OP_WRITE_LAMBDA
                              || request_opcode == OP_WRITE_DELTA_INV
                              || request_opcode == OP_WRITE_ENABLES));
      every_we <= commit & (request_opcode == OP_WRITE_EVERY);
      ref_write_start <= ref_start;
      cfg_pending_we <= commit & payload_is_pending;
      cfg_enables_we <= commit & (request_opcode == OP_WRITE_ENABLES);
      cfg_swap_now <= do_swap;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      settle <= '0;
    end else if (commit | do_swap | do_restart | ref_start) begin
      settle <= SETTLE_CYCLES;
    end else if (settle != 4'd0) begin
      settle <= settle - 1'b1;
    end
  end

  // status counters
  always_ff @(posedge clk) begin
    if (rst) begin
      event_seen <= '0;
    end else begin
      event_seen <= {skipped, abandoned, swap_pulse, discarded, published,
                     window_overlong, window_dropped, window_captured, window_seen};
    end
  end

  assign event_pulse = {response_accept & response_done & (response_kind == RESPONSE_ERROR), event_seen};

  for (genvar i = 0; i < EVENTS; i++) begin : g_counter
    logic counter_clk;

    nlc_clock_gate u_counter_gate (
      .clk         (clk),
      .enable      (event_pulse[i] | rst),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    logic [15:0] count;

    always_ff @(posedge counter_clk) begin
      count <= rst ? 16'd0 : count + 16'd1;
    end

    assign counter[i] = count;
  end

  // response sources
  for (genvar m = 0; m < TAPS; m++) begin : g_coeff_word
    assign coeff_word[m] = {active_coeff[(TAPS+m)*COEFF_BITS +: COEFF_BITS],
                            active_coeff[m*COEFF_BITS +: COEFF_BITS]};
    assign coeff_word[TAPS+m] = {pending_coeff[(TAPS+m)*COEFF_BITS +: COEFF_BITS],
                                 pending_coeff[m*COEFF_BITS +: COEFF_BITS]};
  end

  always_comb begin
    enables_word = '0;
    enables_word[1:0] = active_order_en;
    enables_word[8 +: TAPS] = active_tap_en;
    enables_word[17:16] = pending_order_en;
    enables_word[24 +: TAPS] = pending_tap_en;
    enables_word[31] = pending_ready;
  end

  assign coeff_word[2*TAPS] = enables_word;

  assign status_word[0] = {counter[0], counter[1]};
  assign status_word[1] = {counter[2], counter[3]};
  assign status_word[2] = {counter[4], counter[5]};
  assign status_word[3] = {counter[6], counter[7]};
  assign status_word[4] = {counter[8], counter[9]};
  assign status_word[5] = {16'h0, every, 1'b0, bank_state[1], bank_state[0], busy, pending_ready, ref_valid};

  // response control
  nlc_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (error_found | load_coeff | load_status | response_accept | rst),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (rst) begin
      response_kind <= RESPONSE_ERROR;
      response_code <= '0;
      response_discard <= 1'b0;
      response_header_sent <= 1'b0;
      response_left <= '0;
    end else if (error_found) begin
      response_kind <= RESPONSE_ERROR;
      response_code <= error_code;
      response_discard <= error_discard;
      response_header_sent <= 1'b0;
      response_left <= 4'd1;
    end else if (load_coeff) begin
      response_kind <= RESPONSE_COEFF;
      response_discard <= 1'b0;
      response_header_sent <= 1'b0;
      response_left <= 4'(COEFF_WORDS);
    end else if (load_status) begin
      response_kind <= RESPONSE_STATUS;
      response_discard <= 1'b0;
      response_header_sent <= 1'b0;
      response_left <= 4'(STATUS_WORDS);
    end else if (!response_header_sent) begin
      response_header_sent <= 1'b1;
    end else begin
      response_left <= response_left - 1'b1;
    end
  end

  // read snapshot, shifted out
  nlc_clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (load_coeff | load_status | (response_accept & response_header_sent) | rst),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk)
  );

  for (genvar k = 0; k < RESPONSE_WORDS; k++) begin : g_buffer
    logic [31:0] coeff_value;
    logic [31:0] status_value;
    logic [31:0] shift_value;

    if (k < COEFF_WORDS) begin : g_coeff
      assign coeff_value = coeff_word[k];
    end else begin : g_no_coeff
      assign coeff_value = '0;
    end

    if (k < STATUS_WORDS) begin : g_status
      assign status_value = status_word[k];
    end else begin : g_no_status
      assign status_value = '0;
    end

    if (k < RESPONSE_WORDS - 1) begin : g_shift
      assign shift_value = response_word[k+1];
    end else begin : g_end
      assign shift_value = '0;
    end

    always_ff @(posedge buffer_clk) begin
      if (load_coeff) begin
        response_word[k] <= coeff_value;
      end else if (load_status) begin
        response_word[k] <= status_value;
      end else begin
        response_word[k] <= shift_value;
      end
    end
  end

  // response stream
  always_comb begin
    case (response_kind)
      RESPONSE_COEFF: begin
        response_opcode = 8'h90;
        response_length = 16'(COEFF_WORDS);
      end
      RESPONSE_STATUS: begin
        response_opcode = 8'h91;
        response_length = 16'(STATUS_WORDS);
      end
      default: begin
        response_opcode = 8'hFF;
        response_length = 16'd1;
      end
    endcase
  end

  assign response_payload = (response_kind == RESPONSE_ERROR) ? {request_opcode, 21'h0, response_code}
                                                               : response_word[0];
  assign response_done = response_header_sent & (response_left == 4'd1);
  assign out_valid = (state == RESPOND) & ~fabric_abort;
  assign response_accept = out_valid & out_ready;
  assign out_data = response_header_sent ? {response_done, response_payload}
                                          : {1'b0, response_opcode, request_tag, response_length};

endmodule
