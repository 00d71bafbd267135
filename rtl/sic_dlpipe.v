// Downlink pass-through, two flop stages
module sic_dlpipe (
  input  wire         core_clk,
  input  wire [255:0] dl_in,
  output wire [255:0] dl_out
);

  // No reset, so the bus keeps flowing through a core reset.
  // The second stage holds the complement. The flops have only an inverted
  // output, so both stages then connect with no inverter.
  reg [255:0] stage1;
  reg [255:0] stage2;

  always @(posedge core_clk) begin
    stage1 <= dl_in;
    stage2 <= ~stage1;
  end

  assign dl_out = ~stage2;

endmodule
