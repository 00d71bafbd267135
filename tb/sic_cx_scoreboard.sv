// Cancelled stream checker: data, order, count, markers and latency of every beat
`timescale 1ns/1ps

module sic_cx_scoreboard
  import sic_tb_pkg::*;
(
  input logic         core_clk,
  input logic         core_rst_n,
  input logic [63:0]  core_cycle,
  input logic         cx_valid,
  input logic         cx_sos,
  input logic [127:0] cx_data
);

  expect_t pending[$];

  // Latency in cycles from the edge that samples the receive beat at the rx_ pins to the edge
  // that can sample its cancelled beat at the cx_ pins, so ten registers give 10. It is the
  // same for every beat, so the first one sets it.
  int      latency = -1;
  int      latency_max = 0;
  int      beats_checked = 0;
  bit      armed = 0;
  int      quiet_cycles = 0;

  // Per played symbol, by tag
  longint  first_sampled[int];
  longint  last_present[int];
  int      beats_out[int];
  longint  column_power[int][8];
  bit      tag_exact[int];

  // CHECK_EITHER tallies
  int      either_model = 0;
  int      either_receive = 0;
  int      either_neither = 0;
  int      either_first_neither = -1;

  // Bench-side corruption, for showing that each check can fail
  int      corrupt_beat = -1;
  bit      corrupt_sos = 0;
  int      corrupt_drop = -1;
  int      corrupt_latency = -1;
  int      pushed = 0;

  initial begin
    void'($value$plusargs("corrupt_beat=%d", corrupt_beat));
    void'($value$plusargs("corrupt_drop=%d", corrupt_drop));
    void'($value$plusargs("corrupt_latency=%d", corrupt_latency));
    if ($test$plusargs("corrupt_sos"))
      corrupt_sos = 1;
  end

  function automatic void push(expect_t entry);
    if (pushed == corrupt_drop) begin
      pushed++;
      return;
    end
    if (pushed == corrupt_latency)
      entry.drive_cycle -= 3;
    if (pushed == corrupt_beat) begin
      if (corrupt_sos)
        entry.sos = !entry.sos;
      else begin
        entry.expected[0] = !entry.expected[0];
        entry.received[0] = !entry.received[0];
      end
    end
    pushed++;
    if (!first_sampled.exists(entry.tag)) begin
      first_sampled[entry.tag] = entry.drive_cycle + 1;
      beats_out[entry.tag] = 0;
      tag_exact[entry.tag] = 1;
      for (int c = 0; c < 8; c++)
        column_power[entry.tag][c] = 0;
    end
    if (entry.mode != CHECK_EXACT)
      tag_exact[entry.tag] = 0;
    pending.push_back(entry);
  endfunction

  function automatic void flush();
    pending.delete();
  endfunction

  function automatic void arm();
    armed = 1;
  endfunction

  function automatic void clear_tallies();
    either_model = 0;
    either_receive = 0;
    either_neither = 0;
    either_first_neither = -1;
  endfunction

  function automatic string place(expect_t entry);
    return $sformatf("symbol %0d %s", entry.symbol, beat_place(entry.beat));
  endfunction

  function automatic void take(logic [127:0] data, logic sos);
    expect_t entry;
    int beat_latency;
    if (pending.size() == 0) begin
      bench_error($sformatf("cancelled beat with no receive beat left to match: data %h sos %b", data, sos));
      return;
    end
    entry = pending.pop_front();
    beat_latency = int'(core_cycle - entry.drive_cycle - 1);
    if (latency < 0)
      latency = beat_latency;
    else if (beat_latency != latency)
      bench_error($sformatf("%s: latency %0d cycles, earlier beats %0d", place(entry), beat_latency, latency));
    if (beat_latency > latency_max)
      latency_max = beat_latency;
    if (beat_latency > LATENCY_LIMIT)
      bench_error($sformatf("%s: latency %0d cycles, limit %0d", place(entry), beat_latency, LATENCY_LIMIT));
    if (sos !== entry.sos)
      bench_error($sformatf("%s: cx_sos %b, expected %b", place(entry), sos, entry.sos));
    case (entry.mode)
      CHECK_EXACT:
        if (data !== entry.expected)
          bench_error($sformatf("%s: cx_data %h, expected %h", place(entry), data, entry.expected));
      CHECK_RECEIVE:
        if (data !== entry.received)
          bench_error($sformatf("%s: cx_data %h, expected the receive beat %h", place(entry), data, entry.received));
      CHECK_EITHER:
        if (data === entry.expected)
          either_model++;
        else if (data === entry.received)
          either_receive++;
        else begin
          either_neither++;
          if (either_first_neither < 0)
            either_first_neither = entry.beat;
        end
      default: ;
    endcase
    last_present[entry.tag] = core_cycle;
    beats_out[entry.tag]++;
    for (int i = 0; i < 4; i++) begin
      longint re;
      longint im;
      re = longint'($signed(data[32 * i +: 16]));
      im = longint'($signed(data[32 * i + 16 +: 16]));
      column_power[entry.tag][entry.beat % 8] += re * re + im * im;
    end
    beats_checked++;
  endfunction

  always @(posedge core_clk) begin
    if (core_rst_n !== 1'b1) begin
      if (cx_valid === 1'b1)
        bench_error("cx_valid during core reset");
    end else if (armed) begin
      if ($isunknown(cx_valid) || $isunknown(cx_sos))
        bench_error($sformatf("unknown cx_valid %b or cx_sos %b", cx_valid, cx_sos));
      if (cx_valid === 1'b1) begin
        if ($isunknown(cx_data))
          bench_error($sformatf("unknown cx_data %h in a valid beat", cx_data));
        take(cx_data, cx_sos);
      end else if (cx_data !== '0)
        bench_error($sformatf("cx_data %h while cx_valid is 0", cx_data));
    end

    // A beat that has not appeared within the latency limit is missing.
    while (pending.size() > 0 && core_cycle > pending[0].drive_cycle + 1 + LATENCY_LIMIT) begin
      bench_error($sformatf("%s: no cancelled beat within %0d cycles", place(pending[0]), LATENCY_LIMIT));
      void'(pending.pop_front());
    end

    quiet_cycles = (pending.size() == 0) ? quiet_cycles + 1 : 0;
  end

  function automatic longint observed_power(int tag, int column);
    return column_power[tag][column] >>> 12;
  endfunction

endmodule
