// Testbench of sic_top at contract violations and after hresetn
`timescale 1ns/1ps

module sic_contract_tb;
  import sic_tb_pkg::*;

  // Clocks
  real  core_period = 1.01725;
  logic core_clk = 1'b0;
  logic hclk = 1'b0;

  initial begin
    real value;
    if ($value$plusargs("period_ns=%f", value))
      core_period = value;
    forever begin
      #(core_period / 2.0) core_clk = 1'b1;
      #(core_period / 2.0) core_clk = 1'b0;
    end
  end

  real  hclk_period = 2.5;

  initial begin
    #0.37;
    forever begin
      #(hclk_period / 2.0) hclk = 1'b1;
      #(hclk_period / 2.0) hclk = 1'b0;
    end
  end

  logic [63:0] core_cycle = '0;
  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  // Edge times, so that a run can place an hclk edge against core_clk. Edge n of core_clk is the
  // one at which core_cycle reads n, and edge n of hclk the one at which ahb.hcycle reads n.
  realtime core_first_rise = -1.0;
  realtime core_period_seen = 0.0;
  realtime hclk_first_rise = -1.0;

  always @(posedge core_clk) begin
    if (core_first_rise < 0.0)
      core_first_rise = $realtime;
    else if (core_period_seen == 0.0)
      core_period_seen = $realtime - core_first_rise;
  end

  always @(posedge hclk)
    if (hclk_first_rise < 0.0)
      hclk_first_rise = $realtime;

  function automatic realtime core_edge_at(longint n);
    return core_first_rise + n * core_period_seen;
  endfunction

  function automatic realtime hclk_edge_at(longint n);
    return hclk_first_rise + n * hclk_period;
  endfunction

  // First edge more than 2 ps after time t, so that no two edges are taken as one
  function automatic longint core_edge_after(realtime t);
    longint n = longint'($floor((t - core_first_rise) / core_period_seen));
    while (n > 0 && core_edge_at(n) > t + 0.002)
      n--;
    while (core_edge_at(n) <= t + 0.002)
      n++;
    return n;
  endfunction

  function automatic longint hclk_edge_after(realtime t);
    longint n = longint'($floor((t - hclk_first_rise) / hclk_period));
    while (n > 0 && hclk_edge_at(n) > t + 0.002)
      n--;
    while (hclk_edge_at(n) <= t + 0.002)
      n++;
    return n;
  endfunction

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
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (18'd0),
    .scan_out      (scan_out)
  );

  // Bench parts of the testbench in tb/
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

  // Run control
  string test_name = "";
  string cases_folder = (NUM_TAPS == 4) ? "tests/contract/cases_t4" : "tests/contract/cases";
  int    tag_counter = 0;

  // Cycles by which update_gap and slot_restart hold back their restart, and hclk cycles by which
  // clear_reset and clear_release hold back hresetn, to show that each run passes outside the
  // design's fault
  int    delay = 0;
  int    watchdog_us = 100;

  task automatic finish_bench();
    $display("BENCH SUMMARY test '%s', %0d cancelled beats checked, %0d downlink cycles, %0d AHB reads, %0d writes",
             test_name, scoreboard.beats_checked, downlink.cycles_checked, ahb_rules.reads_checked,
             ahb_rules.writes_checked);
    if (scoreboard.pending.size() > 0)
      bench_error($sformatf("%0d cancelled beats still expected at the end", scoreboard.pending.size()));
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  endtask

  initial begin
    #1;
    #(watchdog_us * 1us);
    bench_error($sformatf("watchdog: run still going after %0d us of simulated time", watchdog_us));
    finish_bench();
  end

  // Registers
  task automatic reg_write(logic [11:0] addr, logic [31:0] data);
    ahb_result_t result;
    ahb.wait_result(ahb.enqueue_checked(1, addr, data, 0), result);
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data);
    ahb_result_t result;
    ahb.wait_result(ahb.enqueue_checked(0, addr, '0, 0), result);
    data = result.rdata;
  endtask

  task automatic wait_config_idle();
    logic [31:0] status;
    for (int poll = 0; poll < 200; poll++) begin
      reg_read(REG_STATUS, status);
      if (status[STATUS_CFG_BUSY] === 1'b0)
        return;
    end
    bench_error("STATUS.CFG_BUSY still set after 200 reads");
  endtask

  task automatic write_config(sic_config_t target, bit write_ctrl = 1);
    reg_write(REG_TONES, {22'd0, target.tones});
    reg_write(REG_MU, {16'd0, target.mu});
    reg_write(REG_ALPHA, {28'd0, target.alpha});
    reg_write(REG_DELTA, target.delta);
    if (write_ctrl)
      reg_write(REG_CTRL, {30'd0, target.clear, target.freeze});
    wait_config_idle();
  endtask

  // ERROR must hold every required flag and nothing outside the allowed ones; the flags of clear
  // are cleared after.
  task automatic check_flags(logic [7:0] required, logic [7:0] allowed, string what, logic [7:0] clear = 8'hFF);
    logic [31:0] value;
    reg_read(REG_ERROR, value);
    bench_note($sformatf("%s: ERROR reads %h (%s)", what, value, flag_names(value[7:0])));
    if ((value[7:0] & required) !== required)
      bench_error($sformatf("%s: flags %s missing", what, flag_names(required & ~value[7:0])));
    if ((value & ~{24'd0, required | allowed}) !== '0)
      bench_error($sformatf("%s: unexpected flags %s", what, flag_names(value[7:0] & ~(required | allowed))));
    reg_write(REG_ERROR, {24'd0, clear});
  endtask

  task automatic expect_register(logic [11:0] addr, logic [31:0] expected, string what);
    logic [31:0] value;
    reg_read(addr, value);
    if (value !== expected)
      bench_error($sformatf("%s: register %h reads %h, expected %h", what, addr, value, expected));
  endtask

  // Streams
  sic_plan plan = new();
  longint  last_rx_cycle = -1000;

  // Time of the last bs_sos taken at the pins
  realtime bs_sos_time = -1.0;
  always @(posedge core_clk)
    if (bs_valid === 1'b1 && bs_sos === 1'b1)
      bs_sos_time = $realtime;

  always @(posedge core_clk) begin
    beat_item_t item;
    rx_valid <= 1'b0;
    rx_sos   <= 1'b0;
    bs_valid <= 1'b0;
    bs_sos   <= 1'b0;
    while (plan.rx.size() > 0 && plan.rx[0].cycle < core_cycle) begin
      bench_error($sformatf("bench: receive beat %0d planned for edge %0d, now %0d", plan.rx[0].beat, plan.rx[0].cycle, core_cycle));
      void'(plan.rx.pop_front());
    end
    while (plan.bs.size() > 0 && plan.bs[0].cycle < core_cycle) begin
      bench_error($sformatf("bench: basis beat %0d planned for edge %0d, now %0d", plan.bs[0].beat, plan.bs[0].cycle, core_cycle));
      void'(plan.bs.pop_front());
    end
    if (plan.rx.size() > 0 && plan.rx[0].cycle == core_cycle) begin
      expect_t entry;
      item = plan.rx.pop_front();
      rx_valid <= 1'b1;
      rx_sos   <= item.sos;
      rx_data  <= item.data;
      entry.expected    = item.expected;
      entry.received    = item.data;
      entry.sos         = item.sos;
      entry.mode        = item.mode;
      entry.drive_cycle = core_cycle;
      entry.tag         = item.tag;
      entry.symbol      = item.symbol;
      entry.beat        = item.beat;
      scoreboard.push(entry);
      last_rx_cycle = core_cycle;
    end
    if (plan.bs.size() > 0 && plan.bs[0].cycle == core_cycle) begin
      item = plan.bs.pop_front();
      bs_valid <= 1'b1;
      bs_sos   <= item.sos;
      bs_data  <= item.data;
    end
  end

  task automatic run_plan();
    wait (plan.rx.size() == 0 && plan.bs.size() == 0);
    repeat (LATENCY_LIMIT + 44) @(posedge core_clk);
  endtask

  function automatic longint start_after(int lead, int gap);
    longint start = core_cycle + lead + 8;
    if (last_rx_cycle + gap + lead > start)
      start = last_rx_cycle + gap + lead;
    return start;
  endfunction

  // One beat at a given edge, of the receive stream or the basis stream
  function automatic void add_beat(bit basis, sic_case source, int symbol, int beat, longint cycle, bit sos,
                                   check_mode_t mode, int tag);
    beat_item_t item;
    int j = source.first_beat[symbol] + beat;
    item.cycle      = cycle;
    item.sos        = sos;
    item.tag        = tag;
    item.symbol     = symbol;
    item.beat       = beat;
    item.mode       = mode;
    item.expect_out = !basis;
    item.data       = basis ? source.bs[j] : source.rx[j];
    item.expected   = source.cx[j];
    if (basis)
      plan.bs.push_back(item);
    else
      plan.rx.push_back(item);
  endfunction

  function automatic void set_first_tone_mode(int tag, check_mode_t mode);
    foreach (plan.rx[i])
      if (plan.rx[i].tag == tag && plan.rx[i].beat < 16)
        plan.rx[i].mode = mode;
  endfunction

  function automatic void sort_plan();
    plan.rx.sort(item) with (item.cycle);
    plan.bs.sort(item) with (item.cycle);
  endfunction

  function automatic sic_case load_case(string name);
    sic_case loaded = new(name);
    if (!loaded.load({cases_folder, "/", name}))
      return null;
    return loaded;
  endfunction

  function automatic sic_case plain_case(int tones, sic_config_t target);
    sic_case plain = new("plain");
    int tones_list[$];
    tones_list.push_back(tones);
    plain.make_plain(tones_list, target);
    return plain;
  endfunction

  // Symbols first to last of a case at full rate, back to back at the minimum gap, each beat
  // against the model
  task automatic play(sic_case source, int first, int last, bit clear);
    sic_config_t target = source.config_of[first];
    longint start = start_after(72, MIN_GAP);
    target.clear = clear;
    write_config(target);
    start = start_after(72, MIN_GAP);
    for (int s = first; s <= last; s++) begin
      plan.add_symbol(source, s, start, 72, 1, CHECK_EXACT, tag_counter);
      tag_counter++;
      start = plan.last_rx_cycle() + MIN_GAP + 72;
    end
    run_plan();
  endtask

  // ------------------------------------------------------------------
  // A receive beat ahead of its column's first basis beat. A basis symbol with no receive symbol
  // leaves its estimates behind, then the next symbol's basis comes 2 cycles a beat and its
  // receive stream one beat a cycle from 6 cycles later, so from beat 7 on every receive beat
  // arrives before its basis and must leave unchanged.
  //
  // Then the same with a basis symbol restarted before its receive stream opens: a 4-tone basis,
  // 2 cycles a beat with 8 idle cycles between tones, gets a spurious bs_sos on beat 26, two
  // cycles before its receive stream opens at the least lead. The restarted symbol is on a zero
  // basis and its receive beats come one a cycle, so beats 3 to 7 reach their columns before the
  // columns' first basis beats. Every beat of it must leave unchanged, the early ones because they
  // pass uncancelled and the others because their estimates are zero.

  task automatic test_overtake();
    sic_case source = load_case("overtake");
    sic_case plain;
    sic_config_t target;
    int offsets[$];
    longint start;
    longint restart;
    longint basis_cycle;
    longint receive_cycle;
    int overtaken = 0;
    if (source == null)
      return;
    play(source, 0, 1, 1);
    check_flags(8'h00, 8'h00, "overtake: symbols 0 and 1 at full rate");

    plan.full_rate_offsets(source.config_of[2].tones, offsets);
    start = start_after(0, MIN_GAP);
    for (int j = 0; j < offsets.size(); j++)
      add_beat(1, source, 2, j, start + offsets[j], j == 0, CHECK_ANY, tag_counter);
    start += offsets[offsets.size() - 1] + 20;
    tag_counter++;
    for (int j = 0; j < offsets.size(); j++) begin
      bit ahead = (6 + j < 2 * j);
      add_beat(1, source, 3, j, start + 2 * j, j == 0, CHECK_ANY, tag_counter);
      add_beat(0, source, 3, j, start + 6 + j, j == 0, ahead ? CHECK_RECEIVE : CHECK_ANY, tag_counter);
      overtaken += ahead;
    end
    tag_counter++;
    sort_plan();
    bench_note($sformatf("overtake: %0d receive beats of symbol 3 come before their basis beats", overtaken));
    run_plan();
    check_flags(8'(1 << FLAG_BS_LATE) | 8'(1 << FLAG_LATE), 8'(1 << FLAG_RX_PACE),
                "overtake: receive beats ahead of their basis");

    // Restart before the receive stream
    target = source.config_of[2];
    target.tones = 4;
    plain = plain_case(4, target);
    write_config(target);
    start = start_after(0, MIN_GAP);
    for (int j = 0; j < 26; j++)
      add_beat(1, source, 2, j, start + 40 * (j / 16) + 2 * (j % 16), j == 0, CHECK_ANY, tag_counter);
    tag_counter++;
    restart = start + 40 + 2 * 10;
    overtaken = 0;
    for (int j = 0; j < 64; j++) begin
      basis_cycle   = restart + 40 * (j / 16) + 2 * (j % 16);
      receive_cycle = start + 30 + MIN_BASIS_LEAD + j;
      add_beat(1, plain, 0, j, basis_cycle, j == 0, CHECK_ANY, tag_counter);
      add_beat(0, plain, 0, j, receive_cycle, j == 0, CHECK_RECEIVE, tag_counter);
      overtaken += (receive_cycle < basis_cycle);
    end
    tag_counter++;
    sort_plan();
    bench_note($sformatf("overtake: %0d receive beats of the restarted symbol come before their basis beats", overtaken));
    run_plan();
    check_flags(8'(1 << FLAG_RX_PACE) | 8'(1 << FLAG_BS_PACE) | 8'(1 << FLAG_BS_LATE) | 8'(1 << FLAG_BS_MARKER) |
                8'(1 << FLAG_LATE), 8'h00, "overtake: basis restarted before its receive stream");
  endtask

  // ------------------------------------------------------------------
  // The next symbol starts while a column's last beat is being blended: its bs_sos one cycle after
  // the last receive beat, its receive stream one cycle later at full rate. It is on a zero basis,
  // so it changes no coefficient, and the two symbols after it must match the model that goes
  // straight from symbol 1 to symbol 2.

  task automatic test_update_gap();
    sic_case source = load_case("update_gap");
    sic_case plain;
    int offsets[$];
    longint start;
    if (source == null)
      return;
    plain = plain_case(source.config_of[1].tones, source.config_of[1]);
    play(source, 0, 0, 1);
    check_flags(8'h00, 8'h00, "update_gap: symbol 0");

    start = start_after(72, MIN_GAP);
    plan.add_symbol(source, 1, start, 72, 1, CHECK_EXACT, tag_counter);
    tag_counter++;
    plan.full_rate_offsets(plain.config_of[0].tones, offsets);
    start = plan.last_rx_cycle() + 2 + delay;
    plan.add_timed(plain, 0, start, 1, offsets, offsets, CHECK_RECEIVE, tag_counter);
    tag_counter++;
    start = plan.last_rx_cycle() + MIN_GAP + 72;
    for (int s = 2; s <= 3; s++) begin
      plan.add_symbol(source, s, start, 72, 1, CHECK_EXACT, tag_counter);
      tag_counter++;
      start = plan.last_rx_cycle() + MIN_GAP + 72;
    end
    sort_plan();
    run_plan();
    check_flags(8'(delay == 0 ? (1 << FLAG_GAP) : 0) | 8'(1 << FLAG_BS_LATE), 8'(1 << FLAG_GAP) | 8'(1 << FLAG_LATE),
                "update_gap: next symbol one cycle after the last receive beat");
  endtask

  // ------------------------------------------------------------------
  // A clear whose symbol is restarted by a spurious bs_sos after four basis beats. The restarted
  // symbol still has the clear, so the first tone of every column equals its receive beat.

  task automatic test_clear_restart();
    sic_case source = load_case("clear_restart");
    sic_config_t target;
    longint start;
    int beats;
    if (source == null)
      return;
    play(source, 0, 1, 1);
    check_flags(8'h00, 8'h00, "clear_restart: symbols 0 and 1");

    target = source.config_of[2];
    target.clear = 1;
    write_config(target);
    start = start_after(0, MIN_GAP);
    for (int j = 0; j < 4; j++)
      add_beat(1, source, 2, j, start + 2 * j, j == 0, CHECK_ANY, tag_counter);
    tag_counter++;
    start += 32;
    beats = 16 * source.config_of[3].tones;
    for (int j = 0; j < beats; j++) begin
      add_beat(1, source, 3, j, start + 2 * j, j == 0, CHECK_ANY, tag_counter);
      add_beat(0, source, 3, j, start + 30 + MIN_BASIS_LEAD + 2 * j, j == 0, (j < 16) ? CHECK_RECEIVE : CHECK_ANY,
               tag_counter);
    end
    tag_counter++;
    sort_plan();
    run_plan();
    expect_register(REG_CTRL, 32'd0, "clear_restart: CTRL after the cleared symbol");
    check_flags(8'(1 << FLAG_BS_MARKER), 8'(1 << FLAG_LATE), "clear_restart: bs_sos after four basis beats");
  endtask

  // ------------------------------------------------------------------
  // A spurious bs_sos one cycle after a cancelled beat of tone 0. Symbol 1 sends receive beat 0
  // alone; then a zero-basis symbol restarts both streams, its basis one beat a cycle. The model
  // updates beat 0 with its own basis, and symbols 2 and 3 must match it.
  //
  // Then restarts that find column 6's input register empty while its last beat is still being
  // updated. Symbols 1 to 4 of case slot_idle send their receive beats up to column 6, tone 0, 2,
  // 4 and 6, half 0, and the next symbol's bs_sos comes 3 cycles after that beat. Its first eight
  // basis beats come one a cycle, so column 6's own first beat follows 9 cycles after the receive
  // beat, and the rest of its basis at full rate. Which pair of slots the running update reads
  // depends on the history of bases, so the four tones give it both values of the pair's upper
  // bit. Every beat sent must match the model, as must the whole symbols 5 and 6.

  task automatic test_slot_restart();
    sic_case source = load_case("slot_restart");
    sic_case plain;
    int rx_offsets[$];
    int bs_offsets[$];
    longint start;
    longint restart;
    if (source == null)
      return;
    plain = plain_case(source.config_of[1].tones, source.config_of[1]);
    play(source, 0, 0, 1);
    check_flags(8'h00, 8'h00, "slot_restart: symbol 0");

    start = start_after(72, MIN_GAP);
    plan.add_symbol(source, 1, start, 72, 1, CHECK_EXACT, tag_counter, 0, 1);
    plan.add_symbol(source, 1, start, 72, 1, CHECK_EXACT, tag_counter, 1, 0, 0, 0);
    tag_counter++;
    plan.full_rate_offsets(plain.config_of[0].tones, rx_offsets);
    for (int j = 0; j < rx_offsets.size(); j++)
      bs_offsets.push_back(j);
    plan.add_timed(plain, 0, start + 1 + delay + 72, 72, rx_offsets, bs_offsets, CHECK_RECEIVE, tag_counter);
    tag_counter++;
    start = plan.last_rx_cycle() + MIN_GAP + 72;
    for (int s = 2; s <= 3; s++) begin
      plan.add_symbol(source, s, start, 72, 1, CHECK_EXACT, tag_counter);
      tag_counter++;
      start = plan.last_rx_cycle() + MIN_GAP + 72;
    end
    sort_plan();
    run_plan();
    check_flags(8'(1 << FLAG_RX_MARKER), 8'(1 << FLAG_BS_MARKER) | 8'(1 << FLAG_BS_PACE) | 8'(1 << FLAG_GAP) |
                8'(1 << FLAG_LATE), "slot_restart: restart one cycle after receive beat 0");

    // Restart with column 6's input register empty
    source = load_case("slot_idle");
    if (source == null)
      return;
    play(source, 0, 0, 1);
    check_flags(8'h00, 8'h00, "slot_restart: idle part, symbol 0");

    plan.full_rate_offsets(source.config_of[1].tones, rx_offsets);
    bs_offsets.delete();
    foreach (rx_offsets[j])
      bs_offsets.push_back((j < 8) ? j : rx_offsets[j]);
    restart = start_after(0, MIN_GAP);
    for (int s = 1; s <= 5; s++) begin
      int last = (s < 5) ? 16 * 2 * (s - 1) + 6 : rx_offsets.size() - 1;
      start = restart + 72;
      restart = start + rx_offsets[last] + 3 + delay;
      plan.add_symbol(source, s, start, 72, 1, CHECK_EXACT, tag_counter, 1, 0, 0, last);

      // The basis stops a tone's time before the restart to keep the basis pacing.
      for (int j = 0; j < bs_offsets.size() && start - 72 + bs_offsets[j] + TONE_CYCLES <= restart; j++)
        add_beat(1, source, s, j, start - 72 + bs_offsets[j], j == 0, CHECK_ANY, tag_counter);
      tag_counter++;
    end
    start = plan.last_rx_cycle() + MIN_GAP + 72;
    plan.add_symbol(source, 6, start, 72, 1, CHECK_EXACT, tag_counter);
    tag_counter++;
    sort_plan();
    run_plan();
    check_flags(8'(1 << FLAG_RX_MARKER) | 8'(1 << FLAG_BS_MARKER), 8'(1 << FLAG_GAP),
                "slot_restart: restarts 3 cycles after column 6's beats of tones 0, 2, 4 and 6");
  endtask

  // ------------------------------------------------------------------
  // Basis beats dropped for BS_AHEAD: 16 beats 2 cycles apart a tone and 8 idle cycles between
  // tones, 304 cycles ahead of the receive stream, so tones 7 and 8 come while the receive stream
  // is at tone 0. After receive tones 0 and 1, whose basis came long before, ERROR must hold
  // BS_AHEAD alone.

  task automatic test_ahead_drop();
    sic_config_t target = RESET_CONFIG;
    sic_case plain;
    int rx_offsets[$];
    int bs_offsets[$];
    longint start;
    logic [31:0] value;
    target.tones = 12;
    plain = plain_case(12, target);
    write_config(target);
    check_flags(8'h00, 8'h00, "ahead_drop: before the symbol");

    plan.full_rate_offsets(12, rx_offsets);
    for (int j = 0; j < rx_offsets.size(); j++)
      bs_offsets.push_back(40 * (j / 16) + 2 * (j % 16));
    start = start_after(304, MIN_GAP);
    plan.add_timed(plain, 0, start, 304, rx_offsets, bs_offsets, CHECK_RECEIVE, tag_counter);
    tag_counter++;
    wait (core_cycle >= start + 2 * TONE_CYCLES + 40);
    reg_read(REG_ERROR, value);
    bench_note($sformatf("ahead_drop: ERROR reads %h (%s) after receive tones 0 and 1", value, flag_names(value[7:0])));
    if (value !== 32'(1 << FLAG_BS_AHEAD))
      bench_error($sformatf("ahead_drop: ERROR reads %h (%s) after receive tones 0 and 1, expected %h (BS_AHEAD)",
                            value, flag_names(value[7:0]), 32'(1 << FLAG_BS_AHEAD)));
    run_plan();
    check_flags(8'(1 << FLAG_BS_AHEAD), 8'(1 << FLAG_LATE) | 8'(1 << FLAG_BS_LATE), "ahead_drop: whole symbol");
  endtask

  // ------------------------------------------------------------------
  // hresetn at the hclk edge after the bs_sos that takes a clear, before the status that reports
  // it arrives. The first transfer after the release writes CTRL.CLEAR again, and CTRL must read 2
  // until the next bs_sos. Symbol 0 of the case is played twice, each time with a clear, so both
  // must match the model.

  task automatic test_clear_reset();
    sic_case source = load_case("clear_restart");
    sic_config_t target;
    longint start;
    int write_id;
    int read_id;
    ahb_result_t result;
    if (source == null)
      return;
    target = source.config_of[0];
    target.clear = 1;
    write_config(target);
    start = start_after(72, MIN_GAP);
    plan.add_symbol(source, 0, start, 72, 1, CHECK_EXACT, tag_counter);
    tag_counter++;
    wait (core_cycle == start - 72);
    repeat (delay) @(posedge hclk);
    fork
      ahb.reset(AHB_RESET_MIN);
      begin
        wait (hresetn === 1'b0);
        @(negedge hclk);
        write_id = ahb.enqueue(ahb.make_request(REG_CTRL, 1, 32'd2));
        read_id = ahb.enqueue(ahb.make_request(REG_CTRL, 0));
      end
    join
    ahb.wait_result(write_id, result);
    if (result.aborted || result.resp !== 1'b0 || result.edge_number != ahb.reset_started + AHB_RESET_MIN + 2)
      bench_error($sformatf("clear_reset: CTRL write after hresetn not accepted in the first cycle (edge %0d, reset at %0d)",
                            result.edge_number, ahb.reset_started));
    ahb.wait_result(read_id, result);
    if (result.rdata !== 32'd2)
      bench_error($sformatf("clear_reset: CTRL reads %h right after the write that follows hresetn, expected 00000002",
                            result.rdata));
    run_plan();
    expect_register(REG_CTRL, 32'd2, "clear_reset: CTRL once the symbol before the new clear has ended");

    write_config(target, 0);
    expect_register(REG_CTRL, 32'd2, "clear_reset: CTRL before the next bs_sos");
    start = start_after(72, MIN_GAP);
    plan.add_symbol(source, 0, start, 72, 1, CHECK_EXACT, tag_counter);
    tag_counter++;
    run_plan();
    expect_register(REG_CTRL, 32'd0, "clear_reset: CTRL after the symbol that took the new clear");
    check_flags(8'h00, 8'h00, "clear_reset: after both symbols");
  endtask

  // ------------------------------------------------------------------
  // A clear written in the first cycle after hresetn while the status of the symbol before the
  // reset is still crossing to the register block. Each repetition plays a 16-tone symbol at full
  // rate on warm coefficients and writes TONES back to 1020 after its bs_sos, so the next symbol
  // has 1020 tones whichever image the core holds. hresetn starts at the first hclk edge after the
  // symbol's last receive beat plus a given number of core_clk cycles, and the symbol's start is
  // chosen to put that edge a given phase after the core_clk edge before it. CTRL is written 2 in
  // the first cycle after the release and read back to back from then on, and the 1020-tone symbol
  // takes its bs_sos a given number of core_clk cycles after that write. Its first tone carries a
  // basis and every other tone a zero basis, so its first tone equals the receive beats exactly
  // when it took the clear.
  //
  // That write ends less than 32.2 ns before the bs_sos, so the clear may go with this symbol or
  // with the next. The symbol's first tone tells which, and CTRL is judged against the one that
  // took it.
  //
  // Phases are in 32nds of a core_clk cycle. Five repetitions lie between 0.27 and 0.36 ns in the
  // standard grade (up to 0.72 ns with 2 cycles), where the status from before the reset is still
  // in flight when the first image's handshake ends, and three elsewhere in the cycle. The first
  // has hresetn about 5 ns after the last receive beat and the bs_sos about 18 ns after the write.

  localparam int RELEASE_REPETITIONS = 8;
  localparam int RELEASE_CYCLES[RELEASE_REPETITIONS] = '{5, 2, 3, 8, 4, 6, 7, 7};
  localparam int RELEASE_PHASE[RELEASE_REPETITIONS]  = '{9, 14, 10, 9, 2, 20, 26, 10};
  localparam int RELEASE_BS_SOS[RELEASE_REPETITIONS] = '{18, 18, 15, 20, 17, 16, 19, 19};
  localparam int RELEASE_READS = 24;

  // 16 tones of leakage from the whole 8-tone symbols 5 and 6 of case slot_idle; the cancelled
  // beats are not known, so the bench checks only their place in the stream.
  function automatic sic_case warm_case(sic_case source, sic_config_t target);
    sic_case warm = new("warm");
    warm.config_of.push_back(target);
    warm.first_beat.push_back(0);
    for (int s = 5; s <= 6; s++)
      for (int j = 0; j < 16 * source.config_of[s].tones; j++) begin
        warm.rx.push_back(source.rx[source.first_beat[s] + j]);
        warm.bs.push_back(source.bs[source.first_beat[s] + j]);
        warm.cx.push_back(source.rx[source.first_beat[s] + j]);
      end
    warm.num_symbols = 1;
    return warm;
  endfunction

  // 1020 tones: tone 0 of symbol 4 of case slot_idle, then random receive tones on a zero basis
  function automatic sic_case full_case(sic_case source);
    sic_case full = new("full");
    full.config_of.push_back(RESET_CONFIG);
    full.first_beat.push_back(0);
    for (int j = 0; j < 16 * 1020; j++) begin
      logic [127:0] beat = (j < 16) ? source.rx[source.first_beat[4] + j] : random_beat();
      full.rx.push_back(beat);
      full.cx.push_back(beat);
      full.bs.push_back((j < 16) ? source.bs[source.first_beat[4] + j] : '0);
    end
    full.num_symbols = 1;
    return full;
  endfunction

  // Reads of CTRL around a bs_sos that may take a pending clear. A read whose data is registered
  // by that bs_sos must see CLEAR, and once CLEAR reads 0 it must stay 0. If the symbol took the
  // clear, every read whose address phase is taken at or after the bound (8 core_clk plus 8 hclk
  // cycles after the bs_sos) must return 0, its data two hclk cycles later; if not, every read
  // must return 2.
  task automatic judge_clear_reads(int read_ids[$], realtime bs_time, bit took_clear, string what);
    realtime bound = bs_time + 8 * core_period_seen + 8 * hclk_period;
    realtime first_zero = -1.0;
    realtime last_taken = -1.0;
    realtime first_early = -1.0;
    realtime first_late = -1.0;
    realtime first_back = -1.0;
    int early = 0;
    int late = 0;
    int back = 0;
    foreach (read_ids[i]) begin
      ahb_result_t result;
      realtime taken;
      ahb.wait_result(read_ids[i], result);
      taken = hclk_edge_at(result.edge_number - 1 - result.waits);
      last_taken = taken;
      if (result.aborted || result.resp !== 1'b0)
        bench_error($sformatf("%s: CTRL read taken %0.3f ns after the bs_sos not completed with OKAY", what,
                              taken - bs_time));
      else if (result.rdata === 32'd0) begin
        if (first_zero < 0.0)
          first_zero = taken;
        if (!took_clear || taken + hclk_period <= bs_time) begin
          if (early == 0)
            first_early = taken;
          early++;
        end
      end else if (result.rdata === 32'd2) begin
        if (first_zero >= 0.0) begin
          if (back == 0)
            first_back = taken;
          back++;
        end else if (took_clear && taken >= bound) begin
          if (late == 0)
            first_late = taken;
          late++;
        end
      end else
        bench_error($sformatf("%s: CTRL reads %h, expected 00000000 or 00000002", what, result.rdata));
    end

    if (early > 0)
      bench_error($sformatf("%s: CTRL reads 00000000 in %0d reads from the one taken %0.3f ns after the bs_sos, before a symbol took the clear",
                            what, early, first_early - bs_time));
    if (back > 0)
      bench_error($sformatf("%s: CTRL reads 00000002 in %0d reads from the one taken %0.3f ns after the bs_sos, after reading 0 at %0.3f ns",
                            what, back, first_back - bs_time, first_zero - bs_time));
    if (late > 0)
      bench_error($sformatf("%s: CTRL reads 00000002 in %0d reads taken from %0.3f to %0.3f ns after the bs_sos that took the clear, bound %0.3f ns",
                            what, late, first_late - bs_time, last_taken - bs_time, bound - bs_time));
    else if (took_clear && first_zero >= 0.0)
      bench_note($sformatf("%s: CTRL reads 0 from the read taken %0.3f ns after the bs_sos, bound %0.3f ns",
                           what, first_zero - bs_time, bound - bs_time));
    if (last_taken < bound)
      bench_error($sformatf("%s: the last CTRL read was taken %0.3f ns after the bs_sos, before the bound of %0.3f ns",
                            what, last_taken - bs_time, bound - bs_time));
  endtask

  task automatic clear_release_once(int index, sic_case warm, sic_case full, ref int crossed);
    string what = $sformatf("clear_release %0d", index);
    int offsets[$];
    int read_ids[$];
    int write_id;
    int warm_tag;
    int full_tag;
    longint rx_start;
    longint last_edge;
    longint reset_edge;
    longint write_edge;
    longint bs_edge;
    realtime after;
    realtime phase;
    realtime low = RELEASE_PHASE[index] * core_period_seen / 32.0;
    realtime high = (RELEASE_PHASE[index] + 1) * core_period_seen / 32.0;
    bit found = 0;
    bit took_clear;
    string outcome[2] = '{"did not take", "took"};
    ahb_result_t result;
    logic [31:0] value;

    write_config(warm.config_of[0]);

    // Start of the 16-tone symbol that gives hresetn its phase
    plan.full_rate_offsets(16, offsets);
    rx_start = start_after(72, MIN_GAP);
    for (int tries = 0; tries < 400 && !found; tries++) begin
      last_edge  = rx_start + offsets[offsets.size() - 1] + 1;
      after      = core_edge_at(last_edge + RELEASE_CYCLES[index]);
      reset_edge = hclk_edge_after(after);
      phase      = hclk_edge_at(reset_edge) - after;
      if (phase >= low && phase < high)
        found = 1;
      else
        rx_start++;
    end
    if (!found)
      bench_error($sformatf("%s: bench found no start for a phase from %0.3f to %0.3f ns", what, low, high));
    reset_edge += delay;
    write_edge = reset_edge + AHB_RESET_MIN + 2;
    bs_edge = core_edge_after(hclk_edge_at(write_edge)) + RELEASE_BS_SOS[index] - 1;
    if (bs_edge - last_edge < MIN_GAP)
      bs_edge = last_edge + MIN_GAP;
    phase = hclk_edge_at(reset_edge) - core_edge_at(core_edge_after(hclk_edge_at(reset_edge)) - 1);
    bench_note($sformatf("%s: hresetn from %0.3f ns after the last receive beat, %0.3f ns after a core_clk edge; bs_sos %0.3f ns after the CTRL write",
                         what, hclk_edge_at(reset_edge) - core_edge_at(last_edge), phase,
                         core_edge_at(bs_edge) - hclk_edge_at(write_edge)));

    warm_tag = tag_counter;
    tag_counter++;
    plan.add_symbol(warm, 0, rx_start, 72, 1, CHECK_ANY, warm_tag);
    full_tag = tag_counter;
    tag_counter++;
    plan.add_symbol(full, 0, bs_edge - 1 + 72, 72, 1, CHECK_RECEIVE, full_tag);
    set_first_tone_mode(full_tag, CHECK_EITHER);
    sort_plan();
    scoreboard.clear_tallies();

    // hresetn, then CTRL written in the first cycle after it and read back to back
    fork
      ahb.reset_at(reset_edge, AHB_RESET_MIN);
      begin
        wait (core_cycle > rx_start - 72 + 4);
        reg_write(REG_TONES, RESET_TONES);
        wait (hresetn === 1'b0);
        @(negedge hclk);
        write_id = ahb.enqueue(ahb.make_request(REG_CTRL, 1, 32'd2));
        for (int i = 0; i < RELEASE_READS; i++)
          read_ids.push_back(ahb.enqueue(ahb.make_request(REG_CTRL, 0)));
      end
    join
    ahb.wait_result(write_id, result);
    if (result.aborted || result.resp !== 1'b0 || result.edge_number != write_edge)
      bench_error($sformatf("%s: CTRL write after hresetn not accepted in the first cycle (edge %0d, expected %0d)",
                            what, result.edge_number, write_edge));

    // The symbol's first tone, then CTRL against it
    wait (core_cycle > bs_edge - 1 + 72 + offsets[15] + LATENCY_LIMIT + 2);
    if (bs_sos_time < core_edge_at(bs_edge) - 0.002 || bs_sos_time > core_edge_at(bs_edge) + 0.002)
      bench_error($sformatf("%s: bench took bs_sos at %0.3f ns, planned for %0.3f ns", what, bs_sos_time,
                            core_edge_at(bs_edge)));
    took_clear = (scoreboard.either_model == 16);
    if (scoreboard.either_model != 16 && scoreboard.either_neither != 16)
      bench_error($sformatf("%s: %0d beats of the first tone equal their receive beats, expected 0 or 16", what,
                            scoreboard.either_model));
    bench_note($sformatf("%s: the 1020-tone symbol %s the clear", what, outcome[took_clear]));
    judge_clear_reads(read_ids, bs_sos_time, took_clear, what);

    run_plan();
    expect_register(REG_CTRL, took_clear ? 32'd0 : 32'd2, {what, ": CTRL after the 1020-tone symbol"});
    reg_read(REG_SYMBOLS, value);
    if (value == 32'd2)
      crossed++;
    else if (value != 32'd1)
      bench_error($sformatf("%s: SYMBOLS reads %h after hresetn and two symbols, expected 1 or 2", what, value));
    check_flags(8'h00, 8'h00, {what, ": after the 1020-tone symbol"});

    // The next symbol must take a clear that the 1020-tone symbol missed.
    if (!took_clear) begin
      write_config(warm.config_of[0], 0);
      rx_start = start_after(72, MIN_GAP);
      plan.add_symbol(warm, 0, rx_start, 72, 1, CHECK_ANY, tag_counter);
      set_first_tone_mode(tag_counter, CHECK_RECEIVE);
      tag_counter++;
      wait (core_cycle >= rx_start - 72 - 12);
      read_ids.delete();
      for (int i = 0; i < RELEASE_READS; i++)
        read_ids.push_back(ahb.enqueue(ahb.make_request(REG_CTRL, 0)));
      wait (core_cycle > rx_start - 72 + 1);
      judge_clear_reads(read_ids, bs_sos_time, 1, {what, ", next symbol"});
      run_plan();
      expect_register(REG_CTRL, 32'd0, {what, ": CTRL after the next symbol"});
      check_flags(8'h00, 8'h00, {what, ": after the next symbol"});
    end
  endtask

  task automatic test_clear_release();
    sic_case source = load_case("slot_idle");
    sic_config_t target = RESET_CONFIG;
    sic_case warm;
    sic_case full;
    int crossed = 0;
    int failed = 0;
    if (source == null)
      return;
    target.tones = 16;
    target.mu = 16'h2000;
    warm = warm_case(source, target);
    full = full_case(source);
    play(source, 0, 0, 1);
    check_flags(8'h00, 8'h00, "clear_release: symbol 0");

    for (int i = 0; i < RELEASE_REPETITIONS; i++) begin
      int errors = error_count;
      clear_release_once(i, warm, full, crossed);
      if (error_count != errors)
        failed++;
    end
    bench_note($sformatf("clear_release: %0d of %0d repetitions failed; in %0d SYMBOLS counted the symbol before hresetn",
                         failed, RELEASE_REPETITIONS, crossed));
  endtask

  // ------------------------------------------------------------------
  // An estimate that completes after its beat has passed. Case passed_estimate plays three warm
  // 6-tone symbols (MU 0x6000, ALPHA 1), then symbol 3 with tones 92 cycles apart and beats 2
  // cycles apart, its basis 62 cycles ahead but for tone 3, whose basis is held back to end 2
  // cycles before receive beat 56 (BS_LATE). Symbol 3 stops after beat 56, and 2 cycles later an
  // rx_sos restarts the receive stream at the same pace as symbol 4, on the same basis and with
  // no bs_sos.
  //
  // Only tone 3 of that basis is set, so each beat of tone 3 sees the warm coefficients of its own
  // column and half, changed at most by the update of the same beat of symbol 3, and every other
  // beat equals its receive beat whether it is cancelled or not. Case passed_estimate_cancelled
  // holds the model with beats 48 to 56 of symbol 3 cancelled. Each of those beats must leave as
  // its receive beat or as its own estimate, and the restarted symbol's beat of the same place is
  // judged against the model that matches what symbol 3's beat did.

  // Cancelled beats by their place in the stream, counted from the scoreboard's arming
  bit           keep_cx = 0;
  longint       cx_taken = 0;
  logic [127:0] cx_by_place[longint];

  always @(posedge core_clk)
    if (scoreboard.armed && core_rst_n === 1'b1 && cx_valid === 1'b1) begin
      if (keep_cx)
        cx_by_place[cx_taken] = cx_data;
      cx_taken++;
    end

  // Place in the stream of a planned receive beat, valid once the plan is sorted and before its
  // first beat is driven
  function automatic longint stream_place(int tag, int beat);
    foreach (plan.rx[i])
      if (plan.rx[i].tag == tag && plan.rx[i].beat == beat)
        return scoreboard.pushed + i;
    bench_error($sformatf("bench: beat %0d of tag %0d not in the plan", beat, tag));
    return -1;
  endfunction

  function automatic bit kept_beat(longint place, string what, output logic [127:0] data);
    data = 'x;
    if (!cx_by_place.exists(place)) begin
      bench_error($sformatf("%s: no cancelled beat kept", what));
      return 0;
    end
    data = cx_by_place[place];
    return 1;
  endfunction

  localparam int ESTIMATE_LEAD = 62;
  localparam int ESTIMATE_TONE = 92;
  localparam int ESTIMATE_LAST = 56;

  task automatic test_passed_estimate();
    sic_case source = load_case("passed_estimate");
    sic_case cancelled = load_case("passed_estimate_cancelled");
    longint cut_places[int];
    longint restart_places[int];
    longint basis_start;
    longint last_cycle;
    int cut_tag;
    int restart_tag;
    int cut_base;
    int restart_base;
    int passed = 0;
    int own = 0;
    int restarted_own = 0;
    if (source == null || cancelled == null)
      return;
    play(source, 0, 2, 1);
    check_flags(8'h00, 8'h00, "passed_estimate: symbols 0 to 2");

    basis_start = start_after(0, MIN_GAP);
    last_cycle = basis_start + ESTIMATE_LEAD + ESTIMATE_TONE * (ESTIMATE_LAST / 16) + 2 * (ESTIMATE_LAST % 16);
    cut_tag = tag_counter;
    tag_counter++;
    restart_tag = tag_counter;
    tag_counter++;
    for (int j = 0; j < 16 * source.config_of[3].tones; j++) begin
      int tone = j / 16;
      longint basis_cycle = basis_start + ESTIMATE_TONE * tone + 2 * (j % 16);
      if (tone == 3)
        basis_cycle = last_cycle - 2 - 2 * (15 - j % 16);
      add_beat(1, source, 3, j, basis_cycle, j == 0, CHECK_ANY, cut_tag);
      if (j <= ESTIMATE_LAST)
        add_beat(0, source, 3, j, basis_start + ESTIMATE_LEAD + ESTIMATE_TONE * tone + 2 * (j % 16), j == 0,
                 (tone == 3) ? CHECK_ANY : CHECK_RECEIVE, cut_tag);
    end
    for (int j = 0; j < 16 * source.config_of[4].tones; j++)
      add_beat(0, source, 4, j, last_cycle + 2 + ESTIMATE_TONE * (j / 16) + 2 * (j % 16), j == 0,
               (j / 16 == 3) ? CHECK_ANY : CHECK_RECEIVE, restart_tag);
    sort_plan();
    for (int j = 48; j < 64; j++) begin
      if (j <= ESTIMATE_LAST)
        cut_places[j] = stream_place(cut_tag, j);
      restart_places[j] = stream_place(restart_tag, j);
    end
    keep_cx = 1;
    run_plan();
    keep_cx = 0;

    // Tone 3 of both symbols
    cut_base = source.first_beat[3];
    restart_base = source.first_beat[4];
    for (int j = 48; j < 64; j++) begin
      logic [127:0] restarted;
      logic [127:0] expected = source.cx[restart_base + j];
      string where = $sformatf("passed_estimate: restarted symbol %s", beat_place(j));
      if (j <= ESTIMATE_LAST) begin
        logic [127:0] cut;
        if (!kept_beat(cut_places[j], $sformatf("passed_estimate: cut symbol %s", beat_place(j)), cut))
          continue;
        if (cut === source.rx[cut_base + j])
          passed++;
        else if (cut === cancelled.cx[cut_base + j]) begin
          expected = cancelled.cx[restart_base + j];
          own++;
        end else
          bench_error($sformatf("passed_estimate: cut symbol %s leaves as %h, its receive beat is %h and its own estimate gives %h",
                                beat_place(j), cut, source.rx[cut_base + j], cancelled.cx[cut_base + j]));
      end
      if (!kept_beat(restart_places[j], where, restarted))
        continue;
      if (restarted === expected)
        restarted_own++;
      else if (restarted !== source.rx[restart_base + j])
        bench_error($sformatf("%s leaves as %h, its receive beat is %h and its own estimate gives %h", where, restarted,
                              source.rx[restart_base + j], expected));
    end
    bench_note($sformatf("passed_estimate: of beats 48 to %0d of the cut symbol %0d passed and %0d were cancelled",
                         ESTIMATE_LAST, passed, own));
    bench_note($sformatf("passed_estimate: %0d of the 16 beats of tone 3 of the restarted symbol were cancelled",
                         restarted_own));
    check_flags(8'(1 << FLAG_BS_LATE) | 8'(1 << FLAG_RX_MARKER) | 8'(1 << FLAG_RX_PACE), 8'(1 << FLAG_LATE),
                "passed_estimate: receive stream restarted after a late basis");
  endtask

  // ------------------------------------------------------------------
  // A whole basis symbol after a cut one. Case cut_basis plays two warm 12-tone symbols (MU
  // 0x6000, ALPHA 1), then symbol 2 at full rate, its receive stream stopped after beat 159 (tone
  // 9) and its basis after beat 175 (tone 10), so both stay open. The next bs_sos comes 40 cycles
  // after receive beat 159 with all 192 basis beats of symbol 3 at full rate, and its rx_sos
  // follows the last of them by 29 cycles, 40 cycles a tone and 2 cycles a beat.
  //
  // The accepted bs_sos puts the receive stream at tone 0, so basis tones 7 to 11 are more than 6
  // tones ahead and are dropped (BS_AHEAD), and their receive beats pass uncancelled. Symbol 3's
  // basis is zero in tones 0 to 6, so each of its beats equals its receive beat and updates no
  // coefficient, whichever beats pass. Symbols 4 and 5 must therefore match the model going on
  // from the coefficients that symbol 2's first 160 beats left. An update of tone 0 to 3 with the
  // basis of tones 8 to 11 would spoil them.

  localparam int CUT_LEAD          = 72;
  localparam int CUT_RECEIVE_LAST  = 159;
  localparam int CUT_BASIS_LAST    = 175;
  localparam int CUT_NEXT_BS_SOS   = 40;
  localparam int CUT_RECEIVE_AFTER = 29;
  localparam int CUT_TONE          = 40;

  task automatic test_cut_basis();
    sic_case source = load_case("cut_basis");
    int offsets[$];
    longint start;
    longint basis_start;
    longint receive_start;
    if (source == null)
      return;
    play(source, 0, 1, 1);
    check_flags(8'h00, 8'h00, "cut_basis: symbols 0 and 1");

    start = start_after(CUT_LEAD, MIN_GAP);
    plan.add_symbol(source, 2, start, CUT_LEAD, 1, CHECK_EXACT, tag_counter, 1, 0, 0, CUT_RECEIVE_LAST);
    plan.add_symbol(source, 2, start, CUT_LEAD, 1, CHECK_EXACT, tag_counter, 0, 1, 0, CUT_BASIS_LAST);
    tag_counter++;
    basis_start = plan.last_rx_cycle() + CUT_NEXT_BS_SOS;
    plan.full_rate_offsets(source.config_of[3].tones, offsets);
    receive_start = basis_start + offsets[offsets.size() - 1] + CUT_RECEIVE_AFTER;
    foreach (offsets[j]) begin
      add_beat(1, source, 3, j, basis_start + offsets[j], j == 0, CHECK_ANY, tag_counter);
      add_beat(0, source, 3, j, receive_start + CUT_TONE * (j / 16) + 2 * (j % 16), j == 0, CHECK_RECEIVE,
               tag_counter);
    end
    tag_counter++;
    sort_plan();
    run_plan();
    check_flags(8'(1 << FLAG_BS_MARKER) | 8'(1 << FLAG_RX_MARKER) | 8'(1 << FLAG_BS_AHEAD) | 8'(1 << FLAG_BS_LATE) |
                8'(1 << FLAG_LATE), 8'(1 << FLAG_GAP), "cut_basis: whole basis symbol after a cut one");

    start = start_after(72, MIN_GAP);
    for (int s = 4; s <= 5; s++) begin
      plan.add_symbol(source, s, start, 72, 1, CHECK_EXACT, tag_counter);
      tag_counter++;
      start = plan.last_rx_cycle() + MIN_GAP + 72;
    end
    run_plan();
    check_flags(8'h00, 8'h00, "cut_basis: symbols 4 and 5");
  endtask

  // ------------------------------------------------------------------
  // A basis beat dropped for BS_AHEAD in a tone that the symbol before also had. Every symbol has
  // 12 tones on a zero basis. The basis sends tones 0 to 6 and beat 112 at full rate while the
  // receive stream is still at tone 0, so beat 112 (tone 7, half 0, column 0) is 7 tones ahead
  // and dropped. The rest of tone 7 and the later basis tones follow receive tones 1 to 5 at 6
  // tones ahead, 2 cycles a beat, and the receive tones come 40 cycles apart, 2 cycles a beat.
  // ERROR must hold BS_AHEAD alone before receive tone 7, and its beats must then set BS_LATE.
  //
  // Then the same basis under a receive symbol cut by rx_sos after its tone 1, 8 cycles before
  // beat 112, so the restarted stream is back at tone 0 when that beat comes. The restarted
  // beats may set BS_LATE on their own, so ERROR is cleared in a pause before receive tone 7 and
  // its beats must set BS_LATE again. A whole symbol goes before each form, so that tone 7 was
  // complete in the symbol before.

  localparam int CHAIN_TONES       = 12;
  localparam int CHAIN_TONE_CYCLES = 40;
  localparam int CHAIN_PAUSE       = 120;

  task automatic late_chain_once(sic_case plain, bit restart, string what);
    int full[$];
    longint receive_tone[CHAIN_TONES];
    longint start;
    longint bs_start;
    longint first_receive;
    int basis_tag;
    logic [31:0] value;

    start = start_after(72, MIN_GAP);
    plan.add_symbol(plain, 0, start, 72, 1, CHECK_RECEIVE, tag_counter);
    tag_counter++;
    run_plan();
    check_flags(8'h00, 8'h00, {what, ": whole symbol before"});

    // Basis
    plan.full_rate_offsets(CHAIN_TONES, full);
    bs_start = start_after(0, MIN_GAP);
    first_receive = bs_start + full[15] + 38;
    receive_tone[0] = first_receive;
    receive_tone[1] = bs_start + full[112] + 84;
    for (int t = 2; t < CHAIN_TONES; t++)
      receive_tone[t] = receive_tone[t - 1] + CHAIN_TONE_CYCLES + ((t == 7 && restart) ? CHAIN_PAUSE : 0);
    basis_tag = tag_counter;
    for (int j = 0; j < 16 * CHAIN_TONES; j++) begin
      longint cycle = (j <= 112) ? bs_start + full[j] : receive_tone[j / 16 - 6] + 2 + 2 * (j % 16);
      add_beat(1, plain, 0, j, cycle, j == 0, CHECK_ANY, basis_tag);
    end

    // Receive stream, cut after its tone 1 in the second form
    if (restart) begin
      for (int j = 0; j < 32; j++)
        add_beat(0, plain, 0, j, first_receive + CHAIN_TONE_CYCLES * (j / 16) + 2 * (j % 16), j == 0, CHECK_RECEIVE,
                 tag_counter);
      tag_counter++;
      first_receive = bs_start + full[112] - 8;
    end
    for (int j = 0; j < 16 * CHAIN_TONES; j++) begin
      longint cycle = (j < 16) ? first_receive + 2 * j : receive_tone[j / 16] + 2 * (j % 16);
      add_beat(0, plain, 0, j, cycle, j == 0, CHECK_RECEIVE, tag_counter);
    end
    tag_counter++;
    sort_plan();

    if (!restart) begin
      wait (core_cycle >= receive_tone[6] + 4);
      reg_read(REG_ERROR, value);
      bench_note($sformatf("%s: ERROR reads %h (%s) before receive tone 7", what, value, flag_names(value[7:0])));
      if (value !== 32'(1 << FLAG_BS_AHEAD))
        bench_error($sformatf("%s: ERROR reads %h (%s) before receive tone 7, expected %h (BS_AHEAD)", what, value,
                              flag_names(value[7:0]), 32'(1 << FLAG_BS_AHEAD)));
    end else begin
      wait (core_cycle >= receive_tone[6] + 30 + 40);
      check_flags(8'(1 << FLAG_RX_MARKER) | 8'(1 << FLAG_BS_AHEAD), 8'(1 << FLAG_BS_LATE) | 8'(1 << FLAG_LATE),
                  {what, ": before receive tone 7"});
      if (core_cycle + 4 > receive_tone[7])
        bench_error($sformatf("%s: bench cleared ERROR at edge %0d, receive tone 7 at %0d", what, core_cycle,
                              receive_tone[7]));
    end
    run_plan();
    check_flags(8'(restart ? 0 : (1 << FLAG_BS_AHEAD)) | 8'(1 << FLAG_BS_LATE) | 8'(1 << FLAG_LATE), 8'h00,
                {what, ": receive tone 7"});
  endtask

  task automatic test_late_chain();
    sic_config_t target = RESET_CONFIG;
    sic_case plain;
    target.tones = CHAIN_TONES;
    plain = plain_case(CHAIN_TONES, target);
    write_config(target);
    check_flags(8'h00, 8'h00, "late_chain: before the symbols");
    late_chain_once(plain, 0, "late_chain");
    late_chain_once(plain, 1, "late_chain, restarted");
  endtask

  // ------------------------------------------------------------------
  // A basis beat dropped for BS_AHEAD after earlier beats of its tone were taken in the same basis
  // symbol. Each repetition plays symbols 0 and 1 of case cut_basis (TONES 12, MU 0x6000, ALPHA 1)
  // from a clear, then a basis symbol whose tones 0 to 6 come at full rate while the receive
  // symbol is at tone 0. Its receive tone 1 comes late, and the first beats of basis tone 7 follow
  // it 6 tones ahead and are taken. An rx_sos then restarts the receive symbol on the same basis,
  // which puts the receive stream back at tone 0, and the next beats of tone 7 come 3 cycles
  // later, 7 tones ahead, and are dropped. The rest of tone 7 and the later tones follow the
  // restarted stream 6 tones ahead, both streams 2 cycles a beat and the receive tones 40 cycles
  // apart.
  //
  // The dropped beats count as never sent, so receive tone 7 must set BS_LATE, and its beats in
  // the columns of the dropped beats must pass uncancelled. Elements 3 and 4 are taps of each
  // other, so both halves of such a column need the dropped beat. The symbol carries the beats of
  // symbol 1 with the basis zero but in tone 7 of those columns, so every other beat leaves as its
  // receive beat, while a beat of those columns cancelled with the warm coefficients would not.
  // The restarted beats may set BS_LATE and LATE on their own, so both are cleared in a pause
  // before receive tone 7. The symbol changes no coefficient, and symbol 2 must match the model
  // after it, up to the beat after which the model's symbol 2 was cut.

  localparam int DROPPED_REPETITIONS = 6;
  localparam int DROPPED_TAKEN[DROPPED_REPETITIONS] = '{1, 4, 4, 8, 8, 12};
  localparam int DROPPED_COUNT[DROPPED_REPETITIONS] = '{1, 1, 3, 1, 3, 3};
  localparam int DROPPED_TONE = 7;

  function automatic sic_case dropped_case(sic_case source, bit columns[8]);
    sic_case dropped = new("dropped");
    int base = source.first_beat[1];
    dropped.config_of.push_back(source.config_of[1]);
    dropped.first_beat.push_back(0);
    for (int j = 0; j < 16 * source.config_of[1].tones; j++) begin
      bit kept = (j / 16 == DROPPED_TONE) && columns[j % 8];
      dropped.rx.push_back(source.rx[base + j]);
      dropped.cx.push_back(source.rx[base + j]);
      dropped.bs.push_back(kept ? source.bs[base + j] : '0);
    end
    dropped.num_symbols = 1;
    return dropped;
  endfunction

  task automatic dropped_chain_once(int index, sic_case source);
    string what = $sformatf("dropped_chain %0d", index);
    int first_dropped = 16 * DROPPED_TONE + DROPPED_TAKEN[index];
    int first_late = first_dropped + DROPPED_COUNT[index];
    logic [7:0] restart_flags = 8'(1 << FLAG_RX_MARKER) | 8'(1 << FLAG_BS_AHEAD);
    logic [7:0] chain_flags = 8'(1 << FLAG_BS_LATE) | 8'(1 << FLAG_LATE);
    bit columns[8];
    string column_list = "";
    sic_case dropped;
    int full[$];
    longint receive_tone[CHAIN_TONES];
    longint start;
    longint bs_start;
    longint first_receive;
    longint cut_tone;
    longint restart;

    foreach (columns[c])
      columns[c] = 0;
    for (int j = first_dropped; j < first_late; j++) begin
      columns[j % 8] = 1;
      column_list = {column_list, (column_list == "") ? "" : " ", $sformatf("%0d", j % 8)};
    end
    dropped = dropped_case(source, columns);
    bench_note($sformatf("%s: basis beats %0d to %0d taken before the restart, %0d to %0d dropped after it (columns %s)",
                         what, 16 * DROPPED_TONE, first_dropped - 1, first_dropped, first_late - 1, column_list));

    play(source, 0, 1, 1);
    check_flags(8'h00, 8'h00, {what, ": symbols 0 and 1"});

    // Basis: tones 0 to 6 at full rate, the first beats of tone 7 after receive beat 16 of the cut
    // symbol, the next ones after the restart, the rest 6 tones ahead of the restarted stream
    plan.full_rate_offsets(CHAIN_TONES, full);
    bs_start = start_after(0, MIN_GAP);
    first_receive = bs_start + full[15] + 38;
    cut_tone = bs_start + full[16 * DROPPED_TONE] + 84;
    restart = cut_tone + 30 + CHAIN_TONE_CYCLES;
    for (int t = 0; t < CHAIN_TONES; t++)
      receive_tone[t] = restart + CHAIN_TONE_CYCLES * t + ((t >= DROPPED_TONE) ? CHAIN_PAUSE : 0);
    for (int j = 0; j < 16 * CHAIN_TONES; j++) begin
      longint cycle;
      if (j < 16 * DROPPED_TONE)
        cycle = bs_start + full[j];
      else if (j < first_dropped)
        cycle = cut_tone + 2 + 2 * (j - 16 * DROPPED_TONE);
      else if (j < first_late)
        cycle = restart + 3 + 2 * (j - first_dropped);
      else if (j < 16 * (DROPPED_TONE + 1))
        cycle = receive_tone[1] + 2 + 2 * (j - first_late);
      else
        cycle = receive_tone[j / 16 - MAX_AHEAD_TONES] + 2 + 2 * (j % 16);
      add_beat(1, dropped, 0, j, cycle, j == 0, CHECK_ANY, tag_counter);
    end

    // Receive symbol cut after its tone 1, then restarted whole
    for (int j = 0; j < 32; j++)
      add_beat(0, dropped, 0, j, (j < 16) ? first_receive + 2 * j : cut_tone + 2 * (j - 16), j == 0, CHECK_RECEIVE,
               tag_counter);
    tag_counter++;
    for (int j = 0; j < 16 * CHAIN_TONES; j++)
      add_beat(0, dropped, 0, j, receive_tone[j / 16] + 2 * (j % 16), j == 0, CHECK_RECEIVE, tag_counter);
    tag_counter++;
    sort_plan();

    wait (core_cycle >= receive_tone[DROPPED_TONE - 1] + 30 + 40);
    check_flags(restart_flags, chain_flags, {what, ": before receive tone 7"}, chain_flags);
    if (core_cycle + 4 > receive_tone[DROPPED_TONE])
      bench_error($sformatf("%s: bench cleared ERROR at edge %0d, receive tone 7 at %0d", what, core_cycle,
                            receive_tone[DROPPED_TONE]));
    run_plan();
    check_flags(restart_flags | chain_flags, 8'h00, {what, ": after the restarted symbol"});

    // Symbol 2 on the coefficients that symbol 1 left
    start = start_after(72, MIN_GAP);
    plan.add_symbol(source, 2, start, 72, 1, CHECK_EXACT, tag_counter);
    foreach (plan.rx[i])
      if (plan.rx[i].tag == tag_counter && plan.rx[i].beat > CUT_RECEIVE_LAST)
        plan.rx[i].mode = CHECK_ANY;
    tag_counter++;
    run_plan();
    check_flags(8'h00, 8'h00, {what, ": symbol 2"});
  endtask

  task automatic test_dropped_chain();
    sic_case source = load_case("cut_basis");
    int failed = 0;
    if (source == null)
      return;
    for (int i = 0; i < DROPPED_REPETITIONS; i++) begin
      int errors = error_count;
      dropped_chain_once(i, source);
      if (error_count != errors)
        failed++;
    end
    bench_note($sformatf("dropped_chain: %0d of %0d repetitions failed", failed, DROPPED_REPETITIONS));
  endtask

  // ------------------------------------------------------------------
  // A clear that the core has copied but no bs_sos has taken when hresetn comes. Each repetition
  // starts on warm coefficients with the configuration at its reset values, writes CTRL 2 and
  // waits until the core holds the image, then asserts hresetn for 4 hclk cycles at a given phase
  // against core_clk. CTRL is written 2 again in the first cycle after the release and read back
  // to back, and a 1020-tone symbol takes its bs_sos a given number of core_clk cycles after that
  // write, its first tone on a basis of the model and every other tone on a zero basis. TONES is
  // written 16 during it, and a 16-tone symbol follows on warm coefficients.
  //
  // The clear from before the reset must be gone, so exactly one of the two symbols is cleared,
  // which its first tone shows: the 1020-tone one, after which CTRL reads 0, or the 16-tone one,
  // before which CTRL still reads 2. A write that ends 8 hclk plus 12 core_clk cycles or more
  // before the bs_sos must go with that symbol.

  localparam int COPIED_REPETITIONS = 7;
  localparam int COPIED_PHASE[COPIED_REPETITIONS]  = '{21, 5, 11, 2, 17, 27, 13};
  localparam int COPIED_BS_SOS[COPIED_REPETITIONS] = '{13, 9, 7, 16, 11, 13, 36};
  localparam int COPIED_HOLD[COPIED_REPETITIONS]   = '{40, 12, 24, 32, 16, 20, 8};

  task automatic clear_copied_once(int index, sic_case full, sic_case warm);
    string what = $sformatf("clear_copied %0d", index);
    int offsets[$];
    int read_ids[$];
    int write_id;
    int full_tag;
    int warm_tag;
    longint reset_edge;
    longint write_edge;
    longint bs_edge;
    longint rx_start;
    realtime phase;
    realtime lead;
    realtime low = COPIED_PHASE[index] * core_period_seen / 32.0;
    realtime high = (COPIED_PHASE[index] + 1) * core_period_seen / 32.0;
    realtime in_symbol = 8 * hclk_period + 12 * core_period_seen;
    bit found = 0;
    bit took_clear;
    string outcome[2] = '{"did not take", "took"};
    ahb_result_t result;

    // The clear that hresetn must cancel
    write_config(RESET_CONFIG, 0);
    reg_write(REG_CTRL, 32'd2);
    wait_config_idle();

    // hresetn at the phase, then the 1020-tone symbol
    reset_edge = ahb.hcycle + COPIED_HOLD[index];
    for (int tries = 0; tries < 400 && !found; tries++) begin
      phase = hclk_edge_at(reset_edge) - core_edge_at(core_edge_after(hclk_edge_at(reset_edge)) - 1);
      if (phase >= low && phase < high)
        found = 1;
      else
        reset_edge++;
    end
    if (!found)
      bench_error($sformatf("%s: bench found no hclk edge at a phase from %0.3f to %0.3f ns", what, low, high));
    write_edge = reset_edge + AHB_RESET_MIN + 2;
    bs_edge = core_edge_after(hclk_edge_at(write_edge)) + COPIED_BS_SOS[index] - 1;
    lead = core_edge_at(bs_edge) - hclk_edge_at(write_edge);
    bench_note($sformatf("%s: hresetn %0.3f ns after a core_clk edge; bs_sos %0.3f ns after the CTRL write", what,
                         phase, lead));

    plan.full_rate_offsets(16, offsets);
    full_tag = tag_counter;
    tag_counter++;
    plan.add_symbol(full, 0, bs_edge - 1 + 72, 72, 1, CHECK_RECEIVE, full_tag);
    set_first_tone_mode(full_tag, CHECK_EITHER);
    sort_plan();
    scoreboard.clear_tallies();

    fork
      ahb.reset_at(reset_edge, AHB_RESET_MIN);
      begin
        wait (hresetn === 1'b0);
        @(negedge hclk);
        write_id = ahb.enqueue(ahb.make_request(REG_CTRL, 1, 32'd2));
        for (int i = 0; i < RELEASE_READS; i++)
          read_ids.push_back(ahb.enqueue(ahb.make_request(REG_CTRL, 0)));
      end
    join
    ahb.wait_result(write_id, result);
    if (result.aborted || result.resp !== 1'b0 || result.edge_number != write_edge)
      bench_error($sformatf("%s: CTRL write after hresetn not accepted in the first cycle (edge %0d, expected %0d)",
                            what, result.edge_number, write_edge));

    // First tone of the 1020-tone symbol, then CTRL against it
    wait (core_cycle > bs_edge - 1 + 72 + offsets[15] + LATENCY_LIMIT + 2);
    if (bs_sos_time < core_edge_at(bs_edge) - 0.002 || bs_sos_time > core_edge_at(bs_edge) + 0.002)
      bench_error($sformatf("%s: bench took bs_sos at %0.3f ns, planned for %0.3f ns", what, bs_sos_time,
                            core_edge_at(bs_edge)));
    took_clear = (scoreboard.either_model == 16);
    if (scoreboard.either_model != 16 && scoreboard.either_neither != 16)
      bench_error($sformatf("%s: of the 1020-tone symbol's first tone %0d beats equal their receive beats and %0d differ, expected all 16 alike",
                            what, scoreboard.either_model, scoreboard.either_neither));
    bench_note($sformatf("%s: the 1020-tone symbol %s the clear", what, outcome[took_clear]));
    if (!took_clear && lead >= in_symbol)
      bench_error($sformatf("%s: the 1020-tone symbol did not take the clear written %0.3f ns before its bs_sos, bound %0.3f ns",
                            what, lead, in_symbol));
    judge_clear_reads(read_ids, bs_sos_time, took_clear, what);

    reg_write(REG_TONES, 32'd16);
    run_plan();
    expect_register(REG_CTRL, took_clear ? 32'd0 : 32'd2, {what, ": CTRL after the 1020-tone symbol"});
    check_flags(8'h00, 8'h00, {what, ": after the 1020-tone symbol"});

    // The 16-tone symbol is cleared exactly when the 1020-tone one was not.
    rx_start = start_after(72, MIN_GAP);
    warm_tag = tag_counter;
    tag_counter++;
    plan.add_symbol(warm, 0, rx_start, 72, 1, CHECK_ANY, warm_tag);
    set_first_tone_mode(warm_tag, CHECK_EITHER);
    scoreboard.clear_tallies();
    wait (core_cycle >= rx_start - 72 - 12);
    read_ids.delete();
    for (int i = 0; i < RELEASE_READS; i++)
      read_ids.push_back(ahb.enqueue(ahb.make_request(REG_CTRL, 0)));
    wait (core_cycle > rx_start + offsets[15] + LATENCY_LIMIT + 2);
    if (took_clear) begin
      foreach (read_ids[i]) begin
        ahb.wait_result(read_ids[i], result);
        if (result.aborted || result.resp !== 1'b0 || result.rdata !== 32'd0) begin
          bench_error($sformatf("%s: CTRL reads %h around the 16-tone symbol's bs_sos, expected 00000000", what,
                                result.rdata));
          break;
        end
      end
      if (scoreboard.either_neither != 16)
        bench_error($sformatf("%s: %0d beats of the 16-tone symbol's first tone equal their receive beats, expected 0, since the 1020-tone symbol took the clear",
                              what, scoreboard.either_model));
    end else begin
      judge_clear_reads(read_ids, bs_sos_time, 1, {what, ", 16-tone symbol"});
      if (scoreboard.either_model != 16)
        bench_error($sformatf("%s: %0d beats of the 16-tone symbol's first tone equal their receive beats, expected 16, since the 1020-tone symbol did not take the clear",
                              what, scoreboard.either_model));
    end
    run_plan();
    expect_register(REG_CTRL, 32'd0, {what, ": CTRL after the 16-tone symbol"});
    check_flags(8'h00, 8'h00, {what, ": after the 16-tone symbol"});
  endtask

  task automatic test_clear_copied();
    sic_case source = load_case("slot_idle");
    sic_config_t target = RESET_CONFIG;
    sic_case warm;
    sic_case full;
    int failed = 0;
    if (source == null)
      return;
    target.tones = 16;
    warm = warm_case(source, target);
    full = full_case(source);
    play(source, 0, 0, 1);
    check_flags(8'h00, 8'h00, "clear_copied: symbol 0");

    for (int i = 0; i < COPIED_REPETITIONS; i++) begin
      int errors = error_count;
      clear_copied_once(i, full, warm);
      if (error_count != errors)
        failed++;
    end
    bench_note($sformatf("clear_copied: %0d of %0d repetitions failed", failed, COPIED_REPETITIONS));
  endtask

  // ------------------------------------------------------------------

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", cases_folder));
    void'($value$plusargs("delay=%d", delay));
    if (test_name == "clear_release" || test_name == "clear_copied")
      watchdog_us = 400;

    // Power-up: the core reset from just after time 0 to 20 cycles after hresetn
    #0.1;
    core_rst_n = 1'b0;
    wait (hresetn === 1'b1);
    repeat (20) @(posedge core_clk);
    #(core_period / 4.0);
    core_rst_n = 1'b1;
    repeat (4) @(posedge core_clk);
    scoreboard.arm();
    begin
      logic [31:0] status = '0;
      for (int poll = 0; poll < 600 && status[STATUS_READY] !== 1'b1; poll++)
        reg_read(REG_STATUS, status);
      if (status[STATUS_READY] !== 1'b1)
        bench_error("STATUS.READY never rose after power-up");
    end

    case (test_name)
      "overtake":        test_overtake();
      "update_gap":      test_update_gap();
      "clear_restart":   test_clear_restart();
      "slot_restart":    test_slot_restart();
      "ahead_drop":      test_ahead_drop();
      "clear_reset":     test_clear_reset();
      "clear_release":   test_clear_release();
      "clear_copied":    test_clear_copied();
      "late_chain":      test_late_chain();
      "passed_estimate": test_passed_estimate();
      "cut_basis":       test_cut_basis();
      "dropped_chain":   test_dropped_chain();
      default:           bench_error($sformatf("unknown test '%s'", test_name));
    endcase

    repeat (20) @(posedge core_clk);
    finish_bench();
  end

endmodule
