// Basis staging against a copy whose element counter also counts while idle.
module stage_read_count_check (
  input  wire         core_clk,
  input  wire         rst_n,
  input  wire         bs_valid,
  input  wire         bs_sos,
  input  wire         bs_half,
  input  wire [9:0]   bs_tone,
  input  wire [127:0] bs_data,
  input  wire [1:0]   next_base,
  input  wire [15:0]  cfg_mu,
  input  wire [31:0]  cfg_delta,
  input  wire [2:0]   apply_slot,
  input  wire [2:0]   apply_element,
  input  wire [2:0]   update_slot,
  input  wire [2:0]   update_element,
  input  wire [2:0]   norm_slot,
  input  wire [2:0]   norm_antenna
);

  localparam NUM_TAPS = 3;
  localparam WINDOWS = 9 - NUM_TAPS;

  reg first = 1'b1;

  always @(posedge core_clk)
    first <= 1'b0;

  always @* begin
    if (first)
      assume (!rst_n);
  end

  wire [31:0] design_apply_basis;
  wire [31:0] design_update_basis;
  wire [15:0] design_norm_w;
  wire [4:0]  design_norm_n;
  wire        design_staged_sos;
  wire [10:0] design_staged_count;
  wire [10:0] design_norm_count;
  wire [1:0]  design_slot_base;
  wire [31:0] changed_apply_basis;
  wire [31:0] changed_update_basis;
  wire [15:0] changed_norm_w;
  wire [4:0]  changed_norm_n;
  wire        changed_staged_sos;
  wire [10:0] changed_staged_count;
  wire [10:0] changed_norm_count;
  wire [1:0]  changed_slot_base;

  sic_stage #(.NUM_TAPS(NUM_TAPS)) u_design (
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .bs_valid       (bs_valid),
    .bs_sos         (bs_sos),
    .bs_half        (bs_half),
    .bs_tone        (bs_tone),
    .bs_data        (bs_data),
    .next_base      (next_base),
    .slot_base      (design_slot_base),
    .cfg_mu         (cfg_mu),
    .cfg_delta      (cfg_delta),
    .apply_slot     (apply_slot),
    .apply_element  (apply_element),
    .apply_basis    (design_apply_basis),
    .update_slot    (update_slot),
    .update_element (update_element),
    .update_basis   (design_update_basis),
    .norm_slot      (norm_slot),
    .norm_antenna   (norm_antenna),
    .norm_w         (design_norm_w),
    .norm_n         (design_norm_n),
    .staged_sos     (design_staged_sos),
    .staged_count   (design_staged_count),
    .norm_count     (design_norm_count)
  );

  sic_stage_mutant #(.NUM_TAPS(NUM_TAPS)) u_changed (
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .bs_valid       (bs_valid),
    .bs_sos         (bs_sos),
    .bs_half        (bs_half),
    .bs_tone        (bs_tone),
    .bs_data        (bs_data),
    .next_base      (next_base),
    .slot_base      (changed_slot_base),
    .cfg_mu         (cfg_mu),
    .cfg_delta      (cfg_delta),
    .apply_slot     (apply_slot),
    .apply_element  (apply_element),
    .apply_basis    (changed_apply_basis),
    .update_slot    (update_slot),
    .update_element (update_element),
    .update_basis   (changed_update_basis),
    .norm_slot      (norm_slot),
    .norm_antenna   (norm_antenna),
    .norm_w         (changed_norm_w),
    .norm_n         (changed_norm_n),
    .staged_sos     (changed_staged_sos),
    .staged_count   (changed_staged_count),
    .norm_count     (changed_norm_count)
  );

  // Equal state of both copies
  // Stored state must be equal, and a pipeline register must be equal while its
  // valid is set. The copies start in such a state, and the assertion that they
  // stay in one makes the proof 1-inductive, since the arithmetic of two copies
  // is far too slow to compare over several cycles. The names are those of the
  // stage's registers and must follow their edits.
  wire [63:0] basis_equal;
  wire [WINDOWS*8-1:0] store_equal;
  wire [7:0] reciprocal_equal;

  genvar entry;
  genvar window;
  generate
    for (entry = 0; entry < 64; entry = entry + 1) begin : g_basis
      assign basis_equal[entry] = u_design.basis[entry] == u_changed.basis[entry];
    end
    for (entry = 0; entry < 8; entry = entry + 1) begin : g_slot
      for (window = 0; window < WINDOWS; window = window + 1) begin : g_window
        assign store_equal[entry*WINDOWS+window] =
          u_design.weight[entry][window] == u_changed.weight[entry][window]
          && u_design.exponent[entry][window] == u_changed.exponent[entry][window];
      end
    end
    for (entry = 0; entry < 8; entry = entry + 1) begin : g_reciprocal
      assign reciprocal_equal[entry] =
        u_design.u_reciprocal.valid[entry] == u_changed.u_reciprocal.valid[entry]
        && (!u_design.u_reciprocal.valid[entry]
            || (u_design.u_reciprocal.tag[entry] == u_changed.u_reciprocal.tag[entry]
                && u_design.u_reciprocal.divisor[entry] == u_changed.u_reciprocal.divisor[entry]
                && u_design.u_reciprocal.remainder[entry] == u_changed.u_reciprocal.remainder[entry]
                && u_design.u_reciprocal.quotient[entry] == u_changed.u_reciprocal.quotient[entry]));
    end
  endgenerate

  // stored state
  wire stored_equal = &basis_equal && &store_equal
                      && u_design.recent[0] == u_changed.recent[0]
                      && u_design.recent[1] == u_changed.recent[1]
                      && u_design.mu == u_changed.mu
                      && u_design.delta == u_changed.delta
                      && u_design.normalized == u_changed.normalized;

  // staging and element reader
  wire control_equal = u_design.base == u_changed.base
                       && u_design.first_half_in == u_changed.first_half_in
                       && u_design.staged_sos_q == u_changed.staged_sos_q
                       && u_design.staged_total == u_changed.staged_total
                       && u_design.engine_tone == u_changed.engine_tone
                       && u_design.engine_half == u_changed.engine_half
                       && u_design.reading == u_changed.reading
                       && (!u_design.reading || u_design.read_count == u_changed.read_count);

  // power pipeline
  wire element_equal = u_design.element_valid == u_changed.element_valid
                       && (!u_design.element_valid
                           || (u_design.element == u_changed.element
                               && u_design.element_slot == u_changed.element_slot
                               && u_design.element_index == u_changed.element_index));
  wire square_equal = u_design.square_valid == u_changed.square_valid
                      && (!u_design.square_valid
                          || (u_design.square_upper_i == u_changed.square_upper_i
                              && u_design.square_lower_i == u_changed.square_lower_i
                              && u_design.square_upper_q == u_changed.square_upper_q
                              && u_design.square_lower_q == u_changed.square_lower_q
                              && u_design.square_slot == u_changed.square_slot
                              && u_design.square_index == u_changed.square_index));
  wire power_equal = u_design.power_valid == u_changed.power_valid
                     && (!u_design.power_valid
                         || (u_design.power == u_changed.power
                             && u_design.power_slot == u_changed.power_slot
                             && u_design.power_index == u_changed.power_index));
  wire sum_equal = u_design.sum_valid == u_changed.sum_valid
                   && (!u_design.sum_valid
                       || (u_design.sum == u_changed.sum
                           && u_design.sum_slot == u_changed.sum_slot
                           && u_design.sum_window == u_changed.sum_window));
  wire normal_equal = u_design.normal_valid == u_changed.normal_valid
                      && (!u_design.normal_valid
                          || (u_design.mantissa == u_changed.mantissa
                              && u_design.shift == u_changed.shift
                              && u_design.normal_slot_window == u_changed.normal_slot_window));
  wire product_equal = u_design.product_valid == u_changed.product_valid
                       && (!u_design.product_valid
                           || (u_design.product_high == u_changed.product_high
                               && u_design.product_low == u_changed.product_low
                               && u_design.product_slot_window == u_changed.product_slot_window
                               && u_design.product_shift == u_changed.product_shift));

  wire pipeline_equal = element_equal && square_equal && power_equal && sum_equal
                        && normal_equal && &reciprocal_equal && product_equal;

  wire state_equal = stored_equal && control_equal && pipeline_equal;

  always @* begin
    if (first)
      assume (state_equal);
  end

  // Equal results from equal operands
  // Both copies compute in the same way, but the solvers cannot show in useful
  // time that two multipliers, shifters or dividers agree, so these identities
  // are given to them: each block gives the same result in both copies when its
  // operands are equal.
  reg product_operands_equal = 1'b0;

  always @(posedge core_clk)
    product_operands_equal <= u_design.mu == u_changed.mu
                              && u_design.reciprocal_quotient == u_changed.reciprocal_quotient;

  always @* begin
    if (u_design.element == u_changed.element)
      assume (u_design.upper_i == u_changed.upper_i && u_design.lower_i == u_changed.lower_i
              && u_design.upper_q == u_changed.upper_q && u_design.lower_q == u_changed.lower_q);
    if (u_design.sum == u_changed.sum)
      assume (u_design.sum_zeros == u_changed.sum_zeros && u_design.sum_normal == u_changed.sum_normal);
    if (u_design.mantissa == u_changed.mantissa)
      assume (u_design.u_reciprocal.first_step == u_changed.u_reciprocal.first_step);
    if (u_design.mu == u_changed.mu && u_design.reciprocal_quotient == u_changed.reciprocal_quotient)
      assume (u_design.low_full == u_changed.low_full);
    if (product_operands_equal)
      assume (u_design.product_high == u_changed.product_high);
  end

  genvar step;
  generate
    for (step = 1; step < 8; step = step + 1) begin : g_step
      // odd stages hold the complement, so the step sits in g_odd or g_even
      if (step % 2 == 1) begin : g_odd
        always @* begin
          if (u_design.u_reciprocal.remainder[step-1] == u_changed.u_reciprocal.remainder[step-1]
              && u_design.u_reciprocal.divisor[step-1] == u_changed.u_reciprocal.divisor[step-1])
            assume (u_design.u_reciprocal.g_stage[step].g_odd.step == u_changed.u_reciprocal.g_stage[step].g_odd.step);
        end
      end else begin : g_even
        always @* begin
          if (u_design.u_reciprocal.remainder[step-1] == u_changed.u_reciprocal.remainder[step-1]
              && u_design.u_reciprocal.divisor[step-1] == u_changed.u_reciprocal.divisor[step-1])
            assume (u_design.u_reciprocal.g_stage[step].g_even.step == u_changed.u_reciprocal.g_stage[step].g_even.step);
        end
      end
    end
  endgenerate

  // Equal outputs in every cycle
  always @* begin
    if (!first) begin
      stored_state: assert (state_equal);
      basis_out: assert (design_apply_basis == changed_apply_basis
                         && design_update_basis == changed_update_basis);
      weight_out: assert (design_norm_w == changed_norm_w && design_norm_n == changed_norm_n);
      counts_out: assert (design_staged_sos == changed_staged_sos
                          && design_staged_count == changed_staged_count
                          && design_norm_count == changed_norm_count
                          && design_slot_base == changed_slot_base);
    end
  end

  // The counters must part while idle after a tone, and a window power sum
  // must form, or the proof would be vacuous
  always @* begin
    counter_differs: cover (!first && design_staged_count == 11'd1 && !u_design.reading
                            && u_design.read_count != u_changed.read_count);
    window_summed: cover (!first && u_design.sum_valid && u_changed.sum_valid);
  end

endmodule
