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

  initial begin
    #0.37;
    forever begin
      #1.25 hclk = 1'b1;
      #1.25 hclk = 1'b0;
    end
  end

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
  // clear_reset holds back hresetn, to show that each run passes outside the design's fault
  int    delay = 0;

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
    #100us;
    bench_error("watchdog: run still going after 100 us of simulated time");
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

  // ERROR must hold every required flag and nothing outside the allowed ones; it is cleared after.
  task automatic check_flags(logic [7:0] required, logic [7:0] allowed, string what);
    logic [31:0] value;
    reg_read(REG_ERROR, value);
    bench_note($sformatf("%s: ERROR reads %h (%s)", what, value, flag_names(value[7:0])));
    if ((value[7:0] & required) !== required)
      bench_error($sformatf("%s: flags %s missing", what, flag_names(required & ~value[7:0])));
    if ((value & ~{24'd0, required | allowed}) !== '0)
      bench_error($sformatf("%s: unexpected flags %s", what, flag_names(value[7:0] & ~(required | allowed))));
    reg_write(REG_ERROR, 32'hFF);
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

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", cases_folder));
    void'($value$plusargs("delay=%d", delay));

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
      "overtake":      test_overtake();
      "update_gap":    test_update_gap();
      "clear_restart": test_clear_restart();
      "slot_restart":  test_slot_restart();
      "ahead_drop":    test_ahead_drop();
      "clear_reset":   test_clear_reset();
      default:         bench_error($sformatf("unknown test '%s'", test_name));
    endcase

    repeat (20) @(posedge core_clk);
    finish_bench();
  end

endmodule
