// Shared constants, types and case storage of the sic_top testbench
`timescale 1ns/1ps

package sic_tb_pkg;

  // Register map
  localparam logic [11:0] REG_ID      = 12'h000;
  localparam logic [11:0] REG_CTRL    = 12'h004;
  localparam logic [11:0] REG_TONES   = 12'h008;
  localparam logic [11:0] REG_MU      = 12'h00C;
  localparam logic [11:0] REG_ALPHA   = 12'h010;
  localparam logic [11:0] REG_DELTA   = 12'h014;
  localparam logic [11:0] REG_STATUS  = 12'h018;
  localparam logic [11:0] REG_ERROR   = 12'h01C;
  localparam logic [11:0] REG_SYMBOLS = 12'h020;
  localparam logic [11:0] REG_POWER   = 12'h040;

  localparam logic [31:0] ID_VALUE    = 32'h51C00003;
  localparam logic [31:0] RESET_TONES = 32'd1020;
  localparam logic [31:0] RESET_MU    = 32'h0000_1000;
  localparam logic [31:0] RESET_ALPHA = 32'd1;
  localparam logic [31:0] RESET_DELTA = 32'h0001_0000;

  localparam int STATUS_READY    = 0;
  localparam int STATUS_CFG_BUSY = 1;

  // ERROR flags
  localparam int FLAG_RX_PACE   = 0;
  localparam int FLAG_BS_PACE   = 1;
  localparam int FLAG_BS_LATE   = 2;
  localparam int FLAG_BS_AHEAD  = 3;
  localparam int FLAG_GAP       = 4;
  localparam int FLAG_RX_MARKER = 5;
  localparam int FLAG_BS_MARKER = 6;
  localparam int FLAG_LATE      = 7;
  localparam logic [7:0] FLAGS_ALL = 8'hFF;

  // Stream limits
  localparam int NUM_TAPS        = 3;
  localparam int COLUMN_SPACING  = 4 * NUM_TAPS;
  localparam int TONE_CYCLES     = 8 * NUM_TAPS;
  localparam int MIN_BASIS_LEAD  = 32;
  localparam int MAX_AHEAD_TONES = 6;
  localparam int MIN_GAP         = 32;
  localparam int LATENCY_LIMIT   = 12;
  localparam int SYMBOL_LIMIT    = 24492;
  localparam int CORE_RESET_MIN  = 16;
  localparam int AHB_RESET_MIN   = 4;
  localparam int CLEAR_CYCLES    = 256;

  // AHB encodings
  localparam logic [1:0] HTRANS_IDLE   = 2'b00;
  localparam logic [1:0] HTRANS_BUSY   = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ    = 2'b11;
  localparam logic [2:0] HSIZE_BYTE    = 3'd0;
  localparam logic [2:0] HSIZE_HALF    = 3'd1;
  localparam logic [2:0] HSIZE_WORD    = 3'd2;
  localparam logic [2:0] HSIZE_DOUBLE  = 3'd3;

  typedef struct packed {
    logic [9:0]  tones;
    logic [15:0] mu;
    logic [3:0]  alpha;
    logic [31:0] delta;
    logic        freeze;
    logic        clear;
  } sic_config_t;

  localparam sic_config_t RESET_CONFIG = '{tones: 10'd1020, mu: 16'h1000, alpha: 4'd1,
                                           delta: 32'h0001_0000, freeze: 1'b0, clear: 1'b0};

  typedef struct {
    logic        sel;
    logic [1:0]  trans;
    logic [11:0] addr;
    logic        write;
    logic [2:0]  size;
    logic [31:0] wdata;
    int          other_waits;
    int          id;
    bit          check;
    bit          expect_error;
    bit          check_data;
    logic [31:0] expected;
    string       what;
  } ahb_request_t;

  typedef struct {
    bit          done;
    bit          aborted;
    logic [31:0] rdata;
    logic        resp;
    int          waits;
    longint      edge_number;
  } ahb_result_t;

  // How a cancelled beat is judged
  typedef enum int {
    CHECK_EXACT,    // equals the model's cancelled beat
    CHECK_RECEIVE,  // passed uncancelled, so equals its receive beat
    CHECK_EITHER,   // tallied as model, receive or neither; judged by the test
    CHECK_ANY       // only its place in the stream
  } check_mode_t;

  typedef struct {
    logic [127:0] expected;
    logic [127:0] received;
    bit           sos;
    check_mode_t  mode;
    longint       drive_cycle;
    int           tag;
    int           symbol;
    int           beat;
  } expect_t;

  typedef struct {
    longint       cycle;
    logic [127:0] data;
    bit           sos;
    bit           expect_out;
    logic [127:0] expected;
    check_mode_t  mode;
    int           tag;
    int           symbol;
    int           beat;
  } beat_item_t;

  // Transfers waiting for the AHB master, and their results
  class sic_ahb_requests;
    ahb_request_t queue[$];
    ahb_result_t  results[int];
    int           next_id = 0;

    function automatic ahb_request_t make(logic [11:0] addr, bit write, logic [31:0] wdata = '0,
                                          logic [2:0] size = HSIZE_WORD, logic [1:0] trans = HTRANS_NONSEQ,
                                          bit sel = 1, int other_waits = 0);
      ahb_request_t request;
      request.sel          = sel;
      request.trans        = trans;
      request.addr         = addr;
      request.write        = write;
      request.size         = size;
      request.wdata        = wdata;
      request.other_waits  = other_waits;
      request.id           = -1;
      request.check        = 0;
      request.check_data   = 0;
      request.expect_error = 0;
      request.expected     = '0;
      request.what         = "";
      return request;
    endfunction

    function automatic int add(ahb_request_t request);
      ahb_result_t empty;
      request.id = next_id;
      next_id++;
      empty.done = 0;
      results[request.id] = empty;
      queue.push_back(request);
      return request.id;
    endfunction

    // A word transfer whose response, and read data if asked, is checked when it completes
    function automatic int add_checked(bit write, logic [11:0] addr, logic [31:0] wdata, bit expect_error,
                                       bit check_data = 0, logic [31:0] expected = '0, string what = "",
                                       logic [2:0] size = HSIZE_WORD);
      ahb_request_t request = make(addr, write, wdata, size);
      request.check        = 1;
      request.expect_error = expect_error;
      request.check_data   = check_data;
      request.expected     = expected;
      request.what         = what;
      return add(request);
    endfunction

    function automatic ahb_result_t take(int id);
      ahb_result_t result = results[id];
      results.delete(id);
      return result;
    endfunction
  endclass

  // Error reporting shared by every part of the bench
  int error_count = 0;

  function automatic void bench_error(string message);
    error_count++;
    if (error_count <= 40)
      $display("BENCH ERROR at %0.3f ns: %s", $realtime, message);
    if (error_count == 40)
      $display("BENCH ERROR further errors are counted but not printed");
  endfunction

  function automatic void bench_note(string message);
    $display("BENCH NOTE  at %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic string flag_names(logic [7:0] flags);
    string names[8] = '{"RX_PACE", "BS_PACE", "BS_LATE", "BS_AHEAD", "GAP", "RX_MARKER", "BS_MARKER", "LATE"};
    string text = "";
    for (int i = 0; i < 8; i++)
      if (flags[i])
        text = {text, (text == "") ? "" : " ", names[i]};
    return (text == "") ? "none" : text;
  endfunction

  function automatic string beat_place(int beat);
    return $sformatf("beat %0d (tone %0d, half %0d, column %0d)", beat, beat / 16, (beat / 8) % 2, beat % 8);
  endfunction

  function automatic logic [127:0] random_beat();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // One folder of tests/cases
  class sic_case;
    string        name;
    int           num_symbols;
    sic_config_t  config_of[$];
    int           first_beat[$];
    logic [127:0] rx[$];
    logic [127:0] bs[$];
    logic [127:0] cx[$];
    logic [31:0]  power[$];

    function new(string name);
      this.name = name;
    endfunction

    function automatic int read_beats(string path, ref logic [127:0] beats[$], input int count);
      int fd;
      int status;
      logic [127:0] value;
      fd = $fopen(path, "r");
      if (fd == 0) begin
        bench_error($sformatf("cannot open %s", path));
        return 0;
      end
      beats.delete();
      while (!$feof(fd)) begin
        status = $fscanf(fd, "%h\n", value);
        if (status != 1)
          break;
        beats.push_back(value);
      end
      $fclose(fd);
      if (beats.size() != count) begin
        bench_error($sformatf("%s holds %0d beats, the symbols need %0d", path, beats.size(), count));
        return 0;
      end
      return 1;
    endfunction

    function automatic int load(string folder);
      int fd;
      int status;
      int total;
      string line;
      longint fields[6];
      logic [31:0] word;
      fd = $fopen({folder, "/symbols.txt"}, "r");
      if (fd == 0) begin
        bench_error($sformatf("cannot open %s/symbols.txt", folder));
        return 0;
      end
      total = 0;
      while ($fgets(line, fd) != 0) begin
        sic_config_t entry;
        status = $sscanf(line, "%d %d %d %d %d %d", fields[0], fields[1], fields[2], fields[3], fields[4], fields[5]);
        if (status <= 0)
          continue;
        if (status != 6) begin
          bench_error($sformatf("%s/symbols.txt: unreadable line '%s'", folder, line));
          $fclose(fd);
          return 0;
        end
        entry.tones  = fields[0][9:0];
        entry.mu     = fields[1][15:0];
        entry.alpha  = fields[2][3:0];
        entry.delta  = fields[3][31:0];
        entry.freeze = fields[4][0];
        entry.clear  = fields[5][0];
        config_of.push_back(entry);
        first_beat.push_back(total);
        total += 16 * fields[0];
      end
      $fclose(fd);
      num_symbols = config_of.size();
      if (num_symbols == 0) begin
        bench_error($sformatf("%s/symbols.txt lists no symbol", folder));
        return 0;
      end
      if (!read_beats({folder, "/rx.hex"}, rx, total)) return 0;
      if (!read_beats({folder, "/bs.hex"}, bs, total)) return 0;
      if (!read_beats({folder, "/cx.hex"}, cx, total)) return 0;
      fd = $fopen({folder, "/power.hex"}, "r");
      if (fd == 0) begin
        bench_error($sformatf("cannot open %s/power.hex", folder));
        return 0;
      end
      while (!$feof(fd)) begin
        status = $fscanf(fd, "%h\n", word);
        if (status != 1)
          break;
        power.push_back(word);
      end
      $fclose(fd);
      if (power.size() != 8 * num_symbols) begin
        bench_error($sformatf("%s/power.hex holds %0d values for %0d symbols", folder, power.size(), num_symbols));
        return 0;
      end
      return 1;
    endfunction

    // Symbols of random receive tones on a zero basis. Every estimate is then zero whatever the
    // coefficients hold, so each cancelled beat equals its receive beat, even one that passed
    // uncancelled, and the stream order can be checked exactly in any state.
    function automatic void make_plain(int tones_list[$], sic_config_t base_config);
      int total = 0;
      foreach (tones_list[s]) begin
        sic_config_t entry = base_config;
        longint sums[8];
        entry.tones = 10'(tones_list[s]);
        entry.clear = 0;
        config_of.push_back(entry);
        first_beat.push_back(total);
        for (int c = 0; c < 8; c++)
          sums[c] = 0;
        for (int j = 0; j < 16 * tones_list[s]; j++) begin
          logic [127:0] beat = random_beat();
          rx.push_back(beat);
          cx.push_back(beat);
          bs.push_back('0);
          for (int i = 0; i < 4; i++) begin
            longint re = longint'($signed(beat[32 * i +: 16]));
            longint im = longint'($signed(beat[32 * i + 16 +: 16]));
            sums[j % 8] += re * re + im * im;
          end
        end
        for (int c = 0; c < 8; c++)
          power.push_back(32'(sums[c] >>> 12));
        total += 16 * tones_list[s];
      end
      num_symbols = tones_list.size();
    endfunction
  endclass

  // Beats waiting to be driven, by edge number of core_clk
  class sic_plan;
    beat_item_t rx[$];
    beat_item_t bs[$];

    // Beat (t, c, h) of the receive stream goes at 24t + 12h + floor(3c/2) after the symbol's
    // first beat at full rate; otherwise each tone may start up to 3 cycles later. The basis
    // beat of the same place goes lead cycles earlier.
    function automatic void add_symbol(sic_case source, int symbol, longint rx_start, int lead, bit full_rate,
                                       check_mode_t mode, int tag, bit send_rx = 1, bit send_bs = 1,
                                       int first = 0, int last = -1);
      int tones = source.config_of[symbol].tones;
      int base = source.first_beat[symbol];
      longint tone_start = rx_start;
      if (last < 0)
        last = 16 * tones - 1;
      for (int t = 0; t < tones; t++) begin
        for (int h = 0; h < 2; h++) begin
          for (int c = 0; c < 8; c++) begin
            int j = 16 * t + 8 * h + c;
            beat_item_t item;
            if (j < first || j > last)
              continue;
            item.cycle      = tone_start + 12 * h + (3 * c) / 2;
            item.sos        = (j == first);
            item.tag        = tag;
            item.symbol     = symbol;
            item.beat       = j;
            item.mode       = mode;
            item.expect_out = 1;
            item.data       = source.rx[base + j];
            item.expected   = source.cx[base + j];
            if (send_rx)
              rx.push_back(item);
            if (send_bs) begin
              item.cycle      = item.cycle - lead;
              item.data       = source.bs[base + j];
              item.expect_out = 0;
              bs.push_back(item);
            end
          end
        end
        tone_start += TONE_CYCLES + (full_rate ? 0 : $urandom_range(3));
      end
    endfunction

    // Beat offsets of a symbol at full rate, from its first beat
    function automatic void full_rate_offsets(int tones, ref int offsets[$]);
      offsets.delete();
      for (int j = 0; j < 16 * tones; j++)
        offsets.push_back(TONE_CYCLES * (j / 16) + 12 * ((j / 8) % 2) + (3 * (j % 8)) / 2);
    endfunction

    // Beat offsets as early as the pacing allows, except that the beat after position target in
    // its column (position target + 8, the other half) follows it by only spacing cycles. For that
    // the target beat is held back until the seven beats between can follow it one a cycle.
    function automatic bit pace_offsets(int tones, int target, int spacing, ref int offsets[$]);
      for (int delay = 0; delay < 4 * TONE_CYCLES; delay++) begin
        offsets.delete();
        for (int j = 0; j < 16 * tones; j++) begin
          int offset = (j > 0) ? offsets[j - 1] + 1 : 0;
          if (j >= 8 && offsets[j - 8] + ((j - 8 == target) ? spacing : COLUMN_SPACING) > offset)
            offset = offsets[j - 8] + ((j - 8 == target) ? spacing : COLUMN_SPACING);
          if (j >= 16 && offsets[j - 16] + TONE_CYCLES > offset)
            offset = offsets[j - 16] + TONE_CYCLES;
          if (j == target)
            offset += delay;
          offsets.push_back(offset);
        end
        if (offsets[target + 8] - offsets[target] == spacing)
          return 1;
      end
      bench_error($sformatf("bench: no beat timing gives position %0d a spacing of %0d", target, spacing));
      return 0;
    endfunction

    // A symbol whose receive beat j goes at rx_start + rx_offsets[j] and basis beat j at
    // rx_start - lead + bs_offsets[j]
    function automatic void add_timed(sic_case source, int symbol, longint rx_start, int lead, int rx_offsets[$],
                                      int bs_offsets[$], check_mode_t mode, int tag);
      int base = source.first_beat[symbol];
      for (int j = 0; j < 16 * source.config_of[symbol].tones; j++) begin
        beat_item_t item;
        item.cycle      = rx_start + rx_offsets[j];
        item.sos        = (j == 0);
        item.tag        = tag;
        item.symbol     = symbol;
        item.beat       = j;
        item.mode       = mode;
        item.expect_out = 1;
        item.data       = source.rx[base + j];
        item.expected   = source.cx[base + j];
        rx.push_back(item);
        item.cycle      = rx_start - lead + bs_offsets[j];
        item.data       = source.bs[base + j];
        item.expect_out = 0;
        bs.push_back(item);
      end
    endfunction

    function automatic longint last_rx_cycle();
      return (rx.size() > 0) ? rx[rx.size() - 1].cycle : -1;
    endfunction

    function automatic bit empty();
      return (rx.size() == 0) && (bs.size() == 0);
    endfunction

    function automatic void shift_tones(bit basis, int first_tone, int last_tone, int cycles);
      if (basis) begin
        foreach (bs[i])
          if (bs[i].beat / 16 >= first_tone && bs[i].beat / 16 <= last_tone)
            bs[i].cycle += cycles;
      end else begin
        foreach (rx[i])
          if (rx[i].beat / 16 >= first_tone && rx[i].beat / 16 <= last_tone)
            rx[i].cycle += cycles;
      end
    endfunction

    // Sends one tone's 16 beats in 16 consecutive cycles, so beats of one column are 8 cycles apart
    // while the stream order holds.
    function automatic void compress_tone(bit basis, int tone);
      longint start = -1;
      if (basis) begin
        foreach (bs[i])
          if (bs[i].beat == 16 * tone)
            start = bs[i].cycle;
        foreach (bs[i])
          if (bs[i].beat / 16 == tone)
            bs[i].cycle = start + bs[i].beat % 16;
      end else begin
        foreach (rx[i])
          if (rx[i].beat == 16 * tone)
            start = rx[i].cycle;
        foreach (rx[i])
          if (rx[i].beat / 16 == tone)
            rx[i].cycle = start + rx[i].beat % 16;
      end
    endfunction

    // Holds back every beat from first_beat on, rx or basis
    function automatic void shift_beats(bit basis, int first_beat, int cycles);
      if (basis) begin
        foreach (bs[i])
          if (bs[i].beat >= first_beat)
            bs[i].cycle += cycles;
      end else begin
        foreach (rx[i])
          if (rx[i].beat >= first_beat)
            rx[i].cycle += cycles;
      end
    endfunction

    function automatic void set_mode(int first_tone, check_mode_t mode);
      foreach (rx[i])
        if (rx[i].beat / 16 >= first_tone)
          rx[i].mode = mode;
    endfunction
  endclass

endpackage
