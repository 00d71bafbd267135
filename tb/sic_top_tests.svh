// Test sequences of sic_top_tb, included in the module body

  function automatic real test_budget_us(string name);
    case (name)
      "smoke":       return 30;
      "workload":    return 150;
      "config":      return 60;
      "edge_taps":   return 30;
      "saturation":  return 20;
      "small_n":     return 40;
      "violations":  return 60;
      "core_reset":  return 40;
      "ahb_reset":   return 80;
      "both_resets": return 250;
      "ahb":         return 20;
      "freeze":      return 60;
      "downlink":    return 20;
      "xcheck":      return 30;
      default:       return 0;
    endcase
  endfunction

  task automatic watchdog();
    real limit_us = 10;
    string name = "";
    for (int position = 0; position <= test_list.len(); position++) begin
      if (position == test_list.len() || test_list[position] == ",") begin
        limit_us += test_budget_us(name);
        name = "";
      end else
        name = {name, string'(test_list[position])};
    end
    void'($value$plusargs("watchdog_us=%f", limit_us));
    #(limit_us * 1000.0);
    bench_error($sformatf("watchdog: run still going after %0.0f us of simulated time", limit_us));
    finish_bench();
  endtask

  task automatic ahb_reset(int length = AHB_RESET_MIN);
    ahb.reset(length);
    shadow = RESET_CONFIG;
  endtask

  // Waits until the cancelled stream has caught up with the receive stream.
  task automatic drain();
    repeat (LATENCY_LIMIT + 4) @(posedge core_clk);
  endtask

  // ------------------------------------------------------------------
  // Cases at full rate and paced

  task automatic test_smoke();
    play_options_t options = default_play();
    options.clear_first = 0;
    play_case("smoke", options);
  endtask

  task automatic test_workload();
    play_options_t options = default_play();
    longint longest = 0;
    options.clear_first = 0;
    options.gap = MIN_GAP;
    options.lead = 72;
    play_case("workload", options);
    foreach (play_tags[i]) begin
      int tag = play_tags[i];
      if (scoreboard.last_present.exists(tag) && scoreboard.last_present[tag] - scoreboard.first_sampled[tag] > longest)
        longest = scoreboard.last_present[tag] - scoreboard.first_sampled[tag];
    end
    traffic_end_ns = longint'($realtime);
    $display("FIGURE latency_cycles %0d", scoreboard.latency);
    $display("FIGURE symbol_cycles %0d", longest);
    $display("FIGURE activity_start_ns %0d", traffic_start_ns);
    $display("FIGURE activity_end_ns %0d", traffic_end_ns);
    if (scoreboard.latency > LATENCY_LIMIT || scoreboard.latency < 0)
      bench_error($sformatf("latency %0d cycles, limit %0d", scoreboard.latency, LATENCY_LIMIT));
    if (longest > SYMBOL_LIMIT || longest == 0)
      bench_error($sformatf("symbol took %0d cycles, limit %0d", longest, SYMBOL_LIMIT));
  endtask

  task automatic test_config();
    play_options_t options = default_play();

    // Paced, with a wrong configuration written in mid-symbol before each right one
    options.full_rate = 0;
    options.garbage = 1;
    play_case("config", options);

    // Full rate, with the receive stream pausing before odd tones
    options = default_play();
    options.rx_pause = 2 * TONE_CYCLES;
    play_case("config", options);
  endtask

  task automatic test_edge_taps();
    play_case("edge_taps", default_play());
  endtask

  task automatic test_saturation();
    play_options_t options = default_play();
    options.full_rate = 0;
    play_case("saturation", options);
  endtask

  // ------------------------------------------------------------------
  // Short symbols at the minimum gap and below it

  // A cleared symbol whose bs_sos follows the last receive beat of an adapting symbol by one
  // cycle, while the updates of that symbol's last pair are still in their slots. Those slots
  // must be dropped, not written back once the sweep has passed, so the symbol after the cleared
  // one must start from zero coefficients. The cleared symbol has a zero basis, so it changes no
  // coefficient and every beat of it equals its receive beat.
  task automatic clear_after_short_gap(string name, int symbol);
    sic_case source = get_case(name);
    sic_case plain;
    sic_config_t first_config;
    sic_config_t cleared_config;
    int tones_list[$] = '{2};
    int sos_before = bs_sos_driven;
    longint start;
    play_options_t options;

    if (source == null)
      return;
    first_config = source.config_of[symbol];
    first_config.clear = 1;
    write_config(first_config);
    cleared_config = shadow;
    cleared_config.tones = 2;
    cleared_config.clear = 1;
    plain = make_plain(tones_list, cleared_config);

    start = rx_start_after(72, MIN_GAP);
    plan.add_symbol(source, symbol, start, 72, 1, CHECK_EXACT, tag_counter);
    start = plan.last_rx_cycle() + 1 + 72;
    plan.add_symbol(plain, 0, start, 72, 1, CHECK_EXACT, tag_counter + 1);
    tag_counter += 2;
    fork
      run_plan();
      begin
        wait (bs_sos_driven > sos_before);
        repeat (16) @(posedge core_clk);
        write_config(cleared_config);
        if (bs_sos_driven > sos_before + 1)
          bench_error("bench: CLEAR reached the core after the bs_sos of its symbol");
      end
    join
    violation_check($sformatf("CLEAR one cycle after %s symbol %0d", name, symbol), 8'(1 << FLAG_GAP), 8'(1 << FLAG_LATE));

    options = default_play();
    options.last = 0;
    options.clear_first = 0;
    play_case("smoke", options);
  endtask

  task automatic test_small_n();
    play_options_t options = default_play();
    int gaps[2] = '{MIN_GAP - 1, 8};
    play_case("small_n", options);

    foreach (gaps[i]) begin
      logic [31:0] flags;
      options = default_play();
      options.gap = gaps[i];
      options.mode = CHECK_EITHER;
      options.check_power = 0;
      options.expect_clean = 0;
      scoreboard.clear_tallies();
      play_case("small_n", options);
      drain();
      reg_read(REG_ERROR, flags);
      check_flags(8'(1 << FLAG_GAP), 8'(1 << FLAG_LATE), $sformatf("small_n at a gap of %0d", gaps[i]));
      bench_note($sformatf("gap %0d: %0d beats as the model, %0d passed uncancelled, %0d neither", gaps[i],
                           scoreboard.either_model, scoreboard.either_receive, scoreboard.either_neither));
      // Without LATE every beat was cancelled, so the interlock must have kept the model's result.
      if (!flags[FLAG_LATE] && (scoreboard.either_receive != 0 || scoreboard.either_neither != 0))
        bench_error($sformatf("gap %0d: no LATE flag, yet %0d beats differ from the model (first: beat %0d)", gaps[i],
                              scoreboard.either_receive + scoreboard.either_neither,
                              scoreboard.either_first_neither));
      if (flags[FLAG_LATE] && scoreboard.either_receive == 0)
        bench_error($sformatf("gap %0d: LATE flag, yet no beat passed uncancelled", gaps[i]));
    end

    // Last pairs in bank 1 (smoke, 8 tones) and in bank 0 (small_n, 2 tones)
    clear_after_short_gap("smoke", 0);
    clear_after_short_gap("small_n", 0);

    play_case("small_n", default_play());
  endtask

  // ------------------------------------------------------------------
  // Contract violations

  task automatic violation_check(string what, logic [7:0] required, logic [7:0] allowed);
    drain();
    repeat (40) @(posedge core_clk);
    check_flags(required, allowed, what);
  endtask

  // Each column and half alone breaks the column rule: one beat comes 8 to 11 cycles after the
  // same column's beat of the other half, and every other spacing is legal. The flag must come
  // from that one pair of beats, on the receive and on the basis stream.
  task automatic pacing_per_lane();
    sic_case plain;
    sic_config_t plain_config = shadow;
    int tones_list[$];
    int standard[$];
    int paced[$];
    int symbol = 0;

    plain_config.tones = 2;
    for (int s = 0; s < 32; s++)
      tones_list.push_back(2);
    plain = make_plain(tones_list, plain_config);
    write_config(plain_config);
    plan.full_rate_offsets(2, standard);

    for (int basis = 0; basis < 2; basis++) begin
      for (int lane = 0; lane < 16; lane++) begin
        int spacing = 8 + lane % 4;
        int lead = 72;
        longint start;
        if (!plan.pace_offsets(2, lane, spacing, paced))
          return;
        // The basis keeps every tone at least 32 cycles ahead of its first receive beat.
        if (basis)
          for (int t = 0; t < 2; t++)
            if (MIN_BASIS_LEAD + 8 + paced[16 * t + 15] - TONE_CYCLES * t > lead)
              lead = MIN_BASIS_LEAD + 8 + paced[16 * t + 15] - TONE_CYCLES * t;
        start = rx_start_after(lead, 100);
        plan.add_timed(plain, symbol, start, lead, basis ? standard : paced, basis ? paced : standard,
                       CHECK_EXACT, tag_counter);
        tag_counter++;
        symbol++;
        run_plan();
        violation_check($sformatf("%s, column %0d half %0d then the other half %0d cycles later",
                                  basis ? "BS_PACE" : "RX_PACE", lane % 8, lane / 8, spacing),
                        8'(1 << (basis ? FLAG_BS_PACE : FLAG_RX_PACE)), 8'(1 << FLAG_LATE));
      end
    end
  endtask

  // The next symbol's bs_sos comes with a receive beat of the given tone whose basis is complete
  // and old enough. The receive symbol is abandoned there and the next rx_sos restarts it, which
  // is a GAP and an RX_MARKER. The new basis beat is tone 0, so BS_LATE is due for a receive beat
  // of tone 0 and not for one of tone 16.
  task automatic gap_on_complete_tone(int tone);
    sic_case plain;
    sic_config_t plain_config = shadow;
    int tones_list[$];
    int sos_before = bs_sos_driven;
    int last_beat = 16 * tone + 5;
    logic [7:0] required = 8'(1 << FLAG_GAP) | 8'(1 << FLAG_RX_MARKER);
    longint start;

    tones_list = '{tone + 2, 8};
    plain_config.tones = 10'(tone + 2);
    plain = make_plain(tones_list, plain_config);
    write_config(plain_config);
    plain_config.tones = 8;
    if (tone == 0)
      required |= 8'(1 << FLAG_BS_LATE);

    start = rx_start_after(72, 100);
    plan.add_symbol(plain, 0, start, 72, 1, CHECK_EXACT, tag_counter, 1, 0, 0, last_beat);
    plan.add_symbol(plain, 0, start, 72, 1, CHECK_EXACT, tag_counter, 0, 1);
    start = plan.last_rx_cycle() + 72;
    plan.add_symbol(plain, 1, start, 72, 1, CHECK_EXACT, tag_counter + 1);
    tag_counter += 2;
    fork
      run_plan();
      begin
        wait (bs_sos_driven > sos_before);
        repeat (16) @(posedge core_clk);
        write_config(plain_config);
        if (bs_sos_driven > sos_before + 1)
          bench_error("bench: TONES of the second symbol reached the core after its bs_sos");
      end
    join
    violation_check($sformatf("GAP on a receive beat of tone %0d", tone), required, 8'(1 << FLAG_LATE));
  endtask

  task automatic test_violations();
    sic_case plain;
    sic_case smoke;
    sic_config_t plain_config = RESET_CONFIG;
    int tones_list[$];
    longint start;
    int symbol = 0;
    localparam logic [7:0] LATE = 8'(1 << FLAG_LATE);
    // Basis beats that come after the last receive beat of their symbol may be taken as ahead
    // of the next receive symbol, which has not begun, and flagged BS_AHEAD.
    localparam logic [7:0] LAST_BASIS_AHEAD = 8'(1 << FLAG_BS_AHEAD);

    for (int s = 0; s < 14; s++)
      tones_list.push_back(8);
    plain_config.tones = 8;
    plain = make_plain(tones_list, plain_config);
    write_config(plain_config);
    clear_flags();
    idle_garbage = 1;

    // Receive beats of one column 8 cycles apart
    start = rx_start_after(72, 100);
    plan.add_symbol(plain, symbol, start, 72, 1, CHECK_EXACT, tag_counter);
    plan.compress_tone(0, 3);
    tag_counter++;
    run_plan();
    violation_check("RX_PACE", 8'(1 << FLAG_RX_PACE), LATE);
    symbol++;

    // Basis beats of one column 8 cycles apart
    start = rx_start_after(72, 100);
    plan.add_symbol(plain, symbol, start, 72, 1, CHECK_EXACT, tag_counter);
    plan.compress_tone(1, 3);
    tag_counter++;
    run_plan();
    violation_check("BS_PACE", 8'(1 << FLAG_BS_PACE), LATE);
    symbol++;

    // Basis 40 cycles ahead, so the last basis beat of a tone is only 18 cycles before its receive beats
    start = rx_start_after(40, 100);
    plan.add_symbol(plain, symbol, start, 40, 1, CHECK_EXACT, tag_counter);
    tag_counter++;
    run_plan();
    violation_check("BS_LATE, short lead", 8'(1 << FLAG_BS_LATE), LATE);
    symbol++;

    // Basis of tones 4 and up after their receive beats
    start = rx_start_after(72, 100);
    plan.add_symbol(plain, symbol, start, 72, 1, CHECK_EXACT, tag_counter);
    plan.shift_tones(1, 4, 1023, 100);
    plan.set_mode(4, CHECK_RECEIVE);
    tag_counter++;
    run_plan();
    violation_check("BS_LATE, basis after receive", 8'(1 << FLAG_BS_LATE) | LATE, LAST_BASIS_AHEAD);
    symbol++;

    // Basis 8 tones ahead
    start = rx_start_after(8 * TONE_CYCLES, 100);
    plan.add_symbol(plain, symbol, start, 8 * TONE_CYCLES, 1, CHECK_EXACT, tag_counter);
    tag_counter++;
    run_plan();
    violation_check("BS_AHEAD", 8'(1 << FLAG_BS_AHEAD) | LATE, 8'(1 << FLAG_BS_LATE));
    symbol++;

    // Next symbol's basis 10 cycles after the last receive beat
    start = rx_start_after(72, 100);
    plan.add_symbol(plain, symbol, start, 72, 1, CHECK_EXACT, tag_counter);
    start = plan.last_rx_cycle() + 10 + 72;
    plan.add_symbol(plain, symbol + 1, start, 72, 1, CHECK_EXACT, tag_counter);
    tag_counter++;
    run_plan();
    violation_check("GAP", 8'(1 << FLAG_GAP), LATE);
    symbol += 2;

    // rx_sos at beat 37, the symbol restarting
    start = rx_start_after(72, 100);
    plan.add_symbol(plain, symbol, start, 72, 1, CHECK_EXACT, tag_counter, 0, 1);
    plan.add_symbol(plain, symbol, start, 72, 1, CHECK_EXACT, tag_counter, 1, 0, 0, 36);
    plan.add_symbol(plain, symbol + 1, start + 79, 72, 1, CHECK_EXACT, tag_counter, 1, 0);
    tag_counter++;
    run_plan();
    violation_check("RX_MARKER, early rx_sos", 8'(1 << FLAG_RX_MARKER),
                    LATE | 8'(1 << FLAG_BS_LATE) | 8'(1 << FLAG_BS_AHEAD));
    symbol += 2;

    // A receive beat with no symbol open is dropped.
    start = rx_start_after(72, 100);
    plan.add_symbol(plain, symbol, start, 72, 1, CHECK_EXACT, tag_counter);
    begin
      beat_item_t stray = plan.rx[plan.rx.size() - 1];
      stray.cycle += 40;
      stray.sos = 0;
      stray.expect_out = 0;
      stray.data = random_beat();
      plan.rx.push_back(stray);
    end
    tag_counter++;
    run_plan();
    violation_check("RX_MARKER, beat outside a symbol", 8'(1 << FLAG_RX_MARKER), LATE | 8'(1 << FLAG_BS_LATE));
    symbol++;

    // bs_sos at beat 37, the basis restarting
    start = rx_start_after(72, 100);
    plan.add_symbol(plain, symbol, start, 72, 1, CHECK_EXACT, tag_counter, 0, 1, 0, 36);
    plan.add_symbol(plain, symbol + 1, start + 200, 72, 1, CHECK_EXACT, tag_counter);
    tag_counter++;
    run_plan();
    violation_check("BS_MARKER, early bs_sos", 8'(1 << FLAG_BS_MARKER),
                    LATE | 8'(1 << FLAG_BS_LATE) | 8'(1 << FLAG_BS_AHEAD));
    symbol += 2;

    // A basis beat with no symbol open is dropped.
    start = rx_start_after(72, 100);
    plan.add_symbol(plain, symbol, start, 72, 1, CHECK_EXACT, tag_counter);
    begin
      beat_item_t stray = plan.bs[plan.bs.size() - 1];
      stray.cycle = plan.last_rx_cycle() + 40;
      stray.sos = 0;
      stray.data = random_beat();
      plan.bs.push_back(stray);
    end
    tag_counter++;
    run_plan();
    violation_check("BS_MARKER, beat outside a symbol", 8'(1 << FLAG_BS_MARKER), 8'(1 << FLAG_BS_AHEAD));

    pacing_per_lane();
    gap_on_complete_tone(16);
    gap_on_complete_tone(0);

    // Model data with the basis of tones 4 and up after their receive beats: those beats pass
    // uncancelled, the earlier ones are cancelled as the model says.
    idle_garbage = 0;
    smoke = get_case("smoke");
    if (smoke != null) begin
      sic_config_t target = smoke.config_of[0];
      target.clear = 1;
      write_config(target);
      start = rx_start_after(72, 100);
      plan.add_symbol(smoke, 0, start, 72, 1, CHECK_EXACT, tag_counter);
      plan.shift_tones(1, 4, 1023, 100);
      plan.set_mode(4, CHECK_RECEIVE);
      tag_counter++;
      run_plan();
      violation_check("BS_LATE on model data", 8'(1 << FLAG_BS_LATE) | LATE, LAST_BASIS_AHEAD);
    end

    // Back to normal operation
    play_case("smoke", default_play());
  endtask

  // ------------------------------------------------------------------
  // Core reset alone

  // The core leaves reset after a symbol's bs_sos and before its rx_sos. The basis of tones 0 to
  // 5 goes while the coefficients are still being cleared, and READY must then still read 0. The
  // receive beats follow once READY reads 1, with the rest of the basis at the usual lead. The
  // core never accepted the bs_sos, so the whole symbol is dropped without a flag, and the next
  // symbol is the first to be processed.
  task automatic release_between_markers();
    sic_case dropped;
    int tones_list[$] = '{8};
    logic [31:0] status;
    realtime sos_time;
    longint start;
    int sos_before;
    play_options_t options;
    localparam int EARLY_BEATS = 6 * 16;

    dropped = make_plain(tones_list, shadow);
    core_reset_assert();
    core_reset_release(CORE_RESET_MIN);

    sos_before = bs_sos_driven;
    start = core_cycle + 8 + 72;
    plan.add_symbol(dropped, 0, start, 72, 1, CHECK_EXACT, tag_counter, 0, 1, 0, EARLY_BEATS - 1);
    wait (bs_sos_driven > sos_before);
    sos_time = $realtime;
    run_plan();
    // READY reaches STATUS through two hclk flops, so a 0 read this late is the core's state at
    // the bs_sos.
    if ($realtime < sos_time + 4 * hclk_period)
      #(sos_time + 4 * hclk_period - $realtime);
    reg_read(REG_STATUS, status);
    if (corrupt_now("ready"))
      status[STATUS_READY] = 1'b1;
    if (status[STATUS_READY] !== 1'b0)
      bench_error($sformatf("STATUS reads %h after the basis of the dropped symbol, READY expected 0, so the release did not fall between its markers", status));
    wait_ready(0, "release between a bs_sos and its rx_sos");

    start = rx_start_after(72, 0);
    plan.add_symbol(dropped, 0, start, 72, 1, CHECK_EXACT, tag_counter, 1, 0);
    plan.add_symbol(dropped, 0, start, 72, 1, CHECK_EXACT, tag_counter, 0, 1, EARLY_BEATS);
    foreach (plan.bs[i])
      if (plan.bs[i].tag == tag_counter)
        plan.bs[i].sos = 0;
    tag_counter++;
    run_plan();
    drain();
    repeat (40) @(posedge core_clk);
    check_flags(8'h00, 8'h00, "receive symbol whose bs_sos came before READY");
    expect_enable = 1;

    // The following symbol at the minimum gap, against the case
    options = default_play();
    options.last = 0;
    options.clear_first = 0;
    play_case("smoke", options);
  endtask

  task automatic test_core_reset();
    sic_case saturation = get_case("saturation");
    sic_case plain;
    play_options_t options;
    logic [31:0] symbols_before;
    logic [31:0] power_before[8];
    logic [31:0] value;
    int sos_before;
    int tones_list[$];

    if (saturation == null)
      return;

    // Saturation's configuration differs from the reset image in TONES, MU, ALPHA and DELTA.
    options = default_play();
    options.last = 1;
    play(saturation, options);
    reg_read(REG_SYMBOLS, symbols_before);
    for (int c = 0; c < 8; c++)
      reg_read(REG_POWER + 12'(4 * c), power_before[c]);

    // Reset in the middle of symbol 2, with a wrong MU written before it and the right one during it
    sos_before = bs_sos_driven;
    options = default_play();
    options.first = 2;
    options.last = 2;
    options.clear_first = 0;
    options.check_power = 0;
    options.expect_clean = 0;
    fork
      play(saturation, options);
      begin
        wait (bs_sos_driven > sos_before);
        repeat (80 + $urandom_range(200)) @(posedge core_clk);
        reg_write(REG_MU, 32'h0000_1234);
        core_reset_assert();
        stream_stop = 1;
      end
    join
    stream_stop = 0;

    // Beats during the reset and the clear that follows are ignored.
    tones_list.push_back(2);
    tones_list.push_back(20);
    plain = make_plain(tones_list, RESET_CONFIG);
    fork
      begin
        plan.add_symbol(plain, 0, core_cycle + 74, 72, 1, CHECK_EXACT, tag_counter);
        tag_counter++;
      run_plan();
      end
      begin
        reg_write(REG_MU, {16'd0, saturation.config_of[0].mu});
        reg_expect(REG_MU, {16'd0, saturation.config_of[0].mu}, "MU written during a core reset");
        reg_expect(REG_SYMBOLS, symbols_before, "SYMBOLS during a core reset");
      end
      core_reset_release(CORE_RESET_MIN);
    join
    wait_ready(1, "core reset in mid-symbol");
    expect_enable = 1;

    // Registers in hclk keep their values.
    expect_registers(shadow, "after a core reset");
    reg_expect(REG_SYMBOLS, symbols_before, "SYMBOLS after a core reset");
    for (int c = 0; c < 8; c++)
      reg_expect(REG_POWER + 12'(4 * c), power_before[c], "POWER after a core reset");

    // Receive beats before the first accepted bs_sos are dropped without a flag.
    expect_enable = 0;
    plan.add_symbol(plain, 1, rx_start_after(0, 40), 0, 1, CHECK_EXACT, tag_counter, 1, 0, 0, 19);
    tag_counter++;
    run_plan();
    expect_enable = 1;

    // The kept configuration serves the next symbol, which starts from cleared coefficients.
    options = default_play();
    options.clear_first = 0;
    options.skip_first_config = 1;
    play(saturation, options);

    // Reset just after a bs_sos, before the symbol's receive beats
    sos_before = bs_sos_driven;
    options = default_play();
    options.check_power = 0;
    options.expect_clean = 0;
    fork
      play_case("small_n", options);
      begin
        wait (bs_sos_driven >= sos_before + 4);
        repeat ($urandom_range(40)) @(posedge core_clk);
        core_reset_assert();
        stream_stop = 1;
        core_reset_release(CORE_RESET_MIN);
      end
    join
    stream_stop = 0;
    wait_ready(1, "core reset after a bs_sos");
    expect_enable = 1;
    expect_registers(shadow, "after a core reset");
    options = default_play();
    options.clear_first = 0;
    play_case("small_n", options);

    // Release between a symbol's bs_sos and its rx_sos
    release_between_markers();

    // Transfers in the first hclk cycle after the release
    begin
      int read_status;
      int read_mu;
      ahb_result_t result;
      core_reset_assert();
      core_reset_release(CORE_RESET_MIN);
      read_status = ahb.enqueue(ahb.make_request(REG_STATUS, 0));
      read_mu = ahb.enqueue(ahb.make_request(REG_MU, 0));
      ahb.wait_result(read_status, result);
      if (result.resp !== 1'b0 || result.aborted)
        bench_error("STATUS read in the first hclk cycle after a core reset failed");
      ahb.wait_result(read_mu, result);
      if (result.resp !== 1'b0 || result.rdata !== {16'd0, shadow.mu})
        bench_error($sformatf("MU read in the first hclk cycle after a core reset gave %h, expected %h", result.rdata, shadow.mu));
    end
    wait_ready(1, "core reset while idle");
    expect_enable = 1;
    play_case("smoke", default_play());
  endtask

  // ------------------------------------------------------------------
  // hresetn alone

  // Asserts hresetn from a given hclk edge, with a write and a read of ALPHA waiting for the
  // first cycle after the release.
  task automatic ahb_reset_with_access(longint start_edge, logic [31:0] alpha_value);
    int write_id;
    int read_id;
    ahb_result_t result;
    fork
      ahb.reset_at(start_edge, AHB_RESET_MIN);
      begin
        wait (hresetn === 1'b0);
        @(negedge hclk);
        write_id = ahb.enqueue(ahb.make_request(REG_ALPHA, 1, alpha_value));
        read_id = ahb.enqueue(ahb.make_request(REG_ALPHA, 0));
      end
    join
    shadow = RESET_CONFIG;
    ahb.wait_result(write_id, result);
    if (result.aborted || result.resp !== 1'b0)
      bench_error("write in the first hclk cycle after hresetn was not accepted");
    if (result.edge_number != ahb.reset_started + AHB_RESET_MIN + 2)
      bench_error($sformatf("write after hresetn completed at edge %0d, expected %0d", result.edge_number, ahb.reset_started + AHB_RESET_MIN + 2));
    ahb.wait_result(read_id, result);
    if (result.aborted || result.resp !== 1'b0 || result.rdata !== {28'd0, alpha_value[3:0]})
      bench_error($sformatf("read in the cycle after the first after hresetn gave %h, expected %h", result.rdata, alpha_value[3:0]));
    shadow.alpha = alpha_value[3:0];
  endtask

  task automatic test_ahb_reset();
    sic_case plain;
    sic_config_t plain_config = RESET_CONFIG;
    play_options_t options;
    int tones_list[$];
    logic [31:0] value;

    for (int s = 0; s < 14; s++)
      tones_list.push_back(4);
    plain_config.tones = 4;
    plain = make_plain(tones_list, plain_config);

    // hresetn in each hclk cycle of a configuration write and its transfer, in mid-symbol
    for (int offset = 0; offset < 14; offset++) begin
      int sos_before = bs_sos_driven;
      logic [3:0] alpha_value = 4'($urandom_range(15));
      options = default_play();
      options.first = offset;
      options.last = offset;
      options.clear_first = 0;
      options.check_power = 0;
      options.expect_clean = 0;
      fork
        play(plain, options);
        begin
          ahb_result_t result;
          longint start_edge;
          wait (bs_sos_driven > sos_before);
          repeat (16 + $urandom_range(20)) @(posedge core_clk);
          // The MU write's data phase ends two edges after the next one, so the offsets run from
          // the write's own cycles through the transfer that it starts.
          @(negedge hclk);
          start_edge = ahb.hcycle + offset;
          fork
            ahb.write(REG_MU, 32'($urandom_range(65535)), result);
            ahb_reset_with_access(start_edge, {28'd0, alpha_value});
          join
          reg_expect(REG_ID, ID_VALUE, "ID after hresetn");
          reg_expect(REG_CTRL, 32'd0, "CTRL after hresetn");
          reg_expect(REG_TONES, RESET_TONES, "TONES after hresetn");
          reg_expect(REG_MU, RESET_MU, "MU after hresetn");
          reg_expect(REG_DELTA, RESET_DELTA, "DELTA after hresetn");
          reg_expect(REG_ERROR, 32'd0, "ERROR after hresetn");
        end
      join
      drain();

      // The symbol in flight finished on its own image and counts from the reset.
      reg_expect(REG_SYMBOLS, 32'd1, "SYMBOLS after hresetn and one symbol");
      for (int c = 0; c < 8; c++)
        reg_expect(REG_POWER + 12'(4 * c), plain.power[8 * offset + c], "POWER of the symbol that crossed hresetn");
      wait_config_idle("after hresetn");
      check_flags(8'h00, 8'h00, "after hresetn in mid-symbol");
    end

    // hresetn held while 17 symbols end. The first symbol's status waits through the reset, and
    // the symbols after it are counted for the next status, saturating at 15.
    begin
      sic_case counted;
      sic_config_t counted_config = RESET_CONFIG;
      int counted_tones[$];
      logic [31:0] count;
      localparam int SYMBOLS_IN_RESET = 17;
      localparam int SYMBOLS_SEEN = 1 + 15;

      counted_config.tones = 2;
      for (int s = 0; s < SYMBOLS_IN_RESET; s++)
        counted_tones.push_back(2);
      counted = make_plain(counted_tones, counted_config);
      write_config(counted_config);
      drain();
      reg_expect(REG_SYMBOLS, 32'd1, "SYMBOLS before the long hresetn");
      fork
        ahb.reset(1200);
        begin
          wait (hresetn === 1'b0);
          for (int s = 0; s < SYMBOLS_IN_RESET; s++) begin
            plan.add_symbol(counted, s, rx_start_after(72, MIN_GAP), 72, 1, CHECK_EXACT, tag_counter);
            tag_counter++;
            run_plan();
          end
          drain();
          if (hresetn !== 1'b0)
            bench_error("bench: hresetn released before the last symbol ended");
        end
      join
      shadow = RESET_CONFIG;

      for (int poll = 0; poll < 100; poll++) begin
        reg_read(REG_SYMBOLS, count);
        if (count >= SYMBOLS_SEEN)
          break;
      end
      repeat (100) @(posedge core_clk);
      reg_read(REG_SYMBOLS, count);
      if (corrupt_now("saturation"))
        count++;
      if (count !== SYMBOLS_SEEN)
        bench_error($sformatf("SYMBOLS reads %0d after %0d symbols ended in hresetn, expected %0d", count,
                              SYMBOLS_IN_RESET, SYMBOLS_SEEN));
      for (int c = 0; c < 8; c++)
        reg_expect(REG_POWER + 12'(4 * c), counted.power[8 * (SYMBOLS_IN_RESET - 1) + c], "POWER of the last symbol in hresetn");
      reg_expect(REG_ERROR, 32'd0, "ERROR after symbols in hresetn");
      wait_config_idle("after the long hresetn");
    end

    // After hresetn the core takes the reset image at its next symbol. The workload case runs at
    // the reset configuration and the coefficients are still clear, since the basis was zero.
    ahb_reset();
    expect_reset_registers("after hresetn");
    wait_config_idle("reset image");
    options = default_play();
    options.last = 0;
    options.clear_first = 0;
    options.skip_first_config = 1;
    play_case("workload", options);
  endtask

  // ------------------------------------------------------------------
  // Both resets

  task automatic test_both_resets();
    int iterations = 60;
    sic_case smoke = get_case("smoke");
    void'($value$plusargs("iterations=%d", iterations));
    if (smoke == null)
      return;

    for (int iteration = 0; iteration < iterations; iteration++) begin
      int pattern = iteration % 5;
      int offset = (iteration / 5) % 12;
      bit core_involved = (pattern != 1);
      bit hclk_involved = (pattern != 0);
      int tones_list[$];
      int count = 1 + $urandom_range(2);
      sic_config_t random_config = RESET_CONFIG;
      sic_case plain;
      play_options_t options;
      int sos_before = bs_sos_driven;
      logic [3:0] alpha_value = 4'($urandom_range(15));

      // Random start state: traffic of random length and configuration
      for (int s = 0; s < count; s++)
        tones_list.push_back(2 * (1 + $urandom_range(3)));
      random_config.mu = 16'($urandom);
      random_config.alpha = 4'($urandom);
      random_config.delta = $urandom;
      random_config.freeze = 1'($urandom);
      plain = make_plain(tones_list, random_config);
      options = default_play();
      options.full_rate = 1'($urandom);
      options.gap = MIN_GAP + $urandom_range(100);
      options.clear_first = 0;
      options.check_power = 0;
      options.expect_clean = 0;
      idle_garbage = 1'($urandom);

      fork
        play(plain, options);
        begin
          ahb_result_t result;
          longint start_edge;
          logic [31:0] delta_value = $urandom;
          wait (bs_sos_driven >= sos_before + count);
          repeat ($urandom_range(16 * tones_list[count - 1])) @(posedge core_clk);
          // A DELTA write whose data phase ends two hclk edges from now starts a transfer; the
          // resets begin at an offset from it.
          @(negedge hclk);
          start_edge = ahb.hcycle + offset;
          void'(ahb.enqueue(ahb.make_request(REG_DELTA, 1, delta_value)));
          shadow.delta = delta_value;
          case (pattern)
            0: begin
              wait (ahb.hcycle > start_edge);
              core_reset_assert();
              stream_stop = 1;
              core_reset_release(CORE_RESET_MIN);
            end
            1: ahb_reset_with_access(start_edge, {28'd0, alpha_value});
            2: fork
              ahb_reset_with_access(start_edge, {28'd0, alpha_value});
              begin
                wait (ahb.hcycle > start_edge);
                core_reset_assert();
                stream_stop = 1;
                core_reset_release(CORE_RESET_MIN);
              end
            join
            3: fork
              ahb_reset_with_access(start_edge + 3, {28'd0, alpha_value});
              begin
                wait (ahb.hcycle > start_edge);
                core_reset_assert();
                stream_stop = 1;
                core_reset_release(CORE_RESET_MIN);
              end
            join
            default: fork
              ahb_reset_with_access(start_edge, {28'd0, alpha_value});
              begin
                wait (ahb.hcycle > start_edge + 2);
                core_reset_assert();
                stream_stop = 1;
                core_reset_release(CORE_RESET_MIN);
              end
            join
          endcase
        end
      join
      stream_stop = 0;
      idle_garbage = 0;

      if (core_involved)
        wait_ready(1, $sformatf("reset pattern %0d at offset %0d", pattern, offset));
      expect_enable = 1;
      drain();

      // A core reset alone keeps the registers; hresetn returns them to their reset values.
      if (hclk_involved) begin
        reg_expect(REG_ERROR, 32'd0, "ERROR after hresetn");
        reg_expect(REG_SYMBOLS, core_involved ? 32'd0 : 32'd1, "SYMBOLS after hresetn");
      end
      expect_registers(shadow, $sformatf("registers after reset pattern %0d at offset %0d", pattern, offset));
      wait_config_idle("after the resets");
      check_flags(8'h00, 8'h00, $sformatf("after reset pattern %0d at offset %0d", pattern, offset));

      begin
        play_options_t recovery = default_play();
        recovery.last = 0;
        play(smoke, recovery);
      end
    end
  endtask

  // ------------------------------------------------------------------
  // AHB-Lite port


  task automatic test_ahb();
    logic [31:0] value;
    logic [31:0] written;
    int id;
    ahb_result_t result;
    ahb_request_t request;
    sic_case plain;
    int tones_list[$];
    sic_config_t plain_config = RESET_CONFIG;

    // Reset values
    expect_reset_registers("reset value");
    reg_expect(REG_STATUS, 32'h1, "STATUS when ready and idle");

    // Single writes with read-back; unused bits read 0
    for (int i = 0; i < 4; i++) begin
      written = $urandom;
      reg_write(REG_MU, written);
      reg_expect(REG_MU, {16'd0, written[15:0]}, "MU read-back");
      written = $urandom;
      reg_write(REG_ALPHA, written);
      reg_expect(REG_ALPHA, {28'd0, written[3:0]}, "ALPHA read-back");
      written = $urandom;
      reg_write(REG_DELTA, written);
      reg_expect(REG_DELTA, written, "DELTA read-back");
      written = 2 * (1 + $urandom_range(509));
      reg_write(REG_TONES, written);
      reg_expect(REG_TONES, written, "TONES read-back");
    end
    reg_write(REG_TONES, 32'd2);
    reg_expect(REG_TONES, 32'd2, "TONES minimum");
    reg_write(REG_TONES, 32'd1020);
    reg_expect(REG_TONES, 32'd1020, "TONES maximum");
    reg_write(REG_CTRL, 32'hFFFF_FFFD);
    reg_expect(REG_CTRL, 32'h1, "CTRL with FREEZE");
    reg_write(REG_CTRL, 32'h0);
    reg_expect(REG_CTRL, 32'h0, "CTRL cleared");

    // A config write makes a transfer pending at once.
    void'(ahb.enqueue_checked(1, REG_MU, 32'h0000_2222, 0));
    id = ahb.enqueue_checked(0, REG_STATUS, '0, 0);
    ahb.wait_result(id, result);
    if (result.rdata[STATUS_CFG_BUSY] !== 1'b1)
      bench_error($sformatf("STATUS reads %h directly after a configuration write, CFG_BUSY expected", result.rdata));
    wait_config_idle("after a configuration write");

    // Back-to-back transfers, with a write then a read of one register
    void'(ahb.enqueue_checked(1, REG_MU, 32'h0000_ABCD, 0));
    void'(ahb.enqueue_checked(1, REG_ALPHA, 32'h0000_0007, 0));
    void'(ahb.enqueue_checked(0, REG_MU, '0, 0, 1, 32'h0000_ABCD, "back-to-back MU read"));
    void'(ahb.enqueue_checked(0, REG_ALPHA, '0, 0, 1, 32'h0000_0007, "back-to-back ALPHA read"));
    void'(ahb.enqueue_checked(1, REG_DELTA, 32'h89AB_CDEF, 0));
    void'(ahb.enqueue_checked(0, REG_DELTA, '0, 0, 1, 32'h89AB_CDEF, "DELTA read directly after its write"));
    void'(ahb.enqueue_checked(0, REG_DELTA, '0, 0, 1, 32'h89AB_CDEF, "second DELTA read"));
    void'(ahb.enqueue_checked(1, REG_DELTA, 32'h0102_0304, 0));
    void'(ahb.enqueue_checked(0, REG_DELTA, '0, 0, 1, 32'h0102_0304, "DELTA read after read and write"));
    void'(ahb.enqueue_checked(1, REG_TONES, 32'd6, 0));
    void'(ahb.enqueue_checked(1, REG_TONES, 32'd8, 0));
    id = ahb.enqueue_checked(0, REG_TONES, '0, 0, 1, 32'd8, "TONES read after two writes");
    ahb.wait_result(id, result);
    shadow.mu = 16'hABCD;
    shadow.alpha = 4'd7;
    shadow.delta = 32'h0102_0304;
    shadow.tones = 10'd8;
    shadow.freeze = 0;
    wait_config_idle("after back-to-back writes");

    // IDLE and BUSY with the slave selected change nothing and take no wait state.
    request = ahb.make_request(REG_MU, 1, 32'h0000_5555, HSIZE_WORD, HTRANS_IDLE);
    request.check = 1;
    void'(ahb.enqueue(request));
    request = ahb.make_request(REG_MU, 1, 32'h0000_6666, HSIZE_WORD, HTRANS_BUSY);
    request.check = 1;
    void'(ahb.enqueue(request));
    request = ahb.make_request(REG_MU, 0, '0, HSIZE_WORD, HTRANS_IDLE);
    request.check = 1;
    void'(ahb.enqueue(request));
    id = ahb.enqueue_checked(0, REG_MU, '0, 0, 1, 32'h0000_ABCD, "MU after IDLE and BUSY transfers");
    ahb.wait_result(id, result);

    // Another slave holding hready low: our address phase waits, and its data phase must take
    // the write data of our transfer, not the other slave's data on the bus meanwhile.
    void'(ahb.enqueue(ahb.make_request(12'h000, 1, 32'hDEAD_BEEF, HSIZE_WORD, HTRANS_NONSEQ, 0, 3)));
    void'(ahb.enqueue_checked(1, REG_MU, 32'h0000_1357, 0));
    void'(ahb.enqueue(ahb.make_request(12'h000, 0, '0, HSIZE_WORD, HTRANS_NONSEQ, 0, 2)));
    void'(ahb.enqueue_checked(0, REG_MU, '0, 0, 1, 32'h0000_1357, "MU read behind another slave's wait states"));
    void'(ahb.enqueue(ahb.make_request(12'h000, 0, '0, HSIZE_WORD, HTRANS_NONSEQ, 0, 4)));
    id = ahb.enqueue_checked(0, REG_ALPHA, '0, 0, 1, 32'h0000_0007, "ALPHA read behind another slave's wait states");
    ahb.wait_result(id, result);
    shadow.mu = 16'h1357;
    wait_config_idle("after another slave's transfers");

    // ERROR responses, each changing nothing
    begin
      logic [11:0] unmapped[12] = '{12'h024, 12'h028, 12'h02C, 12'h030, 12'h03C, 12'h060,
                                    12'h064, 12'h080, 12'h100, 12'h400, 12'h800, 12'hFFC};
      logic [11:0] read_only[7] = '{REG_ID, REG_STATUS, REG_SYMBOLS, REG_POWER, REG_POWER + 12'd12,
                                    REG_POWER + 12'd28, REG_POWER + 12'd16};
      logic [31:0] bad_tones[8] = '{32'd0, 32'd1, 32'd3, 32'd1019, 32'd1021, 32'd1022, 32'd1023, 32'd511};
      logic [2:0]  bad_sizes[3] = '{HSIZE_BYTE, HSIZE_HALF, HSIZE_DOUBLE};

      foreach (unmapped[i]) begin
        void'(ahb.enqueue_checked(0, unmapped[i], '0, 1));
        void'(ahb.enqueue_checked(1, unmapped[i], $urandom, 1));
      end
      foreach (read_only[i])
        void'(ahb.enqueue_checked(1, read_only[i], $urandom, 1));
      foreach (bad_tones[i])
        void'(ahb.enqueue_checked(1, REG_TONES, bad_tones[i], 1));
      foreach (bad_sizes[i]) begin
        void'(ahb.enqueue_checked(1, REG_MU, 32'h0000_7777, 1, 0, '0, "", bad_sizes[i]));
        void'(ahb.enqueue_checked(0, REG_DELTA, '0, 1, 0, '0, "", bad_sizes[i]));
        void'(ahb.enqueue_checked(1, REG_TONES, 32'd4, 1, 0, '0, "", bad_sizes[i]));
        void'(ahb.enqueue_checked(1, REG_CTRL, 32'h1, 1, 0, '0, "", bad_sizes[i]));
      end

      // ERROR responses back to back with good transfers
      void'(ahb.enqueue_checked(1, REG_ID, 32'h0, 1));
      void'(ahb.enqueue_checked(1, REG_MU, 32'h0000_2468, 0));
      void'(ahb.enqueue_checked(0, 12'h024, '0, 1));
      void'(ahb.enqueue_checked(0, REG_MU, '0, 0, 1, 32'h0000_2468, "MU read after an ERROR"));
      void'(ahb.enqueue_checked(1, REG_TONES, 32'd7, 1));
      id = ahb.enqueue_checked(0, REG_TONES, '0, 0, 1, 32'd8, "TONES read after a refused write");
      ahb.wait_result(id, result);
      shadow.mu = 16'h2468;
    end
    expect_registers(shadow, "after ERROR responses");
    reg_expect(REG_ERROR, 32'd0, "ERROR after refused transfers");
    reg_expect(REG_SYMBOLS, 32'd0, "SYMBOLS after refused transfers");
    wait_config_idle("after ERROR responses");

    // CLEAR reads 1 until its symbol starts, and writing 0 leaves it pending.
    reg_write(REG_CTRL, 32'h2);
    reg_expect(REG_CTRL, 32'h2, "CTRL with CLEAR pending");
    reg_write(REG_CTRL, 32'h0);
    reg_expect(REG_CTRL, 32'h2, "CTRL after writing 0 over a pending CLEAR");
    wait_config_idle("CLEAR");
    tones_list.push_back(8);
    plain_config = shadow;
    plain = make_plain(tones_list, plain_config);
    begin
      play_options_t options = default_play();
      options.clear_first = 0;
      play(plain, options);
    end
    reg_expect(REG_CTRL, 32'h0, "CTRL after the cleared symbol");
    reg_expect(REG_SYMBOLS, 32'd1, "SYMBOLS after one symbol");
  endtask

  // ------------------------------------------------------------------
  // Freeze

  task automatic test_freeze();
    play_options_t options;

    // Freeze set through a core reset: the update path must still see its reset.
    reg_write(REG_CTRL, 32'h1);
    shadow.freeze = 1;
    wait_config_idle("FREEZE");
    core_reset();
    wait_ready(1, "core reset with FREEZE set");
    expect_enable = 1;
    options = default_play();
    options.clear_first = 0;
    play_case("config", options);

    // Freeze and unfreeze at the minimum gap, with the opposite FREEZE written in mid-symbol
    options = default_play();
    options.garbage = 1;
    play_case("config", options);

    // Freeze written just before a core reset in mid-symbol
    begin
      int sos_before = bs_sos_driven;
      options = default_play();
      options.check_power = 0;
      options.expect_clean = 0;
      fork
        play_case("config", options);
        begin
          wait (bs_sos_driven >= sos_before + 3);
          repeat (30 + $urandom_range(100)) @(posedge core_clk);
          reg_write(REG_CTRL, 32'h1);
          core_reset_assert();
          stream_stop = 1;
          core_reset_release(CORE_RESET_MIN);
        end
      join
      stream_stop = 0;
      shadow.freeze = 1;
    end
    wait_ready(1, "core reset in a frozen symbol");
    expect_enable = 1;
    options = default_play();
    options.clear_first = 0;
    play_case("config", options);
  endtask

  // ------------------------------------------------------------------
  // Downlink through resets

  task automatic test_downlink();
    for (int i = 0; i < 3; i++) begin
      repeat (50 + $urandom_range(150)) @(posedge core_clk);
      core_reset();
      repeat ($urandom_range(100)) @(posedge core_clk);
    end
    wait_ready(1, "downlink core resets");
    expect_enable = 1;

    // A core reset in test mode, where the pin drives the core's reset registers directly.
    // Test mode opens every clock gate, so registers that hold by their gate are not held
    // there: the block is reset again in mode func before traffic is checked.
    test_mode = 1'b1;
    repeat (20) @(posedge core_clk);
    core_reset();
    repeat (20) @(posedge core_clk);
    test_mode = 1'b0;

    ahb_reset();
    core_reset();
    wait_ready(1, "core reset after test mode");
    expect_enable = 1;
    repeat (100) @(posedge core_clk);
    begin
      play_options_t options = default_play();
      options.last = 0;
      play_case("smoke", options);
    end
  endtask

  // ------------------------------------------------------------------
  // Four-state run: FREEZE is written while the core is still in reset after power-up.

  task automatic test_xcheck();
    play_options_t options = default_play();
    options.clear_first = 0;
    play_case("smoke", options);
    options = default_play();
    options.garbage = 1;
    play_case("config", options);
  endtask

  // Each test runs in a process of its own, which keeps the simulator's code for each small.
  int test_running = -1;

  function automatic int test_code(string name);
    string names[14] = '{"smoke", "workload", "config", "edge_taps", "saturation", "small_n", "violations", "core_reset", "ahb_reset", "both_resets", "ahb", "freeze", "downlink", "xcheck"};
    foreach (names[i])
      if (names[i] == name)
        return i;
    return -1;
  endfunction

  task automatic run_test(string name);
    bench_note($sformatf("test %s", name));
    if (test_code(name) < 0) begin
      bench_error($sformatf("unknown test '%s'", name));
      return;
    end
    test_running = test_code(name);
    wait (test_running < 0);
  endtask

  initial forever begin wait (test_running ==  0); test_smoke(); test_running = -1; end
  initial forever begin wait (test_running ==  1); test_workload(); test_running = -1; end
  initial forever begin wait (test_running ==  2); test_config(); test_running = -1; end
  initial forever begin wait (test_running ==  3); test_edge_taps(); test_running = -1; end
  initial forever begin wait (test_running ==  4); test_saturation(); test_running = -1; end
  initial forever begin wait (test_running ==  5); test_small_n(); test_running = -1; end
  initial forever begin wait (test_running ==  6); test_violations(); test_running = -1; end
  initial forever begin wait (test_running ==  7); test_core_reset(); test_running = -1; end
  initial forever begin wait (test_running ==  8); test_ahb_reset(); test_running = -1; end
  initial forever begin wait (test_running ==  9); test_both_resets(); test_running = -1; end
  initial forever begin wait (test_running == 10); test_ahb(); test_running = -1; end
  initial forever begin wait (test_running == 11); test_freeze(); test_running = -1; end
  initial forever begin wait (test_running == 12); test_downlink(); test_running = -1; end
  initial forever begin wait (test_running == 13); test_xcheck(); test_running = -1; end
