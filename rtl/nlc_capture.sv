// Pilot window capture into two SRAM banks.
// Every pilot window is tracked from its boundary pair to the first valid pair with pilot low, and the window
// counter picks one window in EVERY for the estimator. A picked window is written into a free bank (bank 0
// first) at one 64-bit word per two pairs, cut at 2,048 samples, and the bank turns full with its length.
// The estimator takes full banks oldest first and reads them through the same SRAMs while they are in use.
module nlc_capture (
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,

  input  logic            s1_valid,
  input  logic            s1_pilot,
  input  logic            s1_boundary,
  input  logic [23:0]     s1_data,

  input  logic            ref_valid,
  input  logic            ref_wr_req,
  input  logic            ref_write_start,
  input  logic [7:0]      every,
  input  logic            every_we,

  input  logic            est_take,
  input  logic            est_release,
  input  logic            est_rd_en,
  input  logic            est_rd_bank,
  input  logic [8:0]      est_rd_word,
  output logic [63:0]     est_rd_data,

  output logic [1:0][1:0] bank_state,
  output logic            full_available,
  output logic            oldest_full_bank,
  output logic [11:0]     oldest_full_len,

  output logic            window_seen,
  output logic            window_captured,
  output logic            window_dropped,
  output logic            window_overlong
);

  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] FILLING = 2'd1;
  localparam logic [1:0] FULL = 2'd2;
  localparam logic [1:0] IN_USE = 2'd3;

  localparam logic [10:0] MAX_PAIRS = 11'd1024;

  // local input registers
  logic        pair_valid;
  logic        pair_pilot;
  logic        pair_boundary;
  logic [23:0] pair_data;
  logic        input_clk;

  nlc_clock_gate input_gate (
    .clk         (clk),
    .enable      (s1_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      pair_valid <= 1'b0;
      pair_pilot <= 1'b0;
      pair_boundary <= 1'b0;
    end else begin
      pair_valid <= s1_valid;
      pair_pilot <= s1_pilot;
      pair_boundary <= s1_boundary;
    end
  end

  always_ff @(posedge input_clk) begin
    pair_data <= s1_data;
  end

  // configuration inputs, registered to stay aligned with the pair registers
  logic       reference_valid;
  logic       reference_busy;
  logic       discard;
  logic       every_clear;
  logic [7:0] window_every;

  always_ff @(posedge clk) begin
    if (rst) begin
      reference_valid <= 1'b0;
      reference_busy <= 1'b0;
      discard <= 1'b0;
      every_clear <= 1'b0;
      window_every <= 8'd1;
    end else begin
      reference_valid <= ref_valid;
      reference_busy <= ref_wr_req;
      discard <= ref_write_start;
      every_clear <= every_we;
      window_every <= every;
    end
  end

  logic [31:0] pair_word;

  assign pair_word = {{4{pair_data[23]}}, pair_data[23:12], {4{pair_data[11]}}, pair_data[11:0]};

  // window events
  logic        window_open;
  logic [10:0] window_pairs;
  logic [7:0]  window_count;
  logic        filling;
  logic        fill_bank;

  logic start_pair;
  logic continue_pair;
  logic end_pair;
  logic picked;
  logic open_allowed;
  logic bank0_free;
  logic bank1_free;
  logic open_fill;
  logic drop;
  logic capture_pair;
  logic cut;
  logic overlong;
  logic fill_done;
  logic open_bank;

  assign start_pair = pair_valid & pair_boundary;
  assign continue_pair = pair_valid & pair_pilot & ~pair_boundary & window_open;
  assign end_pair = pair_valid & ~pair_pilot & window_open;

  assign picked = (window_count == 8'd0);
  assign open_allowed = reference_valid & ~reference_busy & ~discard;
  assign bank0_free = (bank_state[0] == FREE);
  assign bank1_free = (bank_state[1] == FREE);
  assign open_fill = start_pair & picked & open_allowed & (bank0_free | bank1_free);
  assign drop = start_pair & picked & open_allowed & ~bank0_free & ~bank1_free;
  assign open_bank = ~bank0_free;

  assign capture_pair = continue_pair & filling & (window_pairs < MAX_PAIRS) & ~discard;
  assign cut = continue_pair & filling & (window_pairs == MAX_PAIRS - 11'd1) & ~discard;
  assign overlong = continue_pair & (window_pairs == MAX_PAIRS);
  assign fill_done = cut | (end_pair & filling & ~discard);

  // window tracking
  logic window_clk;

  nlc_clock_gate window_gate (
    .clk         (clk),
    .enable      (pair_valid | every_clear | rst),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    if (rst) begin
      window_open <= 1'b0;
      window_pairs <= '0;
      window_count <= '0;
    end else begin
      if (start_pair) begin
        window_open <= 1'b1;
        window_pairs <= 11'd1;
      end else if (end_pair) begin
        window_open <= 1'b0;
      end else if (continue_pair && window_pairs <= MAX_PAIRS) begin
        // counting stops one past the cut, so the overlong event fires once per window
        window_pairs <= window_pairs + 11'd1;
      end

      if (every_clear) begin
        window_count <= '0;
      end else if (start_pair) begin
        if (window_count + 8'd1 >= window_every) begin
          window_count <= '0;
        end else begin
          window_count <= window_count + 8'd1;
        end
      end
    end
  end

  // bank states
  logic [11:0] bank_length [2];
  logic        last_full_bank;
  logic [1:0]  bank_full;

  assign bank_full[0] = (bank_state[0] == FULL);
  assign bank_full[1] = (bank_state[1] == FULL);
  assign full_available = |bank_full;
  assign oldest_full_bank = (&bank_full) ? ~last_full_bank : bank_full[1];
  assign oldest_full_len = bank_length[oldest_full_bank];

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_state[0] <= FREE;
      bank_state[1] <= FREE;
      filling <= 1'b0;
      fill_bank <= 1'b0;
      last_full_bank <= 1'b0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        case (bank_state[b])
          FREE: begin
            if (open_fill && open_bank == b[0]) begin
              bank_state[b] <= FILLING;
            end
          end
          FILLING: begin
            if (discard) begin
              bank_state[b] <= FREE;
            end else if (fill_done) begin
              bank_state[b] <= FULL;
            end
          end
          FULL: begin
            if (est_take && oldest_full_bank == b[0]) begin
              bank_state[b] <= IN_USE;
            end else if (discard) begin
              bank_state[b] <= FREE;
            end
          end
          default: begin
            if (est_release) begin
              bank_state[b] <= FREE;
            end
          end
        endcase
      end

      if (open_fill) begin
        filling <= 1'b1;
        fill_bank <= open_bank;
      end else if (fill_done || discard) begin
        filling <= 1'b0;
      end

      if (fill_done) begin
        last_full_bank <= fill_bank;
      end
    end
  end

  // bank lengths
  logic [11:0] fill_length;

  assign fill_length = cut ? 12'd2048 : {window_pairs, 1'b0};

  for (genvar b = 0; b < 2; b++) begin : length_regs
    logic        length_clk;
    logic [11:0] length;

    nlc_clock_gate length_gate (
      .clk         (clk),
      .enable      ((fill_done & (fill_bank == 1'(b))) | rst),
      .test_enable (scan_en),
      .gated_clk   (length_clk)
    );

    always_ff @(posedge length_clk) begin
      if (rst) begin
        length <= '0;
      end else begin
        length <= fill_length;
      end
    end

    assign bank_length[b] = length;
  end

  // sample packing
  logic [31:0] half_word;
  logic        half_clk;
  logic        hold_pair;
  logic        write_pair;
  logic        write_tail;

  assign hold_pair = open_fill | (capture_pair & ~window_pairs[0]);
  assign write_pair = capture_pair & window_pairs[0];
  assign write_tail = end_pair & filling & window_pairs[0] & ~discard;

  nlc_clock_gate half_gate (
    .clk         (clk),
    .enable      (hold_pair | rst),
    .test_enable (scan_en),
    .gated_clk   (half_clk)
  );

  always_ff @(posedge half_clk) begin
    half_word <= pair_word;
  end

  // write register
  logic        write_valid;
  logic        write_bank;
  logic [8:0]  write_word;
  logic [63:0] write_data;
  logic        write_clk;
  logic        write_now;

  assign write_now = write_pair | write_tail;

  nlc_clock_gate write_gate (
    .clk         (clk),
    .enable      (write_now | rst),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= write_now;
    end
  end

  always_ff @(posedge write_clk) begin
    if (rst) begin
      write_bank <= 1'b0;
      write_word <= '0;
    end else begin
      write_bank <= fill_bank;
      write_word <= window_pairs[9:1];
    end
    write_data <= write_pair ? {pair_word, half_word} : {32'd0, half_word};
  end

  // SRAM ports, capture writes the filling bank and the estimator reads the bank in use
  logic [3:0]  ram_write;
  logic [3:0]  ram_read;
  logic [7:0]  ram_address [4];
  logic [63:0] ram_data [4];

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      ram_write[r] = write_valid & (write_bank == r[1]) & (write_word[0] == r[0]);
      ram_read[r] = est_rd_en & (est_rd_bank == r[1]) & (est_rd_word[0] == r[0]);
      ram_address[r] = ram_write[r] ? write_word[8:1] : est_rd_word[8:1];
    end
  end

  nlc_sram cap0_a (
    .clk   (clk),
    .ce    (ram_write[0] | ram_read[0]),
    .we    (ram_write[0]),
    .addr  (ram_address[0]),
    .wdata (write_data),
    .rdata (ram_data[0])
  );

  nlc_sram cap0_b (
    .clk   (clk),
    .ce    (ram_write[1] | ram_read[1]),
    .we    (ram_write[1]),
    .addr  (ram_address[1]),
    .wdata (write_data),
    .rdata (ram_data[1])
  );

  nlc_sram cap1_a (
    .clk   (clk),
    .ce    (ram_write[2] | ram_read[2]),
    .we    (ram_write[2]),
    .addr  (ram_address[2]),
    .wdata (write_data),
    .rdata (ram_data[2])
  );

  nlc_sram cap1_b (
    .clk   (clk),
    .ce    (ram_write[3] | ram_read[3]),
    .we    (ram_write[3]),
    .addr  (ram_address[3]),
    .wdata (write_data),
    .rdata (ram_data[3])
  );

  // read data register
  logic       read_valid;
  logic [1:0] read_select;
  logic       read_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= est_rd_en;
    end
    read_select <= {est_rd_bank, est_rd_word[0]};
  end

  nlc_clock_gate read_gate (
    .clk         (clk),
    .enable      (read_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    est_rd_data <= ram_data[read_select];
  end

  // status pulses
  always_ff @(posedge clk) begin
    if (rst) begin
      window_seen <= 1'b0;
      window_captured <= 1'b0;
      window_dropped <= 1'b0;
      window_overlong <= 1'b0;
    end else begin
      window_seen <= start_pair;
      window_captured <= fill_done;
      window_dropped <= drop;
      window_overlong <= overlong;
    end
  end

endmodule
