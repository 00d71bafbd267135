// Coefficient SRAM that keeps the word of one free address only, for proofs
// about the words of the write buffer. Reads of any other address return free
// data. The wrapper's clock gate passes exactly the edges with an access, so
// the model takes every edge and acts only when enabled.
module sic_sram (
  input  wire         clk,
  input  wire         test_enable,
  input  wire         enable,
  input  wire         write,
  input  wire [7:0]   address,
  input  wire [127:0] write_data,
  output wire [127:0] read_data
);

  // The tracked address takes its power-up value and keeps it, and the free
  // data has no driver, so the solver chooses both.
  reg [7:0]   tracked;
  wire [127:0] free_data;

  reg [127:0] word;
  reg [127:0] read_word;
  reg         read_hit = 1'b0;

  always @(posedge clk)
    tracked <= tracked;

  always @(posedge clk) begin
    if (enable) begin
      read_hit <= address == tracked;
      read_word <= word;
      if (write && address == tracked)
        word <= write_data;
    end
  end

  assign read_data = read_hit ? read_word : free_data;

  // word once the access in the port registers is done
  wire [127:0] next_word = (enable && write && address == tracked) ? write_data : word;

endmodule
