// Behavioural ASAP7 clock gate for RTL simulation
module ICGx1_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enabled;

  always @(CLK or ENA or SE) begin
    if (!CLK) enabled <= ENA | SE;
  end

  assign GCLK = CLK & enabled;

endmodule
