// Every slot that is released without its discard flag holds a pair that the
// clear sweep has passed, and a clean one holds the words of its SRAMs.
module cbank_release_check (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        test_mode,
  input  wire        symbol_start,
  input  wire        symbol_clear,
  input  wire [10:0] receive_next,
  input  wire [8:0]  apply_pair,
  input  wire [1:0]  apply_slot,
  input  wire [1:0]  apply_antenna,
  input  wire [1:0]  apply_tap,
  input  wire [1:0]  update_read_slot,
  input  wire [1:0]  update_read_antenna,
  input  wire [1:0]  update_read_tap,
  input  wire        update_start,
  input  wire [1:0]  update_start_slot,
  input  wire        update_write,
  input  wire [1:0]  update_write_slot,
  input  wire [1:0]  update_write_antenna,
  input  wire [1:0]  update_write_tap,
  input  wire [31:0] update_write_data,
  input  wire        update_write_first,
  input  wire        update_write_last
);

  localparam NUM_TAPS = 3;

  wire        ready;
  wire [3:0]  slot_ready;
  wire [3:0]  slot_wait;
  wire [31:0] apply_coefficient;
  wire [31:0] update_coefficient;

  sic_cbank #(.NUM_TAPS(NUM_TAPS)) u_bank (
    .clk                  (clk),
    .rst_n                (rst_n),
    .test_mode            (test_mode),
    .symbol_start         (symbol_start),
    .symbol_clear         (symbol_clear),
    .receive_next         (receive_next),
    .apply_pair           (apply_pair),
    .ready                (ready),
    .slot_ready           (slot_ready),
    .slot_wait            (slot_wait),
    .apply_slot           (apply_slot),
    .apply_antenna        (apply_antenna),
    .apply_tap            (apply_tap),
    .apply_coefficient    (apply_coefficient),
    .update_read_slot     (update_read_slot),
    .update_read_antenna  (update_read_antenna),
    .update_read_tap      (update_read_tap),
    .update_coefficient   (update_coefficient),
    .update_start         (update_start),
    .update_start_slot    (update_start_slot),
    .update_write         (update_write),
    .update_write_slot    (update_write_slot),
    .update_write_antenna (update_write_antenna),
    .update_write_tap     (update_write_tap),
    .update_write_data    (update_write_data),
    .update_write_first   (update_write_first),
    .update_write_last    (update_write_last)
  );

  // reset first
  reg first = 1'b1;

  always @(posedge clk)
    first <= 1'b0;

  always @* begin
    if (first)
      assume (!rst_n);
  end

  // receive stream, markers and apply position
  // The column restarts receive_next and apply at reset and at every marker,
  // and takes the beats of a symbol in order, one at a time. Two beats of one
  // column, markers included, are at least 8 cycles apart even from a sender
  // that breaks the pacing. apply holds at most two sets of estimates ahead of
  // the receive stream.
  // update starts a beat only on the slot that apply read for it, which stays
  // current until the receive stream passes the pair, and writes a slot only
  // while it is busy. Markers are at least 64 cycles apart under the pacing and
  // a beat's last coefficient is written 18 cycles after the beat, so an update
  // in flight at a marker ends before the next one.
  reg        restart = 1'b1;
  reg [10:0] last_receive = 11'd0;
  reg [2:0]  beat_gap = 3'd0;
  reg [2:0]  marker_gap = 3'd0;

  reg [3:0]  busy_at_marker = 4'd0;

  wire receive_moved = receive_next != last_receive;

  always @(posedge clk) begin
    restart <= !rst_n || symbol_start;
    last_receive <= receive_next;

    if (!rst_n || symbol_start || receive_moved)
      beat_gap <= 3'd0;
    else if (beat_gap != 3'd7)
      beat_gap <= beat_gap + 3'd1;

    if (!rst_n || symbol_start)
      marker_gap <= 3'd0;
    else if (marker_gap != 3'd7)
      marker_gap <= marker_gap + 3'd1;
  end

  always @* begin
    if (!first) begin
      if (restart)
        assume (receive_next == 11'd0);
      else
        assume (!receive_moved || ({1'b0, receive_next} == {1'b0, last_receive} + 12'd1
                                   && beat_gap == 3'd7));
      assume (!symbol_start || (ready && marker_gap == 3'd7));
      assume ({1'b0, apply_pair, 2'b00} <= {1'b0, receive_next} + 12'd3);
    end
  end

  genvar u;
  generate
    for (u = 0; u < 4; u = u + 1) begin : g_update
      wire started = update_start && update_start_slot == u;

      always @(posedge clk) begin
        if (!rst_n)
          busy_at_marker[u] <= 1'b0;
        else if (symbol_start && (u_bank.slot_busy[u] || started))
          busy_at_marker[u] <= 1'b1;
        else if (!u_bank.slot_busy[u])
          busy_at_marker[u] <= 1'b0;
      end

      always @* begin
        if (!first && rst_n) begin
          assume (!started || (u_bank.slot_valid[u] && !u_bank.slot_old[u]));
          assume (!(update_write && update_write_slot == u) || u_bank.slot_busy[u]);
          assume (!symbol_start || !busy_at_marker[u] || !u_bank.slot_busy[u]);
        end
      end
    end
  endgenerate

  // receive stream against the sweep
  always @* begin
    if (!first)
      receive_behind_sweep: assert (!u_bank.sweep_active
                                    || {receive_next, 1'b0} <= {4'd0, u_bank.sweep_address});
  end

  // release terms
  wire [3:0] release_rest;
  wire [3:0] swept;

  genvar s;
  generate
    for (s = 0; s < 4; s = s + 1) begin : g_slot
      assign release_rest[s] = u_bank.slot_valid[s] && !u_bank.slot_request[s]
                               && !u_bank.slot_fill[s] && !u_bank.slot_busy[s]
                               && (u_bank.slot_old[s] || u_bank.g_slot[s].passed);
      assign swept[s] = u_bank.g_slot[s].swept;

      // The sweep runs at least two addresses for every beat, and a slot
      // that is not discarded was read during the sweep, when apply was near
      // the address the sweep had reached.
      always @* begin
        if (!first) begin
          behind_sweep: assert (!release_rest[s] || u_bank.slot_discard[s] || swept[s]);
          pair_near_sweep: assert (!u_bank.sweep_active || !u_bank.slot_valid[s]
                                   || u_bank.slot_discard[s]
                                   || {u_bank.slot_pair[s], 3'b000} <= {4'd0, u_bank.sweep_address} + 12'd14);
          discard_old: assert (!u_bank.slot_discard[s] || u_bank.slot_old[s]);
          discard_busy: assert (!u_bank.slot_valid[s] || !u_bank.slot_discard[s]
                                || !u_bank.slot_busy[s] || busy_at_marker[s]);
        end
      end
    end
  endgenerate

`ifdef TRACKED_WORDS
  // Words of a clean slot
  // A clean slot that is not discarded holds the words of its SRAMs, or zeros
  // where the sweep has not yet been, at the address that each SRAM model keeps.
  genvar b;
  genvar k;
  generate
    for (b = 0; b < 4; b = b + 1) begin : g_clean
      for (k = 0; k < NUM_TAPS; k = k + 1) begin : g_tap
        wire [7:0]   tracked = u_bank.g_slot[b].g_tap[k].u_sram.tracked;
        wire [127:0] sram_word = u_bank.g_slot[b].g_tap[k].u_sram.next_word;
        wire [127:0] slot_word = u_bank.slot_data[b*NUM_TAPS+k];
        wire         held = u_bank.slot_valid[b] && !u_bank.slot_request[b] && !u_bank.slot_fill[b]
                            && !u_bank.slot_dirty[b] && !u_bank.slot_discard[b]
                            && u_bank.slot_pair[b][8:1] == tracked;

        always @* begin
          if (!first) begin
            clean_words: assert (!held || (u_bank.slot_zero[b] && !swept[b] && slot_word == 128'd0)
                                 || slot_word == sram_word);
            clean_release: assert (!held || !release_rest[b] || slot_word == sram_word);
          end
        end

        if (b == 0 && k == 0) begin : g_reach
          always @* begin
            reach_clean: cover (!first && rst_n && held && release_rest[b]);
          end
        end
      end
    end
  endgenerate
`ifdef ZERO_SHADOW
  // Zero flags taken at another time
  // A slot's zero flag is read only as its fill arrives. Two changes take it at
  // another cycle: in every cycle for slot 2 (the seed-3 draw's mutant 27), and
  // in every cycle but the read's for slot 0 (mutant 91). Each shadow follows
  // its change from the design's own signals. Wherever a shadow and the flag
  // differ at a fill of the tracked address, the word read must be zero, or
  // the slot must be old, whose words nothing reads, so the change never
  // alters a slot's words.
  reg shadow_every = 1'b0;
  reg shadow_between = 1'b0;

  always @(posedge clk) begin
    shadow_every <= u_bank.sweep_active && u_bank.wanted_pair[2][8:1] >= u_bank.sweep_address;
    if (!u_bank.read_issue[0])
      shadow_between <= u_bank.sweep_active && u_bank.wanted_pair[0][8:1] >= u_bank.sweep_address;
  end

  genvar z;
  generate
    for (z = 0; z < NUM_TAPS; z = z + 1) begin : g_zero
      wire         hit_every = u_bank.g_slot[2].g_tap[z].u_sram.read_hit;
      wire         hit_between = u_bank.g_slot[0].g_tap[z].u_sram.read_hit;
      wire [127:0] word_every = u_bank.g_slot[2].g_tap[z].u_sram.read_word;
      wire [127:0] word_between = u_bank.g_slot[0].g_tap[z].u_sram.read_word;

      always @* begin
        if (!first && rst_n) begin
          zero_every: assert (!(u_bank.slot_fill[2] && hit_every) || u_bank.slot_old[2]
                              || shadow_every == u_bank.slot_zero[2] || word_every == 128'd0);
          zero_between: assert (!(u_bank.slot_fill[0] && hit_between) || u_bank.slot_old[0]
                                || shadow_between == u_bank.slot_zero[0] || word_between == 128'd0);
        end
      end
    end
  endgenerate

  // a fill of the tracked address with a word that is not zero, in a slot
  // that is not old, or the check would hold for want of a case
  always @* begin
    zero_filled: cover (!first && rst_n && u_bank.slot_fill[2] && !u_bank.slot_old[2]
                        && g_zero[0].hit_every && g_zero[0].word_every != 128'd0);
  end
`endif

`endif

  // Reach
  // A dirty slot must be released during a sweep after the receive stream has
  // passed its pair, and, deeper than a cover run can go, as the old slot of a
  // marker without a clear. The deep case is written as an assertion that a
  // bounded run must break.
  wire passed_in_sweep = !first && rst_n && u_bank.sweep_active && release_rest[0]
                         && !u_bank.slot_old[0] && u_bank.slot_dirty[0];
  wire old_in_sweep = !first && rst_n && u_bank.sweep_active && release_rest[2]
                      && u_bank.slot_old[2] && !u_bank.slot_discard[2] && u_bank.slot_dirty[2];

  always @* begin
    reach_passed: cover (passed_in_sweep);
`ifdef REACH_OLD
    reach_old: assert (!old_in_sweep);
`endif
  end

endmodule
