// Coefficient update datapath of one column, on the gated clock.
// A started beat keeps its four residuals. Every T cycles one antenna's residual is
// scaled by its normalization w into s, and each cycle one tap's s conj(B) is formed,
// shifted by n, saturated, blended with the previous tone's step and added to the
// coefficient, which goes back to its write-buffer slot five cycles after the multiply
// starts. The blend state is kept per antenna and tap for the whole receive symbol.
module sic_update #(parameter NUM_TAPS = 3) (
  input  wire         clk,
  input  wire         rst_n,

  // beat from the receive path
  input  wire         start,
  input  wire [9:0]   start_tone,
  input  wire [2:0]   start_slot,
  input  wire         start_half,
  input  wire [3:0]   start_alpha,
  input  wire [127:0] start_residual,
  input  wire         symbol_start,
  output wire         busy,

  // stage
  output wire [2:0]   norm_slot,
  output wire [2:0]   norm_antenna,
  input  wire [15:0]  norm_w,
  input  wire [4:0]   norm_n,
  output wire [2:0]   basis_slot,
  output wire [2:0]   basis_element,
  input  wire [31:0]  basis,

  // coefficient bank
  output wire [1:0]   read_slot,
  output wire [1:0]   read_antenna,
  output wire [1:0]   read_tap,
  input  wire [31:0]  coefficient,
  output wire         write,
  output wire [1:0]   write_slot,
  output wire [1:0]   write_antenna,
  output wire [1:0]   write_tap,
  output wire [31:0]  write_data,
  output wire         write_first,
  output wire         write_last
);

  localparam [1:0] LAST_TAP = NUM_TAPS - 1;
  localparam STATES = 8 * NUM_TAPS;

  // a receive symbol has started and none of its beats yet
  reg symbol_waiting;

  always @(posedge clk) begin
    if (!rst_n)
      symbol_waiting <= 1'b0;
    else if (start)
      symbol_waiting <= 1'b0;
    else if (symbol_start)
      symbol_waiting <= 1'b1;
  end

  // beat registers
  reg  [2:0]   beat_slot;
  reg          beat_half;
  reg          beat_bank;
  reg  [3:0]   beat_alpha;
  reg  [127:0] beat_residual;
  reg          beat_first;

  always @(posedge clk) begin
    if (start) begin
      beat_slot <= start_slot;
      beat_half <= start_half;
      beat_bank <= start_tone[1];
      beat_alpha <= start_alpha;
      beat_residual <= start_residual;
      beat_first <= symbol_waiting | symbol_start;
    end
  end


  // scale sequencer: one antenna every T cycles
  reg        scale_active;
  reg  [1:0] scale_antenna;
  reg  [1:0] scale_tap;
  reg        fetch_begin;

  wire scale_next = scale_active && scale_tap == LAST_TAP && scale_antenna != 2'd3;
  wire norm_read = start || scale_next;

  always @(posedge clk) begin
    if (!rst_n) begin
      scale_active <= 1'b0;
      scale_antenna <= 2'd0;
      scale_tap <= 2'd0;
      fetch_begin <= 1'b0;
    end else begin
      fetch_begin <= start;
      if (start) begin
        scale_active <= 1'b1;
        scale_antenna <= 2'd0;
        scale_tap <= 2'd0;
      end else if (scale_active) begin
        if (scale_tap == LAST_TAP) begin
          scale_tap <= 2'd0;
          scale_antenna <= scale_antenna + 2'd1;
          if (scale_antenna == 2'd3)
            scale_active <= 1'b0;
        end else begin
          scale_tap <= scale_tap + 2'd1;
        end
      end
    end
  end

  assign norm_slot = start ? start_slot : beat_slot;
  assign norm_antenna = start ? {start_half, 2'b00} : {beat_half, scale_antenna + 2'd1};

  // w and n of the antenna being scaled
  reg        weight_valid;
  reg [1:0]  weight_antenna;
  reg [15:0] weight;
  reg [4:0]  weight_shift;

  always @(posedge clk) begin
    if (!rst_n)
      weight_valid <= 1'b0;
    else
      weight_valid <= norm_read;
  end

  always @(posedge clk) begin
    if (norm_read) begin
      weight_antenna <= start ? 2'd0 : scale_antenna + 2'd1;
      weight <= norm_w;
      weight_shift <= norm_n;
    end
  end

  // scale, first stage: R times the bytes of w
  wire [31:0] residual_word = beat_residual[32*weight_antenna +: 32];
  wire signed [15:0] r_i = residual_word[15:0];
  wire signed [15:0] r_q = residual_word[31:16];
  wire signed [8:0]  w_high = {1'b0, weight[15:8]};
  wire signed [8:0]  w_low = {1'b0, weight[7:0]};

  reg               scale_valid;
  reg signed [23:0] rw_i_high;
  reg signed [23:0] rw_i_low;
  reg signed [23:0] rw_q_high;
  reg signed [23:0] rw_q_low;
  reg [4:0]         scale_shift;

  always @(posedge clk) begin
    if (!rst_n)
      scale_valid <= 1'b0;
    else
      scale_valid <= weight_valid;
  end

  always @(posedge clk) begin
    rw_i_high <= r_i * w_high;
    rw_i_low <= r_i * w_low;
    rw_q_high <= r_q * w_high;
    rw_q_low <= r_q * w_low;
    scale_shift <= weight_shift;
  end

  // scale, second stage: s = (R w) >>> 15, held for the antenna's T taps
  wire signed [31:0] rw_i_high_x = rw_i_high;
  wire signed [31:0] rw_i_low_x = rw_i_low;
  wire signed [31:0] rw_q_high_x = rw_q_high;
  wire signed [31:0] rw_q_low_x = rw_q_low;
  wire signed [31:0] rw_i = (rw_i_high_x <<< 8) + rw_i_low_x;
  wire signed [31:0] rw_q = (rw_q_high_x <<< 8) + rw_q_low_x;

  reg signed [16:0] s_i;
  reg signed [16:0] s_q;
  reg [4:0]         s_shift;

  always @(posedge clk) begin
    if (scale_valid) begin
      s_i <= rw_i[31:15];
      s_q <= rw_q[31:15];
      s_shift <= scale_shift;
    end
  end

  // tap fetch: B of the next coefficient, one cycle ahead of the multiply
  reg        fetch_active;
  reg  [1:0] fetch_antenna;
  reg  [1:0] fetch_tap;
  reg  [2:0] fetch_slot;
  reg        fetch_half;
  reg        fetch_bank;
  reg  [3:0] fetch_alpha;

  wire fetch_last = fetch_antenna == 2'd3 && fetch_tap == LAST_TAP;

  always @(posedge clk) begin
    if (!rst_n) begin
      fetch_active <= 1'b0;
      fetch_antenna <= 2'd0;
      fetch_tap <= 2'd0;
    end else if (fetch_begin) begin
      fetch_active <= 1'b1;
      fetch_antenna <= 2'd0;
      fetch_tap <= 2'd0;
    end else if (fetch_active) begin
      if (fetch_last)
        fetch_active <= 1'b0;
      if (fetch_tap == LAST_TAP) begin
        fetch_tap <= 2'd0;
        fetch_antenna <= fetch_antenna + 2'd1;
      end else begin
        fetch_tap <= fetch_tap + 2'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (fetch_begin) begin
      fetch_slot <= beat_slot;
      fetch_half <= beat_half;
      fetch_bank <= beat_bank;
      fetch_alpha <= beat_alpha;
    end
  end

  // the first step of a symbol's first beat
  reg fetch_first;

  always @(posedge clk) begin
    if (!rst_n)
      fetch_first <= 1'b0;
    else if (fetch_begin)
      fetch_first <= beat_first;
    else if (fetch_active)
      fetch_first <= 1'b0;
  end

  // the element of the next fetch is looked up a cycle ahead
  wire [1:0] step_antenna = (fetch_tap == LAST_TAP) ? fetch_antenna + 2'd1 : fetch_antenna;
  wire [1:0] step_tap = (fetch_tap == LAST_TAP) ? 2'd0 : fetch_tap + 2'd1;
  wire [2:0] upcoming_antenna = fetch_begin ? {beat_half, 2'b00} : {fetch_half, step_antenna};
  wire [1:0] upcoming_tap = fetch_begin ? 2'd0 : step_tap;
  wire [2:0] upcoming_element;
  reg  [2:0] fetch_element;

  sic_column_taps #(.NUM_TAPS(NUM_TAPS)) u_taps (
    .antenna (upcoming_antenna),
    .tap     (upcoming_tap),
    .element (upcoming_element)
  );

  always @(posedge clk) begin
    fetch_element <= upcoming_element;
  end

  assign basis_slot = fetch_slot;
  assign basis_element = fetch_element;

  // stage tags
  reg        multiply_valid;
  reg        sum_valid;
  reg        shift_valid;
  reg        blend_valid;
  reg        multiply_first;
  reg        sum_first;
  reg        shift_first;

  always @(posedge clk) begin
    if (!rst_n) begin
      multiply_valid <= 1'b0;
      sum_valid <= 1'b0;
      shift_valid <= 1'b0;
      blend_valid <= 1'b0;
      multiply_first <= 1'b0;
      sum_first <= 1'b0;
      shift_first <= 1'b0;
    end else begin
      multiply_valid <= fetch_active;
      sum_valid <= multiply_valid;
      shift_valid <= sum_valid;
      blend_valid <= shift_valid;
      multiply_first <= fetch_active & fetch_first;
      sum_first <= multiply_first;
      shift_first <= sum_first;
    end
  end

  reg  [1:0] multiply_antenna;
  reg  [1:0] multiply_tap;
  reg        multiply_half;
  reg        multiply_bank;
  reg  [3:0] multiply_alpha;
  reg  [1:0] sum_antenna;
  reg  [1:0] sum_tap;
  reg        sum_half;
  reg        sum_bank;
  reg  [3:0] sum_alpha;
  reg  [4:0] sum_shift;
  reg  [1:0] shift_antenna;
  reg  [1:0] shift_tap;
  reg        shift_half;
  reg        shift_bank;
  reg  [3:0] shift_alpha;
  reg  [4:0] shift_n;
  reg  [1:0] blend_antenna;
  reg  [1:0] blend_tap;
  reg        blend_half;
  reg        blend_bank;

  always @(posedge clk) begin
    multiply_antenna <= fetch_antenna;
    multiply_tap <= fetch_tap;
    multiply_half <= fetch_half;
    multiply_bank <= fetch_bank;
    multiply_alpha <= fetch_alpha;
    sum_antenna <= multiply_antenna;
    sum_tap <= multiply_tap;
    sum_half <= multiply_half;
    sum_bank <= multiply_bank;
    sum_alpha <= multiply_alpha;
    sum_shift <= s_shift;
    shift_antenna <= sum_antenna;
    shift_tap <= sum_tap;
    shift_half <= sum_half;
    shift_bank <= sum_bank;
    shift_alpha <= sum_alpha;
    shift_n <= sum_shift;
    blend_antenna <= shift_antenna;
    blend_tap <= shift_tap;
    blend_half <= shift_half;
    blend_bank <= shift_bank;
  end

  reg [31:0] fetch_basis;

  always @(posedge clk) begin
    fetch_basis <= basis;
  end

  // g, first stage: s times the bytes of B
  wire signed [7:0] b_i_high = fetch_basis[15:8];
  wire signed [7:0] b_q_high = fetch_basis[31:24];
  wire signed [8:0] b_i_low = {1'b0, fetch_basis[7:0]};
  wire signed [8:0] b_q_low = {1'b0, fetch_basis[23:16]};

  reg signed [24:0] si_bi_high;
  reg signed [24:0] si_bi_low;
  reg signed [24:0] sq_bq_high;
  reg signed [24:0] sq_bq_low;
  reg signed [24:0] sq_bi_high;
  reg signed [24:0] sq_bi_low;
  reg signed [24:0] si_bq_high;
  reg signed [24:0] si_bq_low;

  always @(posedge clk) begin
    si_bi_high <= s_i * b_i_high;
    si_bi_low <= s_i * b_i_low;
    sq_bq_high <= s_q * b_q_high;
    sq_bq_low <= s_q * b_q_low;
    sq_bi_high <= s_q * b_i_high;
    sq_bi_low <= s_q * b_i_low;
    si_bq_high <= s_i * b_q_high;
    si_bq_low <= s_i * b_q_low;
  end

  // g, second stage: s conj(B)
  wire signed [33:0] si_bi_high_x = si_bi_high;
  wire signed [33:0] si_bi_low_x = si_bi_low;
  wire signed [33:0] sq_bq_high_x = sq_bq_high;
  wire signed [33:0] sq_bq_low_x = sq_bq_low;
  wire signed [33:0] sq_bi_high_x = sq_bi_high;
  wire signed [33:0] sq_bi_low_x = sq_bi_low;
  wire signed [33:0] si_bq_high_x = si_bq_high;
  wire signed [33:0] si_bq_low_x = si_bq_low;

  reg signed [33:0] full_i;
  reg signed [33:0] full_q;

  always @(posedge clk) begin
    full_i <= (si_bi_high_x <<< 8) + si_bi_low_x + (sq_bq_high_x <<< 8) + sq_bq_low_x;
    full_q <= (sq_bi_high_x <<< 8) + sq_bi_low_x - (si_bq_high_x <<< 8) - si_bq_low_x;
  end

  // shift by n and saturate
  wire signed [33:0] shifted_i = full_i >>> shift_n;
  wire signed [33:0] shifted_q = full_q >>> shift_n;

  function [15:0] saturate(input signed [33:0] value);
    begin
      if (value > 34'sd32767)
        saturate = 16'h7fff;
      else if (value < -34'sd32768)
        saturate = 16'h8000;
      else
        saturate = value[15:0];
    end
  endfunction

  // blend state, u of the previous tone for every antenna and tap
  // Every state is fresh (v = 0) from the first step of a new symbol on. The
  // steps ahead of it, which belong to the beat before, still find theirs.
  reg  [31:0]        state [0:STATES-1];
  reg  [STATES-1:0]  state_fresh;
  wire               fresh_all = shift_valid & shift_first;

  wire [4:0]  shift_state = {shift_half, shift_antenna} * NUM_TAPS + shift_tap;
  wire [4:0]  blend_state = {blend_half, blend_antenna} * NUM_TAPS + blend_tap;

  reg [31:0] state_read;
  reg        state_read_fresh;
  integer    state_index;

  always @(*) begin
    state_read = 32'd0;
    state_read_fresh = 1'b1;
    for (state_index = 0; state_index < STATES; state_index = state_index + 1) begin
      if (shift_state == state_index) begin
        state_read = state[state_index];
        state_read_fresh = state_fresh[state_index];
      end
    end
  end

  reg signed [15:0] g_i;
  reg signed [15:0] g_q;
  reg signed [15:0] v_i;
  reg signed [15:0] v_q;
  reg [3:0]         blend_alpha;
  reg [14:0]        blend_round;

  always @(posedge clk) begin
    g_i <= saturate(shifted_i);
    g_q <= saturate(shifted_q);
    v_i <= (fresh_all | state_read_fresh) ? 16'sd0 : state_read[15:0];
    v_q <= (fresh_all | state_read_fresh) ? 16'sd0 : state_read[31:16];
    blend_alpha <= shift_alpha;
    blend_round <= (shift_alpha == 4'd0) ? 15'd0 : (15'd1 << (shift_alpha - 4'd1));
  end

  // blend: u = v + ((g - v + 2^(a-1)) >>> a)
  // The step is rounded half up. A floor here biases every coefficient
  // downward by up to one step per tone, which at large shifts walks the
  // coefficients away from zero on a quiet channel.
  wire signed [17:0] g_i_x = g_i;
  wire signed [17:0] g_q_x = g_q;
  wire signed [17:0] v_i_x = v_i;
  wire signed [17:0] v_q_x = v_q;
  wire signed [17:0] round_x = {3'b000, blend_round};
  wire signed [17:0] step_i = (g_i_x - v_i_x + round_x) >>> blend_alpha;
  wire signed [17:0] step_q = (g_q_x - v_q_x + round_x) >>> blend_alpha;
  wire signed [17:0] u_i = v_i_x + step_i;
  wire signed [17:0] u_q = v_q_x + step_q;

  integer index;
  always @(posedge clk) begin
    for (index = 0; index < STATES; index = index + 1) begin
      if (blend_valid && blend_state == index)
        state[index] <= {u_q[15:0], u_i[15:0]};
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      state_fresh <= {STATES{1'b1}};
    end else begin
      for (index = 0; index < STATES; index = index + 1) begin
        if (fresh_all)
          state_fresh[index] <= 1'b1;
        else if (blend_valid && blend_state == index)
          state_fresh[index] <= 1'b0;
      end
    end
  end

  // coefficient read for the add stage
  assign read_slot = {blend_bank, blend_half};
  assign read_antenna = blend_antenna;
  assign read_tap = blend_tap;

  reg               add_valid;
  reg  [1:0]        add_antenna;
  reg  [1:0]        add_tap;
  reg               add_half;
  reg               add_bank;
  reg signed [15:0] add_u_i;
  reg signed [15:0] add_u_q;
  reg signed [15:0] add_c_i;
  reg signed [15:0] add_c_q;

  always @(posedge clk) begin
    if (!rst_n)
      add_valid <= 1'b0;
    else
      add_valid <= blend_valid;
  end

  always @(posedge clk) begin
    add_antenna <= blend_antenna;
    add_tap <= blend_tap;
    add_half <= blend_half;
    add_bank <= blend_bank;
    add_u_i <= u_i[15:0];
    add_u_q <= u_q[15:0];
    add_c_i <= coefficient[15:0];
    add_c_q <= coefficient[31:16];
  end

  // C = sat16(C + u), written back to the slot
  wire signed [16:0] new_i = {add_c_i[15], add_c_i} + {add_u_i[15], add_u_i};
  wire signed [16:0] new_q = {add_c_q[15], add_c_q} + {add_u_q[15], add_u_q};

  function [15:0] clamp(input signed [16:0] value);
    begin
      if (value[16] != value[15])
        clamp = value[16] ? 16'h8000 : 16'h7fff;
      else
        clamp = value[15:0];
    end
  endfunction

  assign write = add_valid;
  assign write_slot = {add_bank, add_half};
  assign write_antenna = add_antenna;
  assign write_tap = add_tap;
  assign write_data = {clamp(new_q), clamp(new_i)};
  assign write_first = add_antenna == 2'd0 && add_tap == 2'd0;
  assign write_last = add_antenna == 2'd3 && add_tap == LAST_TAP;

  assign busy = scale_active || weight_valid || scale_valid || fetch_begin || fetch_active
                || multiply_valid || sum_valid || shift_valid || blend_valid || add_valid;

endmodule
