// Self-checking top-level testbench of nlc
module nlc_tb;

  import nlc_pkg::*;
  import nlc_ref::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int LATENCY = 8;
  localparam int LATENCY_LIMIT = 12;
  localparam int SWAP_SPACING = 8;
  localparam int COEFF_WORDS = 2 * TAPS + 1;
  localparam int REF_WORDS = 1024;
  localparam int MAX_WINDOW_PAIRS = 1024;

  // The resets are synchronized inside the block, so we give each one a settling allowance before
  // judging its effect. Entry covers the core handshake (7 core and 3 fabric cycles) plus sampling.
  localparam real RESET_NS = 64.0;
  localparam real CORE_ENTER_NS = 28.0;
  localparam real FABRIC_ENTER_NS = 24.0;
  localparam real RELEASE_NS = 160.0;

  localparam logic [7:0] OP_WRITE_REF = 8'h01;
  localparam logic [7:0] OP_WRITE_LAMBDA = 8'h02;
  localparam logic [7:0] OP_WRITE_DELTA_INV = 8'h03;
  localparam logic [7:0] OP_WRITE_FLOOR = 8'h04;
  localparam logic [7:0] OP_WRITE_ENABLES = 8'h05;
  localparam logic [7:0] OP_WRITE_EVERY = 8'h06;
  localparam logic [7:0] OP_WRITE_PENDING = 8'h07;
  localparam logic [7:0] OP_SWAP_NOW = 8'h08;
  localparam logic [7:0] OP_RESTART = 8'h09;
  localparam logic [7:0] OP_READ_COEFF = 8'h10;
  localparam logic [7:0] OP_READ_STATUS = 8'h11;
  localparam logic [7:0] OP_ERROR = 8'hFF;

  localparam int ERR_OPCODE = 1;
  localparam int ERR_LENGTH = 2;
  localparam int ERR_TRUNCATED = 3;
  localparam int ERR_OVERLONG = 4;
  localparam int ERR_VALUE = 5;

  localparam logic [31:0] ABORT_WORD = 32'hFFFF_FFFF;
  localparam logic [31:0] DEFAULT_LAMBDA = 32'h3FBE_76C9;
  localparam logic [31:0] DEFAULT_DELTA_INV = 32'h0800_0000;
  localparam logic [31:0] DEFAULT_FLOOR = 32'h0000_0400;

  // reset phases of each domain
  localparam int PH_OFF = 0;
  localparam int PH_NORMAL = 1;
  localparam int PH_ENTERING = 2;
  localparam int PH_HELD = 3;
  localparam int PH_RELEASING = 4;

  // how sure we are that a registered pair comes out
  localparam int MUST = 0;
  localparam int MAY_PREFIX = 1;
  localparam int MAY_SUFFIX = 2;

  // status fields, as bits of a check mask
  localparam int M_SEEN = 1 << 0;
  localparam int M_CAPTURED = 1 << 1;
  localparam int M_DROPPED = 1 << 2;
  localparam int M_OVERLONG = 1 << 3;
  localparam int M_PUBLISHED = 1 << 4;
  localparam int M_DISCARDED = 1 << 5;
  localparam int M_SWAPS = 1 << 6;
  localparam int M_ABANDONED = 1 << 7;
  localparam int M_SKIPPED = 1 << 8;
  localparam int M_REFUSED = 1 << 9;
  localparam int M_REF_VALID = 1 << 10;
  localparam int M_READY = 1 << 11;
  localparam int M_BUSY = 1 << 12;
  localparam int M_BANKS = 1 << 13;
  localparam int M_EVERY = 1 << 14;
  localparam int M_ALL = (1 << 15) - 1;
  localparam int M_ESTIMATES = M_PUBLISHED | M_DISCARDED | M_SKIPPED;

  // ports
  logic        core_clk;
  logic        core_rst_n;
  logic        in_valid;
  logic        in_pilot;
  logic [23:0] in_data;
  logic        out_valid;
  logic        out_pilot;
  logic [23:0] out_data;
  logic        fabric_clk;
  logic        fabric_rst_n;
  logic        cfg_in_tvalid;
  logic        cfg_in_tready;
  logic [31:0] cfg_in_tdata;
  logic        cfg_in_tlast;
  logic        cfg_out_tvalid;
  logic        cfg_out_tready;
  logic [31:0] cfg_out_tdata;
  logic        cfg_out_tlast;
  logic        scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  nlc dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .in_valid       (in_valid),
    .in_pilot       (in_pilot),
    .in_data        (in_data),
    .out_valid      (out_valid),
    .out_pilot      (out_pilot),
    .out_data       (out_data),
    .fabric_clk     (fabric_clk),
    .fabric_rst_n   (fabric_rst_n),
    .cfg_in_tvalid  (cfg_in_tvalid),
    .cfg_in_tready  (cfg_in_tready),
    .cfg_in_tdata   (cfg_in_tdata),
    .cfg_in_tlast   (cfg_in_tlast),
    .cfg_out_tvalid (cfg_out_tvalid),
    .cfg_out_tready (cfg_out_tready),
    .cfg_out_tdata  (cfg_out_tdata),
    .cfg_out_tlast  (cfg_out_tlast),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // run control
  string  test_name;
  int     seed;
  bit     setup_done = 1'b0;
  real    core_period_ns;
  real    fabric_period_ns;
  real    fabric_phase_ns;
  bit     fabric_align = 1'b0;
  int     errors = 0;
  real    watchdog_ns = 0.0;
  bit     trace;

  initial begin
    core_clk = 1'b0;
    core_rst_n = 1'b0;
    in_valid = 1'b0;
    in_pilot = 1'b0;
    in_data = '0;
    fabric_clk = 1'b0;
    fabric_rst_n = 1'b0;
    cfg_in_tvalid = 1'b0;
    cfg_in_tdata = '0;
    cfg_in_tlast = 1'b0;
    cfg_out_tready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
  end

  function automatic void error(input string message);
    errors++;
    if (errors <= 40) begin
      $display("BENCH FAIL at %0.3f ns, core cycle %0d: %s", $realtime, core_cycle, message);
    end
  endfunction

  task automatic fatal(input string message);
    error(message);
    $display("BENCH FAIL %0d errors, stopped", errors);
    $finish;
  endtask

  initial begin : watchdog
    wait (watchdog_ns > 0.0);
    #(watchdog_ns);
    fatal($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
  end

  // --------------------------------------------------------------------------
  // Clocks

  longint core_cycle;
  event   fabric_sample;

  initial begin
    core_cycle = 0;
  end

  initial begin : core_clock
    longint half;
    half = 0;
    wait (setup_done);
    forever begin
      half++;
      #(half * core_period_ns / 2.0 - $realtime);
      core_clk = ~core_clk;
    end
  end

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
  end

  // The fabric clock has a random phase. On request, one low phase is stretched so that the next rising
  // edge falls 37 ps after a core falling edge, which makes crossings repeatable for calibrated tests.
  initial begin : fabric_clock
    real low;
    wait (setup_done);
    #(fabric_phase_ns);
    forever begin
      fabric_clk = 1'b1;
      #(fabric_period_ns / 2.0);
      fabric_clk = 1'b0;
      low = fabric_period_ns / 2.0;
      if (fabric_align) begin
        low = aligned_rise($realtime + low) - $realtime;
        fabric_align = 1'b0;
      end
      #(low - 0.020);
      -> fabric_sample;
      #0.020;
    end
  end

  function automatic real aligned_rise(input real after);
    real k;
    k = $ceil((after - 0.037) / core_period_ns);
    return k * core_period_ns + 0.037;
  endfunction

  // core rising edges at or before a time
  function automatic longint core_edges_at(input real at);
    return longint'($floor(at / core_period_ns + 0.5));
  endfunction

  task automatic align_fabric();
    fabric_align = 1'b1;
    @(posedge fabric_clk);
    @(posedge fabric_clk);
  endtask

  task automatic core_wait(input int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic fabric_wait(input int cycles);
    repeat (cycles) @(negedge fabric_clk);
  endtask

  task automatic core_wait_until(input longint cycle);
    while (core_cycle < cycle) @(negedge core_clk);
  endtask

  // --------------------------------------------------------------------------
  // Sample source

  typedef struct packed {
    logic        valid;
    logic        pilot;
    logic [11:0] s1;
    logic [11:0] s0;
  } pair_t;

  localparam int FILL_RANDOM = 0;
  localparam int FILL_DARK = 1;
  localparam int FILL_FULL_SCALE = 2;
  localparam int FILL_MEDIUM = 3;

  pair_t  drive_q[$];
  int     fill_valid_pct;
  bit     fill_pilot;
  int     fill_kind;
  bit     quiet_inputs;
  bit     random_inputs;

  initial begin
    fill_valid_pct = 0;
    fill_pilot = 1'b0;
    fill_kind = FILL_RANDOM;
    quiet_inputs = 1'b0;
    random_inputs = 1'b0;
  end

  function automatic logic [11:0] random_sample(input int kind);
    int pick;
    case (kind)
      FILL_DARK: return 12'($signed($urandom_range(2)) - 1);
      FILL_FULL_SCALE: begin
        pick = $urandom_range(3);
        return (pick == 0) ? 12'h800 : (pick == 1) ? 12'h7FF : (pick == 2) ? 12'h801 : 12'(1200 + $urandom_range(847));
      end
      FILL_MEDIUM: begin
        pick = 600 + $urandom_range(600);
        return $urandom_range(1) ? 12'(pick) : 12'(-pick);
      end
      default: begin
        pick = $urandom_range(99);
        if (pick < 6) return (pick < 3) ? 12'h800 : 12'h7FF;
        if (pick < 20) return 12'($signed($urandom_range(128)) - 64);
        return 12'($urandom);
      end
    endcase
  endfunction

  function automatic pair_t filler_pair();
    pair_t pair;
    pair.valid = $urandom_range(99) < fill_valid_pct;
    pair.pilot = pair.valid ? fill_pilot : 1'($urandom);
    pair.s0 = random_sample(fill_kind);
    pair.s1 = random_sample(fill_kind);
    return pair;
  endfunction

  function automatic pair_t make_pair(input bit pilot, input logic [11:0] s0, input logic [11:0] s1);
    pair_t pair;
    pair.valid = 1'b1;
    pair.pilot = pilot;
    pair.s0 = s0;
    pair.s1 = s1;
    return pair;
  endfunction

  always @(negedge core_clk) begin : sample_driver
    pair_t pair;
    #0.010;
    if (random_inputs) begin
      pair = pair_t'($urandom);
    end else if (drive_q.size() != 0) begin
      pair = drive_q.pop_front();
    end else begin
      pair = filler_pair();
    end
    if (!pair.valid && quiet_inputs) begin
      pair = '0;
    end
    in_valid = pair.valid;
    in_pilot = pair.pilot;
    in_data = {pair.s1, pair.s0};
    register_pair(pair, core_cycle + 1);
  end

  task automatic push_pair(input bit pilot, input logic [11:0] s0, input logic [11:0] s1);
    drive_q.push_back(make_pair(pilot, s0, s1));
  endtask

  task automatic push_random(input int pairs, input bit pilot);
    repeat (pairs) push_pair(pilot, random_sample(FILL_RANDOM), random_sample(FILL_RANDOM));
  endtask

  task automatic drain_samples();
    while (drive_q.size() != 0) @(negedge core_clk);
    core_wait(2);
  endtask

  // --------------------------------------------------------------------------
  // Pilot composite: the reference in Q0.15 and the received window, which carries a planted distortion

  logic [15:0] pilot_ref [2048];

  task automatic make_pilot();
    for (int i = 0; i < 2048; i++) begin
      pilot_ref[i] = 16'($signed($urandom_range(44000)) - 22000);
    end
  endtask

  function automatic logic [11:0] pilot_sample(input int i, input int noise);
    longint x;
    longint y;
    x = longint'($signed(pilot_ref[i])) >>> 4;
    y = x + (x * x * 82) / (2048 * 2048) - (x * x * x * 61) / (2048 * 2048 * 2048);
    y += longint'($signed($urandom_range(2 * noise))) - noise;
    if (y > 2047) y = 2047;
    if (y < -2048) y = -2048;
    return y[11:0];
  endfunction

  // window of the pilot starting at sample 0, pilot high
  task automatic push_window(input int samples, input int noise);
    for (int i = 0; i < samples; i += 2) begin
      push_pair(1'b1, pilot_sample(i, noise), pilot_sample(i + 1, noise));
    end
  endtask

  task automatic push_dark_window(input int samples);
    for (int i = 0; i < samples; i += 2) begin
      push_pair(1'b1, random_sample(FILL_DARK), random_sample(FILL_DARK));
    end
  endtask

  // --------------------------------------------------------------------------
  // Expected output stream

  typedef struct {
    longint      reg_edge;
    logic [11:0] s0;
    logic [11:0] s1;
    bit          pilot;
    bit          boundary;
    int          set_id;
    int          trans;
    int          kind;
    int          epoch;
    bit          blind;
  } entry_t;

  entry_t      entries[$];
  coeff_set_t  sets[$];

  // A transition is a swap whose cycle we cannot know in advance. Pairs registered while it is open may use
  // either set, and the first pair that only the new set explains marks where it landed.
  int          trans_to[$];
  bit          trans_boundary_only[$];
  bit          trans_taken[$];
  longint      trans_edge[$];

  int          reg_active;
  coeff_set_t  reg_pending;
  bit          reg_ready;
  longint      reg_last_swap;
  bit          reg_prev_low;
  int          reg_trans;
  int          core_epoch;
  int          core_phase;
  int          core_reset_count;

  bit          out_checks_on;
  bit          data_blind;
  bit          zero_required;
  bit          latency_known;
  int          latency;
  logic [23:0] last_out_data;
  logic        last_out_pilot;
  int          prefix_dropped_epoch;
  int          suffix_started_epoch;
  logic [11:0] history[$];
  logic        history_cube[$];
  int          history_epoch;
  longint      valid_outputs;
  longint      checked_outputs;

  // status model
  int          st_seen;
  int          st_captured;
  int          st_dropped;
  int          st_overlong;
  int          st_published;
  int          st_discarded;
  int          st_swaps;
  int          st_abandoned;
  int          st_skipped;
  int          st_refused;
  bit          st_ref_valid;
  int          st_every;
  bit          st_busy;
  int          st_bank0;
  int          st_bank1;

  initial begin
    sets = {};
    sets.push_back(reset_set());
    reg_active = 0;
    reg_pending = reset_set();
    reg_ready = 1'b0;
    reg_last_swap = -1000;
    reg_prev_low = 1'b0;
    reg_trans = -1;
    core_epoch = 0;
    core_phase = PH_OFF;
    core_reset_count = 0;
    out_checks_on = 1'b0;
    data_blind = 1'b0;
    zero_required = 1'b0;
    latency_known = 1'b0;
    latency = LATENCY;
    last_out_data = '0;
    last_out_pilot = 1'b0;
    prefix_dropped_epoch = -1;
    suffix_started_epoch = -1;
    history_epoch = -1;
    valid_outputs = 0;
    checked_outputs = 0;
    clear_status_model();
  end

  function automatic void clear_status_model();
    st_seen = 0;
    st_captured = 0;
    st_dropped = 0;
    st_overlong = 0;
    st_published = 0;
    st_discarded = 0;
    st_swaps = 0;
    st_abandoned = 0;
    st_skipped = 0;
    st_refused = 0;
    st_ref_valid = 1'b0;
    st_every = 1;
    st_busy = 1'b0;
    st_bank0 = 0;
    st_bank1 = 0;
  endfunction

  function automatic int new_set(input coeff_set_t set);
    sets.push_back(set);
    return sets.size() - 1;
  endfunction

  function automatic void register_pair(input pair_t pair, input longint reg_edge);
    entry_t entry;
    if (!pair.valid || core_phase == PH_OFF || core_phase == PH_HELD) begin
      return;
    end
    entry.boundary = pair.pilot && reg_prev_low;
    reg_prev_low = !pair.pilot;
    if (entry.boundary) begin
      st_seen++;
      if (reg_ready && reg_edge - reg_last_swap >= SWAP_SPACING) begin
        reg_active = new_set(reg_pending);
        reg_ready = 1'b0;
        reg_last_swap = reg_edge;
        st_swaps++;
      end
    end
    entry.reg_edge = reg_edge;
    entry.s0 = pair.s0;
    entry.s1 = pair.s1;
    entry.pilot = pair.pilot;
    entry.set_id = reg_active;
    entry.trans = reg_trans;
    entry.kind = (core_phase == PH_ENTERING) ? MAY_PREFIX : (core_phase == PH_RELEASING) ? MAY_SUFFIX : MUST;
    entry.epoch = core_epoch;
    entry.blind = data_blind;
    entries.push_back(entry);
  endfunction

  function automatic logic [23:0] expected_pair(input entry_t entry, input int set_id);
    logic [TAPS-1:0][11:0] lane0;
    logic [TAPS-1:0][11:0] lane1;
    logic [TAPS-1:0]       lane0_cube;
    logic [TAPS-1:0]       lane1_cube;
    logic [11:0]           recent [TAPS + 1];
    logic                  recent_cube [TAPS + 1];
    recent[0] = entry.s1;
    recent[1] = entry.s0;
    recent_cube[0] = sets[set_id].order_en[1];
    recent_cube[1] = sets[set_id].order_en[1];
    for (int i = 2; i <= TAPS; i++) begin
      recent[i] = (i - 2 < history.size()) ? history[i - 2] : 12'd0;
      recent_cube[i] = (i - 2 < history_cube.size()) ? history_cube[i - 2] : 1'b0;
    end
    for (int m = 0; m < TAPS; m++) begin
      lane1[m] = recent[m];
      lane0[m] = recent[m + 1];
      lane1_cube[m] = recent_cube[m];
      lane0_cube[m] = recent_cube[m + 1];
    end
    return {correct(lane1, sets[set_id], lane1_cube), correct(lane0, sets[set_id], lane0_cube)};
  endfunction

  function automatic void output_missing(input entry_t entry);
    case (entry.kind)
      MUST: error($sformatf("pair registered at edge %0d (%03h %03h) gave no output", entry.reg_edge, entry.s0, entry.s1));
      MAY_PREFIX: prefix_dropped_epoch = entry.epoch;
      default: begin
        if (suffix_started_epoch == entry.epoch) begin
          error($sformatf("pair registered at edge %0d after the reset gave no output, though earlier ones did", entry.reg_edge));
        end
      end
    endcase
  endfunction

  function automatic void output_arrived(input entry_t entry);
    logic [23:0] expected;
    logic [23:0] other;
    int          set_id;
    int          t;
    if (entry.kind == MAY_PREFIX && prefix_dropped_epoch == entry.epoch) begin
      error($sformatf("pair registered at edge %0d came out after an earlier one was lost in the reset", entry.reg_edge));
    end
    if (entry.kind == MAY_SUFFIX) begin
      suffix_started_epoch = entry.epoch;
    end
    if (entry.epoch != history_epoch) begin
      history.delete();
      history_cube.delete();
      history_epoch = entry.epoch;
    end
    set_id = entry.set_id;
    t = entry.trans;
    if (t >= 0 && trans_taken[t]) begin
      set_id = trans_to[t];
    end
    expected = expected_pair(entry, set_id);
    if (t >= 0 && !trans_taken[t] && out_data != expected) begin
      other = expected_pair(entry, trans_to[t]);
      if (other == out_data && (!trans_boundary_only[t] || entry.boundary)) begin
        trans_taken[t] = 1'b1;
        trans_edge[t] = entry.reg_edge;
        expected = other;
        set_id = trans_to[t];
      end
    end
    if (entry.blind) begin
      expected = out_data;
    end
    if (out_data !== expected || out_pilot !== entry.pilot) begin
      error($sformatf("pair registered at edge %0d: in %03h %03h pilot %0d, out %03h %03h pilot %0d, expected %03h %03h",
                      entry.reg_edge, entry.s0, entry.s1, entry.pilot, out_data[11:0], out_data[23:12], out_pilot,
                      expected[11:0], expected[23:12]));
    end
    checked_outputs++;
    history.push_front(entry.s0);
    history.push_front(entry.s1);
    history_cube.push_front(sets[set_id].order_en[1]);
    history_cube.push_front(sets[set_id].order_en[1]);
    while (history.size() > TAPS) begin
      void'(history.pop_back());
      void'(history_cube.pop_back());
    end
  endfunction

  function automatic void check_outputs(input longint cycle);
    entry_t entry;
    bit     due;
    if (!latency_known && out_valid === 1'b1 && entries.size() != 0) begin
      latency = int'(cycle - entries[0].reg_edge);
      latency_known = 1'b1;
      if (latency != LATENCY) begin
        error($sformatf("latency is %0d cycles, expected %0d", latency, LATENCY));
      end
    end
    while (entries.size() != 0 && entries[0].reg_edge + (latency_known ? latency : LATENCY_LIMIT) < cycle) begin
      entry = entries.pop_front();
      output_missing(entry);
    end
    due = entries.size() != 0 && entries[0].reg_edge + latency == cycle;
    if (out_valid !== 1'b0) begin
      valid_outputs++;
      if (core_phase == PH_HELD) begin
        error("out_valid is high during the core reset");
      end else if (!due) begin
        error("out_valid is high with no pair due");
      end else begin
        entry = entries.pop_front();
        output_arrived(entry);
      end
      last_out_data = out_data;
      last_out_pilot = out_pilot;
      if (core_phase != PH_HELD) begin
        zero_required = 1'b0;
      end
    end else begin
      if (due) begin
        entry = entries.pop_front();
        output_missing(entry);
      end
      if (zero_required) begin
        if (out_data !== 24'd0 || out_pilot !== 1'b0) begin
          error($sformatf("out_data %06h out_pilot %0d after the core reset, expected 0", out_data, out_pilot));
        end
      end else if (core_phase == PH_ENTERING && out_data === 24'd0 && out_pilot === 1'b0) begin
        last_out_data = '0;
        last_out_pilot = 1'b0;
      end else if (out_data !== last_out_data || out_pilot !== last_out_pilot) begin
        error($sformatf("out_data %06h out_pilot %0d changed between valid outputs (held %06h %0d)",
                        out_data, out_pilot, last_out_data, last_out_pilot));
      end
    end
  endfunction

  always @(negedge core_clk) begin : output_checker
    if (out_checks_on) begin
      check_outputs(core_cycle);
    end
  end

  // wait until every registered pair has come out
  task automatic drain_outputs();
    int waited;
    waited = 0;
    while (entries.size() != 0) begin
      @(negedge core_clk);
      waited++;
      if (waited > 100) begin
        fatal("outputs did not drain");
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Configuration stream master, response sink and monitor

  typedef struct packed {
    logic        last;
    logic [31:0] data;
  } beat_t;

  typedef struct {
    logic [31:0] data;
    bit          last;
    real         at;
  } rx_beat_t;

  beat_t    tx_q[$];
  bit       tx_presented;
  bit       tx_taken;
  bit       tx_mid_packet;
  int       tx_gap_pct;
  int       tx_spacing;
  int       tx_idle;
  longint   tx_accepted;
  real      tx_last_accept_ns;
  rx_beat_t rx_q[$];
  int       rx_ready_pct;
  bit       cfg_random;
  bit       fabric_checks_on;
  int       fabric_phase;
  int       fabric_reset_count;
  bit       fabric_reset_seen;
  bit       out_hold_pending;
  logic [31:0] out_hold_data;
  logic     out_hold_last;
  real      stall_start_ns;
  real      longest_stall_ns;
  bit       out_presented;

  initial begin
    tx_presented = 1'b0;
    tx_taken = 1'b0;
    tx_mid_packet = 1'b0;
    tx_gap_pct = 0;
    tx_spacing = 0;
    tx_idle = 0;
    tx_accepted = 0;
    tx_last_accept_ns = 0.0;
    rx_ready_pct = 100;
    cfg_random = 1'b0;
    fabric_checks_on = 1'b0;
    fabric_phase = PH_OFF;
    fabric_reset_count = 0;
    fabric_reset_seen = 1'b0;
    out_hold_pending = 1'b0;
    out_hold_data = '0;
    out_hold_last = 1'b0;
    stall_start_ns = -1.0;
    longest_stall_ns = 0.0;
    out_presented = 1'b0;
  end

  always @(negedge fabric_clk) begin : fabric_master
    #0.010;
    if (tx_taken) begin
      void'(tx_q.pop_front());
      tx_taken = 1'b0;
      tx_presented = 1'b0;
    end

    // a fabric reset also resets this master, which gives up the rest of a packet it has started
    if (fabric_rst_n !== 1'b1) begin
      tx_presented = 1'b0;
      if (tx_mid_packet) begin
        while (tx_q.size() != 0 && !tx_q[0].last) void'(tx_q.pop_front());
        if (tx_q.size() != 0) void'(tx_q.pop_front());
        tx_mid_packet = 1'b0;
      end
    end else if (!tx_presented && tx_idle < tx_spacing) begin
      tx_idle++;
    end else if (!tx_presented && tx_q.size() != 0 && $urandom_range(99) >= tx_gap_pct) begin
      tx_presented = 1'b1;
      tx_idle = 0;
    end

    if (cfg_random) begin
      cfg_in_tvalid = 1'($urandom);
      cfg_in_tdata = $urandom;
      cfg_in_tlast = 1'($urandom);
    end else if (tx_presented) begin
      cfg_in_tvalid = 1'b1;
      cfg_in_tdata = tx_q[0].data;
      cfg_in_tlast = tx_q[0].last;
    end else begin
      cfg_in_tvalid = 1'b0;
      cfg_in_tdata = quiet_inputs ? 32'd0 : $urandom;
      cfg_in_tlast = quiet_inputs ? 1'b0 : 1'($urandom);
    end
    cfg_out_tready = $urandom_range(99) < rx_ready_pct;
  end

  always @(fabric_sample) begin : fabric_monitor
    rx_beat_t beat;

    if (cfg_in_tvalid === 1'b1 && cfg_in_tready === 1'b1 && !cfg_random) begin
      tx_taken = 1'b1;
      tx_accepted++;
      tx_last_accept_ns = $realtime + 0.020;
      tx_mid_packet = !cfg_in_tlast;
    end
    if (cfg_out_tvalid === 1'b1 && cfg_out_tready === 1'b1) begin
      beat.data = cfg_out_tdata;
      beat.last = cfg_out_tlast;
      beat.at = $realtime;
      rx_q.push_back(beat);
    end
    out_presented = cfg_out_tvalid === 1'b1;

    if (fabric_checks_on) begin
      if (core_phase == PH_HELD && cfg_in_tready !== 1'b0) begin
        error("cfg_in_tready is high while the core is in reset");
      end
      if (fabric_phase == PH_HELD && cfg_in_tready !== 1'b0) begin
        error("cfg_in_tready is high during the fabric reset");
      end
      if (fabric_phase == PH_HELD && cfg_out_tvalid !== 1'b0) begin
        error("cfg_out_tvalid is high during the fabric reset");
      end
      if (out_hold_pending && !fabric_reset_seen) begin
        if (cfg_out_tvalid !== 1'b1 || cfg_out_tdata !== out_hold_data || cfg_out_tlast !== out_hold_last) begin
          error($sformatf("cfg_out beat %08h changed or dropped before it was taken", out_hold_data));
        end
      end
      if (cfg_in_tvalid === 1'b1 && cfg_in_tready !== 1'b1 && fabric_phase == PH_NORMAL && core_phase == PH_NORMAL) begin
        if (stall_start_ns < 0.0) stall_start_ns = $realtime;
        if ($realtime - stall_start_ns > longest_stall_ns) longest_stall_ns = $realtime - stall_start_ns;
      end else begin
        stall_start_ns = -1.0;
      end
    end
    out_hold_pending = cfg_out_tvalid === 1'b1 && cfg_out_tready !== 1'b1;
    out_hold_data = cfg_out_tdata;
    out_hold_last = cfg_out_tlast;
    fabric_reset_seen = fabric_rst_n !== 1'b1;
  end

  task automatic send(input logic [31:0] words[$]);
    beat_t beat;
    foreach (words[i]) begin
      beat.data = words[i];
      beat.last = (i == words.size() - 1);
      tx_q.push_back(beat);
    end
  endtask

  task automatic send1(input logic [31:0] word);
    logic [31:0] words[$];
    words.push_back(word);
    send(words);
  endtask

  task automatic send2(input logic [31:0] word0, input logic [31:0] word1);
    logic [31:0] words[$];
    words.push_back(word0);
    words.push_back(word1);
    send(words);
  endtask

  task automatic wait_sent();
    int waited;
    waited = 0;
    while (tx_q.size() != 0) begin
      @(negedge fabric_clk);
      waited++;
      if (waited > 20000) begin
        fatal("configuration beats were not accepted");
      end
    end
  endtask

  task automatic recv(output logic [31:0] words[$], input real timeout_ns);
    real      start;
    rx_beat_t beat;
    start = $realtime;
    words = {};
    forever begin
      if (rx_q.size() != 0) begin
        beat = rx_q.pop_front();
        words.push_back(beat.data);
        if (beat.last) begin
          return;
        end
      end else begin
        if ($realtime - start > timeout_ns) begin
          fatal($sformatf("no response packet within %0.0f ns (%0d beats so far)", timeout_ns, words.size()));
        end
        @(negedge fabric_clk);
      end
    end
  endtask

  task automatic expect_no_response(input int fabric_cycles);
    fabric_wait(fabric_cycles);
    if (rx_q.size() != 0) begin
      error($sformatf("unexpected response beat %08h", rx_q[0].data));
      rx_q.delete();
    end
  endtask

  logic [7:0] tag_seed;

  function automatic logic [7:0] new_tag();
    tag_seed = tag_seed + 8'd53;
    return tag_seed;
  endfunction

  function automatic logic [31:0] header(input logic [7:0] opcode, input logic [7:0] tag, input int length);
    return {opcode, tag, 16'(length)};
  endfunction

  // --------------------------------------------------------------------------
  // Requests and responses

  task automatic do_read_status(output logic [31:0] status[$]);
    logic [7:0]  tag;
    logic [31:0] words[$];
    tag = new_tag();
    send1(header(OP_READ_STATUS, tag, 0));
    recv(words, 20000.0);
    if (words.size() != 7 || words[0] !== header(8'h91, tag, 6)) begin
      error($sformatf("READ_STATUS answered with %0d words, header %08h, expected %08h", words.size(), words[0], header(8'h91, tag, 6)));
    end
    status = words[1:$];
    while (status.size() < 6) status.push_back('0);
  endtask

  task automatic do_read_coeff(output logic [31:0] coeff[$]);
    logic [7:0]  tag;
    logic [31:0] words[$];
    tag = new_tag();
    send1(header(OP_READ_COEFF, tag, 0));
    recv(words, 20000.0);
    if (words.size() != COEFF_WORDS + 1 || words[0] !== header(8'h90, tag, COEFF_WORDS)) begin
      error($sformatf("READ_COEFF answered with %0d words, header %08h, expected %08h", words.size(), words[0],
                      header(8'h90, tag, COEFF_WORDS)));
    end
    coeff = words[1:$];
    while (coeff.size() < COEFF_WORDS) coeff.push_back('0);
  endtask

  task automatic do_expect_error(input logic [7:0] opcode, input logic [7:0] tag, input int code, input string what);
    logic [31:0] words[$];
    recv(words, 40000.0);
    if (words.size() != 2 || words[0] !== header(OP_ERROR, tag, 1) || words[1] !== {opcode, 16'd0, 8'(code)}) begin
      error($sformatf("%s: response %0d words %08h %08h, expected error %08h %08h", what, words.size(), words[0],
                      (words.size() > 1) ? words[1] : 32'd0, header(OP_ERROR, tag, 1), {opcode, 16'd0, 8'(code)}));
    end
    st_refused++;
  endtask

  function automatic int field(input logic [31:0] status[$], input int word, input bit high);
    return high ? int'(status[word][31:16]) : int'(status[word][15:0]);
  endfunction

  function automatic void compare_field(input string where, input string name, input int got, input int expected);
    if (got != (expected & 16'hFFFF)) begin
      error($sformatf("%s: status %s is %0d, expected %0d", where, name, got, expected & 16'hFFFF));
    end
  endfunction

  function automatic void check_status(input logic [31:0] status[$], input int mask, input string where);
    logic [31:0] state;
    state = status[5];
    if (mask & M_SEEN) compare_field(where, "windows seen", field(status, 0, 1), st_seen);
    if (mask & M_CAPTURED) compare_field(where, "windows captured", field(status, 0, 0), st_captured);
    if (mask & M_DROPPED) compare_field(where, "windows dropped", field(status, 1, 1), st_dropped);
    if (mask & M_OVERLONG) compare_field(where, "overlong windows", field(status, 1, 0), st_overlong);
    if (mask & M_PUBLISHED) compare_field(where, "sets published", field(status, 2, 1), st_published);
    if (mask & M_DISCARDED) compare_field(where, "sets discarded", field(status, 2, 0), st_discarded);
    if (mask & M_SWAPS) compare_field(where, "swaps", field(status, 3, 1), st_swaps);
    if (mask & M_ABANDONED) compare_field(where, "windows abandoned", field(status, 3, 0), st_abandoned);
    if (mask & M_SKIPPED) compare_field(where, "updates skipped", field(status, 4, 1), st_skipped);
    if (mask & M_REFUSED) compare_field(where, "refused requests", field(status, 4, 0), st_refused);
    if ((mask & M_REF_VALID) && state[0] !== st_ref_valid) error($sformatf("%s: reference valid is %0d", where, state[0]));
    if ((mask & M_READY) && state[1] !== reg_ready) error($sformatf("%s: pending ready is %0d", where, state[1]));
    if ((mask & M_BUSY) && state[2] !== st_busy) error($sformatf("%s: estimator busy is %0d", where, state[2]));
    if ((mask & M_BANKS) && (int'(state[4:3]) != st_bank0 || int'(state[6:5]) != st_bank1)) begin
      error($sformatf("%s: banks are %0d and %0d, expected %0d and %0d", where, state[4:3], state[6:5], st_bank0, st_bank1));
    end
    if ((mask & M_EVERY) && int'(state[15:8]) != st_every) error($sformatf("%s: EVERY is %0d, expected %0d", where, state[15:8], st_every));
    if (state[7] !== 1'b0 || state[31:16] !== 16'd0) error($sformatf("%s: reserved state bits set in %08h", where, state));
  endfunction

  function automatic void adopt_estimates(input logic [31:0] status[$]);
    st_published = field(status, 2, 1);
    st_discarded = field(status, 2, 0);
    st_skipped = field(status, 4, 1);
  endfunction

  function automatic void check_coeff(input logic [31:0] coeff[$], input string where);
    coeff_set_t active;
    active = sets[reg_active];
    for (int m = 0; m < TAPS; m++) begin
      if (coeff[m] !== coeff_word(active, m)) begin
        error($sformatf("%s: active word %0d is %08h, expected %08h", where, m, coeff[m], coeff_word(active, m)));
      end
      if (coeff[TAPS + m] !== coeff_word(reg_pending, m)) begin
        error($sformatf("%s: pending word %0d is %08h, expected %08h", where, m, coeff[TAPS + m], coeff_word(reg_pending, m)));
      end
    end
    if (coeff[2 * TAPS] !== enable_word(active, reg_pending, reg_ready)) begin
      error($sformatf("%s: enable word is %08h, expected %08h", where, coeff[2 * TAPS], enable_word(active, reg_pending, reg_ready)));
    end
  endfunction

  task automatic do_status_check(input int mask, input string where);
    logic [31:0] status[$];
    do_read_status(status);
    check_status(status, mask, where);
  endtask

  task automatic do_coeff_check(input string where);
    logic [31:0] coeff[$];
    do_read_coeff(coeff);
    check_coeff(coeff, where);
  endtask

  // pending coefficients from a READ_COEFF, enables kept
  function automatic coeff_set_t pending_from(input logic [31:0] coeff[$]);
    coeff_set_t set;
    set = reg_pending;
    for (int m = 0; m < TAPS; m++) begin
      set.c2[m] = coeff[TAPS + m][15:0];
      set.c3[m] = coeff[TAPS + m][31:16];
    end
    return set;
  endfunction

  task automatic send_pending(input coeff_set_t set, input logic [7:0] tag);
    logic [31:0] words[$];
    words.push_back(header(OP_WRITE_PENDING, tag, TAPS));
    for (int m = 0; m < TAPS; m++) words.push_back(coeff_word(set, m));
    send(words);
  endtask

  task automatic send_single(input logic [7:0] opcode, input logic [31:0] value);
    send2(header(opcode, new_tag(), 1), value);
  endtask

  task automatic send_bare(input logic [7:0] opcode);
    send1(header(opcode, new_tag(), 0));
  endtask

  // Writes below are settled by a read, because requests are processed in order. The model is updated when
  // the read returns, so no pilot boundary may fall between the write and its read.
  task automatic do_write_pending(input coeff_set_t set);
    send_pending(set, new_tag());
    reg_pending.c2 = set.c2;
    reg_pending.c3 = set.c3;
    reg_ready = 1'b1;
    do_coeff_check("after WRITE_PENDING");
  endtask

  task automatic do_write_enables(input coeff_set_t set);
    send_single(OP_WRITE_ENABLES, enables_payload(set));
    reg_pending.order_en = set.order_en;
    reg_pending.tap_en = set.tap_en;
    reg_ready = 1'b1;
    do_coeff_check("after WRITE_ENABLES");
  endtask

  function automatic int open_transition(input int to_id, input bit boundary_only);
    trans_to.push_back(to_id);
    trans_boundary_only.push_back(boundary_only);
    trans_taken.push_back(1'b0);
    trans_edge.push_back(-1);
    reg_trans = trans_to.size() - 1;
    return reg_trans;
  endfunction

  function automatic void close_transition(input int t);
    reg_active = trans_to[t];
    reg_trans = -1;
  endfunction

  task automatic do_swap_now();
    int t;
    t = open_transition(new_set(reg_pending), 1'b0);
    send_bare(OP_SWAP_NOW);
    reg_ready = 1'b0;
    st_swaps++;
    begin
      logic [31:0] coeff[$];
      do_read_coeff(coeff);
      close_transition(t);
      check_coeff(coeff, "after SWAP_NOW");
    end
    core_wait(LATENCY + 2);
    reg_last_swap = trans_taken[t] ? trans_edge[t] : core_cycle;
  endtask

  task automatic do_load_active(input coeff_set_t set);
    do_write_pending(set);
    do_write_enables(set);
    do_swap_now();
  endtask

  task automatic write_ref_words(input logic [31:0] words[$]);
    logic [31:0] packet[$];
    packet.push_back(header(OP_WRITE_REF, new_tag(), REF_WORDS));
    foreach (words[i]) packet.push_back(words[i]);
    send(packet);
  endtask

  function automatic void pilot_ref_words(output logic [31:0] words[$]);
    words = {};
    for (int i = 0; i < REF_WORDS; i++) words.push_back({pilot_ref[2 * i + 1], pilot_ref[2 * i]});
  endfunction

  task automatic do_write_ref();
    logic [31:0] words[$];
    pilot_ref_words(words);
    write_ref_words(words);
    wait_sent();
    st_ref_valid = 1'b1;
  endtask

  task automatic do_write_every(input int every);
    send_single(OP_WRITE_EVERY, 32'(every));
    st_every = every;
  endtask

  function automatic coeff_set_t random_set(input int magnitude);
    coeff_set_t set;
    set = reset_set();
    for (int m = 0; m < TAPS; m++) begin
      set.c2[m] = 16'($signed($urandom_range(2 * magnitude)) - magnitude);
      set.c3[m] = 16'($signed($urandom_range(2 * magnitude)) - magnitude);
    end
    return set;
  endfunction

  // poll the state word until the estimator is idle and both banks are free
  task automatic do_wait_estimator_idle(input int mask, input real timeout_ns, input string where);
    logic [31:0] status[$];
    real         start;
    start = $realtime;
    forever begin
      do_read_status(status);
      check_status(status, mask & ~(M_ESTIMATES | M_ABANDONED | M_READY | M_BUSY | M_BANKS), where);
      if (status[5][2] == 1'b0 && status[5][6:3] == 4'd0) begin
        return;
      end
      if ($realtime - start > timeout_ns) begin
        fatal($sformatf("%s: estimator still busy after %0.0f ns (state %08h)", where, timeout_ns, status[5]));
      end
      core_wait(200);
    end
  endtask

  // wait until the state word shows the estimator busy
  task automatic do_wait_estimator_busy(input string where);
    logic [31:0] status[$];
    repeat (50) begin
      do_read_status(status);
      if (status[5][2] == 1'b1) return;
    end
    fatal($sformatf("%s: estimator never became busy", where));
  endtask

  // --------------------------------------------------------------------------
  // Resets

  real core_release_ns = -1000.0;
  real fabric_release_ns = -1000.0;

  function automatic void core_reset_asserted();
    core_phase = PH_ENTERING;
    foreach (entries[i]) begin
      if (entries[i].kind == MUST) entries[i].kind = MAY_PREFIX;
    end
  endfunction

  function automatic void core_reset_acted();
    core_phase = PH_HELD;
    zero_required = 1'b1;
    last_out_data = '0;
    last_out_pilot = 1'b0;
    out_checks_on = 1'b1;
    fabric_checks_on = 1'b1;
  endfunction

  // every register, counter and set returns to its reset value
  function automatic void core_reset_model();
    reg_active = new_set(reset_set());
    reg_pending = reset_set();
    reg_ready = 1'b0;
    reg_last_swap = -1000;
    reg_prev_low = 1'b0;
    reg_trans = -1;
    clear_status_model();
  endfunction

  task automatic reset_pulse(input bit core, input bit fabric, input real length_ns);
    int core_count;
    int fabric_count;

    // a reset must stay released for 64 ns before it comes again
    while ((core && $realtime - core_release_ns < RESET_NS) || (fabric && $realtime - fabric_release_ns < RESET_NS)) begin
      #(1.0);
    end
    if (trace) $display("%0.3f ns: reset core %0d fabric %0d", $realtime, core, fabric);
    if (core) begin
      core_rst_n = 1'b0;
      core_reset_count++;
      core_reset_asserted();
    end
    if (fabric) begin
      fabric_rst_n = 1'b0;
      fabric_reset_count++;
      fabric_phase = PH_ENTERING;
    end
    #(FABRIC_ENTER_NS);
    if (fabric) begin
      fabric_phase = PH_HELD;
      fabric_checks_on = 1'b1;
    end
    #(CORE_ENTER_NS - FABRIC_ENTER_NS);
    if (core) begin
      core_reset_acted();
    end
    #(length_ns - CORE_ENTER_NS);
    if (core) begin
      core_rst_n = 1'b1;
      core_phase = PH_RELEASING;
      core_epoch++;
      core_reset_model();
      core_release_ns = $realtime;
      core_reset_count++;
      core_count = core_reset_count;
      fork
        begin
          #(RELEASE_NS);
          if (core_reset_count == core_count) core_phase = PH_NORMAL;
        end
      join_none
    end
    if (fabric) begin
      fabric_rst_n = 1'b1;
      fabric_phase = PH_RELEASING;
      fabric_release_ns = $realtime;
      fabric_reset_count++;
      fabric_count = fabric_reset_count;
      fork
        begin
          #(RELEASE_NS);
          if (fabric_reset_count == fabric_count) fabric_phase = PH_NORMAL;
        end
      join_none
    end
  endtask

  task automatic wait_reset_settled();
    while (core_phase != PH_NORMAL || fabric_phase != PH_NORMAL) @(negedge core_clk);
  endtask

  // Both resets from the start. The first pairs only come once the core is out of reset, so that the
  // first output also fixes the latency.
  task automatic start_run();
    fill_valid_pct = 0;
    #(2.0);
    reset_pulse(1'b1, 1'b1, 80.0);
    wait_reset_settled();
    rx_q.delete();
  endtask


  // status words that the model predicts, for responses checked beat by beat
  function automatic void model_status_words(output logic [31:0] words[$]);
    logic [31:0] state;
    state = '0;
    state[0] = st_ref_valid;
    state[1] = reg_ready;
    state[2] = st_busy;
    state[4:3] = 2'(st_bank0);
    state[6:5] = 2'(st_bank1);
    state[15:8] = 8'(st_every);
    words = {};
    words.push_back({16'(st_seen), 16'(st_captured)});
    words.push_back({16'(st_dropped), 16'(st_overlong)});
    words.push_back({16'(st_published), 16'(st_discarded)});
    words.push_back({16'(st_swaps), 16'(st_abandoned)});
    words.push_back({16'(st_skipped), 16'(st_refused)});
    words.push_back(state);
  endfunction

  function automatic void model_coeff_words(output logic [31:0] words[$]);
    coeff_set_t active;
    active = sets[reg_active];
    words = {};
    for (int m = 0; m < TAPS; m++) words.push_back(coeff_word(active, m));
    for (int m = 0; m < TAPS; m++) words.push_back(coeff_word(reg_pending, m));
    words.push_back(enable_word(active, reg_pending, reg_ready));
  endfunction

  // A response cut by a core reset is a prefix of the full one, closed by the abort word unless it was
  // complete. Any beat after that belongs to the next response.
  function automatic void check_closed_response(input logic [31:0] got[$], input logic [31:0] expected[$], input string where);
    int n;
    n = got.size();
    for (int i = 0; i < n - 1; i++) begin
      if (i >= expected.size() || got[i] !== expected[i]) begin
        error($sformatf("%s: beat %0d of the cut response is %08h, expected %08h", where, i, got[i],
                        (i < expected.size()) ? expected[i] : 32'd0));
        return;
      end
    end
    if (n == expected.size() && got[n - 1] === expected[n - 1]) begin
      return;
    end
    if (n < expected.size() + 1 && n >= 2 && got[n - 1] === ABORT_WORD) begin
      return;
    end
    error($sformatf("%s: the cut response ended with %08h after %0d beats", where, got[n - 1], n));
  endfunction

  // A response cut by a fabric reset is a prefix of the full one with nothing after it. We take the beats
  // that arrived before a time and leave the later ones queued.
  task automatic take_lost_response(input logic [31:0] expected[$], input real before_ns, input bit abort_allowed, input string where);
    logic [31:0] got[$];
    bit          closed;
    closed = 1'b0;
    while (rx_q.size() != 0 && rx_q[0].at < before_ns && !closed) begin
      got.push_back(rx_q[0].data);
      closed = rx_q[0].last;
      void'(rx_q.pop_front());
    end
    if (got.size() == 0) begin
      return;
    end
    for (int i = 0; i < got.size(); i++) begin
      if (i < expected.size() && got[i] === expected[i]) continue;
      if (abort_allowed && i == got.size() - 1 && closed && got[i] === ABORT_WORD) continue;
      error($sformatf("%s: beat %0d of the lost response is %08h", where, i, got[i]));
      return;
    end
    if (closed && got.size() != expected.size() && !(abort_allowed && got[got.size() - 1] === ABORT_WORD)) begin
      error($sformatf("%s: lost response closed after %0d beats", where, got.size()));
    end
  endtask

  task automatic wait_out_presented();
    int waited;
    waited = 0;
    while (!out_presented) begin
      @(negedge fabric_clk);
      waited++;
      if (waited > 2000) fatal("no response beat presented");
    end
  endtask

  task automatic wait_accepted(input longint count);
    int waited;
    waited = 0;
    while (tx_accepted < count) begin
      @(negedge fabric_clk);
      waited++;
      if (waited > 4000) fatal("request beats not accepted");
    end
  endtask

  // --------------------------------------------------------------------------
  // workload: sustained load, estimator on every window

  task automatic test_workload();
    logic [31:0] status[$];
    logic [31:0] coeff[$];
    real         steady_start;
    real         steady_end;
    longint      cycles_start;
    longint      outputs_start;
    int          published;
    int          discarded;
    watchdog_ns = 150000.0;
    start_run();
    quiet_inputs = 1'b1;
    fill_valid_pct = 100;
    fill_pilot = 1'b0;
    fill_kind = FILL_RANDOM;
    write_ref();
    write_every(1);
    load_active(random_set(3000));
    status_check(M_ALL, "workload setup");

    steady_start = $realtime;
    cycles_start = core_cycle;
    outputs_start = valid_outputs;
    for (int epoch = 0; epoch < 8; epoch++) begin
      push_random(24, 1'b0);
      push_window(24, 2);
      push_random(4, 1'b0);
      drain_samples();
      st_captured++;
      wait_estimator_idle(M_ALL, 60000.0, "workload");
      read_status(status);
      check_status(status, M_ALL & ~M_ESTIMATES & ~M_READY, "workload epoch");
      published = field(status, 2, 1) - st_published;
      discarded = field(status, 2, 0) - st_discarded;
      if (published + discarded != 1) begin
        error($sformatf("workload window %0d: %0d sets published and %0d discarded", epoch, published, discarded));
      end
      adopt_estimates(status);
      read_coeff(coeff);
      if (published != 0) begin
        reg_pending = pending_from(coeff);
        reg_ready = 1'b1;
      end
      check_coeff(coeff, "workload epoch");
    end
    steady_end = $realtime;
    $display("FIGURE samples_per_cycle %0.4f", 2.0 * real'(valid_outputs - outputs_start) / real'(core_cycle - cycles_start));
    $display("FIGURE latency_cycles %0d", latency);
    $display("FIGURE steady_start_ns %0.1f", steady_start);
    $display("FIGURE steady_end_ns %0.1f", steady_end);
    if (st_published == 0) begin
      error("the estimator published no set during the workload");
    end
  endtask

  // --------------------------------------------------------------------------
  // idle: no samples, status reads only

  task automatic test_idle();
    real steady_start;
    watchdog_ns = 60000.0;
    start_run();
    fill_valid_pct = 100;
    load_active(random_set(2000));
    push_random(100, 1'b0);
    drain_samples();
    fill_valid_pct = 0;
    quiet_inputs = 1'b1;
    drain_outputs();
    status_check(M_ALL, "idle start");

    steady_start = $realtime;
    repeat (24) begin
      core_wait(500);
      status_check(M_ALL, "idle");
    end
    $display("FIGURE steady_start_ns %0.1f", steady_start);
    $display("FIGURE steady_end_ns %0.1f", $realtime);
    if (valid_outputs != checked_outputs) begin
      error("outputs were not all checked");
    end
  endtask

  // --------------------------------------------------------------------------
  // partial: order 3 off, one window in eight

  task automatic test_partial();
    logic [31:0] status[$];
    logic [31:0] coeff[$];
    coeff_set_t  set;
    real         steady_start;
    longint      window_start;
    int          spacing;
    int          published;
    int          discarded;
    watchdog_ns = 150000.0;
    start_run();
    quiet_inputs = 1'b1;
    fill_valid_pct = 100;
    write_ref();
    set = random_set(3000);
    set.order_en = 2'b01;
    load_active(set);
    write_every(8);
    status_check(M_ALL, "partial setup");

    steady_start = $realtime;
    spacing = 3000;
    for (int w = 0; w < 12; w++) begin
      window_start = core_cycle;
      push_random(24, 1'b0);
      push_window(24, 2);
      push_random(4, 1'b0);
      drain_samples();
      if (w % 8 == 0) begin
        st_captured++;
        wait_estimator_idle(M_ALL, 60000.0, "partial");
        read_status(status);
        check_status(status, M_ALL & ~M_ESTIMATES & ~M_READY, "partial picked window");
        published = field(status, 2, 1) - st_published;
        discarded = field(status, 2, 0) - st_discarded;
        if (published + discarded != 1) begin
          error($sformatf("partial window %0d: %0d sets published and %0d discarded", w, published, discarded));
        end
        adopt_estimates(status);
        read_coeff(coeff);
        if (published != 0) begin
          reg_pending = pending_from(coeff);
          reg_ready = 1'b1;
          for (int m = 0; m < TAPS; m++) begin
            if (reg_pending.c3[m] !== 16'd0) error("partial: the estimator published an order-3 coefficient while order 3 is off");
          end
        end
        check_coeff(coeff, "partial picked window");
        spacing = int'(core_cycle - window_start);
      end else begin
        core_wait_until(window_start + spacing);
        status_check(M_ALL & ~M_ESTIMATES, "partial skipped window");
      end
    end
    $display("FIGURE steady_start_ns %0.1f", steady_start);
    $display("FIGURE steady_end_ns %0.1f", $realtime);
  endtask

  // --------------------------------------------------------------------------
  // extremes: full-scale samples, saturation, rounding ties, disabled terms

  function automatic logic [11:0] correct_single(input coeff_set_t set, input int x);
    logic [TAPS-1:0][11:0] taps;
    taps = '0;
    taps[0] = 12'(x);
    return correct(taps, set);
  endfunction

  task automatic check_reference_examples();
    coeff_set_t set;
    set = reset_set();
    set.c2[0] = 16'sd4096;
    if (correct_single(set, 64) !== 12'd64) error("reference: 63.5 does not round to 64");
    if (correct_single(set, -64) !== 12'hFC0) error("reference: -64.5 does not round to -64");
    if (correct_single(set, 192) !== 12'd188) error("reference: 187.5 does not round to 188");
    set.c2[0] = 16'sd12288;
    if (correct_single(set, 64) !== 12'd62) error("reference: 62.5 does not round to 62");
    if (correct_single(set, -64) !== 12'hFBE) error("reference: -65.5 does not round to -66");
    set.c2[0] = -16'sd32768;
    if (correct_single(set, 2047) !== 12'h7FF) error("reference: 6139 does not saturate to 2047");
    set = reset_set();
    set.c2[1] = 16'sd4096;
    begin
      logic [TAPS-1:0][11:0] taps;
      taps = '0;
      taps[0] = 12'd63;
      taps[1] = 12'd64;
      if (correct(taps, set) !== 12'd62) error("reference: 63 after 64 does not give 62");
    end
    set.c2[0] = 16'sd32767;
    if (correct_single(set, -2048) !== 12'h800) error("reference: negative sum does not saturate to -2048");
  endtask

  // Each sample is picked so that its result, under a set with taps 0 and 1 alone, lies at one half or at
  // most 2^-12 of a step above it. A carry lost anywhere in the merge moves such a result across the
  // rounding point. Where no sample fits, a random one is taken.
  task automatic push_near_half(input coeff_set_t set, input int pairs);
    localparam longint HALF = 64'sd1 <<< 35;
    longint      term0 [4096];
    longint      term1 [4096];
    longint      fraction;
    logic [11:0] samples[$];
    int          previous;
    int          start;
    int          pick;
    int          x;
    for (int i = 0; i < 4096; i++) begin
      x = i - 2048;
      term0[i] = longint'($signed(set.c2[0])) * x * x * 2048 + longint'($signed(set.c3[0])) * x * x * x;
      term1[i] = longint'($signed(set.c2[1])) * x * x * 2048 + longint'($signed(set.c3[1])) * x * x * x;
    end

    samples.push_back(random_sample(FILL_RANDOM));
    while (samples.size() < 2 * pairs) begin
      previous = int'($signed(samples[samples.size() - 1])) + 2048;
      start = $urandom_range(4095);
      pick = start;
      for (int i = 0; i < 4096; i++) begin
        fraction = -(term0[(start + i) % 4096] + term1[previous]) & ((64'sd1 <<< 36) - 1);
        if (fraction >= HALF && fraction < HALF + (64'sd1 <<< 24)) begin
          pick = (start + i) % 4096;
          break;
        end
      end
      samples.push_back(12'(pick - 2048));
    end

    for (int k = 0; k < pairs; k++) begin
      push_pair(1'b0, samples[2 * k], samples[2 * k + 1]);
    end
  endtask

  task automatic push_extreme_pairs();
    logic [11:0] values [6];
    values = '{12'h800, 12'h7FF, 12'h801, 12'h000, 12'hFFF, 12'h001};
    foreach (values[i]) begin
      foreach (values[j]) begin
        push_pair(1'b0, values[i], values[j]);
      end
    end
  endtask

  task automatic test_extremes();
    coeff_set_t set;
    int         ties [6];
    watchdog_ns = 100000.0;
    check_reference_examples();
    start_run();
    fill_valid_pct = 100;
    fill_kind = FILL_FULL_SCALE;

    // identity after reset
    push_extreme_pairs();
    drain_samples();

    // the rounding examples, with a zero history around them
    ties = '{64, -64, 192, -192, 320, -320};
    set = reset_set();
    set.c2[0] = 16'sd4096;
    load_active(set);
    foreach (ties[i]) push_pair(1'b0, 12'(ties[i]), 12'(ties[i]));
    drain_samples();
    set.c2[0] = 16'sd12288;
    load_active(set);
    foreach (ties[i]) push_pair(1'b0, 12'(ties[i]), 12'(ties[i]));
    drain_samples();
    set = reset_set();
    set.c2[1] = 16'sd4096;
    load_active(set);
    push_pair(1'b0, 12'd0, 12'd64);
    push_pair(1'b0, 12'd63, 12'd0);
    push_pair(1'b0, 12'hFC1, 12'hFC0);
    drain_samples();

    // results at or just above one half
    repeat (6) begin
      set = random_set(32767);
      for (int m = 2; m < TAPS; m++) begin
        set.c2[m] = '0;
        set.c3[m] = '0;
      end
      load_active(set);
      push_near_half(set, 64);
      drain_samples();
    end

    // saturation both ways
    set = reset_set();
    for (int m = 0; m < TAPS; m++) set.c2[m] = -16'sd32768;
    load_active(set);
    push_extreme_pairs();
    drain_samples();
    set = reset_set();
    for (int m = 0; m < TAPS; m++) set.c2[m] = 16'sd32767;
    load_active(set);
    push_extreme_pairs();
    drain_samples();
    set = reset_set();
    for (int m = 0; m < TAPS; m++) set.c3[m] = (m % 2) ? 16'sd32767 : -16'sd32768;
    load_active(set);
    push_extreme_pairs();
    drain_samples();

    // full-range coefficients
    repeat (4) begin
      load_active(random_set(32767));
      push_extreme_pairs();
      core_wait(40);
    end

    // disabled orders and taps
    for (int order = 0; order < 4; order++) begin
      set = random_set(32767);
      set.order_en = 2'(order);
      set.tap_en = (order == 3) ? TAPS'($urandom) : '1;
      load_active(set);
      push_extreme_pairs();
      core_wait(40);
    end
    set = random_set(32767);
    set.tap_en = '0;
    load_active(set);
    push_extreme_pairs();
    core_wait(40);
    for (int m = 0; m < TAPS; m++) begin
      set = random_set(32767);
      set.tap_en = TAPS'(1 << m);
      load_active(set);
      push_extreme_pairs();
      core_wait(20);
    end

    // random samples under random sets, full range and moderate
    fill_kind = FILL_RANDOM;
    for (int i = 0; i < 12; i++) begin
      load_active(random_set((i < 8) ? 32767 : 2000));
      core_wait(400);
    end
  endtask

  // --------------------------------------------------------------------------
  // config: every opcode, malformed packets, errors, layouts

  task automatic do_expect_refused(input logic [31:0] words[$], input int code, input string what);
    logic [7:0] opcode;
    logic [7:0] tag;
    opcode = words[0][31:24];
    tag = words[0][23:16];
    send(words);
    do_expect_error(opcode, tag, code, what);
  endtask

  task automatic do_refuse_value(input logic [7:0] opcode, input logic [31:0] value);
    logic [31:0] words[$];
    words.push_back(header(opcode, new_tag(), 1));
    words.push_back(value);
    do_expect_refused(words, ERR_VALUE, $sformatf("opcode %02h value %08h", opcode, value));
  endtask

  task automatic restart_while_busy(input int kind);
    logic [31:0] status[$];
    coeff_set_t  set;
    push_random(8, 1'b0);
    push_window(64, 2);
    push_random(4, 1'b0);
    drain_samples();
    st_captured++;
    wait_estimator_busy("restart");
    case (kind)
      0: begin
        refuse_value(OP_WRITE_LAMBDA, 32'h4000_0000);
        status_check(M_ALL & ~M_ESTIMATES & ~M_BANKS & ~M_BUSY, "refused lambda");
        send_single(OP_WRITE_LAMBDA, 32'h3FF0_0000);
      end
      1: begin
        refuse_value(OP_WRITE_DELTA_INV, 32'h007F_FFFF);
        send_single(OP_WRITE_DELTA_INV, 32'h0400_0000);
      end
      2: begin
        set = reg_pending;
        set.tap_en = '1;
        set.order_en = 2'b11;
        send_single(OP_WRITE_ENABLES, enables_payload(set));
        reg_pending.order_en = set.order_en;
        reg_pending.tap_en = set.tap_en;
        reg_ready = 1'b1;
      end
      default: send_bare(OP_RESTART);
    endcase
    st_abandoned++;
    wait_estimator_idle(M_ALL, 20000.0, "restart");
    read_status(status);
    check_status(status, M_ALL & ~M_SKIPPED, "after restart");
    st_skipped = field(status, 4, 1);
  endtask

  task automatic test_config();
    logic [31:0] status[$];
    logic [31:0] coeff[$];
    logic [31:0] words[$];
    logic [31:0] ref_words[$];
    logic [7:0]  tag;
    logic [7:0]  unknown [10];
    coeff_set_t  set;
    watchdog_ns = 200000.0;
    start_run();
    fill_valid_pct = 50;
    rx_ready_pct = 50;
    tx_gap_pct = 20;

    // reset values and layouts
    read_status(status);
    check_status(status, M_ALL, "reset values");
    foreach (status[i]) begin
      if (status[i] !== ((i == 5) ? 32'h0000_0100 : 32'd0)) error($sformatf("status word %0d after reset is %08h", i, status[i]));
    end
    read_coeff(coeff);
    check_coeff(coeff, "reset coefficients");
    if (TAPS == 4 && coeff[2 * TAPS] !== 32'h0F03_0F03) error($sformatf("enable word after reset is %08h", coeff[2 * TAPS]));

    // accepted register values, limits included
    send_single(OP_WRITE_LAMBDA, 32'h3E00_0000);
    send_single(OP_WRITE_LAMBDA, 32'h3FFF_FFFF);
    send_single(OP_WRITE_LAMBDA, DEFAULT_LAMBDA);
    send_single(OP_WRITE_DELTA_INV, 32'h0080_0000);
    send_single(OP_WRITE_DELTA_INV, 32'h4000_0000);
    send_single(OP_WRITE_DELTA_INV, DEFAULT_DELTA_INV);
    send_single(OP_WRITE_FLOOR, 32'h0000_0000);
    send_single(OP_WRITE_FLOOR, 32'h7FFF_FFFF);
    send_single(OP_WRITE_FLOOR, DEFAULT_FLOOR);
    send_bare(OP_RESTART);
    status_check(M_ALL, "accepted register writes");

    // values out of range
    refuse_value(OP_WRITE_LAMBDA, 32'h3DFF_FFFF);
    refuse_value(OP_WRITE_LAMBDA, 32'h4000_0000);
    refuse_value(OP_WRITE_LAMBDA, 32'h0000_0000);
    refuse_value(OP_WRITE_LAMBDA, 32'hBFBE_76C9);
    refuse_value(OP_WRITE_DELTA_INV, 32'h007F_FFFF);
    refuse_value(OP_WRITE_DELTA_INV, 32'h4000_0001);
    refuse_value(OP_WRITE_DELTA_INV, 32'h8080_0000);
    refuse_value(OP_WRITE_FLOOR, 32'h8000_0000);
    refuse_value(OP_WRITE_FLOOR, 32'hFFFF_FFFF);
    status_check(M_ALL, "refused register writes");

    // EVERY
    write_every(255);
    status_check(M_ALL, "EVERY 255");
    write_every(7);
    refuse_value(OP_WRITE_EVERY, 32'd0);
    refuse_value(OP_WRITE_EVERY, 32'd256);
    refuse_value(OP_WRITE_EVERY, 32'h0000_0101);
    refuse_value(OP_WRITE_EVERY, 32'h8000_0001);
    status_check(M_ALL, "EVERY 7 kept");
    write_every(1);

    // enables, reserved bits
    set = reg_pending;
    set.order_en = 2'b10;
    set.tap_en = TAPS'($urandom) | TAPS'(1);
    write_enables(set);
    for (int bit_index = 2; bit_index < 32; bit_index++) begin
      if (bit_index >= 8 && bit_index < 8 + TAPS) continue;
      if (bit_index % 3 != 0 && bit_index != 8 + TAPS && bit_index != 31 && bit_index != 7 && bit_index != 2) continue;
      refuse_value(OP_WRITE_ENABLES, enables_payload(set) | (32'd1 << bit_index));
    end
    coeff_check("enables kept");

    // pending coefficients, well formed and malformed
    write_pending(random_set(30000));
    tag = new_tag();
    words = {};
    words.push_back(header(OP_WRITE_PENDING, tag, TAPS));
    for (int m = 0; m < TAPS - 1; m++) words.push_back($urandom);
    expect_refused(words, ERR_TRUNCATED, "truncated WRITE_PENDING");
    words = {};
    words.push_back(header(OP_WRITE_PENDING, new_tag(), TAPS));
    for (int m = 0; m < TAPS + 2; m++) words.push_back($urandom);
    expect_refused(words, ERR_OVERLONG, "overlong WRITE_PENDING");
    words = {};
    words.push_back(header(OP_WRITE_PENDING, new_tag(), TAPS + 1));
    for (int m = 0; m < TAPS + 1; m++) words.push_back($urandom);
    expect_refused(words, ERR_LENGTH, "WRITE_PENDING with a long length field");
    words = {};
    words.push_back(header(OP_WRITE_PENDING, new_tag(), TAPS - 1));
    for (int m = 0; m < TAPS - 1; m++) words.push_back($urandom);
    expect_refused(words, ERR_LENGTH, "WRITE_PENDING with a short length field");
    words = {};
    words.push_back(header(OP_WRITE_PENDING, new_tag(), TAPS));
    expect_refused(words, ERR_TRUNCATED, "WRITE_PENDING header alone");
    coeff_check("pending kept");

    // swaps
    swap_now();
    words = {};
    words.push_back(header(OP_SWAP_NOW, new_tag(), 1));
    words.push_back($urandom);
    expect_refused(words, ERR_LENGTH, "SWAP_NOW with payload");
    words = {};
    words.push_back(header(OP_SWAP_NOW, new_tag(), 0));
    words.push_back($urandom);
    expect_refused(words, ERR_OVERLONG, "SWAP_NOW without tlast");
    write_pending(random_set(30000));
    swap_now();
    status_check(M_ALL, "swaps counted");

    // Order 3 switched off and on again while pairs flow: a sample corrected with order 3 off keeps p3 = 0, so the
    // first pairs after the swap that enables it again see zero in the order-3 terms of their older taps.
    set = random_set(30000);
    set.order_en = 2'b01;
    load_active(set);
    core_wait(40);
    set = random_set(30000);
    for (int m = 1; m < TAPS; m++) set.c3[m] = (m % 2) ? 16'sh6000 : -16'sh6000;
    load_active(set);
    core_wait(40);
    status_check(M_ALL, "order 3 off and on again");

    // restart and reads, malformed
    words = {};
    words.push_back(header(OP_RESTART, new_tag(), 2));
    words.push_back($urandom);
    words.push_back($urandom);
    expect_refused(words, ERR_LENGTH, "RESTART with payload");
    words = {};
    words.push_back(header(OP_READ_STATUS, new_tag(), 1));
    words.push_back(header(OP_READ_STATUS, new_tag(), 0));
    expect_refused(words, ERR_LENGTH, "READ_STATUS with payload");
    words = {};
    words.push_back(header(OP_READ_COEFF, new_tag(), 0));
    words.push_back(header(OP_READ_COEFF, new_tag(), 0));
    expect_refused(words, ERR_OVERLONG, "READ_COEFF without tlast");
    words = {};
    words.push_back(header(OP_READ_COEFF, new_tag(), 3));
    words.push_back(header(OP_READ_STATUS, new_tag(), 0));
    expect_refused(words, ERR_LENGTH, "READ_COEFF with a length field");
    words = {};
    words.push_back(header(OP_WRITE_LAMBDA, new_tag(), 1));
    expect_refused(words, ERR_TRUNCATED, "WRITE_LAMBDA header alone");
    words = {};
    words.push_back(header(OP_WRITE_FLOOR, new_tag(), 2));
    words.push_back(32'd5);
    words.push_back(32'd5);
    expect_refused(words, ERR_LENGTH, "WRITE_FLOOR with two words");
    words = {};
    words.push_back(header(OP_WRITE_EVERY, new_tag(), 1));
    words.push_back(32'd3);
    words.push_back(32'd3);
    expect_refused(words, ERR_OVERLONG, "WRITE_EVERY with a word too many");
    status_check(M_ALL, "malformed requests");

    // unknown opcodes, with payloads that look like reads and must be discarded too
    unknown = '{8'h00, 8'h0A, 8'h0F, 8'h12, 8'h7F, 8'h80, 8'h90, 8'h91, 8'hFE, 8'hFF};
    foreach (unknown[i]) begin
      words = {};
      words.push_back(header(unknown[i], new_tag(), i % 4));
      for (int k = 0; k < i % 4; k++) words.push_back(header(OP_READ_STATUS, new_tag(), 0));
      expect_refused(words, ERR_OPCODE, $sformatf("opcode %02h", unknown[i]));
    end
    status_check(M_ALL, "unknown opcodes");

    // reference writes
    write_ref();
    status_check(M_ALL, "reference written");
    words = {};
    words.push_back(header(OP_WRITE_REF, new_tag(), REF_WORDS));
    for (int i = 0; i < 10; i++) words.push_back($urandom);
    expect_refused(words, ERR_TRUNCATED, "truncated WRITE_REF");
    st_ref_valid = 1'b0;
    status_check(M_ALL, "truncated reference");
    write_ref();
    pilot_ref_words(ref_words);
    words = {};
    words.push_back(header(OP_WRITE_REF, new_tag(), REF_WORDS));
    foreach (ref_words[i]) words.push_back(ref_words[i]);
    words.push_back($urandom);
    expect_refused(words, ERR_OVERLONG, "overlong WRITE_REF");
    st_ref_valid = 1'b0;
    status_check(M_ALL, "overlong reference");
    write_ref();
    status_check(M_ALL, "reference rewritten");

    // A request refused for its length field is discarded whole with no effect (Palencia-NLC interface, Error
    // response), so the reference stays valid. The windows of the restarts below are captured only if it does.
    words = {};
    words.push_back(header(OP_WRITE_REF, new_tag(), REF_WORDS - 1));
    for (int i = 0; i < 3; i++) words.push_back($urandom);
    expect_refused(words, ERR_LENGTH, "WRITE_REF with a short length field");
    status_check(M_ALL, "reference length refused");

    // restarts of a busy estimator, each by its own request
    rx_ready_pct = 80;
    for (int kind = 0; kind < 4; kind++) begin
      restart_while_busy(kind);
    end
    send_bare(OP_RESTART);
    status_check(M_ALL, "restart while idle");

    // with cfg_out held off the requests back up, and every response comes in order once it opens
    rx_ready_pct = 0;
    begin
      logic [7:0] tags [12];
      longint     accepted_start;
      accepted_start = tx_accepted;
      foreach (tags[i]) begin
        tags[i] = new_tag();
        send1(header(OP_READ_STATUS, tags[i], 0));
      end
      fabric_wait(400);
      if (tx_accepted - accepted_start == 12) error("twelve reads were taken while cfg_out was held off");
      rx_ready_pct = 40;
      foreach (tags[i]) begin
        recv(words, 20000.0);
        if (words.size() != 7 || words[0] !== header(8'h91, tags[i], 6)) begin
          error($sformatf("queued read %0d answered with header %08h", i, words[0]));
        end
      end
    end
    rx_ready_pct = 100;
    tx_gap_pct = 0;
    status_check(M_ALL, "config end");
    expect_no_response(20);
  endtask

  // --------------------------------------------------------------------------
  // Reset runs

  // send a READ_STATUS at once, so that its header waits for cfg_in_tready as the reset ends
  task automatic queue_first_read(output logic [7:0] tag);
    tag = new_tag();
    send1(header(OP_READ_STATUS, tag, 0));
  endtask

  task automatic do_check_first_read(input logic [7:0] tag, input real released_ns, input string where);
    logic [31:0] words[$];
    recv(words, 20000.0);
    check_read_words(words, tag, released_ns, where);
  endtask

  function automatic void check_read_words(input logic [31:0] words[$], input logic [7:0] tag, input real released_ns, input string where);
    logic [31:0] expected[$];
    model_status_words(expected);
    if (words.size() != 7 || words[0] !== header(8'h91, tag, 6)) begin
      error($sformatf("%s: first read answered with %0d words, header %08h", where, words.size(), words[0]));
      return;
    end
    for (int i = 0; i < 6; i++) begin
      if (words[i + 1] !== expected[i]) error($sformatf("%s: status word %0d is %08h, expected %08h", where, i, words[i + 1], expected[i]));
    end
    if (tx_last_accept_ns - released_ns > 40.0 * fabric_period_ns) begin
      error($sformatf("%s: first request taken %0.1f ns after the reset ended", where, tx_last_accept_ns - released_ns));
    end
  endfunction

  // A response is cut by a core reset at a given fabric cycle after its header is first presented.
  task automatic core_cut_response(input int offset);
    logic [31:0] expected[$];
    logic [31:0] words[$];
    logic [31:0] got[$];
    logic [7:0]  tag;
    logic [7:0]  first;
    tag = new_tag();
    model_coeff_words(words);
    expected.push_back(header(8'h90, tag, COEFF_WORDS));
    foreach (words[i]) expected.push_back(words[i]);
    rx_ready_pct = 50;
    send1(header(OP_READ_COEFF, tag, 0));
    wait_out_presented();
    fabric_wait(offset);
    reset_pulse(1'b1, 1'b0, RESET_NS);
    queue_first_read(first);
    rx_ready_pct = 100;
    recv(got, 20000.0);
    check_closed_response(got, expected, $sformatf("core reset %0d cycles into a response", offset));
    check_first_read(first, core_release_ns, "first read after the core reset");
  endtask

  // A WRITE_PENDING is cut by a core reset after some of its beats. The master goes on with the packet,
  // whose remaining beats the block must drop.
  task automatic core_cut_request(input int beats, input int delay);
    coeff_set_t  set;
    logic [31:0] coeff[$];
    longint      accepted_start;
    longint      taken;
    set = random_set(3000);
    accepted_start = tx_accepted;
    send_pending(set, new_tag());
    if (beats == 0) begin
      while (!tx_presented) @(negedge fabric_clk);
    end else begin
      wait_accepted(accepted_start + beats);
    end
    core_wait(delay);
    reset_pulse(1'b1, 1'b0, RESET_NS);
    taken = tx_accepted - accepted_start;
    read_coeff(coeff);
    if (taken == 0) begin
      reg_pending.c2 = set.c2;
      reg_pending.c3 = set.c3;
      reg_ready = 1'b1;
    end
    check_coeff(coeff, $sformatf("core reset after %0d beats of WRITE_PENDING (%0d taken before)", beats, taken));
    if (tx_last_accept_ns - core_release_ns > 80.0 * fabric_period_ns) begin
      error("requests after the core reset were taken late");
    end
  endtask

  // A core reset lands at each core cycle after a READ_STATUS crosses.
  task automatic core_cut_crossing(input int delay);
    logic [31:0] expected[$];
    logic [31:0] words[$];
    logic [31:0] got[$];
    logic [7:0]  tag;
    logic [7:0]  first;
    longint      accepted_start;
    tag = new_tag();
    model_status_words(words);
    expected.push_back(header(8'h91, tag, 6));
    foreach (words[i]) expected.push_back(words[i]);
    accepted_start = tx_accepted;
    send1(header(OP_READ_STATUS, tag, 0));
    wait_accepted(accepted_start + 1);
    core_wait(delay);
    reset_pulse(1'b1, 1'b0, RESET_NS);
    queue_first_read(first);
    recv(got, 20000.0);
    if (got[0] === expected[0]) begin
      check_closed_response(got, expected, $sformatf("core reset %0d cycles after a read crossed", delay));
      recv(got, 20000.0);
    end
    check_read_words(got, first, core_release_ns, "first read after the core reset");
  endtask

  // After a core reset with no samples in between, the first outputs must see a zero history.
  task automatic core_reset_zero_history(input int magnitude);
    coeff_set_t set;
    fill_valid_pct = 100;
    fill_kind = FILL_FULL_SCALE;
    core_wait(30);
    fork
      reset_pulse(1'b1, 1'b0, RESET_NS);
      begin
        core_wait(3);
        fill_valid_pct = 0;
      end
    join
    wait_reset_settled();
    fill_kind = FILL_RANDOM;
    set = reset_set();
    set.c2[1] = 16'sd8192;
    for (int m = 0; m < TAPS; m++) begin
      set.c2[m] += 16'($signed($urandom_range(2 * magnitude)) - magnitude);
      set.c3[m] = 16'($signed($urandom_range(2 * magnitude)) - magnitude);
    end
    load_active(set);
    push_pair(1'b0, 12'd0, 12'd0);
    for (int i = 0; i < TAPS; i++) push_pair(1'b0, random_sample(FILL_RANDOM), random_sample(FILL_RANDOM));
    drain_samples();
    drain_outputs();
    fill_valid_pct = 100;
  endtask

  task automatic test_reset_core();
    watchdog_ns = 300000.0;
    start_run();
    fill_valid_pct = 100;
    fill_pilot = 1'b0;
    core_reset_zero_history(0);
    load_active(random_set(3000));
    for (int offset = 0; offset <= COEFF_WORDS + 1; offset++) begin
      core_cut_response(offset);
      load_active(random_set(3000));
    end
    // Beats are spaced so that some of the packet is still to come when cfg_in_tready falls.
    rx_ready_pct = 100;
    for (int beats = 0; beats <= TAPS + 1; beats++) begin
      for (int delay = 0; delay < 6; delay += 5) begin
        tx_spacing = 6;
        core_cut_request(beats, delay);
        tx_spacing = 0;
        load_active(random_set(3000));
      end
    end
    for (int delay = 0; delay < 12; delay++) begin
      core_cut_crossing(delay);
    end
    core_reset_zero_history(6000);
    status_check(M_ALL, "reset_core end");
  endtask

  // A fabric reset cuts a response at a given fabric cycle after its header is presented, and the rest is lost.
  task automatic fabric_cut_response(input int offset);
    logic [31:0] expected[$];
    logic [31:0] words[$];
    logic [7:0]  tag;
    logic [7:0]  first;
    real         asserted;
    tag = new_tag();
    model_coeff_words(words);
    expected.push_back(header(8'h90, tag, COEFF_WORDS));
    foreach (words[i]) expected.push_back(words[i]);
    rx_ready_pct = 50;
    send1(header(OP_READ_COEFF, tag, 0));
    wait_out_presented();
    fabric_wait(offset);
    asserted = $realtime;
    reset_pulse(1'b0, 1'b1, RESET_NS);
    queue_first_read(first);
    rx_ready_pct = 100;
    fabric_wait(2);
    take_lost_response(expected, asserted + FABRIC_ENTER_NS, 1'b0, $sformatf("fabric reset %0d cycles into a response", offset));
    check_first_read(first, fabric_release_ns, "first read after the fabric reset");
  endtask

  // A WRITE_PENDING is cut by a fabric reset, and the master gives up the packet.
  task automatic fabric_cut_request(input int beats, input int delay);
    coeff_set_t  set;
    logic [31:0] coeff[$];
    longint      accepted_start;
    longint      taken;
    set = random_set(3000);
    accepted_start = tx_accepted;
    send_pending(set, new_tag());
    if (beats == 0) begin
      while (!tx_presented) @(negedge fabric_clk);
    end else begin
      wait_accepted(accepted_start + beats);
    end
    core_wait(delay);
    reset_pulse(1'b0, 1'b1, RESET_NS);
    taken = tx_accepted - accepted_start;
    read_coeff(coeff);
    if (taken == 0 || (taken == TAPS + 1 && coeff[TAPS] === coeff_word(set, 0) && coeff[2 * TAPS][31])) begin
      reg_pending.c2 = set.c2;
      reg_pending.c3 = set.c3;
      reg_ready = 1'b1;
    end
    check_coeff(coeff, $sformatf("fabric reset after %0d beats of WRITE_PENDING (%0d taken)", beats, taken));
    status_check(M_ALL, "counters kept through the fabric reset");
  endtask

  task automatic fabric_cut_crossing(input int delay);
    logic [31:0] expected[$];
    logic [31:0] words[$];
    logic [7:0]  tag;
    logic [7:0]  first;
    longint      accepted_start;
    real         asserted;
    tag = new_tag();
    model_status_words(words);
    expected.push_back(header(8'h91, tag, 6));
    foreach (words[i]) expected.push_back(words[i]);
    accepted_start = tx_accepted;
    send1(header(OP_READ_STATUS, tag, 0));
    wait_accepted(accepted_start + 1);
    core_wait(delay);
    asserted = $realtime;
    reset_pulse(1'b0, 1'b1, RESET_NS);
    queue_first_read(first);
    fabric_wait(2);
    take_lost_response(expected, asserted + FABRIC_ENTER_NS, 1'b0, $sformatf("fabric reset %0d cycles after a read crossed", delay));
    check_first_read(first, fabric_release_ns, "first read after the fabric reset");
  endtask

  // a short window between iterations, so that boundaries and swaps go on through the fabric resets
  task automatic window_between();
    push_random(6, 1'b0);
    push_window(12, 4);
    push_random(6, 1'b0);
    drain_samples();
  endtask

  task automatic test_reset_fabric();
    watchdog_ns = 300000.0;
    start_run();
    fill_valid_pct = 100;
    load_active(random_set(4000));
    for (int offset = 0; offset <= COEFF_WORDS + 1; offset++) begin
      fabric_cut_response(offset);
      window_between();
    end
    rx_ready_pct = 100;
    for (int beats = 0; beats <= TAPS + 1; beats++) begin
      for (int delay = 0; delay < 6; delay += 5) begin
        fabric_cut_request(beats, delay);
        window_between();
      end
    end
    for (int delay = 0; delay < 12; delay++) begin
      fabric_cut_crossing(delay);
    end
    window_between();
    coeff_check("coefficients kept through fabric resets");
    status_check(M_ALL, "reset_fabric end");
  endtask

  // Both resets at once, at each core cycle after a beat crosses in either direction.
  task automatic both_cut(input bit response, input int delay);
    logic [31:0] expected[$];
    logic [31:0] words[$];
    logic [7:0]  tag;
    logic [7:0]  first;
    longint      accepted_start;
    real         asserted;
    load_active(random_set(3000));
    tag = new_tag();
    accepted_start = tx_accepted;
    if (response) begin
      model_coeff_words(words);
      expected.push_back(header(8'h90, tag, COEFF_WORDS));
      foreach (words[i]) expected.push_back(words[i]);
      rx_ready_pct = 60;
      send1(header(OP_READ_COEFF, tag, 0));
      wait_accepted(accepted_start + 1);
    end else begin
      send_pending(random_set(3000), tag);
      wait_accepted(accepted_start + TAPS + 1);
    end
    core_wait(delay);
    asserted = $realtime;
    reset_pulse(1'b1, 1'b1, RESET_NS);
    queue_first_read(first);
    rx_ready_pct = 100;
    fabric_wait(2);
    take_lost_response(expected, asserted + FABRIC_ENTER_NS, 1'b1, $sformatf("both resets %0d cycles after a beat crossed", delay));
    check_first_read(first, core_release_ns, "first read after both resets");
    coeff_check("coefficients after both resets");
  endtask

  task automatic test_reset_both();
    watchdog_ns = 300000.0;

    // The resets must be asserted at power-up. Between that and the reset under test every input is random,
    // garbage packets included, so that reset starts from an arbitrary state.
    #(2.0);
    reset_pulse(1'b1, 1'b1, RESET_NS);
    out_checks_on = 1'b0;
    fabric_checks_on = 1'b0;
    random_inputs = 1'b1;
    cfg_random = 1'b1;
    rx_ready_pct = 50;
    #(200.0 + $urandom_range(200));
    fork
      reset_pulse(1'b1, 1'b1, RESET_NS);
      begin
        #(10.0);
        random_inputs = 1'b0;
        cfg_random = 1'b0;
      end
    join
    begin
      logic [7:0] first;
      rx_q.delete();
      queue_first_read(first);
      rx_ready_pct = 100;
      wait_reset_settled();
      check_first_read(first, core_release_ns, "first read after the random start");
    end
    coeff_check("reset coefficients after the random start");
    fill_valid_pct = 100;
    core_wait(50);

    for (int delay = 0; delay < 16; delay++) begin
      both_cut(1'b0, delay);
      both_cut(1'b1, delay);
    end
    core_reset_zero_history(5000);
    status_check(M_ALL, "reset_both end");
  endtask

  // --------------------------------------------------------------------------
  // windows: lengths, drops, reference writes, boundary timing

  // pending coefficients with the enables that the pending set already has
  function automatic coeff_set_t with_pending_enables(input coeff_set_t set);
    set.order_en = reg_pending.order_en;
    set.tap_en = reg_pending.tap_en;
    return set;
  endfunction

  // the acceptance edge of a later beat, when beats are taken back to back after the one just taken
  function automatic longint last_beat_edge(input int beats);
    return core_edges_at(tx_last_accept_ns + real'(beats - 1) * fabric_period_ns);
  endfunction

  task automatic check_back_to_back(input longint predicted, input string where);
    wait_sent();
    if (core_edges_at(tx_last_accept_ns) != predicted) begin
      error($sformatf("%s: request beats were not taken back to back", where));
    end
  endtask

  task automatic settle_transition(input int t, input string where);
    logic [31:0] coeff[$];
    read_coeff(coeff);
    core_wait(LATENCY + 2);
    close_transition(t);
    reg_pending = sets[trans_to[t]];
    reg_ready = 1'b0;
    st_swaps++;
    check_coeff(coeff, where);
    if (!trans_taken[t]) begin
      error($sformatf("%s: the new set never reached the output", where));
    end else begin
      reg_last_swap = trans_edge[t];
    end
  endtask

  // Edges from the acceptance of a request's last beat to the first pair on the new set, for
  // SWAP_NOW alone or behind a WRITE_PENDING.
  task automatic calibrate_swap(input bit with_pending, output int offset);
    coeff_set_t set;
    int         t;
    longint     accepted_start;
    longint     accept_edge;
    set = with_pending_enables(random_set(3000));
    if (!with_pending) begin
      write_pending(set);
    end
    align_fabric();
    t = open_transition(new_set(set), 1'b0);
    accepted_start = tx_accepted;
    if (with_pending) begin
      send_pending(set, new_tag());
    end
    send_bare(OP_SWAP_NOW);
    wait_accepted(accepted_start + 1);
    accept_edge = last_beat_edge(with_pending ? TAPS + 1 : 1);
    check_back_to_back(last_beat_edge(with_pending ? TAPS + 2 : 1), "swap calibration");
    settle_transition(t, "swap calibration");
    offset = int'(trans_edge[t] - accept_edge);
  endtask

  // A WRITE_PENDING whose last beat is taken at edge F, and a boundary at F + offset, then another one
  // 26 pairs later. The set must land at exactly one of the two.
  task automatic pending_at_boundary(input int offset, output bit at_first);
    coeff_set_t set;
    int         t;
    longint     accepted_start;
    longint     accept_edge;
    longint     boundary;
    set = with_pending_enables(random_set(3000));
    align_fabric();
    t = open_transition(new_set(set), 1'b1);
    accepted_start = tx_accepted;
    send_pending(set, new_tag());
    wait_accepted(accepted_start + 1);
    accept_edge = last_beat_edge(TAPS + 1);
    boundary = accept_edge + offset;
    if (core_cycle >= boundary - 1) fatal("boundary scheduled too late");
    core_wait_until(boundary - 1);
    repeat (6) push_pair(1'b1, random_sample(FILL_MEDIUM), random_sample(FILL_MEDIUM));
    repeat (20) push_pair(1'b0, random_sample(FILL_MEDIUM), random_sample(FILL_MEDIUM));
    repeat (6) push_pair(1'b1, random_sample(FILL_MEDIUM), random_sample(FILL_MEDIUM));
    check_back_to_back(accept_edge, "pending at a boundary");
    drain_samples();
    settle_transition(t, $sformatf("WRITE_PENDING %0d edges before a boundary", offset));
    at_first = trans_edge[t] == boundary;
    if (trans_taken[t] && trans_edge[t] != boundary && trans_edge[t] != boundary + 26) begin
      error($sformatf("set landed at edge %0d, not at a boundary (%0d, %0d)", trans_edge[t], boundary, boundary + 26));
    end
  endtask

  // A boundary swap at X and a SWAP_NOW that would start at X + 7 or X + 8. Either way the second swap
  // must start at X + 8. With a second boundary at X + 8, that boundary swap serves the SWAP_NOW, so only
  // one swap is counted for the two.
  task automatic swap_after_boundary(input int nominal, input int threshold, input int spacing, input bit second_boundary);
    coeff_set_t first;
    coeff_set_t second;
    int         t;
    longint     accepted_start;
    longint     accept_edge;
    longint     final_edge;
    longint     boundary;
    first = with_pending_enables(random_set(3000));
    second = with_pending_enables(random_set(3000));
    write_pending(first);
    if (nominal - spacing > threshold - 2) begin
      $display("note: swap spacing case %0d left out, SWAP_NOW lands %0d edges after WRITE_PENDING becomes visible",
               spacing, nominal - threshold);
      return;
    end
    align_fabric();
    accepted_start = tx_accepted;
    send_pending(second, new_tag());
    send_bare(OP_SWAP_NOW);
    wait_accepted(accepted_start + 1);
    accept_edge = last_beat_edge(TAPS + 1);
    final_edge = last_beat_edge(TAPS + 2);
    boundary = accept_edge + nominal - spacing;
    if (core_cycle >= boundary - 1) fatal("boundary scheduled too late");
    core_wait_until(boundary - 1);
    repeat (6) push_pair(1'b1, random_sample(FILL_MEDIUM), random_sample(FILL_MEDIUM));
    if (second_boundary) begin
      repeat (2) push_pair(1'b0, random_sample(FILL_MEDIUM), random_sample(FILL_MEDIUM));
      repeat (4) push_pair(1'b1, random_sample(FILL_MEDIUM), random_sample(FILL_MEDIUM));
    end
    core_wait_until(boundary);
    t = open_transition(new_set(second), 1'b0);
    check_back_to_back(final_edge, "swap after a boundary");
    drain_samples();
    settle_transition(t, "SWAP_NOW after a boundary swap");
    if (trans_edge[t] != boundary + SWAP_SPACING) begin
      error($sformatf("SWAP_NOW %0d edges after a boundary swap started at +%0d, expected +%0d",
                      spacing - 1, trans_edge[t] - boundary, SWAP_SPACING));
    end
  endtask

  longint first_word_taken;

  // A pilot window of `early` pairs is opened, then a WRITE_REF is sent, and one more pair is registered
  // `offset` edges after the first payload word is taken. That pair closes the window, either as its
  // 1024th pilot pair or as the pilot-low pair after it, and the window counts as captured only if it
  // closed before the write discarded the banks.
  task automatic window_against_ref_write(input int early, input bit closing_pilot, input int offset,
                                          output bit captured);
    logic [31:0] status[$];
    logic [31:0] words[$];
    longint      accepted_start;
    longint      first_word;
    fill_valid_pct = 0;
    pilot_ref_words(words);
    push_pair(1'b0, random_sample(FILL_MEDIUM), random_sample(FILL_MEDIUM));
    repeat (early) push_pair(1'b1, random_sample(FILL_MEDIUM), random_sample(FILL_MEDIUM));
    while (drive_q.size() != 0) @(negedge core_clk);

    // The closing pair may be due before the payload word is taken, so a separate process checks that
    // the word followed its header straight away.
    align_fabric();
    accepted_start = tx_accepted;
    first_word_taken = -1;
    write_ref_words(words);
    fork
      begin
        wait_accepted(accepted_start + 2);
        first_word_taken = core_edges_at(tx_last_accept_ns);
      end
    join_none
    wait_accepted(accepted_start + 1);
    first_word = last_beat_edge(2);
    if (core_cycle >= first_word + offset - 1) fatal("closing pair scheduled too late");
    core_wait_until(first_word + offset - 1);
    push_pair(closing_pilot, random_sample(FILL_MEDIUM), random_sample(FILL_MEDIUM));
    repeat (4) push_pair(1'b0, random_sample(FILL_MEDIUM), random_sample(FILL_MEDIUM));
    drain_samples();
    fill_valid_pct = 100;
    wait_sent();
    if (first_word_taken != first_word) begin
      error($sformatf("first payload word of the WRITE_REF taken at edge %0d, expected %0d", first_word_taken, first_word));
    end

    wait_estimator_idle(M_ALL & ~M_CAPTURED, 20000.0, "window against a reference write");
    read_status(status);
    check_status(status, M_ALL & ~M_CAPTURED & ~M_ABANDONED & ~M_SKIPPED, "window against a reference write");
    st_abandoned = field(status, 3, 0);
    st_skipped = field(status, 4, 1);
    captured = field(status, 0, 0) != st_captured;
    st_captured = field(status, 0, 0);
  endtask

  bit last_published;

  // after an abandoned window, whose updates before the abandon may have been skipped
  task automatic status_check_abandoned(input string where);
    logic [31:0] status[$];
    read_status(status);
    check_status(status, M_ALL & ~M_SKIPPED, where);
    st_skipped = field(status, 4, 1);
  endtask

  // wait for the estimator, then take its publications into the model
  task automatic do_settle_estimates_skipping(input int windows, input int skips, input string where);
    logic [31:0] status[$];
    logic [31:0] coeff[$];
    int          published;
    int          discarded;
    do_wait_estimator_idle(M_ALL, 80000.0, where);
    do_read_status(status);
    published = field(status, 2, 1) - st_published;
    discarded = field(status, 2, 0) - st_discarded;
    if (published + discarded != windows) begin
      error($sformatf("%s: %0d windows gave %0d sets and %0d discards", where, windows, published, discarded));
    end
    if (skips >= 0 && field(status, 4, 1) != ((st_skipped + skips) & 16'hFFFF)) begin
      error($sformatf("%s: %0d updates skipped, expected %0d", where, field(status, 4, 1) - st_skipped, skips));
    end
    adopt_estimates(status);
    if (published != 0) reg_ready = 1'b1;
    check_status(status, M_ALL, where);
    do_read_coeff(coeff);
    last_published = published != 0;
    if (published != 0) begin
      reg_pending = pending_from(coeff);
      reg_ready = 1'b1;
    end
    check_coeff(coeff, where);
  endtask

  task automatic do_estimate_pilot(input int samples, input int noise, input string where);
    push_random(8, 1'b0);
    push_window(samples, noise);
    push_random(4, 1'b0);
    drain_samples();
    st_captured++;
    do_settle_estimates_skipping(1, -1, where);
  endtask

  // take both sets from a READ_COEFF, after a stretch that the model could not follow
  function automatic void resync_sets(input logic [31:0] coeff[$]);
    coeff_set_t active;
    active = reset_set();
    for (int m = 0; m < TAPS; m++) begin
      active.c2[m] = coeff[m][15:0];
      active.c3[m] = coeff[m][31:16];
      reg_pending.c2[m] = coeff[TAPS + m][15:0];
      reg_pending.c3[m] = coeff[TAPS + m][31:16];
    end
    active.order_en = coeff[2 * TAPS][1:0];
    active.tap_en = coeff[2 * TAPS][8 +: TAPS];
    reg_pending.order_en = coeff[2 * TAPS][17:16];
    reg_pending.tap_en = coeff[2 * TAPS][24 +: TAPS];
    reg_ready = coeff[2 * TAPS][31];
    reg_active = new_set(active);
  endfunction

  task automatic test_windows();
    logic [31:0] status[$];
    logic [31:0] words[$];
    coeff_set_t  set;
    int          swap_offset;
    int          pair_offset;
    int          threshold;
    bit          at_first;
    bit          seen_first;
    bit          seen_second;
    watchdog_ns = 400000.0;
    start_run();
    fill_valid_pct = 100;
    fill_kind = FILL_MEDIUM;

    // a core reset released inside a pilot window, so nothing starts until a pilot-low pair
    fill_pilot = 1'b1;
    core_wait(40);
    reset_pulse(1'b1, 1'b0, RESET_NS);
    wait_reset_settled();
    write_pending(random_set(3000));
    core_wait(100);
    status_check(M_ALL, "pilot high across a core reset");
    fill_pilot = 1'b0;
    core_wait(10);
    push_window(12, 4);
    drain_samples();
    status_check(M_ALL, "first window after the reset");
    if (st_seen != 1 || st_swaps != 1) error("the first window after the reset was not counted or did not swap");

    // Boundary timing, with the reference invalid so that nothing is published. The first boundaries of
    // the sweep fall between the beats of the WRITE_PENDING.
    calibrate_swap(1'b0, swap_offset);
    begin
      int check;
      calibrate_swap(1'b0, check);
      if (check != swap_offset) error($sformatf("SWAP_NOW calibration moved from %0d to %0d", swap_offset, check));
    end
    seen_first = 1'b0;
    seen_second = 1'b0;
    threshold = swap_offset + 3;
    for (int offset = 4 - TAPS * 9 / 2; offset <= swap_offset + 2; offset += (offset < swap_offset - 3) ? 3 : 1) begin
      pending_at_boundary(offset, at_first);
      if (at_first && !seen_first) threshold = offset;
      if (!at_first && seen_first) error($sformatf("WRITE_PENDING %0d edges before a boundary missed it, an earlier one did not", offset));
      seen_first |= at_first;
      seen_second |= !at_first;
    end
    if (!seen_first || !seen_second) error("the boundary sweep did not reach both outcomes");
    if (threshold < swap_offset) begin
      error($sformatf("a set written %0d edges before a boundary swapped there, SWAP_NOW takes %0d", threshold, swap_offset));
    end
    $display("note: SWAP_NOW takes effect %0d edges after its beat, WRITE_PENDING reaches a boundary %0d edges after",
             swap_offset, threshold);
    calibrate_swap(1'b1, pair_offset);
    swap_after_boundary(pair_offset, threshold, 7, 1'b0);
    swap_after_boundary(pair_offset, threshold, 8, 1'b0);
    swap_after_boundary(pair_offset, threshold, 7, 1'b1);
    status_check(M_ALL, "swap spacing");

    // WRITE_PENDING cut by tlast leaves the pending set
    write_pending(with_pending_enables(random_set(3000)));
    words = {};
    words.push_back(header(OP_WRITE_PENDING, new_tag(), TAPS));
    words.push_back(32'h1234_5678);
    expect_refused(words, ERR_TRUNCATED, "WRITE_PENDING cut by tlast");
    coeff_check("pending after a cut WRITE_PENDING");
    window_between();
    coeff_check("cut WRITE_PENDING, then a boundary");
    status_check(M_ALL, "boundary tests");

    // the longest window, captured in full
    fill_kind = FILL_RANDOM;
    write_ref();
    write_every(1);
    status_check(M_ALL, "reference written");
    push_random(8, 1'b0);
    push_window(2048, 2);
    push_random(4, 1'b0);
    core_wait(300);
    st_bank0 = 1;
    status_check(M_ALL & ~M_ESTIMATES, "bank 0 filling");
    drain_samples();
    core_wait(20);
    st_captured++;
    st_bank0 = 3;
    st_busy = 1'b1;
    status_check(M_ALL & ~M_ESTIMATES, "bank 0 in use");
    send_bare(OP_RESTART);
    st_abandoned++;
    st_bank0 = 0;
    st_busy = 1'b0;
    wait_estimator_idle(M_ALL, 20000.0, "after the longest window");
    status_check_abandoned("longest window abandoned");

    // an over-long window is cut at 2048 samples
    push_random(8, 1'b0);
    push_window(2048, 2);
    push_random(40, 1'b1);
    push_random(4, 1'b0);
    drain_samples();
    core_wait(20);
    st_captured++;
    st_overlong++;
    st_bank0 = 3;
    st_busy = 1'b1;
    status_check(M_ALL & ~M_ESTIMATES, "over-long window");
    send_bare(OP_RESTART);
    st_abandoned++;
    st_bank0 = 0;
    st_busy = 1'b0;
    wait_estimator_idle(M_ALL, 20000.0, "after the over-long window");
    status_check_abandoned("over-long window abandoned");

    // Two windows fill while a WRITE_LAMBDA restarts the estimator. Bank 0 filled first, so it must be
    // the first one taken.
    begin
      logic [31:0] status2[$];
      longint      accepted_start;
      longint      boundary;
      align_fabric();
      accepted_start = tx_accepted;
      send_single(OP_WRITE_LAMBDA, DEFAULT_LAMBDA);
      wait_accepted(accepted_start + 1);
      boundary = last_beat_edge(2) + swap_offset;
      if (core_cycle >= boundary - 2) fatal("restart window scheduled too late");
      core_wait_until(boundary - 2);
      push_random(1, 1'b0);
      push_window(16, 2);
      push_random(1, 1'b0);
      push_window(4, 2);
      push_random(4, 1'b0);
      drain_samples();
      st_captured += 2;
      repeat (20) begin
        read_status(status2);
        check_status(status2, M_ALL & ~M_ESTIMATES & ~M_BUSY & ~M_BANKS & ~M_READY, "two windows during a restart");
        if (status2[5][4:3] == 2'd3 || status2[5][6:5] == 2'd3) break;
      end
      if (status2[5][6:5] == 2'd3 && status2[5][4:3] == 2'd2) begin
        error("bank 1 was taken ahead of bank 0, which filled first");
      end
      settle_estimates(2, "two windows during a restart");
    end

    // back-to-back windows fill both banks, then drop
    for (int w = 0; w < 4; w++) begin
      push_random(3, 1'b0);
      push_window(16, 2);
    end
    push_random(4, 1'b0);
    drain_samples();
    core_wait(20);
    st_captured += 2;
    st_dropped += 2;
    st_bank0 = 3;
    st_bank1 = 2;
    st_busy = 1'b1;
    status_check(M_ALL & ~M_ESTIMATES, "back-to-back windows");
    st_bank0 = 0;
    st_bank1 = 0;
    st_busy = 1'b0;
    settle_estimates(2, "back-to-back windows");

    // A reference write discards bank 0 in use and bank 1 filling. The discarded window runs past 2048
    // samples, so it counts as over-long all the same.
    push_random(8, 1'b0);
    push_window(32, 2);
    push_random(4, 1'b0);
    drain_samples();
    st_captured++;
    wait_estimator_busy("window before the reference write");
    push_random(2, 1'b0);
    push_window(2048, 2);
    push_random(30, 1'b1);
    push_random(4, 1'b0);
    core_wait(40);
    longest_stall_ns = 0.0;
    begin
      logic [31:0] ref_words[$];
      pilot_ref_words(ref_words);
      write_ref_words(ref_words);
    end
    drain_samples();
    for (int w = 0; w < 2; w++) begin
      push_random(4, 1'b0);
      push_window(16, 2);
    end
    push_random(4, 1'b0);
    drain_samples();
    wait_sent();
    st_abandoned++;
    st_overlong++;
    read_status(status);
    check_status(status, M_ALL & ~M_BUSY & ~M_BANKS & ~M_SKIPPED, "windows during a reference write");
    st_skipped = field(status, 4, 1);
    if (longest_stall_ns > 400.0 * core_period_ns + 5.0 * fabric_period_ns) begin
      error($sformatf("the reference write held cfg_in_tready low for %0.1f ns", longest_stall_ns));
    end
    if (status[5][6:2] !== 5'd0) error($sformatf("banks or estimator not free after the reference write (state %08h)", status[5]));
    estimate_window(16, "window after the reference write");

    // enables written while the estimator is busy and a pilot window is open
    push_random(8, 1'b0);
    push_window(64, 2);
    push_random(4, 1'b0);
    drain_samples();
    st_captured++;
    wait_estimator_busy("window before the enable change");
    push_random(2, 1'b0);
    push_window(600, 2);
    push_random(4, 1'b0);
    core_wait(60);
    set = reg_pending;
    set.order_en = 2'b01;
    set.tap_en = TAPS'($urandom) | TAPS'(2);
    write_enables(set);
    st_abandoned++;
    drain_samples();
    core_wait(20);
    st_captured++;
    send_bare(OP_RESTART);
    st_abandoned++;
    wait_estimator_idle(M_ALL, 40000.0, "enable change");
    status_check_abandoned("enable change during a window");
    estimate_window(16, "new enables active after the next boundary");
    for (int m = 0; m < TAPS && last_published; m++) begin
      if (reg_pending.c3[m] !== 16'd0 || (!set.tap_en[m] && reg_pending.c2[m] !== 16'd0)) begin
        error($sformatf("the estimator published a disabled term at tap %0d", m));
      end
    end

    // A window that reaches 2048 samples in the cycle in which a reference write discards the banks.
    // Short windows ended by a pilot-low pair find the first edge at which the discard wins.
    begin
      int threshold;
      bit captured;
      threshold = -1;
      for (int offset = 0; offset < 12 && threshold < 0; offset++) begin
        window_against_ref_write(1, 1'b0, offset, captured);
        if (offset == 0 && !captured) fatal("a window ended with the first payload word of a WRITE_REF was discarded");
        if (!captured) threshold = offset;
      end
      if (threshold < 0) fatal("no window was discarded by the WRITE_REF");
      $display("note: a window ending %0d edges after the first WRITE_REF payload word is discarded", threshold);
      window_against_ref_write(MAX_WINDOW_PAIRS - 1, 1'b1, threshold - 1, captured);
      if (!captured) error("a window cut at 2048 samples just before the discard was not captured");
      window_against_ref_write(MAX_WINDOW_PAIRS - 1, 1'b1, threshold, captured);
      if (captured) error("a window cut at 2048 samples in the cycle of the discard was counted as captured");
    end
  endtask

  // --------------------------------------------------------------------------
  // estimator: vectors from the model

  localparam int CASE_WORDS = 1 << 18;
  localparam logic [31:0] CASE_MAGIC = 32'h4E4C_4301;
  localparam logic [31:0] CASE_END = 32'h4E4C_43FF;

  logic [31:0] case_words [CASE_WORDS];

  task automatic run_case(input string file);
    int          fd;
    int          index;
    int          windows;
    int          samples;
    int          group;
    longint      window_end;
    logic [31:0] flags;
    logic [31:0] status[$];
    logic [31:0] coeff[$];
    logic [31:0] words[$];
    fd = $fopen(file, "r");
    if (fd == 0) begin
      error($sformatf("case file %s is missing", file));
      return;
    end
    $fclose(fd);
    for (int i = 0; i < CASE_WORDS; i++) case_words[i] = 32'hDEAD_0BAD;
    $readmemh(file, case_words);
    if (case_words[0] !== CASE_MAGIC || case_words[1] !== 32'(TAPS)) begin
      error($sformatf("%s: header %08h %08h, expected magic %08h and TAPS %0d", file, case_words[0], case_words[1], CASE_MAGIC, TAPS));
      return;
    end
    $display("case %s: %0d windows", file, case_words[6]);

    reset_pulse(1'b1, 1'b1, RESET_NS);
    wait_reset_settled();
    fill_valid_pct = 100;
    fill_kind = FILL_RANDOM;
    send_single(OP_WRITE_LAMBDA, case_words[2]);
    send_single(OP_WRITE_DELTA_INV, case_words[3]);
    send_single(OP_WRITE_FLOOR, case_words[4]);
    send_single(OP_WRITE_ENABLES, case_words[5]);
    reg_pending.order_en = case_words[5][1:0];
    reg_pending.tap_en = case_words[5][8 +: TAPS];
    reg_ready = 1'b1;
    write_every(1);
    words = {};
    for (int i = 0; i < REF_WORDS; i++) words.push_back(case_words[7 + i]);
    write_ref_words(words);
    wait_sent();
    st_ref_valid = 1'b1;

    // Refused settings must leave the case's own in use. The restart would load P from a wrongly stored delta_inv
    // and take 1/lambda from a wrongly stored lambda, so every estimate of the case below also checks the refusals.
    refuse_value(OP_WRITE_LAMBDA, 32'h4000_0000);
    refuse_value(OP_WRITE_DELTA_INV, (case_words[3] < 32'h2000_0000) ? 32'h4000_0001 : 32'h007F_FFFF);
    refuse_value(OP_WRITE_FLOOR, 32'h8000_0000);
    send_bare(OP_RESTART);
    status_check(M_ALL, "case setup");
    coeff_check("case setup");

    windows = int'(case_words[6]);
    index = 7 + REF_WORDS;
    for (int w = 0; w < windows; w += group) begin
      int pending_index;
      int published;
      int discarded;
      int skipped;

      // The last two windows go back to back, so that the second is captured to bank 1 while the first
      // is estimated. When the first ends early its set may swap in at the second boundary, so the
      // output data is not judged across the pair.
      group = (windows >= 2 && w == windows - 2) ? 2 : 1;
      data_blind = group == 2;
      published = 0;
      discarded = 0;
      skipped = 0;
      push_random(16, 1'b0);
      for (int k = 0; k < group; k++) begin
        samples = int'(case_words[index]);
        if (samples < 2 || samples > 2048 || samples % 2 != 0) begin
          error($sformatf("%s: window %0d has length %0d", file, w + k, samples));
          data_blind = 1'b0;
          return;
        end
        for (int pair = 0; pair < samples / 2; pair++) begin
          push_pair(1'b1, case_words[index + 1 + pair][11:0], case_words[index + 1 + pair][23:12]);
        end
        push_random(4, 1'b0);
        index += 1 + samples / 2;
        flags = case_words[index];
        published += flags[0];
        discarded += flags[1];
        skipped += int'(flags[31:16]);
        pending_index = index + 1;
        index += 1 + TAPS;
        st_captured++;
      end
      drain_samples();
      window_end = core_cycle;

      wait_estimator_idle(M_ALL, 400.0 * real'(samples) * core_period_ns * 200.0, "case window");
      if (group == 1 && samples >= 256 && core_cycle - window_end > 150 * (samples - TAPS + 1) + 2000) begin
        error($sformatf("%s window %0d: %0d samples took %0d cycles, over 150 an update", file, w, samples, core_cycle - window_end));
      end
      st_published += published;
      st_discarded += discarded;
      st_skipped += skipped;
      if (published != 0) reg_ready = 1'b1;
      read_status(status);
      check_status(status, data_blind ? M_ALL & ~M_READY & ~M_SWAPS : M_ALL, $sformatf("%s window %0d", file, w + group - 1));
      adopt_estimates(status);
      st_swaps = field(status, 3, 1);

      read_coeff(coeff);
      for (int m = 0; m < TAPS; m++) begin
        if (coeff[TAPS + m] !== case_words[pending_index + m]) begin
          error($sformatf("%s window %0d: pending word %0d is %08h, expected %08h", file, w + group - 1, m,
                          coeff[TAPS + m], case_words[pending_index + m]));
        end
        reg_pending.c2[m] = case_words[pending_index + m][15:0];
        reg_pending.c3[m] = case_words[pending_index + m][31:16];
      end
      if (data_blind) begin
        resync_sets(coeff);
        reg_last_swap = core_cycle;
        data_blind = 1'b0;
      end
      check_coeff(coeff, $sformatf("%s window %0d", file, w + group - 1));
    end
    if (case_words[index] !== CASE_END) begin
      error($sformatf("%s: end marker %08h at word %0d", file, case_words[index], index));
    end
  endtask

  task automatic test_estimator();
    string files[$];
    string single;
    watchdog_ns = 2.0e6;
    if ($value$plusargs("case=%s", single)) begin
      files.push_back(single);
    end else begin
      files.push_back("tests/cases/est_planted.mem");
      files.push_back("tests/cases/est_dark.mem");
      files.push_back("tests/cases/est_order2.mem");
      files.push_back("tests/cases/est_saturate.mem");
      files.push_back("tests/cases/est_long.mem");
    end
    start_run();
    foreach (files[i]) run_case(files[i]);
  endtask

  // --------------------------------------------------------------------------
  // review: one check for each design-review finding that the ports can show

  // Responses held in the block by cfg_out_tready low, with the core stalled inside a later one, then a reset.
  // Only the presented beat of the first response may come out, closed by the abort word after a core reset.
  task automatic held_response_reset(input bit core, input bit fabric);
    logic [31:0] expected[$];
    logic [31:0] words[$];
    logic [31:0] got[$];
    logic [7:0]  tag;
    logic [7:0]  first;
    real         asserted;
    tag = new_tag();
    model_coeff_words(words);
    expected.push_back(header(8'h90, tag, COEFF_WORDS));
    foreach (words[i]) expected.push_back(words[i]);
    rx_ready_pct = 0;
    send1(header(OP_READ_COEFF, tag, 0));
    send1(header(OP_READ_COEFF, new_tag(), 0));
    send1(header(OP_READ_STATUS, new_tag(), 0));
    wait_out_presented();
    wait_sent();
    fabric_wait(20);
    asserted = $realtime;
    reset_pulse(core, fabric, RESET_NS);
    queue_first_read(first);
    rx_ready_pct = 100;
    if (core && !fabric) begin
      recv(got, 20000.0);
      if (got.size() != 2 || got[0] !== expected[0] || got[1] !== ABORT_WORD) begin
        error($sformatf("held response after a core reset: %0d beats, %08h %08h", got.size(), got[0], (got.size() > 1) ? got[1] : 32'd0));
      end
    end else begin
      fabric_wait(2);
      take_lost_response(expected, asserted + FABRIC_ENTER_NS, core, "held response after a fabric reset");
    end
    check_first_read(first, fabric ? fabric_release_ns : core_release_ns, "first read after the held response");
    expect_no_response(30);
  endtask

  bit windows_running;

  task automatic push_windows_forever();
    while (windows_running) begin
      push_random(4, 1'b0);
      push_window(16, 2);
      while (drive_q.size() > 4) @(negedge core_clk);
    end
  endtask

  task automatic test_review();
    logic [31:0] status[$];
    logic [31:0] coeff[$];
    logic [31:0] words[$];
    logic [31:0] ref_words[$];
    logic [31:0] result_plain[$];
    coeff_set_t  set;
    real         start;
    real         bound;
    longint      accepted_start;
    watchdog_ns = 400000.0;
    start_run();

    // DR1 from power-up: c2[1] = 0.5 and a pair (0, 0) must give 0
    set = reset_set();
    set.c2[1] = 16'sd8192;
    load_active(set);
    push_pair(1'b0, 12'd0, 12'd0);
    push_random(TAPS, 1'b0);
    drain_samples();
    drain_outputs();

    // DR1 after a core reset in mid-traffic
    core_reset_zero_history(0);
    core_reset_zero_history(3000);

    // DR3: a response held in the block, then each reset
    held_response_reset(1'b1, 1'b0);
    held_response_reset(1'b0, 1'b1);
    held_response_reset(1'b1, 1'b1);
    load_active(random_set(3000));

    // DR5: a truncated reference and a fabric reset inside a reference write
    fill_valid_pct = 100;
    write_ref();
    status_check(M_ALL, "reference written");
    pilot_ref_words(ref_words);
    words = {};
    words.push_back(header(OP_WRITE_REF, new_tag(), REF_WORDS));
    for (int i = 0; i < 600; i++) words.push_back(ref_words[i]);
    expect_refused(words, ERR_TRUNCATED, "reference cut at word 601");
    st_ref_valid = 1'b0;
    status_check(M_ALL, "after the truncated reference");
    push_random(8, 1'b0);
    push_window(16, 2);
    push_random(4, 1'b0);
    drain_samples();
    core_wait(3000);
    status_check(M_ALL, "window with no valid reference");
    write_ref();
    status_check(M_ALL, "reference rewritten");
    accepted_start = tx_accepted;
    write_ref_words(ref_words);
    wait_accepted(accepted_start + 300);
    reset_pulse(1'b0, 1'b1, RESET_NS);
    st_ref_valid = 1'b0;
    wait_reset_settled();
    status_check(M_ALL, "after a fabric reset inside the reference");
    push_random(8, 1'b0);
    push_window(16, 2);
    push_random(4, 1'b0);
    drain_samples();
    core_wait(3000);
    status_check(M_ALL, "window after the cut reference");
    write_ref();
    estimate_window(16, "window after a good reference");

    // DR4: every update of a dark window is skipped, so N1 D N2 publishes what N1 N2 publishes
    send_bare(OP_RESTART);
    estimate_pilot(24, 0, "N1");
    estimate_pilot(24, 0, "N2");
    result_plain = {};
    for (int m = 0; m < TAPS; m++) result_plain.push_back(coeff_word(reg_pending, m));
    send_bare(OP_RESTART);
    estimate_pilot(24, 0, "N1 before the dark window");
    swap_now();
    push_random(8, 1'b0);
    push_dark_window(32);
    push_random(4, 1'b0);
    drain_samples();
    st_captured++;
    settle_estimates_skipping(0, 32 - TAPS + 1, "dark window");
    estimate_pilot(24, 0, "N2 after the dark window");
    for (int m = 0; m < TAPS; m++) begin
      if (coeff_word(reg_pending, m) !== result_plain[m]) begin
        error($sformatf("after the dark window N2 published %08h at word %0d, without it %08h", coeff_word(reg_pending, m), m,
                        result_plain[m]));
      end
    end

    // DR2: a reference write while windows keep coming at EVERY = 1, then a status read
    write_every(1);
    windows_running = 1'b1;
    data_blind = 1'b1;
    fork
      push_windows_forever();
    join_none
    core_wait(3000);
    rx_ready_pct = 100;
    start = $realtime;
    write_ref_words(ref_words);
    read_status(status);
    bound = real'(REF_WORDS + 1 + 1 + 7) * fabric_period_ns + 400.0 * core_period_ns + 40.0 * fabric_period_ns;
    if ($realtime - start > bound) begin
      error($sformatf("status read behind a reference write answered after %0.1f ns, bound %0.1f ns", $realtime - start, bound));
    end
    if (status[5][0] !== 1'b1) error("reference not valid after the write");
    if (field(status, 3, 0) == st_abandoned) error("the reference write abandoned no window");
    if (field(status, 1, 1) == st_dropped) error("back-to-back windows dropped none");
    windows_running = 1'b0;
    drain_samples();
    wait_estimator_idle(M_SEEN | M_REFUSED | M_OVERLONG | M_EVERY | M_REF_VALID, 100000.0, "after DR2");
    read_status(status);
    st_captured = field(status, 0, 0);
    st_dropped = field(status, 1, 1);
    st_abandoned = field(status, 3, 0);
    st_swaps = field(status, 3, 1);
    adopt_estimates(status);
    read_coeff(coeff);
    resync_sets(coeff);
    reg_last_swap = core_cycle;
    data_blind = 1'b0;
    check_status(status, M_ALL, "after DR2");
    push_random(50, 1'b0);
    drain_samples();
    coeff_check("after DR2");
  endtask

  // --------------------------------------------------------------------------
  // Configuration steps run in one process, because the simulator copies a task body into every caller

  localparam int SVC_READ_STATUS = 1;
  localparam int SVC_READ_COEFF = 2;
  localparam int SVC_STATUS_CHECK = 3;
  localparam int SVC_COEFF_CHECK = 4;
  localparam int SVC_EXPECT_ERROR = 5;
  localparam int SVC_EXPECT_REFUSED = 6;
  localparam int SVC_REFUSE_VALUE = 7;
  localparam int SVC_WRITE_PENDING = 8;
  localparam int SVC_WRITE_ENABLES = 9;
  localparam int SVC_SWAP_NOW = 10;
  localparam int SVC_LOAD_ACTIVE = 11;
  localparam int SVC_WRITE_REF = 12;
  localparam int SVC_WRITE_EVERY = 13;
  localparam int SVC_WAIT_IDLE = 14;
  localparam int SVC_WAIT_BUSY = 15;
  localparam int SVC_SETTLE = 16;
  localparam int SVC_ESTIMATE = 17;
  localparam int SVC_FIRST_READ = 18;

  int          svc_cmd;
  bit          svc_busy = 1'b0;
  int          svc_int;
  int          svc_int2;
  real         svc_real;
  string       svc_where;
  logic [7:0]  svc_op;
  logic [7:0]  svc_tag;
  logic [31:0] svc_value;
  coeff_set_t  svc_set;
  logic [31:0] svc_words[$];
  logic [31:0] svc_result[$];

  initial begin
    svc_cmd = 0;
  end

  task automatic svc(input int cmd);
    if (trace) $display("%0.3f ns: service %0d %s", $realtime, cmd, svc_where);
    svc_cmd = cmd;
    svc_busy = 1'b1;
    wait (!svc_busy);
  endtask

  initial begin : service
    forever begin
      wait (svc_busy);
      case (svc_cmd)
        SVC_READ_STATUS: do_read_status(svc_result);
        SVC_READ_COEFF: do_read_coeff(svc_result);
        SVC_STATUS_CHECK: do_status_check(svc_int, svc_where);
        SVC_COEFF_CHECK: do_coeff_check(svc_where);
        SVC_EXPECT_ERROR: do_expect_error(svc_op, svc_tag, svc_int, svc_where);
        SVC_EXPECT_REFUSED: do_expect_refused(svc_words, svc_int, svc_where);
        SVC_REFUSE_VALUE: do_refuse_value(svc_op, svc_value);
        SVC_WRITE_PENDING: do_write_pending(svc_set);
        SVC_WRITE_ENABLES: do_write_enables(svc_set);
        SVC_SWAP_NOW: do_swap_now();
        SVC_LOAD_ACTIVE: do_load_active(svc_set);
        SVC_WRITE_REF: do_write_ref();
        SVC_WRITE_EVERY: do_write_every(svc_int);
        SVC_WAIT_IDLE: do_wait_estimator_idle(svc_int, svc_real, svc_where);
        SVC_WAIT_BUSY: do_wait_estimator_busy(svc_where);
        SVC_SETTLE: do_settle_estimates_skipping(svc_int, svc_int2, svc_where);
        SVC_ESTIMATE: do_estimate_pilot(svc_int, svc_int2, svc_where);
        SVC_FIRST_READ: do_check_first_read(svc_tag, svc_real, svc_where);
        default: fatal("unknown service request");
      endcase
      svc_busy = 1'b0;
    end
  end

  task automatic read_status(output logic [31:0] status[$]);
    svc(SVC_READ_STATUS);
    status = svc_result;
  endtask

  task automatic read_coeff(output logic [31:0] coeff[$]);
    svc(SVC_READ_COEFF);
    coeff = svc_result;
  endtask

  task automatic status_check(input int mask, input string where);
    svc_int = mask;
    svc_where = where;
    svc(SVC_STATUS_CHECK);
  endtask

  task automatic coeff_check(input string where);
    svc_where = where;
    svc(SVC_COEFF_CHECK);
  endtask

  task automatic expect_error(input logic [7:0] opcode, input logic [7:0] tag, input int code, input string what);
    svc_op = opcode;
    svc_tag = tag;
    svc_int = code;
    svc_where = what;
    svc(SVC_EXPECT_ERROR);
  endtask

  task automatic expect_refused(input logic [31:0] words[$], input int code, input string what);
    svc_words = words;
    svc_int = code;
    svc_where = what;
    svc(SVC_EXPECT_REFUSED);
  endtask

  task automatic refuse_value(input logic [7:0] opcode, input logic [31:0] value);
    svc_op = opcode;
    svc_value = value;
    svc(SVC_REFUSE_VALUE);
  endtask

  task automatic write_pending(input coeff_set_t set);
    svc_set = set;
    svc(SVC_WRITE_PENDING);
  endtask

  task automatic write_enables(input coeff_set_t set);
    svc_set = set;
    svc(SVC_WRITE_ENABLES);
  endtask

  task automatic swap_now();
    svc(SVC_SWAP_NOW);
  endtask

  task automatic load_active(input coeff_set_t set);
    svc_set = set;
    svc(SVC_LOAD_ACTIVE);
  endtask

  task automatic write_ref();
    svc(SVC_WRITE_REF);
  endtask

  task automatic write_every(input int every);
    svc_int = every;
    svc(SVC_WRITE_EVERY);
  endtask

  task automatic wait_estimator_idle(input int mask, input real timeout_ns, input string where);
    svc_int = mask;
    svc_real = timeout_ns;
    svc_where = where;
    svc(SVC_WAIT_IDLE);
  endtask

  task automatic wait_estimator_busy(input string where);
    svc_where = where;
    svc(SVC_WAIT_BUSY);
  endtask

  task automatic settle_estimates_skipping(input int windows, input int skips, input string where);
    svc_int = windows;
    svc_int2 = skips;
    svc_where = where;
    svc(SVC_SETTLE);
  endtask

  task automatic settle_estimates(input int windows, input string where);
    settle_estimates_skipping(windows, -1, where);
  endtask

  task automatic estimate_pilot(input int samples, input int noise, input string where);
    svc_int = samples;
    svc_int2 = noise;
    svc_where = where;
    svc(SVC_ESTIMATE);
  endtask

  task automatic estimate_window(input int samples, input string where);
    estimate_pilot(samples, 2, where);
  endtask

  task automatic check_first_read(input logic [7:0] tag, input real released_ns, input string where);
    svc_tag = tag;
    svc_real = released_ns;
    svc_where = where;
    svc(SVC_FIRST_READ);
  endtask

  // --------------------------------------------------------------------------
  // Run

  function automatic int name_hash(input string text);
    int hash;
    hash = 17;
    for (int i = 0; i < text.len(); i++) hash = hash * 31 + int'(text[i]);
    return hash;
  endfunction

  initial begin : main
    windows_running = 1'b0;
    last_published = 1'b0;
    trace = $test$plusargs("trace");
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 0.8888;
    fabric_period_ns = 4.0;
    seed = seed ^ name_hash(test_name) ^ int'($urandom);
    void'($urandom(seed));
    fabric_phase_ns = real'($urandom_range(3999)) / 1000.0;
    tag_seed = 8'($urandom);
    make_pilot();
    $display("test %s, seed %0d, core period %0.4f ns, fabric phase %0.3f ns", test_name, seed, core_period_ns, fabric_phase_ns);
    setup_done = 1'b1;

    case (test_name)
      "workload": test_workload();
      "idle": test_idle();
      "partial": test_partial();
      "reset_core": test_reset_core();
      "reset_fabric": test_reset_fabric();
      "reset_both": test_reset_both();
      "config": test_config();
      "windows": test_windows();
      "extremes": test_extremes();
      "estimator": test_estimator();
      "review": test_review();
      default: error($sformatf("unknown test %s", test_name));
    endcase

    fill_valid_pct = 0;
    drain_samples();
    drain_outputs();
    expect_no_response(10);
    if (tx_q.size() != 0) error("requests left unsent");
    if (errors == 0) begin
      $display("checked %0d outputs", checked_outputs);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
