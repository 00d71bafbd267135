// Behavioural model of the kit's integrated clock gating cell: the enable is
// latched while the clock is low.
module ICGx1_ASAP7_75t_L (
  output wire GCLK,
  input  wire ENA,
  input  wire SE,
  input  wire CLK
);

  reg enabled;

  always @(CLK or ENA or SE) begin
    if (!CLK)
      enabled <= ENA | SE;
  end

  assign GCLK = CLK & enabled;

endmodule
