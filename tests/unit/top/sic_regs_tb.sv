// Register block bench: AHB-Lite slave, configuration and status transfers, resets
`timescale 1ns/1ps

module sic_regs_tb;

  localparam real CORE_HALF = 0.508625;
  localparam real HCLK_HALF = 1.25;

  localparam [11:0] ID = 12'h000;
  localparam [11:0] CTRL = 12'h004;
  localparam [11:0] TONES = 12'h008;
  localparam [11:0] MU = 12'h00C;
  localparam [11:0] ALPHA = 12'h010;
  localparam [11:0] DELTA = 12'h014;
  localparam [11:0] STATUS = 12'h018;
  localparam [11:0] ERROR = 12'h01C;
  localparam [11:0] SYMBOLS = 12'h020;
  localparam [11:0] POWER0 = 12'h040;

  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic test_mode = 1'b0;
  real  hclk_phase = 0.3;

  always #(CORE_HALF) core_clk = ~core_clk;

  initial begin
    int phase_ps;
    if ($value$plusargs("phase_ps=%d", phase_ps)) begin
      hclk_phase = phase_ps / 1000.0;
    end
    #(hclk_phase);
    forever #(HCLK_HALF) hclk = ~hclk;
  end

  // Bus
  logic        hsel = 1'b0;
  logic [11:0] haddr = 12'd0;
  logic [1:0]  htrans = 2'd0;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = 32'd0;
  logic        other_wait = 1'b0;
  wire         hreadyout;
  wire [31:0]  hrdata;
  wire         hresp;
  wire         hready = other_wait ? 1'b0 : hreadyout;

  // Core side
  logic [7:0]   column_ready = 8'hff;
  logic [7:0]   column_late = 8'd0;
  logic [6:0]   seq_events = 7'd0;
  logic         snapshot_take = 1'b0;
  logic [255:0] power = 256'd0;
  logic         power_done = 1'b0;

  wire         cfg_request;
  wire [64:0]  cfg_image;
  wire         cfg_acknowledge;
  wire         status_request;
  wire [269:0] status_word;
  wire         status_acknowledge;
  wire         core_ready;
  wire [9:0]   cfg_tones;
  wire [15:0]  cfg_mu;
  wire [3:0]   cfg_alpha;
  wire [31:0]  cfg_delta;
  wire         cfg_freeze;
  wire         cfg_clear;
  wire [7:0]   column_rst_n;
  wire         rst_n;

  sic_rstgen u_rstgen (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .test_mode    (test_mode),
    .column_rst_n (column_rst_n),
    .top_rst_n    (rst_n)
  );

  sic_regs dut (
    .hclk               (hclk),
    .hresetn            (hresetn),
    .ahb_hsel           (hsel),
    .ahb_haddr          (haddr),
    .ahb_htrans         (htrans),
    .ahb_hwrite         (hwrite),
    .ahb_hsize          (hsize),
    .ahb_hwdata         (hwdata),
    .ahb_hready         (hready),
    .ahb_hreadyout      (hreadyout),
    .ahb_hrdata         (hrdata),
    .ahb_hresp          (hresp),
    .cfg_request        (cfg_request),
    .cfg_image          (cfg_image),
    .cfg_acknowledge    (cfg_acknowledge),
    .status_request     (status_request),
    .status_word        (status_word),
    .status_acknowledge (status_acknowledge),
    .core_ready         (core_ready)
  );

  sic_regs_core dut_core (
    .core_clk           (core_clk),
    .rst_n              (rst_n),
    .cfg_request        (cfg_request),
    .cfg_image          (cfg_image),
    .cfg_acknowledge    (cfg_acknowledge),
    .status_request     (status_request),
    .status_word        (status_word),
    .status_acknowledge (status_acknowledge),
    .column_ready       (column_ready),
    .column_late        (column_late),
    .seq_events         (seq_events),
    .snapshot_take      (snapshot_take),
    .power              (power),
    .power_done         (power_done),
    .core_ready         (core_ready),
    .cfg_tones          (cfg_tones),
    .cfg_mu             (cfg_mu),
    .cfg_alpha          (cfg_alpha),
    .cfg_delta          (cfg_delta),
    .cfg_freeze         (cfg_freeze),
    .cfg_clear          (cfg_clear)
  );

  int errors = 0;

  task automatic check(input bit ok, input string what);
    if (!ok) begin
      errors++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  // Pipelined AHB-Lite master: the address and control of one transfer go out
  // with the write data of the one symbols_start.
  typedef struct {
    bit        write;
    bit [1:0]  trans;
    bit [11:0] addr;
    bit [2:0]  size;
    bit [31:0] wdata;
    bit [31:0] rdata;
    bit        resp;
    int        waits;
  } transfer_t;

  transfer_t done[$];

  task automatic ahb_run(input transfer_t list[$]);
    transfer_t address_x;
    transfer_t data_x;
    bit has_address = 0;
    bit has_data = 0;
    bit advanced = 1;
    int next = 0;
    done.delete();
    while (next < list.size() || has_address || has_data) begin
      @(negedge hclk);
      if (advanced) begin
        if (has_data) begin
          done.push_back(data_x);
        end
        has_data = has_address;
        data_x = address_x;
        data_x.waits = 0;
        has_address = next < list.size();
        if (has_address) begin
          address_x = list[next];
          next++;
        end
      end else begin
        data_x.waits++;
      end
      hsel = has_address;
      htrans = has_address ? address_x.trans : 2'd0;
      haddr = address_x.addr;
      hwrite = address_x.write;
      hsize = address_x.size;
      hwdata = has_data ? data_x.wdata : 32'hDEADBEEF;
      #0.01;
      advanced = hready;
      if (hready && has_data) begin
        data_x.rdata = hrdata;
        data_x.resp = hresp;
      end
    end
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'd0;
  endtask

  function automatic transfer_t wr(input bit [11:0] addr, input bit [31:0] data);
    transfer_t x;
    x.write = 1;
    x.trans = 2'd2;
    x.addr = addr;
    x.size = 3'd2;
    x.wdata = data;
    return x;
  endfunction

  function automatic transfer_t rd(input bit [11:0] addr);
    transfer_t x;
    x.write = 0;
    x.trans = 2'd2;
    x.addr = addr;
    x.size = 3'd2;
    x.wdata = 32'h0;
    return x;
  endfunction

  function automatic transfer_t idle(input bit [1:0] trans);
    transfer_t x;
    x.write = 0;
    x.trans = trans;
    x.addr = 12'h004;
    x.size = 3'd2;
    return x;
  endfunction

  task automatic write_reg(input bit [11:0] addr, input bit [31:0] data);
    transfer_t list[$];
    list.push_back(wr(addr, data));
    ahb_run(list);
    check(done[0].resp == 0 && done[0].waits == (addr == TONES ? 1 : 0), $sformatf("write %h: resp %0d waits %0d", addr, done[0].resp, done[0].waits));
  endtask

  task automatic read_reg(input bit [11:0] addr, output bit [31:0] data);
    transfer_t list[$];
    list.push_back(rd(addr));
    ahb_run(list);
    check(done[0].resp == 0 && done[0].waits == 1, $sformatf("read %h: resp %0d waits %0d", addr, done[0].resp, done[0].waits));
    data = done[0].rdata;
  endtask

  task automatic expect_reg(input bit [11:0] addr, input bit [31:0] value);
    bit [31:0] data;
    read_reg(addr, data);
    check(data === value, $sformatf("read %h = %h, expected %h", addr, data, value));
  endtask

  task automatic expect_error(input transfer_t x, input string what);
    transfer_t list[$];
    list.push_back(x);
    ahb_run(list);
    check(done[0].resp == 1 && done[0].waits == (x.write && x.addr == TONES && x.size == 3'd2 ? 2 : 1), $sformatf("%s: resp %0d waits %0d", what, done[0].resp, done[0].waits));
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic settle;
    // long enough for any transfer in flight to land
    wait_core(120);
  endtask

  task automatic core_reset(input int cycles);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    wait_core(cycles);
    @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  task automatic bus_reset(input int cycles);
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (cycles) @(posedge hclk);
    @(negedge hclk);
    hresetn = 1'b1;
  endtask

  // The core copy always holds an image that the registers held
  task automatic expect_copy(input bit [9:0] tones, input bit [15:0] mu, input bit [3:0] alpha, input bit [31:0] delta, input bit freeze, input string what);
    check(cfg_tones === tones && cfg_mu === mu && cfg_alpha === alpha && cfg_delta === delta && cfg_freeze === freeze,
          $sformatf("%s: core copy %0d %h %0d %h %0d", what, cfg_tones, cfg_mu, cfg_alpha, cfg_delta, cfg_freeze));
  endtask

  task automatic symbol_end(input bit [31:0] base);
    @(negedge core_clk);
    for (int c = 0; c < 8; c++) begin
      power[32*c +: 32] = base + c;
    end
    power_done = 1'b1;
    @(negedge core_clk);
    power_done = 1'b0;
  endtask

  task automatic core_event(input int bit_index);
    @(negedge core_clk);
    if (bit_index == 7) begin
      column_late[3] = 1'b1;
    end else begin
      seq_events[bit_index] = 1'b1;
    end
    @(negedge core_clk);
    column_late = 8'd0;
    seq_events = 7'd0;
  endtask

  // Latency of a write to the core copy, and of a symbol end to SYMBOLS
  int   max_cfg_ns = 0;
  int   max_status_ns = 0;

  task automatic measure_cfg;
    realtime start;
    bit [15:0] value;
    value = 16'h2000 + 16'($urandom_range(0, 4095));
    write_reg(MU, {16'd0, value});
    start = $realtime;
    while (cfg_mu !== value) begin
      @(posedge core_clk);
      #0.01;
    end
    if (int'($realtime - start) > max_cfg_ns) begin
      max_cfg_ns = int'($realtime - start);
    end
  endtask

  initial begin
    bit [31:0] data;
    bit [31:0] symbols_before;
    transfer_t list[$];
    int seed;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    // Both resets at their minimum lengths
    repeat (2) @(posedge core_clk);
    fork
      begin
        wait_core(16);
        @(negedge core_clk);
        core_rst_n = 1'b1;
      end
      begin
        repeat (4) @(posedge hclk);
        @(negedge hclk);
        hresetn = 1'b1;
      end
    join

    // A transfer in the first cycle after release
    bus_reset(4);
    list.delete();
    list.push_back(wr(MU, 32'h1234));
    list.push_back(rd(MU));
    ahb_run(list);
    check(done[0].resp == 0 && done[0].waits == 0, "first write after hresetn");
    check(done[1].rdata == 32'h1234 && done[1].waits == 1, $sformatf("read after first write %h", done[1].rdata));

    // No transfer is taken while hresetn is low, and hreadyout stays 1
    @(negedge hclk);
    hresetn = 1'b0;
    @(negedge hclk);
    hsel = 1'b1;
    htrans = 2'd2;
    hwrite = 1'b1;
    haddr = MU;
    hwdata = 32'h4321;
    repeat (4) begin
      @(negedge hclk);
      check(hreadyout === 1'b1 && hresp === 1'b0, "outputs in hresetn");
    end
    hsel = 1'b0;
    htrans = 2'd0;
    hresetn = 1'b1;
    @(negedge hclk);
    check(hreadyout === 1'b1 && hresp === 1'b0, "outputs after hresetn");
    expect_reg(MU, 32'h1000);

    // Reset values and ID
    bus_reset(4);
    expect_reg(ID, 32'h51C00003);
    expect_reg(CTRL, 32'd0);
    expect_reg(TONES, 32'd1020);
    expect_reg(MU, 32'h1000);
    expect_reg(ALPHA, 32'd1);
    expect_reg(DELTA, 32'h00010000);
    expect_reg(ERROR, 32'd0);
    expect_reg(SYMBOLS, 32'd0);
    for (int c = 0; c < 8; c++) begin
      expect_reg(POWER0 + 4 * c, 32'd0);
    end
    settle();
    expect_reg(STATUS, 32'd1);
    expect_copy(10'd1020, 16'h1000, 4'd1, 32'h00010000, 1'b0, "reset image");

    // IDLE and BUSY: zero wait states, OKAY
    list.delete();
    list.push_back(idle(2'd0));
    list.push_back(idle(2'd1));
    list.push_back(rd(TONES));
    list.push_back(idle(2'd0));
    ahb_run(list);
    check(done[0].waits == 0 && done[0].resp == 0, "IDLE");
    check(done[1].waits == 0 && done[1].resp == 0, "BUSY");
    check(done[3].waits == 0 && done[3].resp == 0, "IDLE after read");

    // Back-to-back writes and reads, with read-back of each
    list.delete();
    list.push_back(wr(MU, 32'h0000BEEF));
    list.push_back(wr(ALPHA, 32'hFFFFFFF7));
    list.push_back(wr(DELTA, 32'hCAFE0001));
    list.push_back(wr(TONES, 32'd48));
    list.push_back(rd(MU));
    list.push_back(rd(ALPHA));
    list.push_back(wr(CTRL, 32'd1));
    list.push_back(rd(CTRL));
    list.push_back(rd(DELTA));
    list.push_back(rd(TONES));
    ahb_run(list);
    check(done[0].waits == 0 && done[1].waits == 0 && done[2].waits == 0, "writes without wait states");
    check(done[3].waits == 1 && done[3].resp == 0, "TONES write with one wait state");
    check(done[4].rdata == 32'hBEEF, $sformatf("MU read-back %h", done[4].rdata));
    check(done[5].rdata == 32'h7, $sformatf("ALPHA read-back %h", done[5].rdata));
    check(done[7].rdata == 32'h1, $sformatf("CTRL read-back %h", done[7].rdata));
    check(done[8].rdata == 32'hCAFE0001, $sformatf("DELTA read-back %h", done[8].rdata));
    check(done[9].rdata == 32'd48, $sformatf("TONES read-back %h", done[9].rdata));
    for (int i = 4; i < 10; i++) begin
      check(done[i].resp == 0, "OKAY");
    end
    settle();
    expect_copy(10'd48, 16'hBEEF, 4'd7, 32'hCAFE0001, 1'b1, "written image");
    expect_reg(STATUS, 32'd1);

    // ERROR responses, and nothing changes
    expect_error(wr(12'h024, 32'h1), "unmapped write");
    expect_error(rd(12'h03C), "unmapped read");
    expect_error(rd(12'h060), "read past POWER7");
    expect_error(rd(12'h006), "unaligned read");
    expect_error(wr(ID, 32'h1), "write to ID");
    expect_error(wr(STATUS, 32'h1), "write to STATUS");
    expect_error(wr(SYMBOLS, 32'h1), "write to SYMBOLS");
    expect_error(wr(12'h044, 32'h1), "write to POWER1");
    begin
      transfer_t x;
      x = rd(MU);
      x.size = 3'd1;
      expect_error(x, "halfword read");
      x = wr(MU, 32'h1);
      x.size = 3'd0;
      expect_error(x, "byte write");
    end
    expect_error(wr(TONES, 32'd47), "odd TONES");
    expect_error(wr(TONES, 32'd0), "TONES of 0");
    expect_error(wr(TONES, 32'd1022), "TONES above 1020");
    expect_error(wr(TONES, 32'h00010030), "TONES with high bits");
    write_reg(TONES, 32'd2);
    write_reg(TONES, 32'd1020);
    write_reg(TONES, 32'd48);
    expect_reg(TONES, 32'd48);
    expect_reg(MU, 32'hBEEF);

    // An error, then a transfer right behind it
    list.delete();
    list.push_back(wr(ID, 32'h5));
    list.push_back(wr(MU, 32'h77));
    list.push_back(rd(MU));
    ahb_run(list);
    check(done[0].resp == 1 && done[1].resp == 0 && done[2].rdata == 32'h77, "transfer after an error");

    // hready low from another slave: our address phase waits, and the other
    // slave's write data must not be taken
    @(negedge hclk);
    other_wait = 1'b1;
    hsel = 1'b1;
    htrans = 2'd2;
    hwrite = 1'b1;
    haddr = MU;
    hsize = 3'd2;
    hwdata = 32'h5555;
    repeat (3) begin
      @(negedge hclk);
      check(hreadyout == 1'b1, "hreadyout while another slave waits");
    end
    other_wait = 1'b0;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'd0;
    hwdata = 32'h6666;
    @(negedge hclk);
    hwdata = 32'h5555;
    expect_reg(MU, 32'h6666);

    // CLEAR reads 1 until a symbol takes it, and is sent once
    write_reg(CTRL, 32'd3);
    expect_reg(CTRL, 32'd3);
    settle();
    check(cfg_clear === 1'b1, "clear waits in the core");
    write_reg(MU, 32'h100);
    settle();
    @(negedge core_clk);
    snapshot_take = 1'b1;
    @(negedge core_clk);
    snapshot_take = 1'b0;
    check(cfg_clear === 1'b0, "clear taken");
    settle();
    expect_reg(CTRL, 32'd1);
    write_reg(ALPHA, 32'd3);
    settle();
    check(cfg_clear === 1'b0, "clear not sent again");
    write_reg(CTRL, 32'd0);
    expect_reg(CTRL, 32'd0);

    // Status: POWER, SYMBOLS and ERROR
    read_reg(SYMBOLS, symbols_before);
    symbol_end(32'h100);
    settle();
    expect_reg(SYMBOLS, symbols_before + 1);
    for (int c = 0; c < 8; c++) begin
      expect_reg(POWER0 + 4 * c, 32'h100 + c);
    end
    symbol_end(32'h200);
    symbol_end(32'h300);
    settle();
    expect_reg(SYMBOLS, symbols_before + 3);
    expect_reg(POWER0 + 28, 32'h307);
    for (int b = 0; b < 8; b++) begin
      core_event(b);
    end
    settle();
    expect_reg(ERROR, 32'hFF);
    write_reg(ERROR, 32'h0F);
    expect_reg(ERROR, 32'hF0);
    write_reg(ERROR, 32'hF0);
    expect_reg(ERROR, 32'h00);

    // Latency bounds, over random phases of the two clocks
    for (int i = 0; i < 40; i++) begin
      repeat ($urandom_range(0, 5)) @(posedge core_clk);
      measure_cfg();
    end
    for (int i = 0; i < 40; i++) begin
      realtime start;
      bit [31:0] target;
      repeat ($urandom_range(0, 7)) @(posedge core_clk);
      target = dut.symbols + 1;
      symbol_end(32'h400 + i);
      start = $realtime - 2 * CORE_HALF;
      while (dut.symbols != target) begin
        @(posedge hclk);
        #0.01;
      end
      if (int'($realtime - start) > max_status_ns) begin
        max_status_ns = int'($realtime - start);
      end
    end
    $display("FIGURE cfg_latency_ns %0d", max_cfg_ns);
    $display("FIGURE status_latency_ns %0d", max_status_ns);

    write_reg(MU, 32'h100);

    // Core reset alone, in every phase of a configuration transfer: the core
    // asks for the image again and ends with the registers' values
    for (int k = 0; k < 24; k++) begin
      fork
        write_reg(DELTA, 32'h00020000 + k);
        begin
          wait_core(k);
          core_reset(16);
        end
      join
      check(core_ready === 1'b0 || k > 20, "ready drops in a core reset");
      settle();
      expect_copy(10'd48, 16'h100, 4'd3, 32'h00020000 + k, 1'b0, $sformatf("core reset at %0d", k));
      expect_reg(STATUS, 32'd1);
    end

    // hresetn alone, in every phase of a configuration transfer: the core
    // keeps a whole image and then takes the reset image
    for (int k = 0; k < 16; k++) begin
      bit [31:0] previous_delta;
      previous_delta = cfg_delta;
      fork
        write_reg(DELTA, 32'h00030000 + k);
        begin
          repeat (k) @(posedge hclk);
          bus_reset(4);
        end
      join
      fork
        begin : watch
          forever begin
            @(posedge core_clk);
            #0.01;
            check((cfg_mu === 16'h100 && cfg_alpha === 4'd3 && cfg_delta === 32'h00030000 + k) ||
                  (cfg_mu === 16'h100 && cfg_alpha === 4'd3 && cfg_delta === previous_delta) ||
                  (cfg_mu === 16'h1000 && cfg_alpha === 4'd1 && cfg_delta === 32'h00010000),
                  $sformatf("hresetn at %0d: mixed image %h %h %h", k, cfg_mu, cfg_alpha, cfg_delta));
          end
        end
        settle();
      join_any
      disable watch;
      expect_copy(10'd1020, 16'h1000, 4'd1, 32'h00010000, 1'b0, $sformatf("hresetn at %0d", k));
      write_reg(MU, 32'h100);
      write_reg(ALPHA, 32'd3);
      write_reg(TONES, 32'd48);
      settle();
    end

    // Core reset alone during status transfers: counts never go wrong by
    // more than the symbol in flight
    for (int k = 0; k < 24; k++) begin
      bit [31:0] symbols_start;
      read_reg(SYMBOLS, symbols_start);
      fork
        symbol_end(32'h500 + k);
        begin
          wait_core(k);
          core_reset(16);
        end
      join
      settle();
      read_reg(SYMBOLS, data);
      check(data == symbols_start || data == symbols_start + 1, $sformatf("core reset at %0d of a status transfer: SYMBOLS %0d from %0d", k, data, symbols_start));
      if (data == symbols_start + 1) begin
        expect_reg(POWER0 + 4, 32'h501 + k);
      end
      expect_reg(ERROR, 32'd0);
    end

    // hresetn alone during status transfers
    for (int k = 0; k < 16; k++) begin
      fork
        symbol_end(32'h600 + k);
        begin
          repeat (k) @(posedge hclk);
          bus_reset(4);
        end
      join
      settle();
      read_reg(SYMBOLS, data);
      check(data <= 1, $sformatf("hresetn at %0d of a status transfer: SYMBOLS %0d", k, data));
      symbol_end(32'h700);
      settle();
      expect_reg(SYMBOLS, data + 1);
      expect_reg(POWER0, 32'h700);
      write_reg(MU, 32'h100);
      write_reg(ALPHA, 32'd3);
      write_reg(TONES, 32'd48);
      settle();
    end

    // Both resets together at their minimum lengths, from mid-traffic
    for (int k = 0; k < 12; k++) begin
      fork
        write_reg(MU, 32'h900 + k);
        symbol_end(32'h800);
        begin
          wait_core(k);
          core_reset(16);
        end
        begin
          repeat (k / 2) @(posedge hclk);
          bus_reset(4);
        end
      join
      settle();
      expect_copy(10'd1020, 16'h1000, 4'd1, 32'h00010000, 1'b0, $sformatf("both resets at %0d", k));
      expect_reg(STATUS, 32'd1);
    end

    // A clear written during a core reset is satisfied by the reset
    write_reg(CTRL, 32'd2);
    core_reset(40);
    settle();
    check(cfg_clear === 1'b1, "clear resent after a core reset");
    @(negedge core_clk);
    snapshot_take = 1'b1;
    @(negedge core_clk);
    snapshot_take = 1'b0;
    settle();
    expect_reg(CTRL, 32'd0);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
