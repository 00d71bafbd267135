// Update unit at T = 4, the indexed blend state and the derivative's ring in lockstep
`timescale 1ns/1ps

module sic_update_ring_tb;

  localparam int NUM_TAPS = 4;
  localparam int STEPS = 4 * NUM_TAPS;
  localparam int PHASES = STEPS + 8;
  localparam int SEGMENT = 4000;
  localparam int HISTORY = 40;

  // clock, reset and adaptation
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic adapting = 1'b1;

  always #0.5 clk = ~clk;

  // beat and stage inputs, shared by both units
  logic         start = 1'b0;
  logic [9:0]   start_tone = 10'd0;
  logic [2:0]   start_slot = 3'd0;
  logic         start_half = 1'b0;
  logic [3:0]   start_alpha = 4'd0;
  logic [127:0] start_residual = 128'd0;
  logic         symbol_start = 1'b0;
  logic [15:0]  norm_w = 16'd0;
  logic [4:0]   norm_n = 5'd0;
  logic [31:0]  basis = 32'd0;
  logic [31:0]  coefficient = 32'd0;

  // indexed store of rtl/
  wire        store_clk;
  wire        store_busy;
  wire [2:0]  store_norm_slot;
  wire [2:0]  store_norm_antenna;
  wire [2:0]  store_basis_slot;
  wire [2:0]  store_basis_element;
  wire [1:0]  store_read_slot;
  wire [1:0]  store_read_antenna;
  wire [1:0]  store_read_tap;
  wire        store_write;
  wire [1:0]  store_write_slot;
  wire [1:0]  store_write_antenna;
  wire [1:0]  store_write_tap;
  wire [31:0] store_write_data;
  wire        store_write_first;
  wire        store_write_last;

  sic_clock_gate u_store_gate (
    .clk         (clk),
    .enable      (!rst_n || adapting || store_busy),
    .test_enable (1'b0),
    .gated_clk   (store_clk)
  );

  sic_update #(.NUM_TAPS(NUM_TAPS)) u_store (
    .clk            (store_clk),
    .rst_n          (rst_n),
    .start          (start),
    .start_tone     (start_tone),
    .start_slot     (start_slot),
    .start_half     (start_half),
    .start_alpha    (start_alpha),
    .start_residual (start_residual),
    .symbol_start   (symbol_start),
    .busy           (store_busy),
    .norm_slot      (store_norm_slot),
    .norm_antenna   (store_norm_antenna),
    .norm_w         (norm_w),
    .norm_n         (norm_n),
    .basis_slot     (store_basis_slot),
    .basis_element  (store_basis_element),
    .basis          (basis),
    .read_slot      (store_read_slot),
    .read_antenna   (store_read_antenna),
    .read_tap       (store_read_tap),
    .coefficient    (coefficient),
    .write          (store_write),
    .write_slot     (store_write_slot),
    .write_antenna  (store_write_antenna),
    .write_tap      (store_write_tap),
    .write_data     (store_write_data),
    .write_first    (store_write_first),
    .write_last     (store_write_last)
  );

  // ring of the derivative
  wire        ring_clk;
  wire        ring_busy;
  wire [2:0]  ring_norm_slot;
  wire [2:0]  ring_norm_antenna;
  wire [2:0]  ring_basis_slot;
  wire [2:0]  ring_basis_element;
  wire [1:0]  ring_read_slot;
  wire [1:0]  ring_read_antenna;
  wire [1:0]  ring_read_tap;
  wire        ring_write;
  wire [1:0]  ring_write_slot;
  wire [1:0]  ring_write_antenna;
  wire [1:0]  ring_write_tap;
  wire [31:0] ring_write_data;
  wire        ring_write_first;
  wire        ring_write_last;

  sic_clock_gate u_ring_gate (
    .clk         (clk),
    .enable      (!rst_n || adapting || ring_busy),
    .test_enable (1'b0),
    .gated_clk   (ring_clk)
  );

  sic_update_ring #(.NUM_TAPS(NUM_TAPS)) u_ring (
    .clk            (ring_clk),
    .rst_n          (rst_n),
    .start          (start),
    .start_tone     (start_tone),
    .start_slot     (start_slot),
    .start_half     (start_half),
    .start_alpha    (start_alpha),
    .start_residual (start_residual),
    .symbol_start   (symbol_start),
    .busy           (ring_busy),
    .norm_slot      (ring_norm_slot),
    .norm_antenna   (ring_norm_antenna),
    .norm_w         (norm_w),
    .norm_n         (norm_n),
    .basis_slot     (ring_basis_slot),
    .basis_element  (ring_basis_element),
    .basis          (basis),
    .read_slot      (ring_read_slot),
    .read_antenna   (ring_read_antenna),
    .read_tap       (ring_read_tap),
    .coefficient    (coefficient),
    .write          (ring_write),
    .write_slot     (ring_write_slot),
    .write_antenna  (ring_write_antenna),
    .write_tap      (ring_write_tap),
    .write_data     (ring_write_data),
    .write_first    (ring_write_first),
    .write_last     (ring_write_last)
  );

  wire [59:0] store_outputs = {store_busy, store_norm_slot, store_norm_antenna, store_basis_slot,
                               store_basis_element, store_read_slot, store_read_antenna, store_read_tap,
                               store_write, store_write_slot, store_write_antenna, store_write_tap,
                               store_write_data, store_write_first, store_write_last};
  wire [59:0] ring_outputs = {ring_busy, ring_norm_slot, ring_norm_antenna, ring_basis_slot,
                              ring_basis_element, ring_read_slot, ring_read_antenna, ring_read_tap,
                              ring_write, ring_write_slot, ring_write_antenna, ring_write_tap,
                              ring_write_data, ring_write_first, ring_write_last};

  // deterministic random numbers (xorshift32)
  logic [31:0] random_state = 32'h2545_f491;

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % limit);
  endfunction

  // bench state
  longint cycle;
  longint cycles;
  int     spacing;
  int     mode;
  int     grid;
  longint last_start;
  longint next_start;
  longint reset_at;
  longint symbol_at;
  int     reset_hold;
  int     gate_hold;
  bit     reset_since_start;
  bit     beat_open;
  bit     sos_beat;
  bit     checking;

  int     mismatches;
  int     order_errors;
  int     holes;

  // coverage
  int     starts;
  int     starts_in_reset;
  int     blends;
  int     stored_reads;
  int     stored_behind_reads;
  int     turn_other_half;
  int     turn_same_half;
  int     gaps_same_half_32;
  int     beats_cut;
  int     symbols_mid_beat;
  int     symbols_gated;
  int     states_made_fresh;
  int     gated_cycles;
  int     alpha_ends;
  int     reset_phase [PHASES];
  int     symbol_phase [PHASES];
  longint last_half_start [2];

  // inputs and outputs of the last cycles, printed at the first mismatch
  longint      history_cycle [HISTORY];
  logic [4:0]  history_inputs [HISTORY];
  logic [59:0] history_store [HISTORY];
  logic [59:0] history_ring [HISTORY];

  task automatic note(string message);
    if (mismatches + order_errors <= 10)
      $display("cycle %0d: %s", cycle, message);
  endtask

  // beat, stage and bank data
  task automatic drive_data();
    start_tone = 10'(random32());
    start_slot = 3'(random32());
    if (random_below(8) == 0)
      start_alpha = (random_below(2) == 0) ? 4'd0 : 4'd15;
    else
      start_alpha = 4'(random_below(9));
    for (int lane = 0; lane < 8; lane++)
      start_residual[16 * lane +: 16] = 16'($signed(16'(random32())) >>> random_below(12));
    norm_w = 16'(random32());
    norm_n = (random_below(8) == 0) ? 5'(random32()) : 5'(12 + random_below(10));
    basis = random32();
    coefficient = random32();
  endtask

  // Mode 0 plays the stream order at full rate with dropped beats, mode 1 a
  // beat every 4T cycles of either half (as under RX_PACE), mode 2 random gaps
  // and mode 3 random gaps with adaptation switched on and off, so the gates
  // close between beats.
  function automatic bit want_start();
    case (mode)
      0: return (cycle - grid) % STEPS == 0 && random_below(8) != 0;
      1: return (cycle - grid) % STEPS == 0;
      2: return cycle >= next_start;
      default: return adapting && cycle >= next_start;
    endcase
  endfunction

  function automatic bit pick_half();
    if (mode == 0)
      return 1'(((cycle - grid) / STEPS) % 2);
    return 1'(random32());
  endfunction

  task automatic drive();
    if (cycle % SEGMENT == 0) begin
      mode = random_below(4);
      grid = random_below(STEPS);
      adapting = 1'b1;
      gate_hold = 0;
    end

    if (mode == 3) begin
      if (gate_hold > 0)
        gate_hold--;
      else begin
        adapting = !adapting;
        gate_hold = adapting ? 20 + random_below(200) : 10 + random_below(120);
      end
    end

    // resets, some of them placed in mid-beat
    if (reset_hold > 0)
      reset_hold--;
    else if (cycle == reset_at || random_below(4000) == 0)
      reset_hold = random_below(3);
    else
      reset_hold = -1;
    rst_n = reset_hold < 0;

    // The receive path's update gap, cleared by reset, keeps beats 4T apart.
    start = 1'b0;
    sos_beat = 1'b0;
    if ((reset_since_start || cycle - last_start >= spacing) && want_start()) begin
      start = 1'b1;
      start_half = pick_half();
      sos_beat = random_below(10) == 0;
      next_start = cycle + spacing + ((random_below(3) == 0) ? random_below(PHASES) : 0);
      if (random_below(16) == 0)
        reset_at = cycle + random_below(PHASES);
      if (random_below(5) == 0)
        symbol_at = cycle + random_below(PHASES);
    end

    symbol_start = sos_beat || cycle == symbol_at || random_below(600) == 0;
    drive_data();
  endtask

  // An rx_sos that meets a closed gate never reaches the unit.
  task automatic count_inputs();
    bit     gated;
    longint since;
    gated = !(!rst_n || adapting || store_busy);
    if (gated)
      gated_cycles++;
    if (symbol_start && gated)
      symbols_gated++;
    if (symbol_start && !gated && store_busy)
      symbols_mid_beat++;

    if (start) begin
      starts++;
      if (!rst_n)
        starts_in_reset++;
      if (start_alpha == 4'd0 || start_alpha == 4'd15)
        alpha_ends++;
      if (rst_n && cycle - last_half_start[start_half] == 2 * STEPS)
        gaps_same_half_32++;
      last_half_start[start_half] = cycle;
      last_start = cycle;
      beat_open = 1'b1;
      reset_since_start = 1'b0;
    end

    since = cycle - last_start;
    if (beat_open && since < PHASES) begin
      if (!rst_n)
        reset_phase[since]++;
      if (symbol_start && !gated)
        symbol_phase[since]++;
    end

    if (!rst_n) begin
      beat_open = 1'b0;
      reset_since_start = 1'b1;
    end
  endtask

  // The ring relies on every beat being exactly 4T blends of one half, in
  // index order and back to back, unless a reset cuts it.
  int  blend_count;
  bit  blend_run_half;

  task automatic check_order();
    int index;
    if (u_store.blend_valid) begin
      blends++;
      index = NUM_TAPS * u_store.blend_antenna + u_store.blend_tap;
      if (blend_count == 0)
        blend_run_half = u_store.blend_half;
      if (index != blend_count || u_store.blend_half != blend_run_half) begin
        order_errors++;
        note($sformatf("blend of half %0d index %0d, expected half %0d index %0d",
                       u_store.blend_half, index, blend_run_half, blend_count));
      end
      blend_count = (blend_count + 1) % STEPS;
    end else if (blend_count != 0) begin
      order_errors++;
      note($sformatf("beat of half %0d stopped after %0d blends", blend_run_half, blend_count));
      blend_count = 0;
    end
    if (!rst_n) begin
      if (blend_count != 0)
        beats_cut++;
      blend_count = 0;
    end

    if (u_store.fresh_all)
      states_made_fresh++;

    if (u_store.shift_valid && !u_store.state_read_fresh) begin
      stored_reads++;
      if (u_store.blend_valid && u_store.blend_half == u_store.shift_half)
        stored_behind_reads++;
    end
    if (u_store.shift_valid && u_store.blend_valid && u_store.shift_antenna == 2'd0 && u_store.shift_tap == 2'd0) begin
      if (u_store.blend_half == u_store.shift_half)
        turn_same_half++;
      else
        turn_other_half++;
    end
  endtask

  function automatic string fields(logic [59:0] outputs);
    return $sformatf("busy %b norm %0d/%0d basis %0d/%0d read %0d/%0d/%0d write %b %0d/%0d/%0d %h first %b last %b",
                     outputs[59], outputs[58:56], outputs[55:53], outputs[52:50], outputs[49:47],
                     outputs[46:45], outputs[44:43], outputs[42:41], outputs[40], outputs[39:38],
                     outputs[37:36], outputs[35:34], outputs[33:2], outputs[1], outputs[0]);
  endfunction

  task automatic compare();
    int slot;
    slot = int'(cycle % HISTORY);
    history_cycle[slot] = cycle;
    history_inputs[slot] = {rst_n, adapting, start, start_half, symbol_start};
    history_store[slot] = store_outputs;
    history_ring[slot] = ring_outputs;
    if (!checking || store_outputs === ring_outputs)
      return;

    mismatches++;
    if (mismatches == 1) begin
      $display("first mismatch at cycle %0d; the cycles before it (rst_n adapting start half symbol_start):", cycle);
      for (longint past = cycle - HISTORY + 1; past <= cycle; past++) begin
        if (past < 0)
          continue;
        slot = int'(past % HISTORY);
        $display("  %0d %b %b %b %b %b store %s", history_cycle[slot], history_inputs[slot][4],
                 history_inputs[slot][3], history_inputs[slot][2], history_inputs[slot][1],
                 history_inputs[slot][0], fields(history_store[slot]));
        if (history_store[slot] !== history_ring[slot])
          $display("  %0d           ring  %s", history_cycle[slot], fields(history_ring[slot]));
      end
    end else if (mismatches <= 10) begin
      $display("cycle %0d: store %s", cycle, fields(store_outputs));
      $display("cycle %0d: ring  %s", cycle, fields(ring_outputs));
    end
  endtask

  task automatic require(string name, longint count, longint least);
    $display("%-40s %9d%s", name, count, (count >= least) ? "" : "  too few");
    if (count < least)
      holes++;
  endtask

  initial begin
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 3000000;
    if (!$value$plusargs("spacing=%d", spacing))
      spacing = STEPS;
    if ($value$plusargs("seed=%d", random_state) && random_state == 0)
      random_state = 32'h2545_f491;

    mode = 0;
    grid = 0;
    last_start = -1000;
    next_start = 0;
    reset_at = -1;
    symbol_at = -1;
    reset_hold = 3;
    gate_hold = 0;
    reset_since_start = 1'b1;
    beat_open = 1'b0;
    checking = 1'b0;
    mismatches = 0;
    order_errors = 0;
    holes = 0;
    blend_count = 0;
    last_half_start[0] = -1000;
    last_half_start[1] = -1000;
    for (int index = 0; index < PHASES; index++) begin
      reset_phase[index] = 0;
      symbol_phase[index] = 0;
    end

    for (cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk);
      #0.1;
      drive();
      @(negedge clk);
      count_inputs();
      check_order();
      compare();
      if (!rst_n)
        checking = 1'b1;
    end

    $display("%0d cycles, %0d beats, %0d blends, %0d mismatches, %0d order errors", cycles, starts, blends,
             mismatches, order_errors);
    require("beats", starts, cycles / 40);
    require("starts in a reset cycle", starts_in_reset, 10);
    require("reads of a stored state", stored_reads, cycles / 10);
    require("stored reads behind a blend", stored_behind_reads, cycles / 10);
    require("beats back to back, other half", turn_other_half, cycles / 1000);
    require("beats back to back, same half", turn_same_half, cycles / 1000);
    require("beats of one half 8T apart", gaps_same_half_32, cycles / 1000);
    require("beats cut by a reset", beats_cut, cycles / 10000);
    require("symbol starts in mid-beat", symbols_mid_beat, cycles / 1000);
    require("symbol starts lost at the closed gate", symbols_gated, cycles / 10000);
    require("states made fresh by a symbol's first step", states_made_fresh, cycles / 1000);
    require("gated cycles", gated_cycles, cycles / 20);
    require("beats with alpha 0 or 15", alpha_ends, cycles / 1000);
    for (int index = 0; index < PHASES; index++)
      require($sformatf("resets %0d cycles after a start", index), reset_phase[index], 3);
    for (int index = 0; index < PHASES; index++)
      require($sformatf("symbol starts %0d cycles after a start", index), symbol_phase[index], 20);

    if (mismatches == 0 && order_errors == 0 && holes == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d mismatches, %0d order errors, %0d coverage holes", mismatches, order_errors, holes);
    $finish;
  end

endmodule
