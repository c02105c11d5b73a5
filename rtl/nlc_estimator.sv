// RLS estimator: sequencer, state registers and pilot reference.
// The estimator takes one full capture bank at a time, runs an exponentially weighted RLS update over the
// enabled terms for every sample past the first TAPS - 1, and publishes the rounded weights when the window ends.
// Each update is issued as two operation streams, one per MAC, and an operation stalls while a result that it
// reads is still in a MAC pipeline. MAC 1 finishes every P element straight from the t result of MAC 0, and the
// reciprocal unit gives gamma for each update that passes the floor and 1/lambda at each restart.
module nlc_estimator
  import nlc_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,

  input  logic                        full_available,
  input  logic                        oldest_full_bank,
  input  logic [11:0]                 oldest_full_len,
  output logic                        est_take,
  output logic                        est_release,
  output logic                        est_rd_en,
  output logic                        est_rd_bank,
  output logic [8:0]                  est_rd_word,
  input  logic [63:0]                 est_rd_data,

  input  logic                        ref_valid,
  input  logic [31:0]                 lambda,
  input  logic [31:0]                 delta_inv,
  input  logic [31:0]                 floor,
  input  logic [1:0]                  order_en,
  input  logic [TAPS-1:0]             tap_en,
  input  logic                        restart,

  input  logic                        ref_wr_req,
  output logic                        ref_wr_grant,
  input  logic                        ref_wr_en,
  input  logic [8:0]                  ref_wr_word,
  input  logic [63:0]                 ref_wr_data,

  output logic                        est_publish,
  output logic [NREG*COEFF_BITS-1:0]  est_coeff,
  output logic                        busy,
  output logic                        published,
  output logic                        discarded,
  output logic                        skipped,
  output logic                        abandoned
);

  localparam int NP = NREG * (NREG + 1) / 2;
  localparam int TW = 4;
  localparam int EW = 6;

  typedef enum logic [3:0] {
    KIND_PI,
    KIND_A,
    KIND_D,
    KIND_E,
    KIND_K,
    KIND_W,
    KIND_T,
    KIND_PF,
    KIND_U2,
    KIND_U3
  } kind_t;

  typedef struct packed {
    logic          write;
    kind_t         kind;
    logic [1:0]    shift;
    logic [EW-1:0] index;
  } tag_t;

  typedef struct packed {
    logic        valid;
    logic        clear;
    logic        subtract;
    logic [31:0] a;
    logic [31:0] b;
    logic [71:0] addend;
    tag_t        tag;
  } operation_t;

  typedef enum logic [3:0] {
    ST_RESTART,
    ST_LAMBDA,
    ST_IDLE,
    ST_LOAD,
    ST_PI,
    ST_AD,
    ST_FLOOR,
    ST_POST,
    ST_END
  } state_t;

  typedef enum logic [1:0] {
    M0_E,
    M0_K,
    M0_T,
    M0_DONE
  } mac0_step_t;

  typedef enum logic [2:0] {
    M1_U2,
    M1_U3,
    M1_W,
    M1_PF,
    M1_DONE
  } mac1_step_t;

  // term and element indexing
  function automatic logic [TW:0] find_term(input logic [NREG-1:0] mask, input logic [TW:0] from);
    logic [TW:0] result;
    result = '0;
    for (int j = NREG - 1; j >= 0; j--) begin
      if (mask[j] && int'(from) <= j) begin
        result = {1'b1, TW'(j)};
      end
    end
    return result;
  endfunction

  function automatic int element_number(int row, int col);
    return row * NREG - row * (row - 1) / 2 + col - row;
  endfunction

  function automatic logic [EW-1:0] element(input logic [TW-1:0] row, input logic [TW-1:0] col);
    logic [EW-1:0] result;
    result = '0;
    for (int r = 0; r < NREG; r++) begin
      for (int c = r; c < NREG; c++) begin
        if ((row == TW'(r) && col == TW'(c)) || (row == TW'(c) && col == TW'(r))) begin
          result = EW'(element_number(r, c));
        end
      end
    end
    return result;
  endfunction

  function automatic logic [NREG-1:0] one_hot(input logic [TW-1:0] index);
    return NREG'(1) << index;
  endfunction

  function automatic bit diagonal(int n);
    bit result;
    result = 1'b0;
    for (int r = 0; r < NREG; r++) begin
      if (element_number(r, r) == n) begin
        result = 1'b1;
      end
    end
    return result;
  endfunction

  localparam logic [1:0] SHIFT_11 = 2'd0;
  localparam logic [1:0] SHIFT_23 = 2'd1;
  localparam logic [1:0] SHIFT_30 = 2'd2;

  // Every sum starts from an addend that already holds 2^(s-1), so rnd(v, s) is a plain shift here and the
  // write-back path has no incrementer. A value that does not fit in 32 bits is written truncated and only
  // raises the clip bit, because any clip discards the window and restarts, so the value is never used.
  function automatic logic [32:0] round_saturate(input logic [71:0] value, input logic [1:0] shift_code);
    logic [71:0] rounded;
    case (shift_code)
      SHIFT_11: rounded = 72'($signed(value) >>> 11);
      SHIFT_23: rounded = 72'($signed(value) >>> 23);
      default: rounded = 72'($signed(value) >>> 30);
    endcase
    return {rounded[71:31] != {41{rounded[71]}}, rounded[31:0]};
  endfunction

  // v 2^23 + 2^22, the start of a sum rounded at 23 bits
  function automatic logic [71:0] scaled_23(input logic [31:0] value);
    return {{17{value[31]}}, value, 1'b1, 22'd0};
  endfunction

  localparam logic [71:0] HALF_11 = 72'd1 << 10;
  localparam logic [71:0] HALF_30 = 72'd1 << 29;

  function automatic logic in_flight(input tag_t [7:0] tags, input kind_t kind, input logic [EW-1:0] index,
                                     input logic any_index);
    logic hit;
    hit = 1'b0;
    for (int n = 0; n < 8; n++) begin
      if (tags[n].write && tags[n].kind == kind && (any_index || tags[n].index == index)) begin
        hit = 1'b1;
      end
    end
    return hit;
  endfunction

  // sequencer registers
  state_t          state;
  mac0_step_t      mac0_step;
  mac1_step_t      mac1_step;
  logic            load_then_weights;
  logic            restart_pending;
  logic            in_window;
  logic            saturated;
  logic            d_clipped;
  logic            gamma_ready;
  logic            any_update;
  logic            has_next;
  logic            has_next_2;
  logic            below_floor;
  logic            reference_valid;
  logic            reference_busy;
  logic [32:0]     lambda_rounded;

  logic [10:0]     sample;
  logic [11:0]     length;
  logic            bank;
  logic [NREG-1:0] mask;
  logic [TW-1:0]   term_first;
  logic            term_none;

  logic [TW-1:0]   row0;
  logic [TW-1:0]   row1;
  logic            row1_valid;
  logic [TW-1:0]   col;
  logic [TW-1:0]   k_row;
  logic [TW-1:0]   w_row;
  logic [TW-1:0]   t_row;
  logic [TW-1:0]   t_col;
  logic [NREG-1:0] row0_hot;
  logic [NREG-1:0] row1_hot;
  logic [NREG-1:0] col_hot;
  logic [NREG-1:0] t_row_hot;
  logic [NREG-1:0] t_col_hot;

  // state registers
  logic [31:0] p_word [NP];
  logic [31:0] w_word [NREG];
  logic [31:0] pi_word [NREG];
  logic [31:0] k_word [NREG];
  logic [31:0] u_word [NREG];
  logic [31:0] u2_next;
  logic [31:0] u3_next;
  logic [31:0] d_value;
  logic [31:0] e_value;
  logic [31:0] denominator;
  logic [31:0] lambda_inverse;
  logic [SAMPLE_BITS-1:0] y_next;
  logic [15:0] s_next;
  logic        next_ready;

  // reciprocal
  logic        divide_start;
  logic        divide_lambda;
  logic        divide_busy;
  logic        divide_done;
  logic        divide_overflow;
  logic [31:0] gamma;

  nlc_reciprocal u_reciprocal (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .start          (divide_start),
    .inverse_lambda (divide_lambda),
    .operand        (divide_lambda ? lambda : denominator),
    .busy           (divide_busy),
    .done           (divide_done),
    .overflow       (divide_overflow),
    .quotient       (gamma)
  );

  // pending enables
  logic [NREG-1:0] pending_mask;
  logic [TW:0]     pending_first;

  always_comb begin
    for (int m = 0; m < TAPS; m++) begin
      pending_mask[m] = order_en[0] & tap_en[m];
      pending_mask[TAPS+m] = order_en[1] & tap_en[m];
    end
  end

  assign pending_first = find_term(pending_mask, '0);

  // walk pointers
  logic [TW:0] col_after;
  logic [TW:0] row_second;
  logic [TW:0] row_after1;
  logic [TW:0] row_after2;
  logic [TW:0] k_after;
  logic [TW:0] w_after;
  logic [TW:0] t_col_after;
  logic [TW:0] t_row_after;
  logic        col_first;
  logic        col_last;

  assign col_after = find_term(mask, {1'b0, col} + 1'b1);
  assign row_second = find_term(mask, {1'b0, term_first} + 1'b1);
  assign row_after1 = find_term(mask, {1'b0, row1} + 1'b1);
  assign row_after2 = find_term(mask, {1'b0, row_after1[TW-1:0]} + 1'b1);
  assign k_after = find_term(mask, {1'b0, k_row} + 1'b1);
  assign w_after = find_term(mask, {1'b0, w_row} + 1'b1);
  assign t_col_after = find_term(mask, {1'b0, t_col} + 1'b1);
  assign t_row_after = find_term(mask, {1'b0, t_row} + 1'b1);
  assign col_first = term_none | (col == term_first);
  assign col_last = term_none | ~col_after[TW];

  // read ports, P selected by one-hot row and column pointers
  logic [EW-1:0] t_element;
  logic [TW-1:0] pi_index;
  logic [TW-1:0] w_index;
  logic [31:0]   p_read0;
  logic [31:0]   p_read1;
  logic [31:0]   pi_read;
  logic [31:0]   u_read;
  logic [31:0]   w_read;
  logic [31:0]   k_read0;
  logic [31:0]   k_read1;

  assign t_element = element(t_row, t_col);
  assign pi_index = (state == ST_AD) ? col : ((mac0_step == M0_K) ? k_row : t_col);
  assign w_index = (mac0_step == M0_E) ? col : w_row;

  always_comb begin
    p_read0 = '0;
    p_read1 = '0;
    for (int r = 0; r < NREG; r++) begin
      for (int c = r; c < NREG; c++) begin
        logic pick0;
        logic pick1;
        if (state == ST_PI) begin
          pick0 = (row0_hot[r] & col_hot[c]) | (row0_hot[c] & col_hot[r]);
        end else begin
          pick0 = t_row_hot[r] & t_col_hot[c];
        end
        pick1 = (row1_hot[r] & col_hot[c]) | (row1_hot[c] & col_hot[r]);
        p_read0 = p_read0 | ({32{pick0}} & p_word[element_number(r, c)]);
        p_read1 = p_read1 | ({32{pick1}} & p_word[element_number(r, c)]);
      end
    end
  end

  always_comb begin
    pi_read = '0;
    u_read = '0;
    w_read = '0;
    k_read0 = '0;
    k_read1 = '0;
    for (int j = 0; j < NREG; j++) begin
      pi_read = pi_read | ({32{pi_index == TW'(j)}} & pi_word[j]);
      u_read = u_read | ({32{col_hot[j]}} & u_word[j]);
      w_read = w_read | ({32{w_index == TW'(j)}} & w_word[j]);
      k_read0 = k_read0 | ({32{t_row == TW'(j)}} & k_word[j]);
      k_read1 = k_read1 | ({32{w_row == TW'(j)}} & k_word[j]);
    end
  end

  // operations in flight
  tag_t       tag_stage0 [2];
  tag_t       tag_stage1 [2];
  tag_t       tag_stage2 [2];
  tag_t       tag_stage3 [2];
  tag_t [7:0] flight;
  logic       pipe_empty;

  assign flight = {tag_stage0[0], tag_stage0[1], tag_stage1[0], tag_stage1[1],
                   tag_stage2[0], tag_stage2[1], tag_stage3[0], tag_stage3[1]};

  always_comb begin
    pipe_empty = 1'b1;
    for (int n = 0; n < 8; n++) begin
      pipe_empty = pipe_empty & ~flight[n].write;
    end
  end

  logic hazard_ad;
  logic hazard_u3;
  logic hazard_w;
  logic hazard_t;
  logic k_passed;
  logic t_in_flight;

  assign hazard_ad = ~term_none & in_flight(flight, KIND_PI, EW'(col), 1'b0);
  assign hazard_u3 = in_flight(flight, KIND_U2, '0, 1'b1);
  assign hazard_w = in_flight(flight, KIND_K, EW'(w_row), 1'b0) | in_flight(flight, KIND_E, '0, 1'b1);
  assign hazard_t = in_flight(flight, KIND_K, EW'(t_row), 1'b0);
  assign t_in_flight = in_flight(flight, KIND_T, '0, 1'b1);

  // weights only read k values that MAC 0 has already issued
  assign k_passed = (mac0_step == M0_T) | (mac0_step == M0_DONE) | ((mac0_step == M0_K) & (k_row > w_row));

  // operand forms
  logic [31:0] y_wide;
  logic [31:0] y_shifted;
  logic [71:0] lambda_addend;
  logic [71:0] d_addend;
  logic [31:0] pi_or_zero;
  logic [31:0] w_or_zero;

  assign y_wide = {{20{y_next[11]}}, y_next};
  assign y_shifted = {y_next[11], y_next, 19'd0};
  assign lambda_addend = {{16{lambda_rounded[32]}}, lambda_rounded, 23'd0};
  assign d_addend = {{10{d_value[31]}}, d_value, 1'b1, 29'd0};
  assign pi_or_zero = term_none ? 32'd0 : pi_read;
  assign w_or_zero = term_none ? 32'd0 : w_read;

  // result write-back
  tag_t        result_tag0;
  tag_t        result_tag1;
  logic [71:0] acc0;
  logic [71:0] acc1;
  logic [32:0] result0;
  logic [32:0] result1;
  logic [31:0] value0;
  logic [31:0] value1;
  logic        saturate_writeback;

  assign result_tag0 = tag_stage3[0];
  assign result_tag1 = tag_stage3[1];
  assign result0 = round_saturate(acc0, result_tag0.shift);
  assign result1 = round_saturate(acc1, result_tag1.shift);
  assign value0 = result0[31:0];
  assign value1 = result1[31:0];

  // a clip of D only counts once the floor check has passed, and u never clips
  assign saturate_writeback = (result_tag0.write & result0[32]) |
                              (result_tag1.write & result1[32] & (result_tag1.kind != KIND_D) &
                               (result_tag1.kind != KIND_U2) & (result_tag1.kind != KIND_U3));

  logic write0_pi;
  logic write0_a;
  logic write0_e;
  logic write0_k;
  logic write0_t;
  logic write1_pi;
  logic write1_d;
  logic write1_w;
  logic write1_pf;
  logic write1_u2;
  logic write1_u3;

  assign write0_pi = result_tag0.write & (result_tag0.kind == KIND_PI);
  assign write0_a = result_tag0.write & (result_tag0.kind == KIND_A);
  assign write0_e = result_tag0.write & (result_tag0.kind == KIND_E);
  assign write0_k = result_tag0.write & (result_tag0.kind == KIND_K);
  assign write0_t = result_tag0.write & (result_tag0.kind == KIND_T);
  assign write1_pi = result_tag1.write & (result_tag1.kind == KIND_PI);
  assign write1_d = result_tag1.write & (result_tag1.kind == KIND_D);
  assign write1_w = result_tag1.write & (result_tag1.kind == KIND_W);
  assign write1_pf = result_tag1.write & (result_tag1.kind == KIND_PF);
  assign write1_u2 = result_tag1.write & (result_tag1.kind == KIND_U2);
  assign write1_u3 = result_tag1.write & (result_tag1.kind == KIND_U3);

  // sequencer
  operation_t      op0;
  operation_t      op1;
  state_t          state_next;
  mac0_step_t      mac0_step_next;
  mac1_step_t      mac1_step_next;
  logic            load_then_weights_next;
  logic [TW-1:0]   row0_next;
  logic [TW-1:0]   row1_next;
  logic            row1_valid_next;
  logic [TW-1:0]   col_next;
  logic [TW-1:0]   k_row_next;
  logic [TW-1:0]   w_row_next;
  logic [TW-1:0]   t_row_next;
  logic [TW-1:0]   t_col_next;

  logic            take;
  logic            release_now;
  logic            publish_now;
  logic            discard_now;
  logic            skip_now;
  logic            abandon_now;
  logic            fetch_start;
  logic [10:0]     fetch_sample;
  logic            shift;
  logic            advance;
  logic            p_init;
  logic            restart_enter;
  logic            lambda_we;
  logic            update_begin;
  logic [11:0]     update_next_index;
  logic            update_fetch;
  logic            update_taken;
  logic            saturate_now;
  logic            abandon_request;
  logic [11:0]     sample_plus_one;

  assign abandon_request = restart_pending | reference_busy | ~reference_valid;
  assign sample_plus_one = {1'b0, sample} + 12'd1;

  always_comb begin
    state_next = state;
    mac0_step_next = mac0_step;
    mac1_step_next = mac1_step;
    load_then_weights_next = load_then_weights;
    row0_next = row0;
    row1_next = row1;
    row1_valid_next = row1_valid;
    col_next = col;
    k_row_next = k_row;
    w_row_next = w_row;
    t_row_next = t_row;
    t_col_next = t_col;

    op0 = '0;
    op1 = '0;
    take = 1'b0;
    release_now = 1'b0;
    publish_now = 1'b0;
    discard_now = 1'b0;
    skip_now = 1'b0;
    abandon_now = 1'b0;
    fetch_start = 1'b0;
    fetch_sample = '0;
    shift = 1'b0;
    advance = 1'b0;
    divide_start = 1'b0;
    divide_lambda = 1'b0;
    lambda_we = 1'b0;
    update_begin = 1'b0;
    update_next_index = '0;
    update_fetch = 1'b0;
    update_taken = 1'b0;
    saturate_now = 1'b0;

    case (state)
      ST_RESTART: begin
        divide_start = 1'b1;
        divide_lambda = 1'b1;
        state_next = ST_LAMBDA;
      end

      ST_LAMBDA: begin
        if (divide_done) begin
          lambda_we = 1'b1;
          state_next = ST_IDLE;
        end
      end

      ST_IDLE: begin
        if (restart_pending) begin
          state_next = ST_RESTART;
        end else if (reference_valid && !reference_busy && full_available) begin
          take = 1'b1;
          fetch_start = 1'b1;
          fetch_sample = '0;
          mac0_step_next = M0_DONE;
          mac1_step_next = M1_U2;
          load_then_weights_next = 1'b0;
          state_next = ST_LOAD;
        end
      end

      // history samples, one fetch and two basis products each
      ST_LOAD: begin
        if (mac1_step == M1_U2 && next_ready) begin
          op1 = '{valid: 1'b1, clear: 1'b1, subtract: 1'b0, a: y_wide, b: y_shifted, addend: HALF_11,
                  tag: '{write: 1'b1, kind: KIND_U2, shift: SHIFT_11, index: '0}};
          mac1_step_next = M1_U3;
        end else if (mac1_step == M1_U3 && !hazard_u3) begin
          op1 = '{valid: 1'b1, clear: 1'b1, subtract: 1'b0, a: y_wide, b: u2_next, addend: HALF_11,
                  tag: '{write: 1'b1, kind: KIND_U3, shift: SHIFT_11, index: '0}};
          mac1_step_next = M1_DONE;
        end

        if (mac1_step == M1_DONE && pipe_empty) begin
          shift = 1'b1;
          if (abandon_request) begin
            abandon_now = 1'b1;
            release_now = 1'b1;
            state_next = ST_IDLE;
          end else if (sample == 11'(TAPS - 1)) begin
            update_begin = 1'b1;
            update_next_index = sample_plus_one;
            update_fetch = (sample_plus_one < length);
          end else if (sample_plus_one == length) begin
            release_now = 1'b1;
            state_next = ST_IDLE;
          end else begin
            advance = 1'b1;
            fetch_start = 1'b1;
            fetch_sample = sample_plus_one[10:0];
            mac1_step_next = M1_U2;
          end
        end
      end

      // pi = P u, two rows at a time
      ST_PI: begin
        op0 = '{valid: 1'b1, clear: col_first, subtract: 1'b0, a: p_read0, b: u_read,
                addend: col_first ? HALF_30 : '0,
                tag: '{write: col_last, kind: KIND_PI, shift: SHIFT_30, index: EW'(row0)}};
        op1 = '{valid: row1_valid, clear: col_first, subtract: 1'b0, a: p_read1, b: u_read,
                addend: col_first ? HALF_30 : '0,
                tag: '{write: col_last & row1_valid, kind: KIND_PI, shift: SHIFT_30, index: EW'(row1)}};
        if (col_last) begin
          col_next = term_first;
          if (row1_valid && row_after1[TW]) begin
            row0_next = row_after1[TW-1:0];
            row1_next = row_after2[TW-1:0];
            row1_valid_next = row_after2[TW];
          end else begin
            state_next = ST_AD;
          end
        end else begin
          col_next = col_after[TW-1:0];
        end
      end

      // a = u'pi on MAC 0, and the same sum plus lambda on MAC 1 for D
      ST_AD: begin
        if (!hazard_ad) begin
          op0 = '{valid: 1'b1, clear: col_first, subtract: 1'b0, a: pi_or_zero, b: u_read,
                  addend: col_first ? HALF_30 : '0,
                  tag: '{write: col_last, kind: KIND_A, shift: SHIFT_30, index: '0}};
          op1 = '{valid: 1'b1, clear: col_first, subtract: 1'b0, a: pi_or_zero, b: u_read,
                  addend: col_first ? lambda_addend : '0,
                  tag: '{write: col_last, kind: KIND_D, shift: SHIFT_30, index: '0}};
          if (col_last) begin
            state_next = ST_FLOOR;
          end else begin
            col_next = col_after[TW-1:0];
          end
        end
      end

      ST_FLOOR: begin
        if (pipe_empty) begin
          if (saturated) begin
            state_next = ST_END;
          end else if (below_floor) begin
            skip_now = 1'b1;
            mac0_step_next = M0_DONE;
            mac1_step_next = has_next ? M1_U2 : M1_DONE;
            load_then_weights_next = 1'b0;
            state_next = ST_POST;
          end else if (d_clipped) begin
            saturate_now = 1'b1;
            state_next = ST_END;
          end else begin
            divide_start = 1'b1;
            update_taken = 1'b1;
            col_next = term_first;
            w_row_next = term_first;
            mac0_step_next = M0_E;
            if (has_next) begin
              mac1_step_next = M1_U2;
            end else if (term_none) begin
              mac1_step_next = M1_DONE;
            end else begin
              mac1_step_next = M1_W;
            end
            load_then_weights_next = ~term_none;
            state_next = ST_POST;
          end
        end
      end

      ST_POST: begin
        if (!saturated) begin
          case (mac0_step)
            M0_E: begin
              op0 = '{valid: 1'b1, clear: col_first, subtract: 1'b1, a: w_or_zero, b: u_read,
                      addend: col_first ? d_addend : '0,
                      tag: '{write: col_last, kind: KIND_E, shift: SHIFT_30, index: '0}};
              if (col_last) begin
                mac0_step_next = term_none ? M0_DONE : M0_K;
                k_row_next = term_first;
              end else begin
                col_next = col_after[TW-1:0];
              end
            end
            M0_K: begin
              if (gamma_ready) begin
                op0 = '{valid: 1'b1, clear: 1'b1, subtract: 1'b0, a: pi_read, b: gamma, addend: HALF_30,
                        tag: '{write: 1'b1, kind: KIND_K, shift: SHIFT_30, index: EW'(k_row)}};
                if (k_after[TW]) begin
                  k_row_next = k_after[TW-1:0];
                end else begin
                  mac0_step_next = M0_T;
                  t_row_next = term_first;
                  t_col_next = term_first;
                end
              end
            end
            // t starts once MAC 1 has issued every weight, so that MAC 1 is free when each t comes out
            M0_T: begin
              if (!hazard_t && mac1_step == M1_PF) begin
                op0 = '{valid: 1'b1, clear: 1'b1, subtract: 1'b1, a: k_read0, b: pi_read,
                        addend: scaled_23(p_read0),
                        tag: '{write: 1'b1, kind: KIND_T, shift: SHIFT_23, index: t_element}};
                if (t_col_after[TW]) begin
                  t_col_next = t_col_after[TW-1:0];
                end else if (t_row_after[TW]) begin
                  t_row_next = t_row_after[TW-1:0];
                  t_col_next = t_row_after[TW-1:0];
                end else begin
                  mac0_step_next = M0_DONE;
                end
              end
            end
            default: begin
            end
          endcase

          case (mac1_step)
            M1_U2: begin
              if (next_ready) begin
                op1 = '{valid: 1'b1, clear: 1'b1, subtract: 1'b0, a: y_wide, b: y_shifted, addend: HALF_11,
                        tag: '{write: 1'b1, kind: KIND_U2, shift: SHIFT_11, index: '0}};
                mac1_step_next = M1_U3;
              end
            end
            M1_U3: begin
              if (!hazard_u3) begin
                op1 = '{valid: 1'b1, clear: 1'b1, subtract: 1'b0, a: y_wide, b: u2_next, addend: HALF_11,
                        tag: '{write: 1'b1, kind: KIND_U3, shift: SHIFT_11, index: '0}};
                mac1_step_next = load_then_weights ? M1_W : M1_DONE;
              end
            end
            M1_W: begin
              if (k_passed && !hazard_w) begin
                op1 = '{valid: 1'b1, clear: 1'b1, subtract: 1'b0, a: k_read1, b: e_value,
                        addend: scaled_23(w_read),
                        tag: '{write: 1'b1, kind: KIND_W, shift: SHIFT_23, index: EW'(w_row)}};
                if (w_after[TW]) begin
                  w_row_next = w_after[TW-1:0];
                end else begin
                  mac1_step_next = M1_PF;
                end
              end
            end
            M1_PF: begin
              if (write0_t) begin
                op1 = '{valid: 1'b1, clear: 1'b1, subtract: 1'b0, a: value0, b: lambda_inverse, addend: HALF_30,
                        tag: '{write: 1'b1, kind: KIND_PF, shift: SHIFT_30, index: result_tag0.index}};
              end else if (mac0_step == M0_DONE && !t_in_flight) begin
                mac1_step_next = M1_DONE;
              end
            end
            default: begin
            end
          endcase
        end

        if (saturated || (mac0_step == M0_DONE && mac1_step == M1_DONE)) begin
          state_next = ST_END;
        end
      end

      // end of one update: discard, abandon, finish the window or go on
      ST_END: begin
        if (pipe_empty && !divide_busy && !divide_done) begin
          if (saturated) begin
            discard_now = 1'b1;
            release_now = 1'b1;
            state_next = ST_RESTART;
          end else if (abandon_request) begin
            abandon_now = 1'b1;
            release_now = 1'b1;
            state_next = ST_IDLE;
          end else if (!has_next) begin
            publish_now = any_update;
            release_now = 1'b1;
            state_next = ST_IDLE;
          end else begin
            shift = 1'b1;
            advance = 1'b1;
            update_begin = 1'b1;
            update_next_index = sample_plus_one + 12'd1;
            update_fetch = has_next_2;
          end
        end
      end

      default: begin
        state_next = ST_RESTART;
      end
    endcase

    if (update_begin) begin
      if (update_fetch) begin
        fetch_start = 1'b1;
        fetch_sample = update_next_index[10:0];
      end
      row0_next = term_first;
      row1_next = row_second[TW-1:0];
      row1_valid_next = row_second[TW];
      col_next = term_first;
      mac0_step_next = M0_DONE;
      mac1_step_next = M1_DONE;
      state_next = term_none ? ST_AD : ST_PI;
    end
  end

  assign est_take = take;

  // MACs
  nlc_mac u_mac0 (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .in_valid    (op0.valid),
    .in_clear    (op0.clear),
    .in_subtract (op0.subtract),
    .in_a        (op0.a),
    .in_b        (op0.b),
    .in_addend   (op0.addend),
    .acc         (acc0)
  );

  nlc_mac u_mac1 (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .in_valid    (op1.valid),
    .in_clear    (op1.clear),
    .in_subtract (op1.subtract),
    .in_a        (op1.a),
    .in_b        (op1.b),
    .in_addend   (op1.addend),
    .acc         (acc1)
  );

  // destination tags, aligned with the MAC stages
  logic tag_clk;

  nlc_clock_gate tag_gate (
    .clk         (clk),
    .enable      (op0.valid | op1.valid | ~pipe_empty | rst),
    .test_enable (scan_en),
    .gated_clk   (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    if (rst) begin
      for (int m = 0; m < 2; m++) begin
        tag_stage0[m] <= '0;
        tag_stage1[m] <= '0;
        tag_stage2[m] <= '0;
        tag_stage3[m] <= '0;
      end
    end else begin
      tag_stage0[0] <= op0.valid ? op0.tag : '0;
      tag_stage0[1] <= op1.valid ? op1.tag : '0;
      for (int m = 0; m < 2; m++) begin
        tag_stage1[m] <= tag_stage0[m];
        tag_stage2[m] <= tag_stage1[m];
        tag_stage3[m] <= tag_stage2[m];
      end
    end
  end

  // The restart load of P and w reaches about 1,400 flops, so it comes from a flop of its own rather than from
  // a decode of the state.
  assign restart_enter = (state_next == ST_RESTART);

  // sequencer control
  always_ff @(posedge clk) begin
    if (rst) begin
      p_init <= 1'b1;
      state <= ST_RESTART;
      mac0_step <= M0_DONE;
      mac1_step <= M1_DONE;
      load_then_weights <= 1'b0;
      restart_pending <= 1'b0;
      in_window <= 1'b0;
      saturated <= 1'b0;
      d_clipped <= 1'b0;
      gamma_ready <= 1'b0;
      any_update <= 1'b0;
      has_next <= 1'b0;
      has_next_2 <= 1'b0;
      reference_valid <= 1'b0;
      reference_busy <= 1'b0;
      lambda_rounded <= '0;
    end else begin
      reference_valid <= ref_valid;
      reference_busy <= ref_wr_req;
      // lambda 2^23 + 2^29 as (lambda + 64) 2^23, ready a cycle after lambda changes
      lambda_rounded <= {lambda[31], lambda} + 33'd64;
      p_init <= restart_enter;
      state <= state_next;
      mac0_step <= mac0_step_next;
      mac1_step <= mac1_step_next;
      load_then_weights <= load_then_weights_next;
      restart_pending <= restart | (restart_pending & (state != ST_RESTART));

      if (take) begin
        in_window <= 1'b1;
      end else if (release_now) begin
        in_window <= 1'b0;
      end

      if (take || update_begin) begin
        saturated <= 1'b0;
        d_clipped <= 1'b0;
        gamma_ready <= 1'b0;
      end else begin
        if (saturate_now || saturate_writeback || (divide_done && divide_overflow && state != ST_LAMBDA)) begin
          saturated <= 1'b1;
        end
        if (write1_d) begin
          d_clipped <= result1[32];
        end
        if (divide_done && state != ST_LAMBDA) begin
          gamma_ready <= 1'b1;
        end
      end

      if (take) begin
        any_update <= 1'b0;
      end else if (update_taken) begin
        any_update <= 1'b1;
      end

      if (update_begin) begin
        has_next <= update_fetch;
        has_next_2 <= (update_next_index + 12'd1 < length);
      end
    end
  end

  // walk pointers, with one-hot copies for the P and u reads
  logic pointer_clk;

  nlc_clock_gate pointer_gate (
    .clk         (clk),
    .enable      (in_window | rst),
    .test_enable (scan_en),
    .gated_clk   (pointer_clk)
  );

  always_ff @(posedge pointer_clk) begin
    if (rst) begin
      row0 <= '0;
      row1 <= '0;
      row1_valid <= 1'b0;
      col <= '0;
      k_row <= '0;
      w_row <= '0;
      t_row <= '0;
      t_col <= '0;
      row0_hot <= '0;
      row1_hot <= '0;
      col_hot <= '0;
      t_row_hot <= '0;
      t_col_hot <= '0;
    end else begin
      row0 <= row0_next;
      row1 <= row1_next;
      row1_valid <= row1_valid_next;
      col <= col_next;
      k_row <= k_row_next;
      w_row <= w_row_next;
      t_row <= t_row_next;
      t_col <= t_col_next;
      row0_hot <= one_hot(row0_next);
      row1_hot <= one_hot(row1_next) & {NREG{row1_valid_next}};
      col_hot <= one_hot(col_next);
      t_row_hot <= one_hot(t_row_next);
      t_col_hot <= one_hot(t_col_next);
    end
  end

  // window registers
  logic window_clk;

  nlc_clock_gate window_gate (
    .clk         (clk),
    .enable      (take | advance | rst),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    if (rst) begin
      sample <= '0;
      length <= '0;
      bank <= 1'b0;
      mask <= '0;
      term_first <= '0;
      term_none <= 1'b1;
    end else if (take) begin
      sample <= '0;
      length <= oldest_full_len;
      bank <= oldest_full_bank;
      mask <= pending_mask;
      term_first <= pending_first[TW-1:0];
      term_none <= ~pending_first[TW];
    end else begin
      sample <= sample + 11'd1;
    end
  end

  // status
  always_ff @(posedge clk) begin
    if (rst) begin
      est_publish <= 1'b0;
      est_release <= 1'b0;
      discarded <= 1'b0;
      skipped <= 1'b0;
      abandoned <= 1'b0;
      ref_wr_grant <= 1'b0;
    end else begin
      est_publish <= publish_now;
      est_release <= release_now;
      discarded <= discard_now;
      skipped <= skip_now;
      abandoned <= abandon_now;
      // once granted, the grant stays until the request falls, and restarts may run meanwhile
      ref_wr_grant <= reference_busy & (ref_wr_grant | ~in_window);
    end
  end

  assign published = est_publish;
  assign busy = in_window;

  // P, reset to delta_inv times I
  logic [NP-1:0] p_we;

  for (genvar n = 0; n < NP; n++) begin : p_regs
    localparam bit DIAGONAL = diagonal(n);
    logic        word_clk;
    logic [31:0] word;

    assign p_we[n] = write1_pf & (result_tag1.index == EW'(n));

    nlc_clock_gate word_gate (
      .clk         (clk),
      .enable      (p_we[n] | p_init | rst),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (rst || p_init) begin
        word <= DIAGONAL ? delta_inv : 32'd0;
      end else begin
        word <= value1;
      end
    end

    assign p_word[n] = word;
  end

  // w, pi and k
  for (genvar j = 0; j < NREG; j++) begin : term_regs
    logic        w_we;
    logic        pi_we0;
    logic        pi_we1;
    logic        k_we;
    logic        w_clk;
    logic        pi_clk;
    logic        k_clk;
    logic [31:0] w;
    logic [31:0] pi;
    logic [31:0] k;

    assign w_we = write1_w & (result_tag1.index == EW'(j));
    assign pi_we0 = write0_pi & (result_tag0.index == EW'(j));
    assign pi_we1 = write1_pi & (result_tag1.index == EW'(j));
    assign k_we = write0_k & (result_tag0.index == EW'(j));

    nlc_clock_gate w_gate (
      .clk         (clk),
      .enable      (w_we | p_init | rst),
      .test_enable (scan_en),
      .gated_clk   (w_clk)
    );

    always_ff @(posedge w_clk) begin
      if (rst || p_init) begin
        w <= '0;
      end else begin
        w <= value1;
      end
    end

    nlc_clock_gate pi_gate (
      .clk         (clk),
      .enable      (pi_we0 | pi_we1 | rst),
      .test_enable (scan_en),
      .gated_clk   (pi_clk)
    );

    always_ff @(posedge pi_clk) begin
      pi <= pi_we0 ? value0 : value1;
    end

    nlc_clock_gate k_gate (
      .clk         (clk),
      .enable      (k_we | rst),
      .test_enable (scan_en),
      .gated_clk   (k_clk)
    );

    always_ff @(posedge k_clk) begin
      k <= value0;
    end

    assign w_word[j] = w;
    assign pi_word[j] = pi;
    assign k_word[j] = k;
  end

  // regressor history, order 2 and order 3 halves
  for (genvar order = 0; order < 2; order++) begin : history
    logic        history_clk;
    logic [31:0] words [TAPS];

    nlc_clock_gate history_gate (
      .clk         (clk),
      .enable      (shift | rst),
      .test_enable (scan_en),
      .gated_clk   (history_clk)
    );

    always_ff @(posedge history_clk) begin
      words[0] <= (order == 0) ? u2_next : u3_next;
      for (int m = 1; m < TAPS; m++) begin
        words[m] <= words[m-1];
      end
    end

    for (genvar m = 0; m < TAPS; m++) begin : taps
      assign u_word[order*TAPS+m] = words[m];
    end
  end

  // single words
  logic u2_clk;
  logic u3_clk;
  logic d_clk;
  logic e_clk;
  logic a_clk;
  logic denominator_clk;
  logic lambda_clk;

  nlc_clock_gate u2_gate (
    .clk         (clk),
    .enable      (write1_u2 | rst),
    .test_enable (scan_en),
    .gated_clk   (u2_clk)
  );

  always_ff @(posedge u2_clk) begin
    u2_next <= value1;
  end

  nlc_clock_gate u3_gate (
    .clk         (clk),
    .enable      (write1_u3 | rst),
    .test_enable (scan_en),
    .gated_clk   (u3_clk)
  );

  always_ff @(posedge u3_clk) begin
    u3_next <= value1;
  end

  // d = y 2^19 - s 2^15 always fits in 32 bits
  nlc_clock_gate d_gate (
    .clk         (clk),
    .enable      (shift | rst),
    .test_enable (scan_en),
    .gated_clk   (d_clk)
  );

  always_ff @(posedge d_clk) begin
    d_value <= {y_next[11], y_next, 19'd0} - {s_next[15], s_next, 15'd0};
  end

  nlc_clock_gate e_gate (
    .clk         (clk),
    .enable      (write0_e | rst),
    .test_enable (scan_en),
    .gated_clk   (e_clk)
  );

  always_ff @(posedge e_clk) begin
    e_value <= value0;
  end

  // the floor check is taken as a is written, so the FSM only sees a flag
  nlc_clock_gate a_gate (
    .clk         (clk),
    .enable      (write0_a | rst),
    .test_enable (scan_en),
    .gated_clk   (a_clk)
  );

  always_ff @(posedge a_clk) begin
    below_floor <= ($signed(value0) < $signed(floor));
  end

  nlc_clock_gate denominator_gate (
    .clk         (clk),
    .enable      (write1_d | rst),
    .test_enable (scan_en),
    .gated_clk   (denominator_clk)
  );

  always_ff @(posedge denominator_clk) begin
    denominator <= value1;
  end

  nlc_clock_gate lambda_gate (
    .clk         (clk),
    .enable      (lambda_we | rst),
    .test_enable (scan_en),
    .gated_clk   (lambda_clk)
  );

  always_ff @(posedge lambda_clk) begin
    lambda_inverse <= gamma;
  end

  // sample fetch from the capture bank and the reference
  logic        fetch_valid;
  logic [8:0]  fetch_word;
  logic [1:0]  fetch_slot;
  logic        fetch_valid_1;
  logic        fetch_valid_2;
  logic [1:0]  slot_1;
  logic        half_1;
  logic [1:0]  slot_2;
  logic        fetch_clk;

  nlc_clock_gate fetch_gate (
    .clk         (clk),
    .enable      (fetch_start | rst),
    .test_enable (scan_en),
    .gated_clk   (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    if (rst) begin
      fetch_word <= '0;
      fetch_slot <= '0;
    end else begin
      fetch_word <= fetch_sample[10:2];
      fetch_slot <= fetch_sample[1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_valid <= 1'b0;
      fetch_valid_1 <= 1'b0;
      fetch_valid_2 <= 1'b0;
      next_ready <= 1'b0;
    end else begin
      fetch_valid <= fetch_start;
      fetch_valid_1 <= fetch_valid;
      fetch_valid_2 <= fetch_valid_1;
      // a sample left over from a discarded or abandoned update must not be taken for the new fetch
      if (shift || fetch_start) begin
        next_ready <= 1'b0;
      end else if (fetch_valid_2) begin
        next_ready <= 1'b1;
      end
    end
    slot_1 <= fetch_slot;
    half_1 <= fetch_word[0];
    slot_2 <= slot_1;
  end

  assign est_rd_en = fetch_valid;
  assign est_rd_bank = bank;
  assign est_rd_word = fetch_word;

  // reference SRAMs
  logic        ref_write_valid;
  logic [8:0]  ref_write_word;
  logic [63:0] ref_write_data;
  logic        ref_write_clk;
  logic        ref_a_write;
  logic        ref_b_write;
  logic        ref_a_read;
  logic        ref_b_read;
  logic [63:0] ref_a_data;
  logic [63:0] ref_b_data;

  nlc_clock_gate ref_write_gate (
    .clk         (clk),
    .enable      (ref_wr_en | rst),
    .test_enable (scan_en),
    .gated_clk   (ref_write_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      ref_write_valid <= 1'b0;
    end else begin
      ref_write_valid <= ref_wr_en & ref_wr_grant;
    end
  end

  always_ff @(posedge ref_write_clk) begin
    ref_write_word <= ref_wr_word;
    ref_write_data <= ref_wr_data;
  end

  assign ref_a_write = ref_write_valid & ~ref_write_word[0];
  assign ref_b_write = ref_write_valid & ref_write_word[0];
  assign ref_a_read = fetch_valid & ~fetch_word[0];
  assign ref_b_read = fetch_valid & fetch_word[0];

  nlc_sram ref_a (
    .clk   (clk),
    .ce    (ref_a_write | ref_a_read),
    .we    (ref_a_write),
    .addr  (ref_a_write ? ref_write_word[8:1] : fetch_word[8:1]),
    .wdata (ref_write_data),
    .rdata (ref_a_data)
  );

  nlc_sram ref_b (
    .clk   (clk),
    .ce    (ref_b_write | ref_b_read),
    .we    (ref_b_write),
    .addr  (ref_b_write ? ref_write_word[8:1] : fetch_word[8:1]),
    .wdata (ref_write_data),
    .rdata (ref_b_data)
  );

  // next sample registers, the reference slot straight after its macro
  logic [63:0] ref_word;
  logic        s_clk;
  logic        y_clk;

  assign ref_word = half_1 ? ref_b_data : ref_a_data;

  nlc_clock_gate s_gate (
    .clk         (clk),
    .enable      (fetch_valid_1 | rst),
    .test_enable (scan_en),
    .gated_clk   (s_clk)
  );

  always_ff @(posedge s_clk) begin
    s_next <= ref_word[16*slot_1 +: 16];
  end

  nlc_clock_gate y_gate (
    .clk         (clk),
    .enable      (fetch_valid_2 | rst),
    .test_enable (scan_en),
    .gated_clk   (y_clk)
  );

  always_ff @(posedge y_clk) begin
    y_next <= est_rd_data[16*slot_2 +: SAMPLE_BITS];
  end

  // published coefficients, clip16(rnd(w, 16)) for enabled terms
  always_comb begin
    for (int j = 0; j < NREG; j++) begin
      logic [16:0] whole;
      whole = {w_word[j][31], w_word[j][31:16]} + 17'(w_word[j][15]);
      if (!mask[j]) begin
        est_coeff[COEFF_BITS*j +: COEFF_BITS] = '0;
      end else if (whole[16] != whole[15]) begin
        est_coeff[COEFF_BITS*j +: COEFF_BITS] = whole[16] ? 16'h8000 : 16'h7FFF;
      end else begin
        est_coeff[COEFF_BITS*j +: COEFF_BITS] = whole[15:0];
      end
    end
  end

endmodule
