// Core side of the reset handshake, where a core reset raises core_request and halts the core
// halves of both FIFOs. The core logic enters reset (rst) once the fabric acknowledges, leaves it
// when the input is released, and its FIFO halves reopen when the acknowledge falls. A fabric
// request aborts the parser and clears the core halves before core_ack answers it.
module nlc_reset_control (
  input  logic clk,
  input  logic rst_n,

  input  logic fabric_request,
  input  logic fabric_ack,
  output logic core_request,
  output logic core_ack,

  output logic rst,
  output logic fabric_abort,
  output logic fifo_halt,
  output logic fifo_clear
);

  logic pin_reset;
  logic fabric_request_seen;
  logic fabric_ack_seen;
  logic core_reset;

  nlc_reset_sync u_reset_sync (
    .clk         (clk),
    .rst_n_async (rst_n),
    .rst         (pin_reset)
  );

  nlc_sync #(
    .WIDTH (2)
  ) u_fabric_sync (
    .clk (clk),
    .d   ({fabric_request, fabric_ack}),
    .q   ({fabric_request_seen, fabric_ack_seen})
  );

  // Request and reset state. These flops have no reset of their own: a held reset input forces
  // the request, the request draws the acknowledge, and the two settle every other flop here.
  always_ff @(posedge clk) begin
    core_request <= pin_reset | (core_request & ~core_reset);
    if (pin_reset) begin
      core_reset <= core_reset | (core_request & fabric_ack_seen);
    end else begin
      core_reset <= ~core_reset & core_request & fabric_ack_seen;
    end
    core_ack <= fabric_request_seen;
  end

  assign rst = core_reset;
  assign fabric_abort = fabric_request_seen;

  // FIFO core halves
  assign fifo_halt = core_request | core_reset | fabric_ack_seen | fabric_request_seen | core_ack;
  assign fifo_clear = (core_request & fabric_ack_seen) | core_reset | fabric_request_seen;

endmodule
