// Self-checking testbench of sic_top
`timescale 1ns/1ps

module sic_top_tb;
  import sic_tb_pkg::*;

  // Clocks
  real  core_period = 1.01725;
  real  hclk_period = 2.5;
  real  hclk_phase  = 0.37;
  logic core_clk = 1'b0;
  logic hclk = 1'b0;

  initial begin
    real value;
    real next_edge;
    if ($value$plusargs("period_ns=%f", value))
      core_period = value;
    next_edge = core_period;
    forever begin
      #(next_edge - $realtime) core_clk = 1'b1;
      next_edge += core_period / 2.0;
      #(next_edge - $realtime) core_clk = 1'b0;
      next_edge += core_period / 2.0;
    end
  end

  // hclk starts at an odd phase, so its edges drift against core_clk.
  initial begin
    real next_edge;
    next_edge = hclk_phase;
    forever begin
      #(next_edge - $realtime) hclk = 1'b1;
      next_edge += hclk_period / 2.0;
      #(next_edge - $realtime) hclk = 1'b0;
      next_edge += hclk_period / 2.0;
    end
  end

  // Edge number of core_clk: read at a rising edge, it numbers that edge.
  logic [63:0] core_cycle = '0;
  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  // Design
  logic         core_rst_n = 1'b1;
  logic         hresetn;
  logic         rx_valid = 1'b0;
  logic         rx_sos = 1'b0;
  logic [127:0] rx_data = '0;
  logic         bs_valid = 1'b0;
  logic         bs_sos = 1'b0;
  logic [127:0] bs_data = '0;
  logic         cx_valid;
  logic         cx_sos;
  logic [127:0] cx_data;
  logic [255:0] dl_in;
  logic [255:0] dl_out;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [2:0]   ahb_hburst;
  logic [3:0]   ahb_hprot;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [17:0]  scan_in = '0;
  logic [17:0]  scan_out;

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
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Bench parts
  sic_ahb_master ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hburst    (ahb_hburst),
    .hprot     (ahb_hprot),
    .hwdata    (ahb_hwdata),
    .hready    (ahb_hready),
    .hreadyout (ahb_hreadyout),
    .hrdata    (ahb_hrdata),
    .hresp     (ahb_hresp)
  );

  sic_ahb_checker ahb_rules (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hready    (ahb_hready),
    .hreadyout (ahb_hreadyout),
    .hrdata    (ahb_hrdata),
    .hresp     (ahb_hresp)
  );

  sic_cx_scoreboard scoreboard (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .core_cycle (core_cycle),
    .cx_valid   (cx_valid),
    .cx_sos     (cx_sos),
    .cx_data    (cx_data)
  );

  sic_downlink_checker downlink (
    .core_clk (core_clk),
    .dl_in    (dl_in),
    .dl_out   (dl_out)
  );

  // Scan chains are stitched after placement, so the RTL ties them low.
  always @(posedge core_clk)
    if (scoreboard.armed && scan_out !== '0)
      bench_error($sformatf("scan_out %h in functional mode", scan_out));

  // ------------------------------------------------------------------
  // Run control

  string  test_list = "smoke";
  int     seed = 1;
  string  cases_folder = "tests/cases";
  string  corrupt = "";
  bit     corrupt_done = 0;
  real    watchdog_us = 0;
  longint traffic_start_ns = -1;
  longint traffic_end_ns = -1;

  function automatic bit corrupt_now(string kind);
    if (corrupt == kind && !corrupt_done) begin
      corrupt_done = 1;
      bench_note($sformatf("corrupting one expected value (%s)", kind));
      return 1;
    end
    return 0;
  endfunction

  task automatic finish_bench();
    $display("BENCH SUMMARY tests '%s', seed %0d, %0d cancelled beats checked, %0d downlink cycles, %0d AHB reads, %0d writes, %0d ERROR responses",
             test_list, seed, scoreboard.beats_checked, downlink.cycles_checked, ahb_rules.reads_checked,
             ahb_rules.writes_checked, ahb_rules.errors_checked);
    if (scoreboard.pending.size() > 0)
      bench_error($sformatf("%0d cancelled beats still expected at the end", scoreboard.pending.size()));
    if (corrupt != "" && !corrupt_done)
      bench_error($sformatf("corruption '%s' was never applied", corrupt));
    if (error_count == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL (%0d errors)", error_count);
    end
    $finish;
  endtask

  // ------------------------------------------------------------------
  // Register access

  sic_config_t shadow = RESET_CONFIG;

  task automatic reg_write(logic [11:0] addr, logic [31:0] data, bit expect_error = 0);
    ahb_result_t result;
    ahb.wait_result(ahb.enqueue_checked(1, addr, data, expect_error), result);
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data, input bit expect_error = 0);
    ahb_result_t result;
    ahb.wait_result(ahb.enqueue_checked(0, addr, '0, expect_error), result);
    data = result.rdata;
  endtask

  task automatic reg_expect(logic [11:0] addr, logic [31:0] expected, string what);
    ahb_result_t result;
    ahb.wait_result(ahb.enqueue_checked(0, addr, '0, 0, 1, expected, what), result);
  endtask

  function automatic logic [31:0] ctrl_value(sic_config_t config_value);
    return {30'd0, config_value.clear, config_value.freeze};
  endfunction

  task automatic expect_registers(sic_config_t expected_config, string what);
    logic [11:0] addresses[6];
    logic [31:0] values[6];
    ahb_result_t result;
    int id;
    addresses = '{REG_ID, REG_CTRL, REG_TONES, REG_MU, REG_ALPHA, REG_DELTA};
    values = '{ID_VALUE, {31'd0, expected_config.freeze}, {22'd0, expected_config.tones},
               {16'd0, expected_config.mu}, {28'd0, expected_config.alpha}, expected_config.delta};
    foreach (addresses[i])
      id = ahb.enqueue_checked(0, addresses[i], '0, 0, 1, values[i], what);
    ahb.wait_result(id, result);
  endtask

  // Registers as hresetn leaves them, the transfer status aside
  task automatic expect_reset_registers(string what);
    ahb_result_t result;
    int id;
    expect_registers(RESET_CONFIG, what);
    void'(ahb.enqueue_checked(0, REG_ERROR, '0, 0, 1, 32'd0, what));
    id = ahb.enqueue_checked(0, REG_SYMBOLS, '0, 0, 1, 32'd0, what);
    for (int c = 0; c < 8; c++)
      id = ahb.enqueue_checked(0, REG_POWER + 12'(4 * c), '0, 0, 1, 32'd0, what);
    ahb.wait_result(id, result);
  endtask

  task automatic wait_config_idle(string what);
    logic [31:0] status;
    for (int poll = 0; poll < 200; poll++) begin
      reg_read(REG_STATUS, status);
      if (status[STATUS_CFG_BUSY] === 1'b0)
        return;
    end
    bench_error($sformatf("%s: STATUS.CFG_BUSY still set after 200 reads", what));
  endtask

  // Writes the registers that differ from the bench's copy, then waits for the transfer.
  task automatic write_config(sic_config_t target, bit force_all = 0);
    logic [31:0] value;
    if (force_all || target.tones != shadow.tones)
      reg_write(REG_TONES, {22'd0, target.tones});
    if (force_all || target.mu != shadow.mu)
      reg_write(REG_MU, {16'd0, target.mu});
    if (force_all || target.alpha != shadow.alpha)
      reg_write(REG_ALPHA, {28'd0, target.alpha});
    if (force_all || target.delta != shadow.delta)
      reg_write(REG_DELTA, target.delta);
    if (force_all || target.freeze != shadow.freeze || target.clear) begin
      reg_write(REG_CTRL, ctrl_value(target));
      if (target.clear) begin
        reg_read(REG_CTRL, value);
        if (value[1] !== 1'b1)
          bench_error($sformatf("CTRL reads %h after a write of CLEAR, before its symbol", value));
      end
    end
    shadow = target;
    shadow.clear = 0;
    wait_config_idle("configuration write");
  endtask

  // Waits for READY, first seeing it fall when a core reset was given.
  task automatic wait_ready(bit see_fall, string what);
    logic [31:0] status;
    bit fallen = !see_fall;
    for (int poll = 0; poll < 600; poll++) begin
      reg_read(REG_STATUS, status);
      if (status[STATUS_READY] === 1'b0)
        fallen = 1;
      else if (fallen && status[STATUS_READY] === 1'b1)
        return;
    end
    bench_error($sformatf("%s: STATUS.READY %s", what, fallen ? "never returned" : "never fell"));
  endtask

  // ERROR flags: required ones set, none outside the allowed ones, then cleared one by one.
  // One process does the work, so its body is built once.
  logic [7:0] flags_required;
  logic [7:0] flags_allowed;
  string      flags_what;
  logic [7:0] flags_seen;
  bit         flags_request = 0;

  task automatic check_flags(logic [7:0] required, logic [7:0] allowed, string what);
    flags_required = required;
    flags_allowed = allowed;
    flags_what = what;
    flags_request = 1;
    wait (flags_request == 0);
  endtask

  initial forever begin
    wait (flags_request == 1);
    check_flags_body(flags_required, flags_allowed, flags_what);
    flags_request = 0;
  end

  task automatic check_flags_body(logic [7:0] required, logic [7:0] allowed, string what);
    logic [31:0] value;
    logic [31:0] again;
    logic [7:0] flags;
    reg_read(REG_ERROR, value);
    if (corrupt_now("flags"))
      required = ~required;
    flags = value[7:0];
    flags_seen = flags;
    bench_note($sformatf("%s: ERROR reads %h (%s)", what, value, flag_names(flags)));
    if (value[31:8] !== '0)
      bench_error($sformatf("%s: ERROR reads %h, unused bits set", what, value));
    if ((flags & required) !== required)
      bench_error($sformatf("%s: flags %s missing", what, flag_names(required & ~flags)));
    if ((flags & ~(required | allowed)) !== '0)
      bench_error($sformatf("%s: unexpected flags %s", what, flag_names(flags & ~(required | allowed))));

    // Flags hold until written with one.
    reg_write(REG_ERROR, 32'd0);
    reg_read(REG_ERROR, again);
    if (again !== value)
      bench_error($sformatf("%s: ERROR changed from %h to %h without a clear", what, value, again));
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (flags[bit_index]) begin
        flags[bit_index] = 1'b0;
        reg_write(REG_ERROR, 32'd1 << bit_index);
        reg_read(REG_ERROR, again);
        if (again[7:0] !== flags)
          bench_error($sformatf("%s: ERROR reads %h after clearing bit %0d, expected %h", what, again, bit_index, flags));
      end
    end
  endtask

  task automatic clear_flags();
    reg_write(REG_ERROR, 32'hFF);
  endtask

  // ------------------------------------------------------------------
  // Resets

  bit expect_enable = 1;

  function automatic real random_fraction();
    return (10 + $urandom_range(80)) / 100.0;
  endfunction

  // core_rst_n is asserted and released between clock edges, as an asynchronous reset is.
  task automatic core_reset_assert();
    #(core_period * random_fraction());
    core_rst_n = 1'b0;
    expect_enable = 0;
    scoreboard.flush();
  endtask

  task automatic core_reset_release(int cycles);
    #(core_period * cycles + 0.013);
    core_rst_n = 1'b1;
  endtask

  task automatic core_reset(int cycles = CORE_RESET_MIN);
    core_reset_assert();
    core_reset_release(cycles);
  endtask

  // The power-up reset falls just after time 0, so that the asynchronous
  // clears see an edge, as they would at power-up in silicon.
  task automatic bring_up();
    #0.1;
    core_rst_n = 1'b0;
    wait (hresetn === 1'b1);
    if (test_list == "xcheck") begin
      // FREEZE set while the core is still in its power-up reset
      reg_write(REG_CTRL, 32'h1);
      shadow.freeze = 1;
    end
    repeat (20) @(posedge core_clk);
    core_reset_release(0);
    repeat (4) @(posedge core_clk);
    scoreboard.arm();
    wait_ready(0, "power-up");
    expect_enable = 1;
  endtask

  // ------------------------------------------------------------------
  // Streams

  sic_plan plan = new();
  bit      stream_stop = 0;
  bit      idle_garbage = 0;
  int      tag_counter = 0;
  int      bs_sos_driven = 0;
  longint  last_bs_sos_cycle = -1000;
  longint  last_rx_cycle = -1000;
  longint  last_bs_cycle = -1000;

  // Drives the planned beats at their edges and hands each receive beat's expectation over.
  always @(posedge core_clk) begin
    longint now;
    beat_item_t item;
    now = core_cycle;
    rx_valid <= 1'b0;
    rx_sos   <= 1'b0;
    bs_valid <= 1'b0;
    bs_sos   <= 1'b0;
    if (idle_garbage) begin
      rx_data <= random_beat();
      bs_data <= random_beat();
      rx_sos  <= 1'($urandom);
      bs_sos  <= 1'($urandom);
    end
    if (stream_stop) begin
      plan.rx.delete();
      plan.bs.delete();
    end
    while (plan.rx.size() > 0 && plan.rx[0].cycle < now) begin
      bench_error($sformatf("bench: receive beat %0d planned for edge %0d, now %0d", plan.rx[0].beat, plan.rx[0].cycle, now));
      void'(plan.rx.pop_front());
    end
    while (plan.bs.size() > 0 && plan.bs[0].cycle < now) begin
      bench_error($sformatf("bench: basis beat %0d planned for edge %0d, now %0d", plan.bs[0].beat, plan.bs[0].cycle, now));
      void'(plan.bs.pop_front());
    end
    if (plan.rx.size() > 0 && plan.rx[0].cycle == now) begin
      item = plan.rx.pop_front();
      rx_valid <= 1'b1;
      rx_sos   <= item.sos;
      rx_data  <= item.data;
      if (item.expect_out && expect_enable) begin
        expect_t entry;
        entry.expected    = item.expected;
        entry.received    = item.data;
        entry.sos         = item.sos;
        entry.mode        = item.mode;
        entry.drive_cycle = now;
        entry.tag         = item.tag;
        entry.symbol      = item.symbol;
        entry.beat        = item.beat;
        scoreboard.push(entry);
      end
      if (traffic_start_ns < 0)
        traffic_start_ns = longint'($realtime);
      last_rx_cycle = now;
    end
    if (plan.bs.size() > 0 && plan.bs[0].cycle == now) begin
      item = plan.bs.pop_front();
      bs_valid <= 1'b1;
      bs_sos   <= item.sos;
      bs_data  <= item.data;
      if (item.sos) begin
        bs_sos_driven++;
        last_bs_sos_cycle = now;
      end
      last_bs_cycle = now;
    end
  end

  // Waits until every planned beat has been driven.
  task automatic run_plan();
    wait (plan.rx.size() == 0 && plan.bs.size() == 0);
    @(posedge core_clk);
  endtask

  function automatic longint rx_start_after(int lead, int gap);
    longint start = core_cycle + lead + 4;
    if (last_rx_cycle + gap + lead > start)
      start = last_rx_cycle + gap + lead;
    return start;
  endfunction

  // ------------------------------------------------------------------
  // Cases

  sic_case cases[string];

  function automatic sic_case get_case(string name);
    if (!cases.exists(name)) begin
      sic_case loaded = new(name);
      if (!loaded.load({cases_folder, "/", name}))
        return null;
      cases[name] = loaded;
    end
    return cases[name];
  endfunction

  function automatic sic_case make_plain(int tones_list[$], sic_config_t base_config);
    sic_case plain = new("plain");
    plain.make_plain(tones_list, base_config);
    return plain;
  endfunction

  // ------------------------------------------------------------------
  // Playing a case

  typedef struct {
    int          first;
    int          last;
    bit          full_rate;
    int          gap;
    int          lead;
    bit          clear_first;
    bit          skip_first_config;
    bit          garbage;
    bit          check_power;
    bit          expect_clean;
    int          rx_pause;
    check_mode_t mode;
  } play_options_t;

  function automatic play_options_t default_play();
    play_options_t options;
    options.first             = 0;
    options.last              = -1;
    options.full_rate         = 1;
    options.gap               = MIN_GAP;
    options.lead              = 72;
    options.clear_first       = 1;
    options.skip_first_config = 0;
    options.garbage           = 0;
    options.check_power       = 1;
    options.expect_clean      = 1;
    options.rx_pause          = 0;
    options.mode              = CHECK_EXACT;
    return options;
  endfunction

  int play_config_ready = 0;
  int play_rx_done = 0;
  int play_sos_base = 0;
  int play_power_checks = 0;
  int play_power_skipped = 0;
  int play_tags[$];

  // A configuration that differs from the target in every field but CLEAR
  function automatic sic_config_t garbage_config(sic_config_t target);
    sic_config_t other;
    other.tones  = 10'(2 * (1 + ((target.tones / 2 + 1 + $urandom_range(400)) % 510)));
    other.mu     = target.mu ^ 16'(1 + $urandom_range(65534));
    other.alpha  = target.alpha ^ 4'(1 + $urandom_range(14));
    other.delta  = target.delta ^ (32'($urandom) | 32'h100);
    other.freeze = !target.freeze;
    other.clear  = 0;
    return other;
  endfunction

  task automatic check_symbol_power(sic_case source, int symbol, int tag, int symbols_expected);
    logic [31:0] count_before;
    logic [31:0] count_after;
    logic [31:0] value;
    logic [31:0] values[8];
    int polls = 0;
    forever begin
      reg_read(REG_SYMBOLS, count_before);
      if (count_before >= 32'(symbols_expected) || polls > 100)
        break;
      polls++;
    end
    if (count_before != 32'(symbols_expected)) begin
      if (count_before < 32'(symbols_expected))
        bench_error($sformatf("SYMBOLS reads %0d after symbol %0d of %s, expected %0d", count_before, symbol, source.name, symbols_expected));
      play_power_skipped++;
      return;
    end
    for (int c = 0; c < 8; c++) begin
      reg_read(REG_POWER + 12'(4 * c), value);
      values[c] = value;
    end
    reg_read(REG_SYMBOLS, count_after);
    if (count_after != count_before) begin
      play_power_skipped++;
      return;
    end
    play_power_checks++;
    for (int c = 0; c < 8; c++) begin
      logic [31:0] expected = source.power[8 * symbol + c];
      if (corrupt_now("power"))
        expected[0] = !expected[0];
      if (values[c] !== expected)
        bench_error($sformatf("%s symbol %0d: POWER%0d reads %h, expected %h", source.name, symbol, c, values[c], expected));
      if (scoreboard.tag_exact[tag] && scoreboard.observed_power(tag, c) != longint'(expected))
        bench_error($sformatf("%s symbol %0d: POWER%0d of the cancelled beats seen is %h, the case gives %h", source.name, symbol, c,
                              scoreboard.observed_power(tag, c), expected));
    end
  endtask

  // One process plays every case, so its body is built once.
  sic_case       play_source;
  play_options_t play_options;
  bit            play_request = 0;

  task automatic play(sic_case source, play_options_t options);
    play_source = source;
    play_options = options;
    play_request = 1;
    wait (play_request == 0);
  endtask

  initial forever begin
    wait (play_request == 1);
    play_body(play_source, play_options);
    play_request = 0;
  end

  task automatic play_body(sic_case source, play_options_t options);
    int first = options.first;
    int last = (options.last < 0) ? source.num_symbols - 1 : options.last;
    int count = last - first + 1;
    int tags[$];
    logic [31:0] symbols_base = 0;

    if (source == null) begin
      bench_error("no case to play");
      return;
    end
    if (options.check_power)
      reg_read(REG_SYMBOLS, symbols_base);
    play_power_checks = 0;
    play_power_skipped = 0;
    play_config_ready = 0;
    play_rx_done = 0;
    play_sos_base = bs_sos_driven;
    for (int s = 0; s < count; s++) begin
      tags.push_back(tag_counter);
      tag_counter++;
    end
    play_tags = tags;

    fork
      // Configuration of each symbol, written after the previous symbol's bs_sos
      begin
        for (int s = first; s <= last && !stream_stop; s++) begin
          sic_config_t target = source.config_of[s];
          if (s > first) begin
            wait (bs_sos_driven >= play_sos_base + (s - first) || stream_stop);
            while (core_cycle < last_bs_sos_cycle + 16)
              @(posedge core_clk);
            if (options.garbage) begin
              write_config(garbage_config(target));
              repeat ($urandom_range(8 * target.tones)) @(posedge core_clk);
            end
          end
          if (s == first && options.clear_first)
            target.clear = 1;
          if (!(s == first && options.skip_first_config))
            write_config(target);
          play_config_ready++;
        end
      end

      // Streams
      begin
        for (int s = first; s <= last && !stream_stop; s++) begin
          longint start;
          int lead = options.lead;
          wait (play_config_ready > s - first || stream_stop);
          if (stream_stop)
            break;
          if (!options.full_rate && lead == 72)
            lead = 54 + $urandom_range(66);
          start = rx_start_after(lead, options.gap + (options.full_rate ? 0 : $urandom_range(60)));
          plan.add_symbol(source, s, start, lead, options.full_rate, options.mode, tags[s - first]);
          // The receive stream pauses before tones 1, 5, 9 and so on, alternately before the first
          // and the second half, so that apply runs two beats ahead and must wait for room in its
          // queue.
          // The basis pauses two tones later, which keeps it within 6 tones of the receive stream.
          if (options.rx_pause > 0)
            for (int t = 1; t + 2 < source.config_of[s].tones; t += 4) begin
              plan.shift_beats(0, 16 * t + 8 * ((t / 4) % 2), options.rx_pause);
              plan.shift_beats(1, 16 * (t + 2), options.rx_pause);
            end
          run_plan();
          play_rx_done++;
        end
        play_rx_done = count;
      end

      // POWER and SYMBOLS after each symbol
      begin
        for (int s = first; s <= last; s++) begin
          wait (play_rx_done > s - first);
          if (stream_stop)
            break;
          repeat (LATENCY_LIMIT + 4) @(posedge core_clk);
          if (options.check_power)
            check_symbol_power(source, s, tags[s - first], int'(symbols_base) + s - first + 1);
        end
      end
    join

    repeat (LATENCY_LIMIT + 4) @(posedge core_clk);
    if (!stream_stop && options.check_power && play_power_checks == 0)
      bench_error($sformatf("%s: POWER was never checked (%0d symbols raced)", source.name, play_power_skipped));
    if (play_power_skipped > 0)
      bench_note($sformatf("%s: POWER checked after %0d symbols, %0d skipped as the next symbol ended first", source.name,
                           play_power_checks, play_power_skipped));
    if (!stream_stop && options.expect_clean)
      check_flags(8'h00, 8'h00, $sformatf("after %s", source.name));
  endtask

  task automatic play_case(string name, play_options_t options);
    sic_case source = get_case(name);
    if (source == null)
      return;
    bench_note($sformatf("playing %s, symbols %0d to %0d", name, options.first,
                         options.last < 0 ? source.num_symbols - 1 : options.last));
    play(source, options);
  endtask

  // ------------------------------------------------------------------
  // Tests

  `include "sic_top_tests.svh"

  initial begin
    string name;
    int position;
    void'($value$plusargs("test=%s", test_list));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", cases_folder));
    void'($value$plusargs("corrupt=%s", corrupt));
    void'($urandom(seed));
    if ($test$plusargs("idle_garbage"))
      idle_garbage = 1;

    fork
      watchdog();
    join_none

    bring_up();

    // Tests run in the order given, separated by commas.
    name = "";
    for (position = 0; position <= test_list.len(); position++) begin
      if (position == test_list.len() || test_list[position] == ",") begin
        run_test(name);
        name = "";
      end else
        name = {name, string'(test_list[position])};
    end

    repeat (20) @(posedge core_clk);
    finish_bench();
  end

endmodule
