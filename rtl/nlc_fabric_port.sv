// AXI4-Stream port pair on fabric_clk, where request beats go straight into the cfg_in FIFO and
// responses leave through one output register. The port is closed while either reset handshake
// runs. A core reset that cuts a request makes the port drop the rest of it up to tlast, and one
// that cuts a response closes it with 0xFFFFFFFF and tlast after the beat already presented.
module nlc_fabric_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        core_request,
  input  logic        core_ack,
  output logic        fabric_request,
  output logic        fabric_ack,

  output logic        fifo_halt,
  output logic        fifo_clear,

  input  logic        cfg_in_tvalid,
  input  logic [31:0] cfg_in_tdata,
  input  logic        cfg_in_tlast,
  output logic        cfg_in_tready,

  output logic        cfg_out_tvalid,
  output logic [31:0] cfg_out_tdata,
  output logic        cfg_out_tlast,
  input  logic        cfg_out_tready,

  output logic        in_fifo_valid,
  output logic [32:0] in_fifo_data,
  input  logic        in_fifo_ready,

  input  logic        out_fifo_valid,
  input  logic [32:0] out_fifo_data,
  output logic        out_fifo_ready
);

  logic        rst;
  logic        core_request_seen;
  logic        core_ack_seen;
  logic        fabric_hold;

  logic        in_accept;
  logic        in_open;
  logic        in_drop;

  logic        out_free;
  logic        out_load_fifo;
  logic        out_load_close;
  logic        out_valid;
  logic [32:0] out_beat;
  logic        out_open;
  logic        out_cut;
  logic        out_clk;

  nlc_reset_sync u_reset_sync (
    .clk         (clk),
    .rst_n_async (rst_n),
    .rst         (rst)
  );

  nlc_sync #(
    .WIDTH (2)
  ) u_core_sync (
    .clk (clk),
    .d   ({core_request, core_ack}),
    .q   ({core_request_seen, core_ack_seen})
  );

  // Handshake state, mirroring the core side. No reset: the held fabric reset forces the request
  // and the core acknowledge settles the hold flop.
  always_ff @(posedge clk) begin
    fabric_request <= rst | (fabric_request & ~fabric_hold);
    if (rst) begin
      fabric_hold <= fabric_hold | (fabric_request & core_ack_seen);
    end else begin
      fabric_hold <= ~fabric_hold & fabric_request & core_ack_seen;
    end
    fabric_ack <= core_request_seen;
  end

  // FIFO fabric halves
  assign fifo_halt = rst | fabric_request | fabric_hold | core_ack_seen | core_request_seen | fabric_ack;
  assign fifo_clear = (fabric_request & core_ack_seen) | fabric_hold | core_request_seen;

  // request side
  assign cfg_in_tready = ~fifo_halt & (in_drop | in_fifo_ready);
  assign in_accept = cfg_in_tvalid & cfg_in_tready;
  assign in_fifo_valid = cfg_in_tvalid & ~fifo_halt & ~in_drop;
  assign in_fifo_data = {cfg_in_tlast, cfg_in_tdata};

  always_ff @(posedge clk) begin
    if (rst) begin
      in_open <= 1'b0;
      in_drop <= 1'b0;
    end else begin
      if (in_accept) begin
        in_open <= ~cfg_in_tlast;
      end
      if (core_request_seen & in_open) begin
        in_drop <= 1'b1;
      end else if (in_accept & cfg_in_tlast) begin
        in_drop <= 1'b0;
      end
    end
  end

  // response side
  assign out_free = ~out_valid | cfg_out_tready;
  assign out_fifo_ready = out_free & ~out_cut;
  assign out_load_fifo = out_fifo_ready & out_fifo_valid;
  assign out_load_close = out_free & out_cut;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_open <= 1'b0;
      out_cut <= 1'b0;
    end else begin
      if (out_free) begin
        out_valid <= out_load_fifo | out_load_close;
      end
      if (out_load_close) begin
        out_open <= 1'b0;
      end else if (out_load_fifo) begin
        out_open <= ~out_fifo_data[32];
      end
      out_cut <= ~out_load_close & (out_cut | (core_request_seen & out_open));
    end
  end

  nlc_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load_fifo | out_load_close | rst),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (rst) begin
      out_beat <= '0;
    end else if (out_load_close) begin
      out_beat <= {1'b1, 32'hFFFF_FFFF};
    end else begin
      out_beat <= out_fifo_data;
    end
  end

  assign cfg_out_tvalid = out_valid & ~rst;
  assign cfg_out_tdata = out_beat[31:0];
  assign cfg_out_tlast = out_beat[32];

endmodule
