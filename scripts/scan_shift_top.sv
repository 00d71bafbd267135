// Scan shift through the top's own chains of the routed sic_top netlist:
// chain 16 on core_clk and chain 17 on hclk. As in the partition's run, each
// scan flop passes its QN to the next one, so a chain of L flops returns its
// input after L clocks, inverted when L is odd. The chain lengths come from
// the stitching step as +chain16=L and +chain17=L. The partitions are a stub
// here: their chains are the partition's run.
`timescale 1ns / 1ps

module scan_shift_top;

  localparam real PERIOD = 10.0;
  localparam int EXTRA = 256;

  reg core_clk = 1'b0;
  reg hclk = 1'b0;
  reg [17:0] scan_in = 18'd0;
  wire [17:0] scan_out;

  wire cx_valid;
  wire cx_sos;
  wire [127:0] cx_data;
  wire [255:0] dl_out;
  wire ahb_hreadyout;
  wire [31:0] ahb_hrdata;
  wire ahb_hresp;

  // Test mode opens every clock gate; scan_en selects the scan inputs. The
  // resets stay released, since the reset synchronizer is not scanned.
  sic_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (1'b1),
    .hclk          (hclk),
    .hresetn       (1'b1),
    .rx_valid      (1'b0),
    .rx_sos        (1'b0),
    .rx_data       (128'd0),
    .bs_valid      (1'b0),
    .bs_sos        (1'b0),
    .bs_data       (128'd0),
    .cx_valid      (cx_valid),
    .cx_sos        (cx_sos),
    .cx_data       (cx_data),
    .dl_in         (256'd0),
    .dl_out        (dl_out),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd0),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'd0),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  always #(PERIOD / 2) core_clk = ~core_clk;
  always #(PERIOD / 2) hclk = ~hclk;

  localparam int CHAINS = 2;
  int port [CHAINS] = '{16, 17};
  int length [CHAINS];
  bit pattern [CHAINS][$];
  int errors [CHAINS];
  int checked [CHAINS];
  int unsigned lfsr [CHAINS];

  initial begin
    if (!$value$plusargs("chain16=%d", length[0]) || !$value$plusargs("chain17=%d", length[1])) begin
      $display("FAIL  chain lengths not given (+chain16=L +chain17=L)");
      $fatal(1);
    end
    lfsr[0] = 32'h6b8b4567;
    lfsr[1] = 32'h327b23c6;

    // Shift: new bits after each falling edge, outputs read before the next rising one
    for (int cycle = 0; cycle < length[0] + length[1] + EXTRA; cycle++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int first;
        bit expected;
        first = cycle - length[chain];
        if (first >= 0 && first < pattern[chain].size()) begin
          expected = pattern[chain][first] ^ length[chain][0];
          checked[chain]++;
          if (scan_out[port[chain]] !== expected) begin
            if (errors[chain] < 5)
              $display("chain %0d, cycle %0d: scan_out %b, expected %b", port[chain], cycle, scan_out[port[chain]], expected);
            errors[chain]++;
          end
        end
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        pattern[chain].push_back(lfsr[chain][0]);
        scan_in[port[chain]] = lfsr[chain][0];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (checked[chain] < EXTRA || errors[chain] != 0)
        $display("FAIL  chain %0d: %0d flops, %0d of %0d bits wrong", port[chain], length[chain], errors[chain], checked[chain]);
      else
        $display("pass  chain %0d: %0d flops, %0d bits shifted through and compared", port[chain], length[chain], checked[chain]);
    end
    if (errors[0] || errors[1] || checked[0] < EXTRA || checked[1] < EXTRA) $fatal(1);
    $display("scan shift: PASS");
    $finish;
  end

endmodule

// Partition stub: its scan outputs are its inputs, the rest is quiet.
module sic_column (
  input  wire         core_clk,
  input  wire         rst_n,
  input  wire         rx_valid,
  input  wire         rx_sos,
  input  wire         rx_half,
  input  wire [9:0]   rx_tone,
  input  wire [127:0] rx_data,
  input  wire         bs_valid,
  input  wire         bs_sos,
  input  wire         bs_half,
  input  wire [9:0]   bs_tone,
  input  wire [127:0] bs_data,
  input  wire [15:0]  cfg_mu,
  input  wire [3:0]   cfg_alpha,
  input  wire [31:0]  cfg_delta,
  input  wire         cfg_freeze,
  input  wire         cfg_clear,
  output wire         cx_valid,
  output wire         cx_sos,
  output wire [127:0] cx_data,
  output wire         st_ready,
  output wire         st_late,
  input  wire         scan_en,
  input  wire         test_mode,
  input  wire [1:0]   scan_in,
  output wire [1:0]   scan_out
);

  assign cx_valid = 1'b0;
  assign cx_sos = 1'b0;
  assign cx_data = 128'd0;
  assign st_ready = 1'b0;
  assign st_late = 1'b0;
  assign scan_out = scan_in;

endmodule
