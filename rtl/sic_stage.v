// Basis tone staging and power normalization of one column.
// Basis beats are written into an 8-slot buffer (slot = tone[2:0], its pair index
// tone[2:1] turned by the symbol's base). Once both halves
// of a tone are in, we read its 8 elements one per cycle, square them and form the
// power sum of every tap window, then normalize, take the reciprocal and scale by MU.
// Antennas whose taps cover the same elements share one window, so each slot holds
// 9 - NUM_TAPS results of w and n. A new symbol takes the base it is given, so that
// its first tones never land in a slot that an update of the old symbol still reads.
module sic_stage #(parameter NUM_TAPS = 3) (
  input  wire         core_clk,
  input  wire         rst_n,
  input  wire         bs_valid,
  input  wire         bs_sos,
  input  wire         bs_half,
  input  wire [9:0]   bs_tone,
  input  wire [127:0] bs_data,
  input  wire [1:0]   next_base,
  output wire [1:0]   slot_base,
  input  wire [15:0]  cfg_mu,
  input  wire [31:0]  cfg_delta,
  input  wire [2:0]   apply_slot,
  input  wire [2:0]   apply_element,
  output wire [31:0]  apply_basis,
  input  wire [2:0]   update_slot,
  input  wire [2:0]   update_element,
  output wire [31:0]  update_basis,
  input  wire [2:0]   norm_slot,
  input  wire [2:0]   norm_antenna,
  output wire [15:0]  norm_w,
  output wire [4:0]   norm_n,
  output wire         staged_sos,
  output wire [10:0]  staged_count,
  output wire [10:0]  norm_count
);

  localparam WINDOWS = 9 - NUM_TAPS;
  localparam [2:0] LAST_WINDOW = WINDOWS - 1;

  // tap map: nearest elements of the column, own first, ties to the lower index
  function integer tap_element(input integer antenna, input integer tap);
    integer distance;
    integer found;
    begin
      tap_element = antenna;
      found = 0;
      for (distance = 0; distance < 8; distance = distance + 1) begin
        if (antenna - distance >= 0) begin
          if (found == tap)
            tap_element = antenna - distance;
          found = found + 1;
        end
        if (distance > 0 && antenna + distance < 8) begin
          if (found == tap)
            tap_element = antenna + distance;
          found = found + 1;
        end
      end
    end
  endfunction

  // the taps of an antenna are contiguous, so the lowest one names its window
  function integer first_tap(input integer antenna);
    integer tap;
    begin
      first_tap = antenna;
      for (tap = 1; tap < NUM_TAPS; tap = tap + 1) begin
        if (tap_element(antenna, tap) < first_tap)
          first_tap = tap_element(antenna, tap);
      end
    end
  endfunction

  function [23:0] window_table(input integer unused);
    integer antenna;
    begin
      window_table = 24'd0;
      for (antenna = 0; antenna < 8; antenna = antenna + 1)
        window_table[3*antenna +: 3] = first_tap(antenna);
    end
  endfunction

  localparam [23:0] ANTENNA_WINDOW = window_table(0);

  function [5:0] leading_zeros(input [33:0] value);
    integer position;
    begin
      leading_zeros = 6'd34;
      for (position = 0; position < 34; position = position + 1) begin
        if (value[position])
          leading_zeros = 33 - position;
      end
    end
  endfunction

  wire symbol_start = bs_valid & bs_sos;

  // slot pair of tones 0 and 1
  reg  [1:0] base;
  wire [1:0] write_base = symbol_start ? next_base : base;
  wire [2:0] write_slot_now = {bs_tone[2:1] ^ write_base, bs_tone[0]};

  always @(posedge core_clk) begin
    if (!rst_n)
      base <= 2'd0;
    else if (symbol_start)
      base <= next_base;
  end

  assign slot_base = base;

  // basis buffer
  reg [31:0] basis [0:63];

  always @(posedge core_clk) begin
    if (bs_valid) begin
      basis[{write_slot_now, bs_half, 2'd0}] <= bs_data[31:0];
      basis[{write_slot_now, bs_half, 2'd1}] <= bs_data[63:32];
      basis[{write_slot_now, bs_half, 2'd2}] <= bs_data[95:64];
      basis[{write_slot_now, bs_half, 2'd3}] <= bs_data[127:96];
    end
  end

  assign apply_basis = basis[{apply_slot, apply_element}];
  assign update_basis = basis[{update_slot, update_element}];

  // configuration snapshot
  reg [15:0] mu;
  reg [31:0] delta;

  always @(posedge core_clk) begin
    if (symbol_start) begin
      mu <= cfg_mu;
      delta <= cfg_delta;
    end
  end

  // staging
  // A tone counts once its h = 1 beat finds the h = 0 beat in its slot, and only as
  // the next tone in order. A tone with a lost half therefore holds both counts until
  // the next symbol, and no slot with halves of two tones is ever counted.
  reg  [7:0]  first_half_in;
  reg         staged_sos_q;
  reg  [10:0] staged_total;
  wire        tone_complete = bs_valid & bs_half & first_half_in[bs_tone[2:0]] &
                              ({1'b0, bs_tone} == staged_total);

  always @(posedge core_clk) begin
    if (!rst_n) begin
      first_half_in <= 8'd0;
      staged_sos_q <= 1'b0;
      staged_total <= 11'd0;
    end else begin
      staged_sos_q <= symbol_start;
      if (symbol_start)
        first_half_in <= {7'd0, ~bs_half} << bs_tone[2:0];
      else if (bs_valid)
        first_half_in[bs_tone[2:0]] <= ~bs_half;
      if (symbol_start)
        staged_total <= 11'd0;
      else if (tone_complete)
        staged_total <= staged_total + 11'd1;
    end
  end

  assign staged_sos = staged_sos_q;
  assign staged_count = staged_total;

  // element reader
  // We read the first half of a tone as soon as its beat is in, and the second half
  // once the tone is staged. The engine never passes staged_total, so a set
  // first_half_in flag of its own slot can only be its own tone's.
  reg  [10:0] engine_tone;
  reg         engine_half;
  reg         reading;
  reg  [1:0]  read_count;
  wire        tone_staged = engine_tone != staged_total;
  wire        half_ready = tone_staged | (~engine_half & first_half_in[engine_tone[2:0]]);
  wire        start = ~reading & half_ready;
  wire        half_done = reading & (read_count == 2'd3);
  wire        read_now = start | (reading & ~half_done);
  wire [1:0]  count_now = start ? 2'd0 : read_count + 2'd1;
  wire [2:0]  slot_now = {engine_tone[2:1] ^ base, engine_tone[0]};
  wire [2:0]  element_now = {engine_half, count_now};

  always @(posedge core_clk) begin
    if (!rst_n || symbol_start) begin
      engine_tone <= 11'd0;
      engine_half <= 1'b0;
      reading <= 1'b0;
      read_count <= 2'd0;
    end else begin
      reading <= read_now;
      if (read_now)
        read_count <= count_now;
      if (half_done)
        engine_half <= ~engine_half;
      if (half_done && engine_half)
        engine_tone <= engine_tone + 11'd1;
    end
  end

  // pipeline valids
  reg element_valid;
  reg square_valid;
  reg power_valid;
  reg sum_valid;
  reg normal_valid;
  reg product_valid;

  wire       reciprocal_valid;
  wire [5:0] reciprocal_slot_window;
  wire [4:0] reciprocal_shift;
  wire [15:0] reciprocal_quotient;

  reg [2:0] element_index;
  reg [2:0] square_index;
  reg [2:0] power_index;
  wire window_ready = power_valid & (power_index >= NUM_TAPS - 1);

  always @(posedge core_clk) begin
    if (!rst_n || symbol_start) begin
      element_valid <= 1'b0;
      square_valid <= 1'b0;
      power_valid <= 1'b0;
      sum_valid <= 1'b0;
      normal_valid <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      element_valid <= read_now;
      square_valid <= element_valid;
      power_valid <= square_valid;
      sum_valid <= window_ready;
      normal_valid <= sum_valid;
      product_valid <= reciprocal_valid;
    end
  end

  // element read
  reg [31:0] element;
  reg [2:0]  element_slot;

  always @(posedge core_clk) begin
    element <= basis[{slot_now, element_now}];
    element_slot <= slot_now;
    element_index <= element_now;
  end

  // squares, each as two 16 x 8 products, X^2 = X * X[15:8] * 2^8 + X * X[7:0]
  wire signed [15:0] element_i = element[15:0];
  wire signed [15:0] element_q = element[31:16];
  wire signed [23:0] upper_i = element_i * $signed(element[15:8]);
  wire signed [24:0] lower_i = element_i * $signed({1'b0, element[7:0]});
  wire signed [23:0] upper_q = element_q * $signed(element[31:24]);
  wire signed [24:0] lower_q = element_q * $signed({1'b0, element[23:16]});
  reg  signed [23:0] square_upper_i;
  reg  signed [24:0] square_lower_i;
  reg  signed [23:0] square_upper_q;
  reg  signed [24:0] square_lower_q;
  reg  [2:0]  square_slot;

  always @(posedge core_clk) begin
    square_upper_i <= upper_i;
    square_lower_i <= lower_i;
    square_upper_q <= upper_q;
    square_lower_q <= lower_q;
    square_slot <= element_slot;
    square_index <= element_index;
  end

  // element power, I^2 + Q^2 <= 2^31
  wire signed [33:0] power_sum = {{2{square_upper_i[23]}}, square_upper_i, 8'd0} + {{9{square_lower_i[24]}}, square_lower_i} +
                                 {{2{square_upper_q[23]}}, square_upper_q, 8'd0} + {{9{square_lower_q[24]}}, square_lower_q};
  reg [31:0] power;
  reg [2:0]  power_slot;

  always @(posedge core_clk) begin
    power <= power_sum[31:0];
    power_slot <= square_slot;
    power_index <= square_index;
  end

  // window sum D = DELTA + P over the last NUM_TAPS powers
  reg [31:0] recent [0:NUM_TAPS-2];
  reg [33:0] window_sum;
  integer    added;
  integer    shifted;

  always @(*) begin
    window_sum = {2'b00, delta} + {2'b00, power};
    for (added = 0; added < NUM_TAPS - 1; added = added + 1)
      window_sum = window_sum + {2'b00, recent[added]};
  end

  always @(posedge core_clk) begin
    if (power_valid) begin
      recent[0] <= power;
      for (shifted = 1; shifted < NUM_TAPS - 1; shifted = shifted + 1)
        recent[shifted] <= recent[shifted-1];
    end
  end

  reg [33:0] sum;
  reg [2:0]  sum_slot;
  reg [2:0]  sum_window;

  always @(posedge core_clk) begin
    sum <= window_sum;
    sum_slot <= power_slot;
    sum_window <= power_index - (NUM_TAPS - 1);
  end

  // normalize: m = D << lz keeps its leading one at bit 33, and n = x - 14 = 19 - lz
  wire [5:0]  sum_zeros = leading_zeros(sum);
  wire [33:0] sum_normal = sum << sum_zeros;
  reg  [14:0] mantissa;
  reg  [4:0]  shift;
  reg  [5:0]  normal_slot_window;

  always @(posedge core_clk) begin
    mantissa <= sum_normal[32:18];
    if (sum_zeros <= 6'd19)
      shift <= 5'd19 - sum_zeros[4:0];
    else
      shift <= 5'd0;
    normal_slot_window <= {sum_slot, sum_window};
  end

  // reciprocal, D = 0 arrives as m = 2^15
  sic_reciprocal #(.TAG_WIDTH(11)) u_reciprocal (
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .flush        (symbol_start),
    .in_valid     (normal_valid),
    .in_tag       ({normal_slot_window, shift}),
    .in_mantissa  (mantissa),
    .out_valid    (reciprocal_valid),
    .out_tag      ({reciprocal_slot_window, reciprocal_shift}),
    .out_quotient (reciprocal_quotient)
  );

  // w = (MU * q) >> 16 in two stages, split on the bytes of q
  reg [23:0] product_high;
  reg [15:0] product_low;
  reg [5:0]  product_slot_window;
  reg [4:0]  product_shift;
  wire [23:0] low_full = mu * reciprocal_quotient[7:0];

  always @(posedge core_clk) begin
    product_high <= mu * reciprocal_quotient[15:8];
    product_low <= low_full[23:8];
    product_slot_window <= reciprocal_slot_window;
    product_shift <= reciprocal_shift;
  end

  wire [23:0] scaled = product_high + {8'd0, product_low};
  wire [2:0]  write_slot = product_slot_window[5:3];
  wire [2:0]  write_window = product_slot_window[2:0];

  // normalization store
  reg [15:0] weight [0:7][0:WINDOWS-1];
  reg [4:0]  exponent [0:7][0:WINDOWS-1];

  always @(posedge core_clk) begin
    if (product_valid) begin
      weight[write_slot][write_window] <= scaled[23:8];
      exponent[write_slot][write_window] <= product_shift;
    end
  end

  wire [2:0] norm_window = ANTENNA_WINDOW[3*norm_antenna +: 3];

  assign norm_w = weight[norm_slot][norm_window];
  assign norm_n = exponent[norm_slot][norm_window];

  // done count
  reg [10:0] normalized;

  always @(posedge core_clk) begin
    if (!rst_n || symbol_start)
      normalized <= 11'd0;
    else if (product_valid && write_window == LAST_WINDOW)
      normalized <= normalized + 11'd1;
  end

  assign norm_count = normalized;

endmodule
