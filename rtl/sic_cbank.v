// Coefficient banks of one column: 4T SRAMs, the write buffer and the clear sweep.
// The write buffer has four slots, one per bank b and half h, each holding the T words
// of one pair, so a slot is filled from and written back to its own T SRAMs only.
// A slot is read once when apply first needs its pair, serves apply and update from
// then on (the forwarding), and is written back once when the receive stream has passed
// the pair's odd tone and its last update is in. A clear writes zeros to every address
// on free port cycles, and reads of addresses the sweep has not reached load zeros.
// Port accesses are decided a cycle ahead and leave from registers, because the SRAM
// pins are far from this logic. The same registers open each SRAM's clock gate, so
// an SRAM is clocked only on the edges that access it.
module sic_cbank #(parameter NUM_TAPS = 3) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        test_mode,

  // symbol control
  input  wire        symbol_start,
  input  wire        symbol_clear,
  input  wire [10:0] receive_next,
  input  wire [8:0]  apply_pair,
  output wire        ready,
  output wire [3:0]  slot_ready,
  output wire [3:0]  slot_wait,

  // apply read
  input  wire [1:0]  apply_slot,
  input  wire [1:0]  apply_antenna,
  input  wire [1:0]  apply_tap,
  output wire [31:0] apply_coefficient,

  // update read, start and write
  input  wire [1:0]  update_read_slot,
  input  wire [1:0]  update_read_antenna,
  input  wire [1:0]  update_read_tap,
  output wire [31:0] update_coefficient,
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

  localparam WORDS = 4 * NUM_TAPS;

  // slot state
  reg  [3:0]  slot_valid;
  reg  [3:0]  slot_old;
  reg  [3:0]  slot_discard;
  reg  [3:0]  slot_request;
  reg  [3:0]  slot_fill;
  reg  [3:0]  slot_zero;
  reg  [3:0]  slot_busy;
  reg  [3:0]  slot_pending;
  reg  [3:0]  slot_dirty;
  reg  [8:0]  slot_pair [0:3];
  reg  [127:0] slot_data [0:WORDS-1];

  // sweep state
  reg        sweep_active;
  reg  [7:0] sweep_address;
  reg  [3:0] sweep_done;
  reg        ready_q;

  // registered SRAM ports, one set per slot
  reg  [3:0]   port_enable;
  reg  [3:0]   port_write;
  reg  [3:0]   port_sweep;
  reg  [7:0]   port_address [0:3];

  wire [3:0]   read_issue;
  wire [3:0]   writeback;
  wire [3:0]   release_now;
  wire [3:0]   sweep_write;
  wire [8:0]   wanted_pair [0:3];
  wire [127:0] read_data [0:WORDS-1];

  genvar s;
  genvar k;
  generate
    for (s = 0; s < 4; s = s + 1) begin : g_slot
      localparam [0:0] BANK = s / 2;
      localparam [0:0] HALF = s % 2;

      // slot s = {b, h} wants pair pa or pa + 1, whichever is in bank b
      wire [8:0]  next_pair = apply_pair + 9'd1;
      wire [10:0] odd_beat = {slot_pair[s], 1'b1, HALF};
      wire [10:0] wanted_odd_beat = {wanted_pair[s], 1'b1, HALF};
      wire        passed = receive_next > odd_beat;
      wire        wanted_passed = receive_next > wanted_odd_beat;
      wire        swept = !sweep_active || slot_pair[s][8:1] < sweep_address;

      assign wanted_pair[s] = (apply_pair[0] == BANK) ? apply_pair : next_pair;

      // release once no update can come, after the write-back if one is due
      assign release_now[s] = slot_valid[s] && !slot_request[s] && !slot_fill[s] && !slot_busy[s]
                              && (slot_old[s] || passed)
                              && (!slot_dirty[s] || slot_discard[s] || swept);
      assign writeback[s] = release_now[s] && slot_dirty[s] && !slot_discard[s];
      assign read_issue[s] = !slot_valid[s] && !wanted_passed;
      assign sweep_write[s] = sweep_active && !sweep_done[s] && !read_issue[s] && !writeback[s];

      assign slot_ready[s] = slot_valid[s] && !slot_old[s] && !slot_request[s] && !slot_fill[s]
                             && slot_pair[s] == wanted_pair[s];
      // apply may start in the cycle the first coefficient is written, since it
      // reads that coefficient a cycle later
      assign slot_wait[s] = slot_pending[s]
                            && !(update_write && update_write_first && update_write_slot == s);

      always @(posedge clk) begin
        if (!rst_n) begin
          slot_valid[s] <= 1'b0;
          slot_old[s] <= 1'b0;
          slot_discard[s] <= 1'b0;
          slot_request[s] <= 1'b0;
          slot_fill[s] <= 1'b0;
          slot_busy[s] <= 1'b0;
          slot_pending[s] <= 1'b0;
          slot_dirty[s] <= 1'b0;
        end else begin
          slot_request[s] <= read_issue[s];
          slot_fill[s] <= slot_request[s];

          if (read_issue[s])
            slot_valid[s] <= 1'b1;
          else if (release_now[s])
            slot_valid[s] <= 1'b0;

          // a new basis symbol turns every slot into one to be released
          if (symbol_start) begin
            slot_old[s] <= slot_valid[s] || read_issue[s];
            slot_discard[s] <= (slot_valid[s] || read_issue[s]) && symbol_clear;
          end else if (read_issue[s]) begin
            slot_old[s] <= 1'b0;
            slot_discard[s] <= 1'b0;
          end

          if (update_start && update_start_slot == s)
            slot_busy[s] <= 1'b1;
          else if (update_write && update_write_last && update_write_slot == s)
            slot_busy[s] <= 1'b0;

          if (update_start && update_start_slot == s)
            slot_pending[s] <= 1'b1;
          else if (update_write && update_write_first && update_write_slot == s)
            slot_pending[s] <= 1'b0;

          if (update_write && update_write_slot == s)
            slot_dirty[s] <= 1'b1;
          else if (release_now[s])
            slot_dirty[s] <= 1'b0;
        end
      end

      always @(posedge clk) begin
        if (read_issue[s]) begin
          slot_pair[s] <= wanted_pair[s];
          slot_zero[s] <= sweep_active && wanted_pair[s][8:1] >= sweep_address;
        end
      end

      // next cycle's access: a read, a write-back or a sweep write
      always @(posedge clk) begin
        if (!rst_n) begin
          port_enable[s] <= 1'b0;
          port_write[s] <= 1'b0;
          port_sweep[s] <= 1'b0;
        end else begin
          port_enable[s] <= read_issue[s] || writeback[s] || sweep_write[s];
          port_write[s] <= writeback[s] || sweep_write[s];
          port_sweep[s] <= sweep_write[s];
        end
      end

      always @(posedge clk) begin
        port_address[s] <= read_issue[s] ? wanted_pair[s][8:1]
                         : writeback[s]  ? slot_pair[s][8:1]
                         : sweep_address;
      end

      // SRAMs of this slot, one per tap; a write-back sends the slot as it was
      // released, since the slot is not refilled before the access is done
      for (k = 0; k < NUM_TAPS; k = k + 1) begin : g_tap
        sic_sram u_sram (
          .clk         (clk),
          .test_enable (test_mode),
          .enable      (port_enable[s]),
          .write       (port_write[s]),
          .address     (port_address[s]),
          .write_data  (slot_data[s*NUM_TAPS+k] & {128{!port_sweep[s]}}),
          .read_data   (read_data[s*NUM_TAPS+k])
        );
      end
    end
  endgenerate

  // slot words: fill from the SRAM, or one coefficient from update
  genvar w;
  genvar i;
  generate
    for (w = 0; w < WORDS; w = w + 1) begin : g_word
      for (i = 0; i < 4; i = i + 1) begin : g_coefficient
        wire written = update_write && update_write_slot == w / NUM_TAPS
                       && update_write_tap == w % NUM_TAPS && update_write_antenna == i;

        always @(posedge clk) begin
          if (slot_fill[w / NUM_TAPS])
            slot_data[w][32*i+31:32*i] <= read_data[w][32*i+31:32*i]
                                          & {32{!slot_zero[w / NUM_TAPS]}};
          else if (written)
            slot_data[w][32*i+31:32*i] <= update_write_data;
        end
      end
    end
  endgenerate

  // coefficient reads
  reg [127:0] apply_word;
  reg [127:0] update_word;
  integer     word_index;

  always @(*) begin
    apply_word = 128'd0;
    update_word = 128'd0;
    for (word_index = 0; word_index < WORDS; word_index = word_index + 1) begin
      if (apply_slot == word_index / NUM_TAPS && apply_tap == word_index % NUM_TAPS)
        apply_word = slot_data[word_index];
      if (update_read_slot == word_index / NUM_TAPS && update_read_tap == word_index % NUM_TAPS)
        update_word = slot_data[word_index];
    end
  end

  assign apply_coefficient = apply_word[32*apply_antenna +: 32];
  assign update_coefficient = update_word[32*update_read_antenna +: 32];

  // clear sweep, one address of all SRAMs at a time
  wire sweep_step = &(sweep_done | sweep_write);

  always @(posedge clk) begin
    if (!rst_n) begin
      sweep_active <= 1'b1;
      sweep_address <= 8'd0;
      sweep_done <= 4'd0;
      ready_q <= 1'b0;
    end else if (symbol_start && symbol_clear) begin
      sweep_active <= 1'b1;
      sweep_address <= 8'd0;
      sweep_done <= 4'd0;
    end else if (sweep_active) begin
      if (sweep_step) begin
        sweep_done <= 4'd0;
        sweep_address <= sweep_address + 8'd1;
        if (sweep_address == 8'd255) begin
          sweep_active <= 1'b0;
          ready_q <= 1'b1;
        end
      end else begin
        sweep_done <= sweep_done | sweep_write;
      end
    end
  end

  assign ready = ready_q;

endmodule
