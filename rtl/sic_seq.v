// Beat sequencer of the receive and basis streams.
// We count the beats after each marker and tag every beat with its tone, half
// and column, so beat j is tone j/16, half (j/8)%2 and column j%8. The same
// cycle checks the pacing, the basis lead and the markers, drops what the
// contract says to drop, and takes the configuration snapshot at each
// accepted bs_sos. The tagged beats leave through one register stage.
module sic_seq #(parameter NUM_TAPS = 3) (
  input  wire         core_clk,
  input  wire         rst_n,
  input  wire         core_ready,

  input  wire         rx_valid,
  input  wire         rx_sos,
  input  wire [127:0] rx_data,
  input  wire         bs_valid,
  input  wire         bs_sos,
  input  wire [127:0] bs_data,

  input  wire [9:0]   cfg_tones,
  input  wire [15:0]  cfg_mu,
  input  wire [3:0]   cfg_alpha,
  input  wire [31:0]  cfg_delta,
  input  wire         cfg_freeze,
  input  wire         cfg_clear,

  output wire         snapshot_take,

  output reg  [7:0]   rx_column_valid,
  output reg          rx_first,
  output reg          rx_half,
  output reg  [9:0]   rx_tone,
  output reg  [127:0] rx_beat,
  output reg  [2:0]   rx_column,
  output reg          rx_symbol_start,
  output reg          rx_symbol_end,

  output reg  [7:0]   bs_column_valid,
  output reg          bs_first,
  output reg          bs_half,
  output reg  [9:0]   bs_tone,
  output reg  [127:0] bs_beat,

  output reg  [15:0]  snap_mu,
  output reg  [3:0]   snap_alpha,
  output reg  [31:0]  snap_delta,
  output reg          snap_freeze,
  output reg          snap_clear,

  output reg  [6:0]   events
);

  localparam AGE_BITS = $clog2(8 * NUM_TAPS + 1);
  localparam [AGE_BITS-1:0] COLUMN_SPACING = 4 * NUM_TAPS;
  localparam [AGE_BITS-1:0] HALF_SPACING = 8 * NUM_TAPS;
  localparam [AGE_BITS-1:0] AGE_ONE = 1;
  localparam [10:0] AHEAD_TONES = 11'd6;

  // Stream state
  reg        started_q;
  reg        rx_started;
  reg        bs_open;
  reg [13:0] bs_count;
  reg [9:0]  bs_last_tone;
  reg        rx_open;
  reg [13:0] rx_count;
  reg [9:0]  rx_last_tone;
  reg [9:0]  rx_position;
  reg        rx_current;
  reg [5:0]  gap_age;

  // Basis beat
  wire        bs_take = bs_valid & core_ready;
  wire        bs_new = bs_take & bs_sos;
  wire        bs_tagged = bs_new | (bs_take & bs_open);
  wire [13:0] bs_index = bs_sos ? 14'd0 : bs_count;
  wire [9:0]  bs_index_tone = bs_index[13:4];
  wire        bs_end = bs_take & !bs_sos & bs_open & (bs_count[13:4] == bs_last_tone) & (bs_count[3:0] == 4'hf);
  wire        bs_ahead = {1'b0, bs_index_tone} > ({1'b0, rx_position} + AHEAD_TONES);
  wire        bs_forward = bs_tagged & !bs_ahead;

  // Receive beat
  wire        rx_take = rx_valid & core_ready;
  wire        rx_new = rx_take & rx_sos & started_q;
  wire        rx_tagged = rx_new | (rx_take & !rx_sos & rx_open);
  wire [13:0] rx_index = rx_sos ? 14'd0 : rx_count;
  wire [9:0]  rx_index_tone = rx_index[13:4];
  wire        rx_end = rx_take & !rx_sos & rx_open & (rx_count[13:4] == rx_last_tone) & (rx_count[3:0] == 4'hf);

  assign snapshot_take = bs_new;

  always @(posedge core_clk) begin
    if (!rst_n) begin
      started_q <= 1'b0;
      rx_started <= 1'b0;
      bs_open <= 1'b0;
      bs_count <= 14'd0;
      bs_last_tone <= 10'd0;
      rx_open <= 1'b0;
      rx_count <= 14'd0;
      rx_last_tone <= 10'd0;
      rx_position <= 10'd0;
      rx_current <= 1'b0;
    end else begin
      if (bs_new) begin
        started_q <= 1'b1;
        bs_last_tone <= cfg_tones - 10'd1;
      end
      if (bs_tagged) begin
        bs_open <= !bs_end;
        bs_count <= bs_end ? 14'd0 : bs_index + 14'd1;
      end

      if (rx_new) begin
        rx_started <= 1'b1;
        rx_last_tone <= bs_last_tone;
      end
      if (rx_tagged) begin
        rx_open <= !rx_end;
        rx_count <= rx_end ? 14'd0 : rx_index + 14'd1;
      end

      // The lead check measures a basis symbol against the receive symbol
      // that starts after its bs_sos: from an accepted bs_sos the position is
      // tone 0 until a receive symbol starts, and beats of a receive symbol
      // that was open at the bs_sos leave it there.
      if (rx_new) begin
        rx_current <= 1'b1;
      end else if (bs_new) begin
        rx_current <= 1'b0;
      end
      if (rx_tagged & (rx_new | (rx_current & !bs_new))) begin
        rx_position <= rx_end ? 10'd0 : rx_index_tone;
      end else if (bs_new) begin
        rx_position <= 10'd0;
      end
    end
  end

  // Symbol gap
  always @(posedge core_clk) begin
    if (!rst_n) begin
      gap_age <= 6'd32;
    end else if (rx_end) begin
      gap_age <= 6'd1;
    end else if (!gap_age[5]) begin
      gap_age <= gap_age + 6'd1;
    end
  end

  // Basis tone slots, one for each tone[2:0], for the basis lead check.
  // A slot is ready for tone t once all 16 beats of t are in and the last one
  // is 32 cycles old, and slots are emptied at each new symbol on either
  // stream. A dropped beat of tone t breaks the chain of a slot that holds t,
  // so t never completes there, and leaves a slot that holds tone t - 8 as
  // it was, since its receive beats may still need it. An accepted bs_sos
  // also breaks every slot's chain, so that the later beats of a tone whose
  // first beat was dropped never continue the previous symbol's tone.
  reg [9:0] slot_tone [0:7];
  reg [7:0] slot_intact;
  reg [7:0] slot_complete;
  reg [5:0] slot_age [0:7];
  wire      slots_empty = bs_new | rx_end;

  genvar s;
  generate
    for (s = 0; s < 8; s = s + 1) begin : g_slot
      wire written = bs_forward & (bs_index[6:4] == s);
      wire intact = written & ((bs_index[3:0] == 4'h0) | (slot_intact[s] & (slot_tone[s] == bs_index_tone)));
      wire dropped = bs_tagged & bs_ahead & (bs_index[6:4] == s) & (slot_tone[s] == bs_index_tone);

      always @(posedge core_clk) begin
        if (!rst_n) begin
          slot_intact[s] <= 1'b0;
          slot_complete[s] <= 1'b0;
          slot_age[s] <= 6'd32;
        end else begin
          if (written) begin
            slot_intact[s] <= intact;
            slot_complete[s] <= intact & (bs_index[3:0] == 4'hf);
          end else begin
            if (slots_empty) begin
              slot_complete[s] <= 1'b0;
            end
            if (bs_new | dropped) begin
              slot_intact[s] <= 1'b0;
            end
          end

          if (written) begin
            slot_age[s] <= 6'd1;
          end else if (!slot_age[s][5]) begin
            slot_age[s] <= slot_age[s] + 6'd1;
          end
        end
      end

      always @(posedge core_clk) begin
        if (written) begin
          slot_tone[s] <= bs_index_tone;
        end
      end
    end
  endgenerate

  wire [2:0] rx_slot = rx_index[6:4];
  wire       slot_ready = slot_complete[rx_slot] & (slot_tone[rx_slot] == rx_index_tone) & slot_age[rx_slot][5];
  wire       slot_rewritten = bs_forward & (bs_index_tone == rx_index_tone);
  wire       basis_late = rx_tagged & (!slot_ready | slot_rewritten);

  // Pacing, per column and half: cycles since the last beat, saturating
  reg [AGE_BITS-1:0] rx_age [0:15];
  reg [AGE_BITS-1:0] bs_age [0:15];
  wire [3:0] rx_lane = rx_index[3:0];
  wire [3:0] bs_lane = bs_index[3:0];

  genvar l;
  generate
    for (l = 0; l < 16; l = l + 1) begin : g_lane
      always @(posedge core_clk) begin
        if (!rst_n) begin
          rx_age[l] <= HALF_SPACING;
        end else if (rx_tagged & (rx_lane == l)) begin
          rx_age[l] <= AGE_ONE;
        end else if (rx_age[l] < HALF_SPACING) begin
          rx_age[l] <= rx_age[l] + AGE_ONE;
        end
      end

      always @(posedge core_clk) begin
        if (!rst_n) begin
          bs_age[l] <= HALF_SPACING;
        end else if (bs_tagged & (bs_lane == l)) begin
          bs_age[l] <= AGE_ONE;
        end else if (bs_age[l] < HALF_SPACING) begin
          bs_age[l] <= bs_age[l] + AGE_ONE;
        end
      end
    end
  endgenerate

  // The other half of the same column is at lane ^ 8
  wire rx_pace = rx_tagged & ((rx_age[rx_lane] < HALF_SPACING) | (rx_age[rx_lane ^ 4'd8] < COLUMN_SPACING));
  wire bs_pace = bs_tagged & ((bs_age[bs_lane] < HALF_SPACING) | (bs_age[bs_lane ^ 4'd8] < COLUMN_SPACING));

  // Contract flags
  wire rx_marker = (rx_new & rx_open) | (rx_take & !rx_sos & !rx_open & rx_started);
  wire bs_marker = (bs_new & bs_open) | (bs_take & !bs_sos & !bs_open & started_q);
  wire gap = bs_new & (rx_open | !gap_age[5]);
  wire ahead = bs_tagged & bs_ahead;

  // Tagged beats
  always @(posedge core_clk) begin
    if (!rst_n) begin
      rx_column_valid <= 8'd0;
      bs_column_valid <= 8'd0;
      rx_symbol_start <= 1'b0;
      rx_symbol_end <= 1'b0;
      events <= 7'd0;
    end else begin
      rx_column_valid <= {7'd0, rx_tagged} << rx_index[2:0];
      bs_column_valid <= {7'd0, bs_forward} << bs_index[2:0];
      rx_symbol_start <= rx_new;
      rx_symbol_end <= rx_end;
      events <= {bs_marker, rx_marker, gap, ahead, basis_late, bs_pace, rx_pace};
    end
  end

  always @(posedge core_clk) begin
    rx_first <= rx_index[13:3] == 11'd0;
    rx_half <= rx_index[3];
    rx_tone <= rx_index_tone;
    rx_column <= rx_index[2:0];
    rx_beat <= rx_data;
    bs_first <= bs_index[13:3] == 11'd0;
    bs_half <= bs_index[3];
    bs_tone <= bs_index_tone;
    bs_beat <= bs_data;
  end

  // Configuration snapshot
  always @(posedge core_clk) begin
    if (bs_new) begin
      snap_mu <= cfg_mu;
      snap_alpha <= cfg_alpha;
      snap_delta <= cfg_delta;
      snap_freeze <= cfg_freeze;
      snap_clear <= cfg_clear;
    end
  end

endmodule
