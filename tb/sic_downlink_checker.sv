// Downlink pass-through: random dl_in in every cycle, dl_out two cycles later
`timescale 1ns/1ps

module sic_downlink_checker
  import sic_tb_pkg::*;
(
  input  logic         core_clk,
  output logic [255:0] dl_in,
  input  logic [255:0] dl_out
);

  logic [255:0] previous;
  logic [255:0] before_previous;
  int           samples = 0;
  longint       cycles_checked = 0;
  int           corrupt_cycle = -1;

  initial begin
    void'($value$plusargs("corrupt_downlink=%d", corrupt_cycle));
    dl_in = {random_beat(), random_beat()};
  end

  always @(posedge core_clk) begin
    logic [255:0] expected;
    if (samples >= 2) begin
      expected = before_previous;
      if (cycles_checked == longint'(corrupt_cycle))
        expected[255] = !expected[255];
      if (dl_out !== expected)
        bench_error($sformatf("dl_out %h, expected dl_in of two cycles earlier %h", dl_out, expected));
      cycles_checked++;
    end
    before_previous = previous;
    previous = dl_in;
    samples++;
    dl_in <= {random_beat(), random_beat()};
  end

endmodule
