// Unit testbench of sic_column: one column's beats of a case, at full rate.
`timescale 1ns/1ps

module sic_column_tb;

  localparam NUM_TAPS = 3;
  localparam MAX_BEATS = 40000;
  localparam MAX_SYMBOLS = 64;

  // run options
  string  case_dir;
  string  expect_file;
  int     column_mask;
  int     lead;
  int     gap;
  int     late_symbol;
  int     late_tone;
  int     late_expected;
  int     abort_after;
  int     hold_freeze;
  int     verbose;
  int     burst;
  int     powerup;
  int     interlock_expected;

  // case
  int          symbols;
  int          tones [MAX_SYMBOLS];
  int          mu [MAX_SYMBOLS];
  int          alpha [MAX_SYMBOLS];
  longint      delta [MAX_SYMBOLS];
  int          freeze [MAX_SYMBOLS];
  int          clear [MAX_SYMBOLS];
  logic [127:0] rx_mem [MAX_BEATS];
  logic [127:0] bs_mem [MAX_BEATS];
  logic [127:0] cx_mem [MAX_BEATS];

  // DUT
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         rx_valid = 1'b0;
  logic         rx_sos;
  logic         rx_half;
  logic [9:0]   rx_tone;
  logic [127:0] rx_data;
  logic         bs_valid = 1'b0;
  logic         bs_sos;
  logic         bs_half;
  logic [9:0]   bs_tone;
  logic [127:0] bs_data;
  logic [15:0]  cfg_mu;
  logic [3:0]   cfg_alpha;
  logic [31:0]  cfg_delta;
  logic         cfg_freeze;
  logic         cfg_clear;
  wire          cx_valid;
  wire          cx_sos;
  wire [127:0]  cx_data;
  wire          st_ready;
  wire          st_late;
  wire [1:0]    scan_out;

  always #0.5 clk = ~clk;

  sic_column #(.NUM_TAPS(NUM_TAPS)) dut (
    .core_clk (clk), .rst_n (rst_n),
    .rx_valid (rx_valid), .rx_sos (rx_sos), .rx_half (rx_half), .rx_tone (rx_tone), .rx_data (rx_data),
    .bs_valid (bs_valid), .bs_sos (bs_sos), .bs_half (bs_half), .bs_tone (bs_tone), .bs_data (bs_data),
    .cfg_mu (cfg_mu), .cfg_alpha (cfg_alpha), .cfg_delta (cfg_delta),
    .cfg_freeze (cfg_freeze), .cfg_clear (cfg_clear),
    .cx_valid (cx_valid), .cx_sos (cx_sos), .cx_data (cx_data),
    .st_ready (st_ready), .st_late (st_late),
    .scan_en (1'b0), .test_mode (1'b0), .scan_in (2'b00), .scan_out (scan_out)
  );

  // stream schedule of one column
  typedef struct {
    longint       cycle;
    logic         sos;
    logic         half;
    logic [9:0]   tone;
    logic [127:0] data;
    int           symbol;
  } beat_t;

  beat_t        rx_queue [$];
  beat_t        bs_queue [$];
  logic [127:0] expected [$];
  logic [127:0] sent [$];
  longint       cycle = 0;
  int           errors = 0;
  int           checked = 0;
  int           late_count = 0;
  int           beats_out = 0;
  int           run_columns = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic load_case();
    int fd;
    int n, m, a, f, c;
    longint d;
    fd = $fopen({case_dir, "/symbols.txt"}, "r");
    if (fd == 0) $fatal(1, "cannot open %s/symbols.txt", case_dir);
    symbols = 0;
    while ($fscanf(fd, "%d %d %d %d %d %d", n, m, a, d, f, c) == 6) begin
      tones[symbols] = n;
      mu[symbols] = m;
      alpha[symbols] = a;
      delta[symbols] = d;
      freeze[symbols] = f;
      clear[symbols] = c;
      symbols++;
    end
    $fclose(fd);
    $readmemh({case_dir, "/rx.hex"}, rx_mem);
    $readmemh({case_dir, "/bs.hex"}, bs_mem);
    $readmemh(expect_file, cx_mem);
  endtask

  // beats of column c every 4T cycles, basis `lead` cycles ahead; for the late run
  // the basis of two tones comes after their receive beats, and the receive stream
  // then pauses so that the basis regains its lead; a burst sends both halves of a
  // symbol's first basis tone one cycle apart
  task automatic schedule(input int column, input longint first);
    longint start = first;
    longint basis_cycle = 0;
    int base = 0;
    for (int s = 0; s < symbols; s++) begin
      int beats = 2 * tones[s];
      longint last_rx = start;
      for (int k = 0; k < beats; k++) begin
        beat_t b;
        int line = base + 16 * (k / 2) + 8 * (k % 2) + column;
        int tone = k / 2;
        bit late = s == late_symbol && (tone == late_tone || tone == late_tone + 1);
        b.sos = (k == 0);
        b.half = k % 2;
        b.tone = tone;
        b.symbol = s;
        b.cycle = start + 4 * NUM_TAPS * k;
        if (s == late_symbol && tone > late_tone + 1)
          b.cycle = b.cycle + 100;
        last_rx = b.cycle;
        b.data = rx_mem[line];
        rx_queue.push_back(b);
        expected.push_back(cx_mem[line]);
        b.cycle = late ? b.cycle + 40 : b.cycle - lead;
        if (basis_cycle != 0 && b.cycle < basis_cycle + 4 * NUM_TAPS)
          b.cycle = basis_cycle + 4 * NUM_TAPS;
        if (burst && s > 0 && k == 1)
          b.cycle = basis_cycle + 1;
        basis_cycle = b.cycle;
        b.data = bs_mem[line];
        bs_queue.push_back(b);
      end
      start = last_rx + gap + lead;
      base += 16 * tones[s];
    end
  endtask

  // drivers
  always @(posedge clk) begin
    rx_valid <= 1'b0;
    bs_valid <= 1'b0;
    bs_sos <= 1'b0;
    if (rx_queue.size() > 0 && rx_queue[0].cycle == cycle) begin
      beat_t b;
      b = rx_queue.pop_front();
      rx_valid <= 1'b1;
      rx_sos <= b.sos;
      rx_half <= b.half;
      rx_tone <= b.tone;
      rx_data <= b.data;
      sent.push_back(b.data);
    end
    if (bs_queue.size() > 0 && bs_queue[0].cycle == cycle) begin
      beat_t b;
      b = bs_queue.pop_front();
      bs_valid <= 1'b1;
      bs_sos <= b.sos;
      bs_half <= b.half;
      bs_tone <= b.tone;
      bs_data <= b.data;
      if (b.sos) begin
        cfg_mu <= mu[b.symbol];
        cfg_alpha <= alpha[b.symbol];
        cfg_delta <= delta[b.symbol];
        cfg_freeze <= freeze[b.symbol];
        cfg_clear <= clear[b.symbol];
      end
    end
  end

  // checker; st_late comes one cycle ahead of its cancelled beat
  logic late_before = 1'b0;

  always @(posedge clk) late_before <= rst_n && st_late === 1'b1;

  always @(posedge clk) begin
    if (rst_n && cx_valid && late_before && verbose)
      $display("cycle %0d: beat %0d passed uncancelled", cycle, checked);
    if (rst_n && cx_valid) begin
      logic [127:0] want;
      logic [127:0] input_beat;
      beats_out++;
      if (expected.size() == 0) begin
        $error("cancelled beat with none expected");
        errors++;
      end else begin
        want = expected.pop_front();
        input_beat = sent.pop_front();
        checked++;
        if (cx_data !== want) begin
          if (errors < 10)
            $display("mismatch beat %0d: got %h want %h in %h", checked - 1, cx_data, want, input_beat);
          errors++;
        end
      end
    end
    if (rst_n && !cx_valid && cx_data !== 128'd0) begin
      $error("cx_data not zero between beats");
      errors++;
    end
    if (rst_n && st_late === 1'b1)
      late_count++;
  end

  // apply held back by a slot that still serves the previous symbol
  int interlock_waits = 0;

  always @(posedge clk) begin
    if (rst_n && !dut.u_apply.issuing && dut.u_apply.staged
        && dut.u_cbank.slot_valid[dut.u_apply.next_slot] && dut.u_cbank.slot_old[dut.u_apply.next_slot])
      interlock_waits++;
  end

  // a write-back must never land on an address the clear sweep has not reached
  always @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (rst_n && dut.u_cbank.writeback[s] && dut.u_cbank.sweep_active
          && dut.u_cbank.slot_pair[s][8:1] >= dut.u_cbank.sweep_address) begin
        $error("write-back of slot %0d to unswept address %0d", s, dut.u_cbank.slot_pair[s][8:1]);
        errors++;
      end
    end
  end

  task automatic reset_dut(input int cycles);
    rst_n <= 1'b0;
    repeat (cycles) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
  endtask

  initial begin
    if (!$value$plusargs("case=%s", case_dir)) case_dir = "tests/cases/smoke";
    if (!$value$plusargs("expect=%s", expect_file)) expect_file = {case_dir, "/cx.hex"};
    if (!$value$plusargs("columns=%h", column_mask)) column_mask = 8'h01;
    if (!$value$plusargs("lead=%d", lead)) lead = 44;
    if (!$value$plusargs("gap=%d", gap)) gap = 32;
    if (!$value$plusargs("late_symbol=%d", late_symbol)) late_symbol = -1;
    if (!$value$plusargs("late_tone=%d", late_tone)) late_tone = -1;
    if (!$value$plusargs("late_expected=%d", late_expected)) late_expected = 0;
    if (!$value$plusargs("hold_freeze=%d", hold_freeze)) hold_freeze = 0;
    if (!$value$plusargs("interlock=%d", interlock_expected)) interlock_expected = 0;
    if (!$value$plusargs("verbose=%d", verbose)) verbose = 0;
    if (!$value$plusargs("burst=%d", burst)) burst = 0;
    if (!$value$plusargs("powerup=%d", powerup)) powerup = 0;
    if (!$value$plusargs("abort=%d", abort_after)) abort_after = 0;
    load_case();

    // power-up state where the update's clock gate stays shut unless reset opens it:
    // freeze set, update pipeline idle, fresh flags clear
    if (powerup) begin
      dut.basis_freeze = 1'b1;
      dut.receive_freeze = 1'b1;
      dut.u_update.scale_active = 1'b0;
      dut.u_update.weight_valid = 1'b0;
      dut.u_update.scale_valid = 1'b0;
      dut.u_update.fetch_begin = 1'b0;
      dut.u_update.fetch_active = 1'b0;
      dut.u_update.multiply_valid = 1'b0;
      dut.u_update.sum_valid = 1'b0;
      dut.u_update.shift_valid = 1'b0;
      dut.u_update.blend_valid = 1'b0;
      dut.u_update.add_valid = 1'b0;
      dut.u_update.state_fresh = '0;
    end

    // freeze held through reset, other configuration unknown
    cfg_freeze = hold_freeze ? 1'b1 : 1'bx;
    cfg_mu = 'x;
    cfg_alpha = 'x;
    cfg_delta = 'x;
    cfg_clear = 'x;
    rx_sos = 'x; rx_half = 'x; rx_tone = 'x; rx_data = 'x;
    bs_sos = 'x; bs_half = 'x; bs_tone = 'x; bs_data = 'x;

    // a run cut short by a reset in mid-traffic, then the full run from reset
    if (abort_after > 0) begin
      reset_dut(16);
      wait (st_ready === 1'b1);
      @(posedge clk);
      schedule(0, cycle + lead + 20);
      repeat (abort_after) @(posedge clk);
      rx_queue.delete();
      bs_queue.delete();
      expected.delete();
      sent.delete();
      cfg_freeze <= hold_freeze ? 1'b1 : 1'bx;
      cfg_mu <= 'x;
      cfg_alpha <= 'x;
      cfg_delta <= 'x;
      cfg_clear <= 'x;
    end

    for (int column = 0; column < 8; column++) begin
      if (!column_mask[column]) continue;
      run_columns++;
      reset_dut(16);
      if ($isunknown({cx_valid, cx_sos, st_ready, st_late, scan_out}) || cx_data !== 128'd0) begin
        $error("control output unknown after reset");
        errors++;
      end
      if ($isunknown(dut.update_busy) || $isunknown(dut.update_enable)) begin
        $error("update pipeline unknown after reset");
        errors++;
      end
      if (dut.u_update.state_fresh !== {8 * NUM_TAPS{1'b1}} || dut.update_busy !== 1'b0) begin
        $error("update registers missed their reset");
        errors++;
      end
      wait (st_ready === 1'b1);
      @(posedge clk);
      late_count = 0;
      interlock_waits = 0;
      schedule(column, cycle + lead + 20);
      while (rx_queue.size() > 0 || expected.size() > 0) begin
        @(posedge clk);
        if (cycle > 2000000) $fatal(1, "watchdog");
        if (rx_queue.size() == 0 && expected.size() > 0 && sent.size() == 0) break;
      end
      repeat (40) @(posedge clk);
      if (expected.size() != 0) begin
        $error("column %0d: %0d beats missing", column, expected.size());
        errors++;
        expected.delete();
        sent.delete();
      end
      if (interlock_expected && interlock_waits == 0) begin
        $error("column %0d: the interlock never held apply back", column);
        errors++;
      end
      if (late_count != late_expected) begin
        $error("column %0d: %0d late beats, %0d expected", column, late_count, late_expected);
        errors++;
      end
      $display("column %0d: %0d beats checked, %0d late, %0d interlock waits",
               column, checked, late_count, interlock_waits);
    end
    if (errors == 0 && run_columns > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
