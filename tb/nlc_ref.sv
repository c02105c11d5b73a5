// Reference compensation filter and coefficient set layout for the testbench
package nlc_ref;

  import nlc_pkg::*;

  typedef struct packed {
    logic [TAPS-1:0][15:0] c3;
    logic [TAPS-1:0][15:0] c2;
    logic [1:0]            order_en;
    logic [TAPS-1:0]       tap_en;
  } coeff_set_t;

  function automatic coeff_set_t reset_set();
    coeff_set_t set;
    set = '0;
    set.order_en = 2'b11;
    set.tap_en = '1;
    return set;
  endfunction

  // x[m] is sample n - m. cube[m] is low for a sample that was corrected with order 3 disabled, whose p3 stays 0.
  function automatic logic [11:0] correct(input logic [TAPS-1:0][11:0] x, input coeff_set_t set,
                                          input logic [TAPS-1:0] cube = '1);
    longint sum;
    longint sample;
    longint quotient;
    longint remainder;
    sum = longint'($signed(x[0])) <<< 36;
    for (int m = 0; m < TAPS; m++) begin
      sample = longint'($signed(x[m]));
      if (set.order_en[0] && set.tap_en[m]) begin
        sum -= longint'($signed(set.c2[m])) * sample * sample * 2048;
      end
      if (set.order_en[1] && set.tap_en[m] && cube[m]) begin
        sum -= longint'($signed(set.c3[m])) * sample * sample * sample;
      end
    end

    // round half to even, then saturate
    quotient = sum >>> 36;
    remainder = sum - (quotient <<< 36);
    if (remainder > (64'sd1 <<< 35) || (remainder == (64'sd1 <<< 35) && quotient[0])) begin
      quotient += 1;
    end
    if (quotient > 2047) begin
      quotient = 2047;
    end
    if (quotient < -2048) begin
      quotient = -2048;
    end
    return quotient[11:0];
  endfunction

  function automatic logic [31:0] coeff_word(input coeff_set_t set, input int m);
    return {set.c3[m], set.c2[m]};
  endfunction

  function automatic logic [31:0] enable_word(input coeff_set_t active, input coeff_set_t pending, input bit ready);
    logic [31:0] word;
    word = '0;
    word[1:0] = active.order_en;
    word[8 +: TAPS] = active.tap_en;
    word[17:16] = pending.order_en;
    word[24 +: TAPS] = pending.tap_en;
    word[31] = ready;
    return word;
  endfunction

  function automatic logic [31:0] enables_payload(input coeff_set_t set);
    logic [31:0] word;
    word = '0;
    word[1:0] = set.order_en;
    word[8 +: TAPS] = set.tap_en;
    return word;
  endfunction

endpackage
