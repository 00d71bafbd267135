// Testbench of what T = 4 changes in sic_top
`timescale 1ns/1ps

module sic_four_tap_tb;
  import sic_tb_pkg::*;

  // The taps of each antenna, own element first, then by distance, ties to the lower index
  localparam int TAP_TABLE [8][4] = '{'{0, 1, 2, 3}, '{1, 0, 2, 3}, '{2, 1, 3, 0}, '{3, 2, 4, 1},
                                      '{4, 3, 5, 2}, '{5, 4, 6, 3}, '{6, 5, 7, 4}, '{7, 6, 5, 4}};
  localparam int MIN_LEAD = MIN_BASIS_LEAD + COLUMN_SPACING + (COLUMN_SPACING * 7) / 8;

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
  string  test_name = "";
  string  cases_folder = "tests/cases_t4";
  int     expect_taps = NUM_TAPS;
  int     symbol_limit = SYMBOL_LIMIT;
  int     tag_counter = 0;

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
    #300us;
    bench_error("watchdog: run still going after 300 us of simulated time");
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

  task automatic write_config(sic_config_t target);
    logic [31:0] status;
    reg_write(REG_TONES, {22'd0, target.tones});
    reg_write(REG_MU, {16'd0, target.mu});
    reg_write(REG_ALPHA, {28'd0, target.alpha});
    reg_write(REG_DELTA, target.delta);
    reg_write(REG_CTRL, {30'd0, target.clear, target.freeze});
    for (int poll = 0; poll < 200; poll++) begin
      reg_read(REG_STATUS, status);
      if (status[STATUS_CFG_BUSY] === 1'b0)
        return;
    end
    bench_error("STATUS.CFG_BUSY still set after 200 reads");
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
    reg_read(REG_ERROR, value);
    if (value !== '0)
      bench_error($sformatf("%s: ERROR reads %h after its clear", what, value));
  endtask

  // Streams
  sic_plan      plan = new();
  longint       last_rx_cycle = -1000;
  logic [127:0] rx_log[$];
  logic [127:0] cx_log[$];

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
      rx_log.push_back(item.data);
      last_rx_cycle = core_cycle;
    end
    if (plan.bs.size() > 0 && plan.bs[0].cycle == core_cycle) begin
      item = plan.bs.pop_front();
      bs_valid <= 1'b1;
      bs_sos   <= item.sos;
      bs_data  <= item.data;
    end
    if (cx_valid === 1'b1)
      cx_log.push_back(cx_data);
  end

  task automatic run_plan();
    wait (plan.rx.size() == 0 && plan.bs.size() == 0);
    repeat (LATENCY_LIMIT + 44) @(posedge core_clk);
  endtask

  function automatic longint start_after(int lead, int gap);
    longint start = core_cycle + lead + 4;
    if (last_rx_cycle + gap + lead > start)
      start = last_rx_cycle + gap + lead;
    return start;
  endfunction

  function automatic sic_case load_case(string name);
    sic_case loaded = new(name);
    if (!loaded.load({cases_folder, "/", name}))
      return null;
    return loaded;
  endfunction

  // Symbols first to last of a case, of one configuration, at full rate and back to back at the
  // given gap, the first with CLEAR
  task automatic play(sic_case source, int first, int last, int lead, int gap, bit clear);
    sic_config_t target;
    longint start;
    if (source == null)
      return;
    target = source.config_of[first];
    for (int s = first; s <= last; s++)
      if (source.config_of[s] != target)
        bench_error($sformatf("bench: %s symbol %0d has another configuration", source.name, s));
    target.clear = clear;
    write_config(target);
    start = start_after(lead, gap);
    for (int s = first; s <= last; s++) begin
      plan.add_symbol(source, s, start, lead, 1, CHECK_EXACT, tag_counter);
      tag_counter++;
      start = plan.last_rx_cycle() + gap + lead;
    end
    run_plan();
  endtask

  task automatic expect_power(sic_case source, int symbol, logic [31:0] symbols_expected);
    logic [31:0] value;
    for (int poll = 0; poll < 100; poll++) begin
      reg_read(REG_SYMBOLS, value);
      if (value == symbols_expected)
        break;
    end
    if (value != symbols_expected)
      bench_error($sformatf("SYMBOLS reads %0d, expected %0d", value, symbols_expected));
    for (int c = 0; c < 8; c++) begin
      reg_read(REG_POWER + 12'(4 * c), value);
      if (value !== source.power[8 * symbol + c])
        bench_error($sformatf("%s symbol %0d: POWER%0d reads %h, expected %h", source.name, symbol, c, value,
                              source.power[8 * symbol + c]));
    end
  endtask

  // ------------------------------------------------------------------
  // Taps table: in symbol s only element s carries a basis. Antenna r must pass its receive tones
  // unchanged unless s is one of its taps, and must cancel every odd tone when it is.

  task automatic test_single_element();
    sic_case source = load_case("single_element");
    int checked = 0;
    if (source == null)
      return;
    rx_log.delete();
    cx_log.delete();
    play(source, 0, source.num_symbols - 1, 72, MIN_GAP, 1);
    check_flags(8'h00, 8'h00, "single_element");
    if (cx_log.size() != rx_log.size()) begin
      bench_error($sformatf("single_element: %0d cancelled beats for %0d receive beats", cx_log.size(), rx_log.size()));
      return;
    end
    for (int s = 0; s < source.num_symbols; s++) begin
      int tones = source.config_of[s].tones;
      for (int c = 0; c < 8; c++) begin
        for (int r = 0; r < 8; r++) begin
          bit member = 0;
          int changed_odd = 0;
          for (int k = 0; k < expect_taps; k++)
            if (TAP_TABLE[r][k] == s)
              member = 1;
          for (int t = 0; t < tones; t++) begin
            int j = source.first_beat[s] + 16 * t + 8 * (r / 4) + c;
            logic [31:0] received = rx_log[j][32 * (r % 4) +: 32];
            logic [31:0] cancelled = cx_log[j][32 * (r % 4) +: 32];
            if (!member && cancelled !== received)
              bench_error($sformatf("single_element: element %0d changed column %0d antenna %0d at tone %0d (%h to %h), though it is not a tap",
                                    s, c, r, t, received, cancelled));
            if (t % 2 == 1 && cancelled !== received)
              changed_odd++;
          end
          if (member && changed_odd != tones / 2)
            bench_error($sformatf("single_element: element %0d, a tap of antenna %0d, left %0d of %0d odd tones of column %0d uncancelled",
                                  s, r, tones / 2 - changed_odd, tones / 2, c));
          checked++;
        end
      end
    end
    bench_note($sformatf("single_element: %0d antennas of 8 columns checked against each of 8 elements, table of %0d taps",
                         checked / 64, expect_taps));
  endtask

  // ------------------------------------------------------------------
  // Interlock: odd tones at full rate apply what the even tone has just written, and the second
  // symbol starts at the minimum gap, so its first applies wait for the first symbol's last updates.

  task automatic test_interlock();
    sic_case source = load_case("interlock");
    if (source == null)
      return;
    play(source, 0, source.num_symbols - 1, 72, MIN_GAP, 1);
    expect_power(source, source.num_symbols - 1, source.num_symbols);
    check_flags(8'h00, 8'h00, "interlock at full rate and the minimum gap");
  endtask

  // ------------------------------------------------------------------
  // Pacing of one column at 4T and of one column and half at 8T

  // Symbol 0 adapts at full rate. Then each of symbols 1 to 16 is sent with its own beat timing.
  // Lane l = s - 1 is the column and half whose beat of tone 0 is followed by the same column's
  // next beat after spacing cycles; spacing 0 sends every beat as early as the pacing allows.
  task automatic play_paced(sic_case source, bit basis, int spacing, logic [7:0] required, logic [7:0] allowed);
    int standard[$];
    int paced[$];
    sic_config_t target;
    if (source == null)
      return;
    target = source.config_of[0];
    target.clear = 1;
    write_config(target);
    plan.add_symbol(source, 0, start_after(72, 100), 72, 1, CHECK_EXACT, tag_counter);
    tag_counter++;
    run_plan();
    check_flags(8'h00, 8'h00, $sformatf("%s symbol 0", source.name));
    plan.full_rate_offsets(2, standard);
    for (int lane = 0; lane < 16; lane++) begin
      int lead = 72;
      string what;
      if (!plan.pace_offsets(2, lane, (spacing == 0) ? COLUMN_SPACING : spacing, paced))
        return;
      if (spacing == 0) begin
        what = $sformatf("%s symbol %0d, receive and basis beats as early as the pacing allows", source.name, lane + 1);
        for (int t = 0; t < 2; t++)
          if (MIN_BASIS_LEAD + 8 + paced[16 * t + 15] - paced[16 * t] > lead)
            lead = MIN_BASIS_LEAD + 8 + paced[16 * t + 15] - paced[16 * t];
        plan.add_timed(source, lane + 1, start_after(lead, 100), lead, paced, paced, CHECK_EXACT, tag_counter);
      end else begin
        what = $sformatf("%s symbol %0d, %s column %0d half %0d then the other half %0d cycles later", source.name, lane + 1,
                         basis ? "basis" : "receive", lane % 8, lane / 8, spacing);
        if (basis)
          for (int t = 0; t < 2; t++)
            if (MIN_BASIS_LEAD + 8 + paced[16 * t + 15] - TONE_CYCLES * t > lead)
              lead = MIN_BASIS_LEAD + 8 + paced[16 * t + 15] - TONE_CYCLES * t;
        plan.add_timed(source, lane + 1, start_after(lead, 100), lead, basis ? standard : paced, basis ? paced : standard,
                       CHECK_EXACT, tag_counter);
      end
      tag_counter++;
      run_plan();
      check_flags(required, allowed, what);
    end
  endtask

  task automatic test_pacing();
    sic_case exact = load_case("pace_exact");
    sic_case short_beat = load_case("pace_short");
    // Every beat exactly at 4T from the other half of its column and at 8T from its own lane
    play_paced(exact, 0, 0, 8'h00, 8'h00);
    // One cycle short on the receive stream: RX_PACE, and the late beat passes uncancelled
    play_paced(short_beat, 0, COLUMN_SPACING - 1, 8'(1 << FLAG_RX_PACE) | 8'(1 << FLAG_LATE), 8'h00);
    // One cycle short on the basis stream: BS_PACE, and every beat is cancelled as usual
    play_paced(exact, 1, COLUMN_SPACING - 1, 8'(1 << FLAG_BS_PACE), 8'h00);
  endtask

  // The half rule alone: half 0 of tone 0 is sent, then a marker restarts the stream, so each
  // column and half sees its next beat after spacing cycles with no beat of the other half between.
  // Zero basis, so every cancelled beat equals its receive beat whatever the coefficients hold.
  task automatic half_restart(bit basis, int spacing);
    sic_case plain = new("plain");
    int tones_list[$] = '{4, 4};
    sic_config_t target = RESET_CONFIG;
    logic [7:0] required = 8'(1 << (basis ? FLAG_BS_MARKER : FLAG_RX_MARKER));
    logic [7:0] allowed = 8'(1 << FLAG_LATE);
    longint start;
    target.tones = 4;
    plain.make_plain(tones_list, target);
    write_config(target);
    if (spacing < TONE_CYCLES)
      required |= 8'(1 << (basis ? FLAG_BS_PACE : FLAG_RX_PACE));
    start = start_after(72 + spacing, 100);
    if (basis) begin
      // The restarted basis is a new symbol: its receive beats follow it as usual.
      plan.add_symbol(plain, 0, start - spacing, 72, 1, CHECK_EXACT, tag_counter, 0, 1, 0, 7);
      plan.add_symbol(plain, 1, start, 72, 1, CHECK_EXACT, tag_counter);
    end else begin
      plan.add_symbol(plain, 0, start, 72, 1, CHECK_EXACT, tag_counter, 0, 1);
      plan.add_symbol(plain, 0, start, 72, 1, CHECK_EXACT, tag_counter, 1, 0, 0, 7);
      plan.add_symbol(plain, 1, start + spacing, 72, 1, CHECK_EXACT, tag_counter, 1, 0);
    end
    tag_counter++;
    run_plan();
    check_flags(required, allowed, $sformatf("%s restarted after half 0, same column and half %0d cycles apart",
                                             basis ? "basis" : "receive", spacing));
  endtask

  task automatic test_half_rule();
    for (int basis = 0; basis < 2; basis++) begin
      half_restart(basis, TONE_CYCLES);
      half_restart(basis, TONE_CYCLES - 1);
    end
  endtask

  // ------------------------------------------------------------------
  // A 1,020-tone symbol at full rate with the basis at its minimum lead, against the throughput goal

  task automatic test_throughput();
    sic_case source = load_case("workload");
    longint cycles;
    if (source == null)
      return;
    play(source, 0, 0, MIN_LEAD, MIN_GAP, 1);
    cycles = scoreboard.last_present[tag_counter - 1] - scoreboard.first_sampled[tag_counter - 1];
    bench_note($sformatf("throughput: %0d tones in %0d cycles from the first receive beat to the last cancelled beat, basis lead %0d, latency %0d",
                         source.config_of[0].tones, cycles, MIN_LEAD, scoreboard.latency));
    if (cycles > symbol_limit || cycles < TONE_CYCLES * source.config_of[0].tones - TONE_CYCLES)
      bench_error($sformatf("throughput: symbol took %0d cycles, limit %0d", cycles, symbol_limit));
    if (scoreboard.latency > LATENCY_LIMIT)
      bench_error($sformatf("throughput: latency %0d cycles, limit %0d", scoreboard.latency, LATENCY_LIMIT));
    expect_power(source, 0, 1);
    check_flags(8'h00, 8'h00, "throughput");
  endtask

  // ------------------------------------------------------------------
  // Saturation at full rate: R, g and C clamp, D reaches 0, below 2^14 and its largest value,
  // 3 * 2^32 - 1, and the apply sum goes beyond what three taps can reach. Then the apply sum's
  // ends: every coefficient at (-32768, -32768), and a frozen symbol whose basis takes the
  // imaginary part to 2^33 + 2^14, which needs 35 bits.

  task automatic test_saturation();
    sic_case source = load_case("saturation");
    sic_case corner = load_case("sum_corner");
    if (source == null || corner == null)
      return;
    play(source, 0, 2, 72, MIN_GAP, 1);
    play(source, 3, 3, 72, MIN_GAP, 0);
    expect_power(source, 3, 4);
    check_flags(8'h00, 8'h00, "saturation at full rate");

    bench_note("saturation: case sum_corner");
    play(corner, 0, 0, 72, MIN_GAP, 1);
    play(corner, 1, 1, 72, MIN_GAP, 0);
    expect_power(corner, 1, 6);
    check_flags(8'h00, 8'h00, "sum_corner at full rate");
  endtask

  // ------------------------------------------------------------------
  // POWER over its whole range: a 1,020-tone symbol on a zero basis, each column with receive tones
  // of one amplitude, so that each column's POWER holds a different pattern in bits 16 to 31 and
  // each of these bits is 1 in some column and 0 in another.

  task automatic test_power_range();
    int amplitudes[8] = '{32767, 23170, 16384, 11585, 8192, 30000, 20000, 26000};
    sic_case flat = new("power_range");
    sic_config_t target = RESET_CONFIG;
    logic [31:0] set_bits = '0;
    logic [31:0] clear_bits = '0;
    flat.config_of.push_back(target);
    flat.first_beat.push_back(0);
    for (int j = 0; j < 16 * int'(target.tones); j++) begin
      logic [15:0] part = 16'(amplitudes[j % 8]);
      logic [127:0] beat = {8{part}};
      flat.rx.push_back(beat);
      flat.cx.push_back(beat);
      flat.bs.push_back('0);
    end
    for (int c = 0; c < 8; c++) begin
      longint energy = 16 * longint'(target.tones) * longint'(amplitudes[c]) * longint'(amplitudes[c]);
      flat.power.push_back(32'(energy >>> 12));
      set_bits |= 32'(energy >>> 12);
      clear_bits |= ~32'(energy >>> 12);
    end
    flat.num_symbols = 1;
    if ((set_bits & clear_bits & 32'hFFFF_0000) != 32'hFFFF_0000)
      bench_error("bench: the amplitudes leave a bit of POWER[31:16] at one value");
    play(flat, 0, 0, 72, MIN_GAP, 1);
    expect_power(flat, 0, 1);
    check_flags(8'h00, 8'h00, "power_range");
  endtask

  // ------------------------------------------------------------------

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", cases_folder));
    void'($value$plusargs("expect_taps=%d", expect_taps));
    void'($value$plusargs("symbol_limit=%d", symbol_limit));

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
      "single_element": test_single_element();
      "interlock":      test_interlock();
      "pacing":         test_pacing();
      "half_rule":      test_half_rule();
      "throughput":     test_throughput();
      "saturation":     test_saturation();
      "power_range":    test_power_range();
      default:          bench_error($sformatf("unknown test '%s'", test_name));
    endcase

    repeat (20) @(posedge core_clk);
    finish_bench();
  end

endmodule
