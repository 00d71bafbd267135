// Partition for one column: receive path, basis staging, apply, update and banks.
// A receive beat stands one cycle in the input register, where it takes the head of
// apply's estimate queue if the tags match and is cancelled into the residual
// register; otherwise it passes unchanged and st_late pulses. The residual is the
// cancelled beat and also starts the beat's update, which runs on a gated clock.
// A receive symbol is cancelled only with the basis symbol that was staged here
// when it started, and only if the top had not begun another one by then.
module sic_column #(parameter NUM_TAPS = 3) (
  input  wire         core_clk,
  input  wire         rst_n,

  input  wire         rx_valid,
  input  wire         rx_sos,
  input  wire         rx_half,
  input  wire [9:0]   rx_tone,
  input  wire [127:0] rx_data,

  input  wire         bs_valid,
  input  wire         bs_sos,
  input  wire         bs_half,
  input  wire [9:0]   bs_tone,
  input  wire [127:0] bs_data,

  input  wire [15:0]  cfg_mu,
  input  wire [3:0]   cfg_alpha,
  input  wire [31:0]  cfg_delta,
  input  wire         cfg_freeze,
  input  wire         cfg_clear,

  output wire         cx_valid,
  output wire         cx_sos,
  output wire [127:0] cx_data,
  output wire         st_ready,
  output wire         st_late,

  input  wire         scan_en,
  input  wire         test_mode,
  input  wire [1:0]   scan_in,
  output wire [1:0]   scan_out
);

  localparam [3:0] UPDATE_SPACING = 4 * NUM_TAPS - 1;

  // E = A >>> 15 of T products of up to 2^31 each, 20 bits at T = 4
  localparam ESTIMATE_BITS = (NUM_TAPS > 3) ? 20 : 19;

  wire ready;
  wire basis_valid = bs_valid && ready;
  wire basis_start = basis_valid && bs_sos;

  // bs_sos without this column's first beat: the top has begun a basis symbol
  // whose beats have not reached this column yet
  reg basis_stale;

  always @(posedge core_clk) begin
    if (!rst_n)
      basis_stale <= 1'b1;
    else if (basis_start)
      basis_stale <= 1'b0;
    else if (bs_sos)
      basis_stale <= 1'b1;
  end

  // configuration snapshot, taken with the basis symbol
  reg       basis_freeze;
  reg       basis_clear;
  reg [3:0] basis_alpha;

  always @(posedge core_clk) begin
    if (!rst_n) begin
      basis_freeze <= 1'b1;
      basis_clear <= 1'b0;
    end else if (basis_start) begin
      basis_freeze <= cfg_freeze;
      basis_clear <= cfg_clear;
    end
  end

  always @(posedge core_clk) begin
    if (basis_start)
      basis_alpha <= cfg_alpha;
  end

  // stage
  wire [1:0]  next_base;
  wire [1:0]  slot_base;
  wire [2:0]  apply_basis_slot;
  wire [2:0]  apply_basis_element;
  wire [31:0] apply_basis;
  wire [2:0]  update_basis_slot;
  wire [2:0]  update_basis_element;
  wire [31:0] update_basis;
  wire [2:0]  norm_slot;
  wire [2:0]  norm_antenna;
  wire [15:0] norm_w;
  wire [4:0]  norm_n;
  wire        staged_sos;
  wire [10:0] staged_count;
  wire [10:0] norm_count;

  sic_stage #(.NUM_TAPS(NUM_TAPS)) u_stage (
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .bs_valid       (basis_valid),
    .bs_sos         (bs_sos),
    .bs_half        (bs_half),
    .bs_tone        (bs_tone),
    .bs_data        (bs_data),
    .next_base      (next_base),
    .slot_base      (slot_base),
    .cfg_mu         (cfg_mu),
    .cfg_delta      (cfg_delta),
    .apply_slot     (apply_basis_slot),
    .apply_element  (apply_basis_element),
    .apply_basis    (apply_basis),
    .update_slot    (update_basis_slot),
    .update_element (update_basis_element),
    .update_basis   (update_basis),
    .norm_slot      (norm_slot),
    .norm_antenna   (norm_antenna),
    .norm_w         (norm_w),
    .norm_n         (norm_n),
    .staged_sos     (staged_sos),
    .staged_count   (staged_count),
    .norm_count     (norm_count)
  );

  // input register
  reg         in_valid;
  reg         in_sos;
  reg         in_half;
  reg [9:0]   in_tone;
  reg [127:0] in_data;
  reg         in_stale;

  always @(posedge core_clk) begin
    if (!rst_n)
      in_valid <= 1'b0;
    else
      in_valid <= rx_valid && ready;
  end

  always @(posedge core_clk) begin
    in_sos <= rx_sos;
    in_half <= rx_half;
    in_tone <= rx_tone;
    in_data <= rx_data;
    in_stale <= basis_stale;
  end

  // receive symbol state
  reg        receive_open;
  reg [10:0] receive_next;
  reg        receive_freeze;
  reg [3:0]  receive_alpha;
  reg [3:0]  update_gap;
  reg        receive_basis;
  reg [1:0]  receive_base;

  wire         head_valid;
  wire [10:0]  head_index;
  wire [8*ESTIMATE_BITS-1:0] head_estimate;

  // The beat takes its estimate only if the update can take the beat as well,
  // and never in the cycle in which this column's next basis symbol starts,
  // since the queue then still holds the old symbol's estimates.
  wire [10:0] beat = {in_tone, in_half};
  wire        take = in_valid && (in_sos || receive_open);
  wire        frozen = in_sos ? basis_freeze : receive_freeze;
  wire        own_basis = in_sos ? !in_stale : receive_basis;
  wire        normalized = norm_count > {1'b0, in_tone};
  wire        hit = take && own_basis && !staged_sos && head_valid && head_index == beat && normalized
                    && (frozen || update_gap == 4'd0);
  wire        accept = hit && !frozen;
  wire        pop = head_valid && (head_index < receive_next || (take && head_index <= beat));
  wire        receive_start = take && in_sos;

  always @(posedge core_clk) begin
    if (!rst_n) begin
      receive_open <= 1'b0;
      receive_next <= 11'd0;
      receive_freeze <= 1'b1;
      update_gap <= 4'd0;
      receive_basis <= 1'b0;
      receive_base <= 2'd0;
    end else begin
      if (staged_sos) begin
        receive_open <= 1'b0;
        receive_next <= 11'd0;
      end else if (take) begin
        receive_open <= 1'b1;
        receive_next <= beat + 11'd1;
      end

      if (receive_start) begin
        receive_freeze <= basis_freeze;
        receive_basis <= !in_stale;
        receive_base <= slot_base;
      end

      if (accept)
        update_gap <= UPDATE_SPACING;
      else if (update_gap != 4'd0)
        update_gap <= update_gap - 4'd1;
    end
  end

  always @(posedge core_clk) begin
    if (receive_start)
      receive_alpha <= basis_alpha;
  end

  // Stage slots. The beat in the input register and the last beat started may
  // still be reading their slots when the next basis symbol starts, so its
  // tones 0 and 1 go to a pair of slots that holds neither.
  wire [2:0] in_slot = {in_tone[2:1] ^ (in_sos ? slot_base : receive_base), in_tone[0]};
  reg  [2:0] update_slot;

  always @(posedge core_clk) begin
    if (!rst_n)
      update_slot <= 3'd0;
    else if (accept)
      update_slot <= in_slot;
  end

  wire [1:0] anchor_pair = in_valid ? in_slot[2:1] : update_slot[2:1];
  wire [1:0] far_pair = anchor_pair ^ 2'b10;
  wire       far_taken = in_valid && update_slot[2:1] == far_pair;

  assign next_base = far_taken ? anchor_pair ^ 2'b01 : far_pair;

  // R = sat16(Y - E) per antenna and component
  wire [127:0] cancelled;

  genvar i;
  generate
    for (i = 0; i < 8; i = i + 1) begin : g_component
      wire signed [19:0] y = $signed(in_data[16*i+15:16*i]);
      wire signed [19:0] e = $signed(head_estimate[ESTIMATE_BITS*i +: ESTIMATE_BITS]);
      wire signed [19:0] difference = y - e;

      assign cancelled[16*i+15:16*i] = (difference > 20'sd32767) ? 16'h7fff
                                     : (difference < -20'sd32768) ? 16'h8000
                                     : difference[15:0];
    end
  endgenerate

  // residual register
  reg         residual_valid;
  reg         residual_sos;
  reg         late;
  reg [127:0] residual;

  always @(posedge core_clk) begin
    if (!rst_n) begin
      residual_valid <= 1'b0;
      late <= 1'b0;
    end else begin
      residual_valid <= in_valid;
      late <= in_valid && !hit;
    end
  end

  always @(posedge core_clk) begin
    residual_sos <= in_sos;
    residual <= hit ? cancelled : in_data;
  end

  // output register, zero between beats for the merge
  // out_data holds the complement, so the flops' inverted outputs drive the pins.
  reg         out_valid;
  reg         out_sos;
  reg [127:0] out_data;

  always @(posedge core_clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_sos <= 1'b0;
    end else begin
      out_valid <= residual_valid;
      out_sos <= residual_valid && residual_sos;
    end
  end

  always @(posedge core_clk) begin
    out_data <= ~(residual & {128{residual_valid}});
  end

  assign cx_valid = out_valid;
  assign cx_sos = out_sos;
  assign cx_data = ~out_data;
  assign st_late = late;
  assign st_ready = ready;
  assign scan_out = 2'b00;

  // apply
  wire [8:0]  apply_pair;
  wire [3:0]  slot_ready;
  wire [3:0]  slot_wait;
  wire [1:0]  apply_coefficient_slot;
  wire [1:0]  apply_coefficient_antenna;
  wire [1:0]  apply_coefficient_tap;
  wire [31:0] apply_coefficient;

  sic_apply #(.NUM_TAPS(NUM_TAPS), .ESTIMATE_BITS(ESTIMATE_BITS)) u_apply (
    .clk                 (core_clk),
    .rst_n               (rst_n),
    .symbol_start        (staged_sos),
    .staged_count        (staged_count),
    .receive_next        (receive_next),
    .slot_base           (slot_base),
    .apply_pair          (apply_pair),
    .slot_ready          (slot_ready),
    .slot_wait           (slot_wait),
    .coefficient_slot    (apply_coefficient_slot),
    .coefficient_antenna (apply_coefficient_antenna),
    .coefficient_tap     (apply_coefficient_tap),
    .coefficient         (apply_coefficient),
    .basis_slot          (apply_basis_slot),
    .basis_element       (apply_basis_element),
    .basis               (apply_basis),
    .head_valid          (head_valid),
    .head_index          (head_index),
    .head_estimate       (head_estimate),
    .pop                 (pop)
  );

  // update, behind the clock gate
  wire        update_busy;
  wire        update_clk;
  wire [1:0]  update_read_slot;
  wire [1:0]  update_read_antenna;
  wire [1:0]  update_read_tap;
  wire [31:0] update_coefficient;
  wire        update_write;
  wire [1:0]  update_write_slot;
  wire [1:0]  update_write_antenna;
  wire [1:0]  update_write_tap;
  wire [31:0] update_write_data;
  wire        update_write_first;
  wire        update_write_last;

  // open while adapting, in reset, or until the pipeline drains
  wire update_enable = !rst_n || !basis_freeze || !receive_freeze || update_busy;

  sic_clock_gate u_update_gate (
    .clk         (core_clk),
    .enable      (update_enable),
    .test_enable (test_mode),
    .gated_clk   (update_clk)
  );

  sic_update #(.NUM_TAPS(NUM_TAPS)) u_update (
    .clk            (update_clk),
    .rst_n          (rst_n),
    .start          (accept),
    .start_tone     (in_tone),
    .start_slot     (in_slot),
    .start_half     (in_half),
    .start_alpha    (in_sos ? basis_alpha : receive_alpha),
    .start_residual (cancelled),
    .symbol_start   (receive_start),
    .busy           (update_busy),
    .norm_slot      (norm_slot),
    .norm_antenna   (norm_antenna),
    .norm_w         (norm_w),
    .norm_n         (norm_n),
    .basis_slot     (update_basis_slot),
    .basis_element  (update_basis_element),
    .basis          (update_basis),
    .read_slot      (update_read_slot),
    .read_antenna   (update_read_antenna),
    .read_tap       (update_read_tap),
    .coefficient    (update_coefficient),
    .write          (update_write),
    .write_slot     (update_write_slot),
    .write_antenna  (update_write_antenna),
    .write_tap      (update_write_tap),
    .write_data     (update_write_data),
    .write_first    (update_write_first),
    .write_last     (update_write_last)
  );

  // coefficient banks
  sic_cbank #(.NUM_TAPS(NUM_TAPS)) u_cbank (
    .clk                  (core_clk),
    .rst_n                (rst_n),
    .test_mode            (test_mode),
    .symbol_start         (staged_sos),
    .symbol_clear         (basis_clear),
    .receive_next         (receive_next),
    .apply_pair           (apply_pair),
    .ready                (ready),
    .slot_ready           (slot_ready),
    .slot_wait            (slot_wait),
    .apply_slot           (apply_coefficient_slot),
    .apply_antenna        (apply_coefficient_antenna),
    .apply_tap            (apply_coefficient_tap),
    .apply_coefficient    (apply_coefficient),
    .update_read_slot     (update_read_slot),
    .update_read_antenna  (update_read_antenna),
    .update_read_tap      (update_read_tap),
    .update_coefficient   (update_coefficient),
    .update_start         (accept),
    .update_start_slot    ({in_tone[1], in_half}),
    .update_write         (update_write),
    .update_write_slot    (update_write_slot),
    .update_write_antenna (update_write_antenna),
    .update_write_tap     (update_write_tap),
    .update_write_data    (update_write_data),
    .update_write_first   (update_write_first),
    .update_write_last    (update_write_last)
  );

endmodule
