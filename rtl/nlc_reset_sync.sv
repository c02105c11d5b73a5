// Reset synchronizer, three flops, synchronous assertion and release
module nlc_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst
);

  logic [2:0] stages;

  always_ff @(posedge clk) begin
    stages <= {stages[1:0], ~rst_n_async};
  end

  assign rst = stages[2];

endmodule
