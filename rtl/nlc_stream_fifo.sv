// Asynchronous FIFO of eight stream beats, with each half seeing the other's Gray pointer only
// through an nlc_sync. A halted half neither pushes nor pops, and a cleared half returns its
// pointer to zero. The reset handshake clears a half only while the opposite half is halted, so
// both pointers meet at zero and no stale entry is ever read.
module nlc_stream_fifo #(
  parameter int WIDTH = 33
) (
  input  logic             scan_en,

  input  logic             wr_clk,
  input  logic             wr_halt,
  input  logic             wr_clear,
  input  logic             wr_valid,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_ready,

  input  logic             rd_clk,
  input  logic             rd_halt,
  input  logic             rd_clear,
  output logic             rd_valid,
  output logic [WIDTH-1:0] rd_data,
  input  logic             rd_ready
);

  localparam int DEPTH = 8;
  localparam int ADDR_BITS = 3;

  logic [ADDR_BITS:0] wr_binary;
  logic [ADDR_BITS:0] wr_binary_next;
  logic [ADDR_BITS:0] wr_gray;
  logic [ADDR_BITS:0] rd_gray_at_wr;
  logic               wr_full;
  logic               wr_push;
  logic               wr_pointer_clk;

  logic [ADDR_BITS:0] rd_binary;
  logic [ADDR_BITS:0] rd_binary_next;
  logic [ADDR_BITS:0] rd_gray;
  logic [ADDR_BITS:0] wr_gray_at_rd;
  logic               rd_empty;
  logic               rd_pop;
  logic               rd_pointer_clk;

  logic [WIDTH-1:0]   entries [DEPTH];

  // write half
  nlc_sync #(
    .WIDTH (ADDR_BITS + 1)
  ) u_rd_gray_sync (
    .clk (wr_clk),
    .d   (rd_gray),
    .q   (rd_gray_at_wr)
  );

  assign wr_full = (wr_gray == {~rd_gray_at_wr[ADDR_BITS:ADDR_BITS-1], rd_gray_at_wr[ADDR_BITS-2:0]});
  assign wr_ready = ~wr_full & ~wr_halt & ~wr_clear;
  assign wr_push = wr_valid & wr_ready;
  assign wr_binary_next = wr_binary + 1'b1;

  nlc_clock_gate u_wr_pointer_gate (
    .clk         (wr_clk),
    .enable      (wr_push | wr_clear),
    .test_enable (scan_en),
    .gated_clk   (wr_pointer_clk)
  );

  always_ff @(posedge wr_pointer_clk) begin
    if (wr_clear) begin
      wr_binary <= '0;
      wr_gray <= '0;
    end else begin
      wr_binary <= wr_binary_next;
      wr_gray <= wr_binary_next ^ (wr_binary_next >> 1);
    end
  end

  // entries, one gate each
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry;

    nlc_clock_gate u_entry_gate (
      .clk         (wr_clk),
      .enable      ((wr_push & (wr_binary[ADDR_BITS-1:0] == ADDR_BITS'(i))) | wr_clear),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= wr_data;
    end

    assign entries[i] = entry;
  end

  // read half
  nlc_sync #(
    .WIDTH (ADDR_BITS + 1)
  ) u_wr_gray_sync (
    .clk (rd_clk),
    .d   (wr_gray),
    .q   (wr_gray_at_rd)
  );

  assign rd_empty = (rd_gray == wr_gray_at_rd);
  assign rd_valid = ~rd_empty & ~rd_halt & ~rd_clear;
  assign rd_pop = rd_valid & rd_ready;
  assign rd_binary_next = rd_binary + 1'b1;

  // The entry is read across the clock boundary without a register. It was written on the edge
  // that moved the write pointer, and that pointer needs two read edges to get here.
  assign rd_data = entries[rd_binary[ADDR_BITS-1:0]];

  nlc_clock_gate u_rd_pointer_gate (
    .clk         (rd_clk),
    .enable      (rd_pop | rd_clear),
    .test_enable (scan_en),
    .gated_clk   (rd_pointer_clk)
  );

  always_ff @(posedge rd_pointer_clk) begin
    if (rd_clear) begin
      rd_binary <= '0;
      rd_gray <= '0;
    end else begin
      rd_binary <= rd_binary_next;
      rd_gray <= rd_binary_next ^ (rd_binary_next >> 1);
    end
  end

endmodule
