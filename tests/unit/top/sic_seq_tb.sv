// Sequencer bench: beat tags, dropped beats and each contract flag
`timescale 1ns/1ps

module sic_seq_tb;

  logic core_clk = 1'b0;
  logic rst_n = 1'b0;
  logic core_ready = 1'b0;

  always #0.508625 core_clk = ~core_clk;

  logic         rx_valid = 1'b0;
  logic         rx_sos = 1'b0;
  logic [127:0] rx_data = 128'd0;
  logic         bs_valid = 1'b0;
  logic         bs_sos = 1'b0;
  logic [127:0] bs_data = 128'd0;
  logic [9:0]   cfg_tones = 10'd4;

  wire         snapshot_take;
  wire [7:0]   rx_column_valid;
  wire         rx_first;
  wire         rx_half;
  wire [9:0]   rx_tone;
  wire [127:0] rx_beat;
  wire [2:0]   rx_column;
  wire         rx_symbol_start;
  wire         rx_symbol_end;
  wire [7:0]   bs_column_valid;
  wire         bs_first;
  wire         bs_half;
  wire [9:0]   bs_tone;
  wire [127:0] bs_beat;
  wire [15:0]  snap_mu;
  wire [3:0]   snap_alpha;
  wire [31:0]  snap_delta;
  wire         snap_freeze;
  wire         snap_clear;
  wire [6:0]   events;

  sic_seq dut (
    .core_clk        (core_clk),
    .rst_n           (rst_n),
    .core_ready      (core_ready),
    .rx_valid        (rx_valid),
    .rx_sos          (rx_sos),
    .rx_data         (rx_data),
    .bs_valid        (bs_valid),
    .bs_sos          (bs_sos),
    .bs_data         (bs_data),
    .cfg_tones       (cfg_tones),
    .cfg_mu          (16'h1234),
    .cfg_alpha       (4'd5),
    .cfg_delta       (32'h89ABCDEF),
    .cfg_freeze      (1'b1),
    .cfg_clear       (1'b0),
    .snapshot_take   (snapshot_take),
    .rx_column_valid (rx_column_valid),
    .rx_first        (rx_first),
    .rx_half         (rx_half),
    .rx_tone         (rx_tone),
    .rx_beat         (rx_beat),
    .rx_column       (rx_column),
    .rx_symbol_start (rx_symbol_start),
    .rx_symbol_end   (rx_symbol_end),
    .bs_column_valid (bs_column_valid),
    .bs_first        (bs_first),
    .bs_half         (bs_half),
    .bs_tone         (bs_tone),
    .bs_beat         (bs_beat),
    .snap_mu         (snap_mu),
    .snap_alpha      (snap_alpha),
    .snap_delta      (snap_delta),
    .snap_freeze     (snap_freeze),
    .snap_clear      (snap_clear),
    .events          (events)
  );

  localparam int RX_PACE = 0;
  localparam int BS_PACE = 1;
  localparam int BS_LATE = 2;
  localparam int BS_AHEAD = 3;
  localparam int GAP = 4;
  localparam int RX_MARKER = 5;
  localparam int BS_MARKER = 6;

  int errors = 0;

  task automatic check(input bit ok, input string what);
    if (!ok) begin
      errors++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  // A schedule: per cycle, a beat or none. Data holds {symbol, beat index}.
  typedef struct {
    bit        valid;
    bit        sos;
    bit [31:0] symbol;
    bit [31:0] index;
  } slot_t;

  slot_t rx_plan[int];
  slot_t bs_plan[int];
  int    plan_end;

  function automatic int offset(input int k);
    return (3 * k) / 2;
  endfunction

  // One symbol at full rate: tone t's beats start at start + 24 t
  task automatic plan_symbol(input bit basis, input int symbol, input int tones, input int start);
    for (int j = 0; j < 16 * tones; j++) begin
      slot_t s;
      int cycle;
      s.valid = 1;
      s.sos = j == 0;
      s.symbol = symbol;
      s.index = j;
      cycle = start + 24 * (j / 16) + offset(j % 16);
      if (basis) begin
        bs_plan[cycle] = s;
      end else begin
        rx_plan[cycle] = s;
      end
      if (cycle > plan_end) begin
        plan_end = cycle;
      end
    end
  endtask

  // Results
  int        rx_seen;
  int        bs_seen;
  bit [6:0]  event_mask;
  int        rx_index_expected;
  int        bs_index_expected;
  bit        check_order;

  always @(posedge core_clk) begin
    #0.01;
    if (rst_n) begin
      event_mask |= events;
      if (rx_column_valid != 0) begin
        int j;
        j = rx_beat[31:0];
        rx_seen++;
        check($onehot(rx_column_valid) && rx_column_valid == (8'd1 << (j % 8)) && rx_column == j % 8, $sformatf("rx beat %0d column %b", j, rx_column_valid));
        check(rx_tone == j / 16 && rx_half == (j / 8) % 2 && rx_first == (j < 8), $sformatf("rx beat %0d tagged %0d %0d %0d", j, rx_tone, rx_half, rx_first));
        check(rx_symbol_start == (j == 0), $sformatf("rx beat %0d start %0d", j, rx_symbol_start));
        check(rx_symbol_end == (j == 16 * cfg_tones - 1), $sformatf("rx beat %0d end %0d", j, rx_symbol_end));
        if (check_order) begin
          check(j == rx_index_expected, $sformatf("rx beat %0d, expected %0d", j, rx_index_expected));
          rx_index_expected = (j + 1) % (16 * cfg_tones);
        end
      end
      if (bs_column_valid != 0) begin
        int j;
        j = bs_beat[31:0];
        bs_seen++;
        check($onehot(bs_column_valid) && bs_column_valid == (8'd1 << (j % 8)), $sformatf("bs beat %0d column %b", j, bs_column_valid));
        check(bs_tone == j / 16 && bs_half == (j / 8) % 2 && bs_first == (j < 8), $sformatf("bs beat %0d tagged %0d %0d %0d", j, bs_tone, bs_half, bs_first));
        if (check_order) begin
          check(j == bs_index_expected, $sformatf("bs beat %0d, expected %0d", j, bs_index_expected));
          bs_index_expected = (j + 1) % (16 * cfg_tones);
        end
      end
    end
  end

  task automatic run_plan(input string name, input bit [6:0] expected, input bit [6:0] allowed, input int rx_beats, input int bs_beats);
    rst_n = 1'b0;
    core_ready = 1'b0;
    repeat (3) @(posedge core_clk);
    @(negedge core_clk);
    rst_n = 1'b1;
    core_ready = 1'b1;
    rx_seen = 0;
    bs_seen = 0;
    event_mask = 0;
    rx_index_expected = 0;
    bs_index_expected = 0;
    for (int cycle = 0; cycle <= plan_end + 4; cycle++) begin
      slot_t r;
      slot_t b;
      r = rx_plan.exists(cycle) ? rx_plan[cycle] : '{default: 0};
      b = bs_plan.exists(cycle) ? bs_plan[cycle] : '{default: 0};
      rx_valid = r.valid;
      rx_sos = r.sos;
      rx_data = {64'd0, r.symbol, r.index};
      bs_valid = b.valid;
      bs_sos = b.sos;
      bs_data = {64'd0, b.symbol, b.index};
      @(negedge core_clk);
    end
    rx_valid = 1'b0;
    bs_valid = 1'b0;
    repeat (3) @(negedge core_clk);
    check((event_mask & ~allowed) == expected, $sformatf("%s: events %b, expected %b", name, event_mask, expected));
    if (rx_beats >= 0) begin
      check(rx_seen == rx_beats, $sformatf("%s: %0d receive beats passed, expected %0d", name, rx_seen, rx_beats));
    end
    if (bs_beats >= 0) begin
      check(bs_seen == bs_beats, $sformatf("%s: %0d basis beats passed, expected %0d", name, bs_seen, bs_beats));
    end
    rx_plan.delete();
    bs_plan.delete();
    plan_end = 0;
  endtask

  initial begin
    slot_t s;

    // Two symbols at full rate with the minimum lead and gap; receive beats
    // before the first basis marker are dropped without a flag
    check_order = 1;
    cfg_tones = 10'd4;
    plan_symbol(0, 9, 1, 0);
    plan_symbol(1, 0, 4, 30);
    plan_symbol(0, 0, 4, 30 + 54);
    plan_symbol(1, 1, 4, 30 + 54 + 72 + 22 + 32);
    plan_symbol(0, 1, 4, 30 + 54 + 72 + 22 + 32 + 54);
    run_plan("full rate", 7'd0, 7'd0, 128, 128);
    check(snap_mu == 16'h1234 && snap_alpha == 4'd5 && snap_delta == 32'h89ABCDEF && snap_freeze, "snapshot");

    // The longest symbol
    cfg_tones = 10'd1020;
    plan_symbol(1, 0, 1020, 0);
    plan_symbol(0, 0, 1020, 54);
    run_plan("1020 tones", 7'd0, 7'd0, 16320, 16320);
    cfg_tones = 10'd4;
    check_order = 0;

    // Receive pacing: column 0 half 1 one cycle early
    plan_symbol(1, 0, 4, 0);
    plan_symbol(0, 0, 4, 54);
    s = rx_plan[54 + 24 + 12];
    rx_plan.delete(54 + 24 + 12);
    rx_plan[54 + 24 + 11] = s;
    run_plan("receive pacing, column", 7'd1 << RX_PACE, 7'd0, 64, 64);

    // Basis pacing
    plan_symbol(1, 0, 4, 0);
    plan_symbol(0, 0, 4, 54);
    s = bs_plan[24 + 12];
    bs_plan.delete(24 + 12);
    bs_plan[24 + 11] = s;
    run_plan("basis pacing", 7'd1 << BS_PACE, 7'd0, 64, 64);

    // Basis lead of 31 cycles, one short
    plan_symbol(1, 0, 4, 0);
    plan_symbol(0, 0, 4, 53);
    run_plan("basis late", 7'd1 << BS_LATE, 7'd0, 64, 64);

    // Basis 7 tones ahead of the receive stream: dropped
    cfg_tones = 10'd16;
    plan_symbol(1, 0, 16, 0);
    plan_symbol(0, 0, 16, 54 + 24 * 4);
    run_plan("basis ahead", (7'd1 << BS_AHEAD) | (7'd1 << BS_LATE), 7'd0, 256, -1);
    check(bs_seen < 256, $sformatf("basis ahead: %0d basis beats passed", bs_seen));
    cfg_tones = 10'd4;

    // Basis 6 tones ahead is legal
    cfg_tones = 10'd16;
    plan_symbol(1, 0, 16, 0);
    plan_symbol(0, 0, 16, 54 + 24 * 3);
    run_plan("basis 6 tones ahead", 7'd0, 7'd0, 256, 256);
    cfg_tones = 10'd4;

    // Symbol gap of 31 cycles, one short
    plan_symbol(1, 0, 4, 0);
    plan_symbol(0, 0, 4, 54);
    plan_symbol(1, 1, 4, 54 + 72 + 22 + 31);
    plan_symbol(0, 1, 4, 54 + 72 + 22 + 31 + 54);
    run_plan("gap", 7'd1 << GAP, 7'd0, 128, 128);

    // Receive marker in mid-symbol restarts the count
    plan_symbol(1, 0, 4, 0);
    plan_symbol(0, 0, 4, 54);
    plan_symbol(0, 1, 4, 54 + 24 * 2);
    run_plan("receive marker", 7'd1 << RX_MARKER, (7'd1 << RX_PACE) | (7'd1 << BS_LATE), -1, 64);

    // A receive beat with no symbol open is dropped
    plan_symbol(1, 0, 4, 0);
    plan_symbol(0, 0, 4, 54);
    s = '{valid: 1, sos: 0, symbol: 5, index: 3};
    rx_plan[54 + 72 + 40] = s;
    plan_end = 54 + 72 + 40;
    run_plan("stray receive beat", 7'd1 << RX_MARKER, 7'd0, 64, 64);

    // Basis marker in mid-symbol, and a stray basis beat
    plan_symbol(1, 0, 4, 0);
    plan_symbol(1, 1, 4, 24 * 2);
    plan_symbol(0, 1, 4, 24 * 2 + 54);
    s = '{valid: 1, sos: 0, symbol: 5, index: 3};
    bs_plan[24 * 2 + 54 + 200] = s;
    plan_end = 24 * 2 + 54 + 200;
    run_plan("basis marker", 7'd1 << BS_MARKER, (7'd1 << BS_PACE) | (7'd1 << GAP), 64, -1);

    // Beats are ignored while the core is not ready
    rst_n = 1'b0;
    repeat (2) @(negedge core_clk);
    rst_n = 1'b1;
    core_ready = 1'b0;
    rx_seen = 0;
    bs_seen = 0;
    event_mask = 0;
    bs_valid = 1'b1;
    bs_sos = 1'b1;
    rx_valid = 1'b1;
    rx_sos = 1'b1;
    repeat (5) @(negedge core_clk);
    bs_valid = 1'b0;
    rx_valid = 1'b0;
    repeat (3) @(negedge core_clk);
    check(rx_seen == 0 && bs_seen == 0 && event_mask == 0, "beats before ready");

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
