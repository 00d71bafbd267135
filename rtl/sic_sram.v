// Coefficient SRAM of the partition, one 256 x 128 kit macro, clocked only on
// cycles with an access.
module sic_sram (
  input  wire         clk,
  input  wire         test_enable,
  input  wire         enable,
  input  wire         write,
  input  wire [7:0]   address,
  input  wire [127:0] write_data,
  output wire [127:0] read_data
);

  wire sram_clk;

  // The enable comes from the port register that also drives ce_in, so the
  // gate opens for exactly the edges that access the macro.
  sic_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (sram_clk)
  );

  fakeram_256x128 u_ram (
    .clk     (sram_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
