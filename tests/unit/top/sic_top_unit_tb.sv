// Top unit bench: pin-to-pin latency, column routing, power monitor and downlink delay
`timescale 1ns/1ps

module sic_top_unit_tb;

  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic hresetn = 1'b0;

  always #0.508625 core_clk = ~core_clk;
  always #1.25 hclk = ~hclk;

  logic         rx_valid = 1'b0;
  logic         rx_sos = 1'b0;
  logic [127:0] rx_data = 128'd0;
  logic         bs_valid = 1'b0;
  logic         bs_sos = 1'b0;
  logic [127:0] bs_data = 128'd0;
  logic [255:0] dl_in = 256'd0;
  logic         hsel = 1'b0;
  logic [11:0]  haddr = 12'd0;
  logic [1:0]   htrans = 2'd0;
  logic         hwrite = 1'b0;
  logic [31:0]  hwdata = 32'd0;
  wire          cx_valid;
  wire          cx_sos;
  wire [127:0]  cx_data;
  wire [255:0]  dl_out;
  wire          hreadyout;
  wire [31:0]   hrdata;
  wire          hresp;
  wire [17:0]   scan_out;

  sic_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .rx_valid      (rx_valid),
    .rx_sos        (rx_sos),
    .rx_data       (rx_data),
    .bs_valid      (bs_valid),
    .bs_sos        (bs_sos),
    .bs_data       (bs_data),
    .cx_valid      (cx_valid),
    .cx_sos        (cx_sos),
    .cx_data       (cx_data),
    .dl_in         (dl_in),
    .dl_out        (dl_out),
    .ahb_hsel      (hsel),
    .ahb_haddr     (haddr),
    .ahb_htrans    (htrans),
    .ahb_hwrite    (hwrite),
    .ahb_hsize     (3'd2),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'd3),
    .ahb_hwdata    (hwdata),
    .ahb_hready    (hreadyout),
    .ahb_hreadyout (hreadyout),
    .ahb_hrdata    (hrdata),
    .ahb_hresp     (hresp),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (18'd0),
    .scan_out      (scan_out)
  );

  int errors = 0;

  task automatic check(input bit ok, input string what);
    if (!ok) begin
      errors++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  task automatic ahb_write(input bit [11:0] addr, input bit [31:0] data);
    @(negedge hclk);
    hsel = 1'b1;
    htrans = 2'd2;
    hwrite = 1'b1;
    haddr = addr;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'd0;
    hwdata = data;
    do @(negedge hclk); while (!hreadyout);
  endtask

  // Downlink: dl_out is dl_in of two cycles before, in every cycle
  logic [255:0] dl_history [0:1];
  int           cycle = 0;

  always @(posedge core_clk) begin
    if (cycle > 2) begin
      check(dl_out === dl_history[1], "downlink delay");
    end
    dl_history[1] <= dl_history[0];
    dl_history[0] <= dl_in;
    dl_in <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    cycle <= cycle + 1;
  end

  // Every receive beat comes out 10 cycles later, unchanged while the
  // coefficients are zero and frozen
  typedef struct {
    int           cycle;
    bit           sos;
    bit [127:0]   data;
  } beat_t;

  beat_t sent[$];
  int    received = 0;
  int    latency_seen = 0;

  always @(posedge core_clk) begin
    if (rx_valid && dut.core_ready) begin
      sent.push_back('{cycle, rx_sos, rx_data});
    end
    if (cx_valid) begin
      beat_t b;
      if (sent.size() == 0) begin
        check(0, "cancelled beat with nothing sent");
      end else begin
        b = sent.pop_front();
        latency_seen = cycle - b.cycle;
        check(latency_seen == 10, $sformatf("latency %0d", latency_seen));
        check(cx_data == b.data && cx_sos == b.sos, $sformatf("beat %0d: %h sos %0d, sent %h sos %0d", received, cx_data, cx_sos, b.data, b.sos));
        received++;
      end
    end else if (cycle >= 8) begin
      check(cx_data === 128'd0 && cx_sos === 1'b0 && cx_valid === 1'b0, $sformatf("cx_data and cx_sos are 0 without a beat, cycle %0d", cycle));
    end
  end

  // Residual power expected from the beats sent
  longint column_power [0:7];

  function automatic longint beat_power(input bit [127:0] data);
    longint sum = 0;
    for (int t = 0; t < 4; t++) begin
      shortint i_part;
      shortint q_part;
      i_part = data[32*t +: 16];
      q_part = data[32*t+16 +: 16];
      sum += longint'(i_part) * i_part + longint'(q_part) * q_part;
    end
    return sum;
  endfunction

  task automatic send_symbol(input int tones, input bit extreme);
    for (int c = 0; c < 8; c++) begin
      column_power[c] = 0;
    end
    fork
      for (int j = 0; j < 16 * tones; j++) begin
        @(negedge core_clk);
        bs_valid = 1'b1;
        bs_sos = j == 0;
        bs_data = {$urandom, $urandom, $urandom, $urandom};
        @(negedge core_clk);
        bs_valid = 1'b0;
        if (j % 2 == 1) begin
          @(negedge core_clk);
        end
      end
      begin
        repeat (80) @(negedge core_clk);
        for (int j = 0; j < 16 * tones; j++) begin
          @(negedge core_clk);
          rx_valid = 1'b1;
          rx_sos = j == 0;
          rx_data = extreme ? {4{16'h8000, 16'h8000}} : {$urandom, $urandom, $urandom, $urandom};
          column_power[j % 8] += beat_power(rx_data);
          @(negedge core_clk);
          rx_valid = 1'b0;
          if (j % 2 == 1) begin
            @(negedge core_clk);
          end
        end
      end
    join
    repeat (40) @(negedge core_clk);
  endtask

  initial begin
    bit [31:0] symbols;
    repeat (20) @(negedge core_clk);
    core_rst_n = 1'b1;
    hresetn = 1'b1;
    ahb_write(12'h004, 32'd1);
    ahb_write(12'h008, 32'd4);
    wait (dut.core_ready === 1'b1);
    repeat (200) @(negedge core_clk);

    for (int s = 0; s < 3; s++) begin
      send_symbol(4, s == 2);
      repeat (100) @(negedge core_clk);
      check(dut.u_regs.symbols == s + 1, $sformatf("SYMBOLS %0d", dut.u_regs.symbols));
      for (int c = 0; c < 8; c++) begin
        check(dut.u_regs.power[32*c +: 32] == 32'(column_power[c] >> 12), $sformatf("POWER%0d %h, expected %h", c, dut.u_regs.power[32*c +: 32], column_power[c] >> 12));
      end
    end
    // A long symbol at full scale takes each column's sum past 2^39, so the
    // top bits of POWER are driven too
    ahb_write(12'h008, 32'd40);
    repeat (100) @(negedge core_clk);
    send_symbol(40, 1'b1);
    repeat (100) @(negedge core_clk);
    check(dut.u_regs.symbols == 4, $sformatf("SYMBOLS %0d", dut.u_regs.symbols));
    for (int c = 0; c < 8; c++) begin
      check(column_power[c] >= 64'h80_0000_0000, $sformatf("column %0d sum %h stays under 2^39", c, column_power[c]));
      check(dut.u_regs.power[32*c +: 32] == 32'(column_power[c] >> 12), $sformatf("POWER%0d %h, expected %h", c, dut.u_regs.power[32*c +: 32], column_power[c] >> 12));
    end

    check(received == 3 * 64 + 640 && sent.size() == 0, $sformatf("%0d beats came out", received));
    check(dut.u_regs.error_flags == 8'd0, $sformatf("ERROR %h", dut.u_regs.error_flags));
    $display("FIGURE latency_cycles %0d", latency_seen);

    // The downlink keeps its delay through a core reset
    core_rst_n = 1'b0;
    repeat (30) @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (30) @(negedge core_clk);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #400000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
