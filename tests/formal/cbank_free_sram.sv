// Coefficient SRAM with free read data, for proofs about the write buffer's
// control, which never looks at a word. Free data covers whatever the macro
// returns, so the stand-in can add counterexamples but never hide one.
module sic_sram (
  input  wire         clk,
  input  wire         test_enable,
  input  wire         enable,
  input  wire         write,
  input  wire [7:0]   address,
  input  wire [127:0] write_data,
  output wire [127:0] read_data
);

  // no driver, so the solver chooses the data in every cycle
  wire [127:0] free_data;

  assign read_data = free_data;

endmodule
