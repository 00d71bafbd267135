// Residual power of each column over a receive symbol.
// The cancelled beats come from the merge, and their column, first and last
// tags come from the sequencer through a delay equal to the beats' own path
// (broadcast, partition and merge). Each beat adds I^2 + Q^2 of its four tones
// to its column's sum, and at the symbol's last beat all eight sums are
// latched as POWER = sum >> 12.
module sic_mon (
  input  wire         core_clk,
  input  wire         rst_n,

  input  wire         tag_valid,
  input  wire         tag_start,
  input  wire         tag_end,
  input  wire [2:0]   tag_column,
  input  wire [127:0] cx_data,

  output wire [255:0] power,
  output reg          power_done
);

  // Sequencer stage to merge output: broadcast 2, partition 3, merge 2
  localparam DELAY = 7;

  reg [DELAY-1:0] delay_valid;
  reg [DELAY-1:0] delay_start;
  reg [DELAY-1:0] delay_end;
  reg [2:0]       delay_column [0:DELAY-1];

  always @(posedge core_clk) begin
    if (!rst_n) begin
      delay_valid <= {DELAY{1'b0}};
      delay_start <= {DELAY{1'b0}};
      delay_end <= {DELAY{1'b0}};
    end else begin
      delay_valid <= {delay_valid[DELAY-2:0], tag_valid};
      delay_start <= {delay_start[DELAY-2:0], tag_start};
      delay_end <= {delay_end[DELAY-2:0], tag_end};
    end
  end

  integer d;
  always @(posedge core_clk) begin
    delay_column[0] <= tag_column;
    for (d = 1; d < DELAY; d = d + 1) begin
      delay_column[d] <= delay_column[d-1];
    end
  end

  // Squares. The I and Q squares are registered apart, since a square and an
  // add in one cycle miss the clock.
  reg [30:0] square [0:7];
  reg        tone_valid;
  reg        tone_start;
  reg        tone_end;
  reg [2:0]  tone_column;

  genvar t;
  generate
    for (t = 0; t < 8; t = t + 1) begin : g_square
      wire signed [15:0] component = cx_data[16*t +: 16];
      wire signed [31:0] product = component * component;

      always @(posedge core_clk) begin
        square[t] <= product[30:0];
      end
    end
  endgenerate

  always @(posedge core_clk) begin
    if (!rst_n) begin
      tone_valid <= 1'b0;
      tone_start <= 1'b0;
      tone_end <= 1'b0;
    end else begin
      tone_valid <= delay_valid[DELAY-1];
      tone_start <= delay_start[DELAY-1];
      tone_end <= delay_end[DELAY-1];
    end
  end

  always @(posedge core_clk) begin
    tone_column <= delay_column[DELAY-1];
  end

  // Half-beat power, the sum of I^2 + Q^2 of two tones
  reg [32:0] half_power [0:1];
  reg        half_valid;
  reg        half_start;
  reg        half_end;
  reg [2:0]  half_column;

  always @(posedge core_clk) begin
    half_power[0] <= ({2'b0, square[0]} + {2'b0, square[1]}) + ({2'b0, square[2]} + {2'b0, square[3]});
    half_power[1] <= ({2'b0, square[4]} + {2'b0, square[5]}) + ({2'b0, square[6]} + {2'b0, square[7]});
    half_column <= tone_column;
  end

  always @(posedge core_clk) begin
    if (!rst_n) begin
      half_valid <= 1'b0;
      half_start <= 1'b0;
      half_end <= 1'b0;
    end else begin
      half_valid <= tone_valid;
      half_start <= tone_start;
      half_end <= tone_end;
    end
  end

  // Beat power, four tones
  reg [33:0] beat_power;
  reg        beat_valid;
  reg        beat_start;
  reg        beat_end;
  reg [2:0]  beat_column;

  always @(posedge core_clk) begin
    beat_power <= {1'b0, half_power[0]} + {1'b0, half_power[1]};
    beat_column <= half_column;
  end

  always @(posedge core_clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_start <= 1'b0;
      beat_end <= 1'b0;
    end else begin
      beat_valid <= half_valid;
      beat_start <= half_start;
      beat_end <= half_end;
    end
  end

  // Column sums. At most 2 x 1020 beats of at most 2^33 each, so 44 bits.
  reg [43:0] column_sum [0:7];
  wire [43:0] sum_in = beat_start ? 44'd0 : column_sum[beat_column];
  wire [43:0] sum_out = sum_in + {10'd0, beat_power};

  genvar c;
  generate
    for (c = 0; c < 8; c = c + 1) begin : g_column
      always @(posedge core_clk) begin
        if (beat_valid & (beat_column == c)) begin
          column_sum[c] <= sum_out;
        end else if (beat_valid & beat_start) begin
          column_sum[c] <= 44'd0;
        end
      end
    end
  endgenerate

  // Latch at symbol end
  // The latch holds the complement of the sum, so that it and the status
  // register behind it read their inputs from inverted flop outputs.
  reg        latch_pending;
  reg [31:0] power_latch [0:7];

  always @(posedge core_clk) begin
    if (!rst_n) begin
      latch_pending <= 1'b0;
      power_done <= 1'b0;
    end else begin
      latch_pending <= beat_valid & beat_end;
      power_done <= latch_pending;
    end
  end

  generate
    for (c = 0; c < 8; c = c + 1) begin : g_latch
      always @(posedge core_clk) begin
        if (latch_pending) begin
          power_latch[c] <= ~column_sum[c][43:12];
        end
      end

      assign power[32*c +: 32] = ~power_latch[c];
    end
  endgenerate

endmodule
