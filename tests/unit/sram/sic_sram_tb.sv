// SRAM wrapper with its clock gate against an SRAM clocked on every edge
`timescale 1ns/1ps
module sic_sram_tb;

  localparam CYCLES = 100000;

  reg          clk = 1'b0;
  reg          test_enable = 1'b0;
  reg          enable = 1'b0;
  reg          write = 1'b0;
  reg  [7:0]   address = 8'd0;
  reg  [127:0] write_data = 128'd0;
  wire [127:0] read_data;

  sic_sram dut (
    .clk         (clk),
    .test_enable (test_enable),
    .enable      (enable),
    .write       (write),
    .address     (address),
    .write_data  (write_data),
    .read_data   (read_data)
  );

  // Reference: the macro's behaviour on a free clock
  reg [127:0] reference_memory [0:255];
  reg [127:0] reference_read;

  always @(posedge clk) begin
    if (enable) begin
      reference_read <= reference_memory[address];
      if (write)
        reference_memory[address] <= write_data;
    end
  end

  always #0.5 clk = ~clk;

  // Edges at the macro's clock pin
  integer macro_edges = 0;
  integer expected_edges = 0;
  always @(posedge dut.u_ram.clk) macro_edges = macro_edges + 1;

  integer cycle;
  integer idle = 0;
  integer errors = 0;
  integer index;

  initial begin
    for (index = 0; index < 256; index = index + 1) begin
      reference_memory[index] = 128'd0;
      dut.u_ram.memory[index] = 128'd0;
    end
    reference_read = 128'd0;
    dut.u_ram.rd_out = 128'd0;

    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      @(posedge clk);
      #0.1;
      if (idle > 0) begin
        idle = idle - 1;
        enable = 1'b0;
      end else begin
        enable = $urandom % 2;
        if ($urandom % 16 == 0)
          idle = $urandom % 64;
      end
      write = $urandom % 2;
      address = $urandom;
      write_data = {$urandom, $urandom, $urandom, $urandom};
      test_enable = (cycle % 20000) >= 15000 && (cycle % 20000) < 15500;
      if (enable || test_enable)
        expected_edges = expected_edges + 1;

      @(negedge clk);
      if (read_data !== reference_read) begin
        errors = errors + 1;
        if (errors <= 5)
          $display("cycle %0d: read data %h, expected %h", cycle, read_data[31:0], reference_read[31:0]);
      end
    end

    @(posedge clk);
    #0.1;
    $display("%0d cycles, %0d macro clock edges, %0d expected", CYCLES, macro_edges, expected_edges);
    if (macro_edges != expected_edges) begin
      $display("macro clocked on %0d edges, expected %0d", macro_edges, expected_edges);
      errors = errors + 1;
    end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
