// Scan shift through both chains of the routed sic_column netlist.
// Every scan flop passes its QN to the next one, so a chain of L flops
// returns its input after L clocks, inverted when L is odd. The chain
// lengths come from the stitching step as +chain0=L and +chain1=L.
`timescale 1ns / 1ps

module scan_shift_column;

  localparam real PERIOD = 10.0;
  localparam int EXTRA = 256;

  reg core_clk = 1'b0;
  reg scan_en = 1'b1;
  reg test_mode = 1'b1;
  reg [1:0] scan_in = 2'b00;
  wire [1:0] scan_out;

  wire cx_valid;
  wire cx_sos;
  wire [127:0] cx_data;
  wire st_ready;
  wire st_late;

  sic_column dut (
    .core_clk   (core_clk),
    .rst_n      (1'b0),
    .rx_valid   (1'b0),
    .rx_sos     (1'b0),
    .rx_half    (1'b0),
    .rx_tone    (10'd0),
    .rx_data    (128'd0),
    .bs_valid   (1'b0),
    .bs_sos     (1'b0),
    .bs_half    (1'b0),
    .bs_tone    (10'd0),
    .bs_data    (128'd0),
    .cfg_mu     (16'd0),
    .cfg_alpha  (4'd0),
    .cfg_delta  (32'd0),
    .cfg_freeze (1'b0),
    .cfg_clear  (1'b0),
    .cx_valid   (cx_valid),
    .cx_sos     (cx_sos),
    .cx_data    (cx_data),
    .st_ready   (st_ready),
    .st_late    (st_late),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always #(PERIOD / 2) core_clk = ~core_clk;

  int length [2];
  bit pattern [2][$];
  int errors [2];
  int checked [2];
  int unsigned lfsr [2];

  initial begin
    if (!$value$plusargs("chain0=%d", length[0]) || !$value$plusargs("chain1=%d", length[1])) begin
      $display("FAIL  chain lengths not given (+chain0=L +chain1=L)");
      $fatal(1);
    end
    lfsr[0] = 32'h1d872b41;
    lfsr[1] = 32'h5a3c96e1;

    // Shift: new bits after each falling edge, outputs read before the next rising one
    for (int cycle = 0; cycle < length[0] + length[1] + EXTRA; cycle++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < 2; chain++) begin
        int first;
        bit expected;
        first = cycle - length[chain];
        if (first >= 0 && first < pattern[chain].size()) begin
          expected = pattern[chain][first] ^ length[chain][0];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < 5)
              $display("chain %0d, cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            errors[chain]++;
          end
        end
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        pattern[chain].push_back(lfsr[chain][0]);
        scan_in[chain] = lfsr[chain][0];
      end
    end

    for (int chain = 0; chain < 2; chain++) begin
      if (checked[chain] < EXTRA || errors[chain] != 0) begin
        $display("FAIL  chain %0d: %0d flops, %0d of %0d bits wrong", chain, length[chain], errors[chain], checked[chain]);
      end else begin
        $display("pass  chain %0d: %0d flops, %0d bits shifted through and compared", chain, length[chain], checked[chain]);
      end
    end
    if (errors[0] || errors[1] || checked[0] < EXTRA || checked[1] < EXTRA) $fatal(1);
    $display("scan shift: PASS");
    $finish;
  end

endmodule
