// apply against a copy that clears bit 1 of issue_antenna whenever the engine
// is free and no beat starts. Each copy selects its own coefficient and basis,
// which are equal wherever the two selects are.
module apply_antenna_check (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         symbol_start,
  input  wire [10:0]  staged_count,
  input  wire [10:0]  receive_next,
  input  wire [1:0]   slot_base,
  input  wire [3:0]   slot_ready,
  input  wire [3:0]   slot_wait,
  input  wire [31:0]  design_coefficient,
  input  wire [31:0]  design_basis,
  input  wire [31:0]  changed_coefficient,
  input  wire [31:0]  changed_basis,
  input  wire         take
);

  localparam NUM_TAPS = 3;
  localparam ESTIMATE_BITS = (NUM_TAPS > 3) ? 20 : 19;

  wire [8:0]   design_pair;
  wire [1:0]   design_slot;
  wire [1:0]   design_antenna;
  wire [1:0]   design_tap;
  wire [2:0]   design_basis_slot;
  wire [2:0]   design_element;
  wire         design_head_valid;
  wire [10:0]  design_head_index;
  wire [8*ESTIMATE_BITS-1:0] design_head_estimate;
  wire [8:0]   changed_pair;
  wire [1:0]   changed_slot;
  wire [1:0]   changed_antenna;
  wire [1:0]   changed_tap;
  wire [2:0]   changed_basis_slot;
  wire [2:0]   changed_element;
  wire         changed_head_valid;
  wire [10:0]  changed_head_index;
  wire [8*ESTIMATE_BITS-1:0] changed_head_estimate;

  // the column's pop, each copy from its own queue head
  wire design_pop = design_head_valid
                    && (design_head_index < receive_next || (take && design_head_index <= receive_next));
  wire changed_pop = changed_head_valid
                     && (changed_head_index < receive_next || (take && changed_head_index <= receive_next));

  sic_apply #(.NUM_TAPS(NUM_TAPS)) u_design (
    .clk                 (clk),
    .rst_n               (rst_n),
    .symbol_start        (symbol_start),
    .staged_count        (staged_count),
    .receive_next        (receive_next),
    .slot_base           (slot_base),
    .apply_pair          (design_pair),
    .slot_ready          (slot_ready),
    .slot_wait           (slot_wait),
    .coefficient_slot    (design_slot),
    .coefficient_antenna (design_antenna),
    .coefficient_tap     (design_tap),
    .coefficient         (design_coefficient),
    .basis_slot          (design_basis_slot),
    .basis_element       (design_element),
    .basis               (design_basis),
    .head_valid          (design_head_valid),
    .head_index          (design_head_index),
    .head_estimate       (design_head_estimate),
    .pop                 (design_pop)
  );

  sic_apply_mutant #(.NUM_TAPS(NUM_TAPS)) u_changed (
    .clk                 (clk),
    .rst_n               (rst_n),
    .symbol_start        (symbol_start),
    .staged_count        (staged_count),
    .receive_next        (receive_next),
    .slot_base           (slot_base),
    .apply_pair          (changed_pair),
    .slot_ready          (slot_ready),
    .slot_wait           (slot_wait),
    .coefficient_slot    (changed_slot),
    .coefficient_antenna (changed_antenna),
    .coefficient_tap     (changed_tap),
    .coefficient         (changed_coefficient),
    .basis_slot          (changed_basis_slot),
    .basis_element       (changed_element),
    .basis               (changed_basis),
    .head_valid          (changed_head_valid),
    .head_index          (changed_head_index),
    .head_estimate       (changed_head_estimate),
    .pop                 (changed_pop)
  );

  // the bank and the stage answer equal selects alike
  always @* begin
    if (design_slot == changed_slot && design_antenna == changed_antenna && design_tap == changed_tap)
      assume (design_coefficient == changed_coefficient);
    if (design_basis_slot == changed_basis_slot && design_element == changed_element)
      assume (design_basis == changed_basis);
  end

  // Equal state of both copies
  // Control must be equal, and a register that follows the antenna or carries
  // data must be equal while its stage holds a step. The copies start in such
  // a state, and the assertion that they stay in one makes the proof
  // 1-inductive. The names are those of apply's registers.
  wire control_equal = u_design.next_index == u_changed.next_index
                       && u_design.issuing == u_changed.issuing
                       && u_design.issue_index == u_changed.issue_index
                       && u_design.issue_slot == u_changed.issue_slot
                       && u_design.issue_tap == u_changed.issue_tap
                       && u_design.in_flight == u_changed.in_flight
                       && u_design.issue_passed == u_changed.issue_passed
                       && u_design.entry_valid == u_changed.entry_valid
                       && u_design.entry_index[0] == u_changed.entry_index[0]
                       && u_design.entry_index[1] == u_changed.entry_index[1]
                       && u_design.write_pointer == u_changed.write_pointer
                       && u_design.read_pointer == u_changed.read_pointer;

  wire issue_equal = !u_design.issuing
                     || (u_design.issue_antenna == u_changed.issue_antenna
                         && u_design.issue_element == u_changed.issue_element);

  wire operand_equal = u_design.operand_valid == u_changed.operand_valid
                       && u_design.operand_first == u_changed.operand_first
                       && u_design.operand_last == u_changed.operand_last
                       && u_design.operand_index == u_changed.operand_index
                       && u_design.operand_passed == u_changed.operand_passed
                       && (!u_design.operand_valid
                           || (u_design.operand_antenna == u_changed.operand_antenna
                               && u_design.operand_c == u_changed.operand_c
                               && u_design.operand_b == u_changed.operand_b));

  wire partial_equal = u_design.partial_valid == u_changed.partial_valid
                       && u_design.partial_first == u_changed.partial_first
                       && u_design.partial_last == u_changed.partial_last
                       && u_design.partial_index == u_changed.partial_index
                       && u_design.partial_passed == u_changed.partial_passed
                       && (!u_design.partial_valid
                           || (u_design.partial_antenna == u_changed.partial_antenna
                               && u_design.ii_high == u_changed.ii_high && u_design.ii_low == u_changed.ii_low
                               && u_design.qq_high == u_changed.qq_high && u_design.qq_low == u_changed.qq_low
                               && u_design.iq_high == u_changed.iq_high && u_design.iq_low == u_changed.iq_low
                               && u_design.qi_high == u_changed.qi_high && u_design.qi_low == u_changed.qi_low));

  wire product_equal = u_design.product_valid == u_changed.product_valid
                       && u_design.product_first == u_changed.product_first
                       && u_design.product_last == u_changed.product_last
                       && u_design.product_index == u_changed.product_index
                       && u_design.product_passed == u_changed.product_passed
                       && (!u_design.product_valid
                           || (u_design.product_antenna == u_changed.product_antenna
                               && u_design.product_i == u_changed.product_i
                               && u_design.product_q == u_changed.product_q));

  // a step after an antenna's first follows the step before it down the pipeline
  wire steps_follow = (!u_design.issuing || u_design.issue_tap == 2'd0 || u_design.operand_valid)
                      && (!u_design.operand_valid || u_design.operand_first || u_design.partial_valid)
                      && (!u_design.partial_valid || u_design.partial_first || u_design.product_valid);

  wire sum_equal = !u_design.product_valid || u_design.product_first
                   || (u_design.sum_i == u_changed.sum_i && u_design.sum_q == u_changed.sum_q);

  wire queue_equal = u_design.entry_estimate[0] == u_changed.entry_estimate[0]
                     && u_design.entry_estimate[1] == u_changed.entry_estimate[1];

  wire state_equal = control_equal && issue_equal && operand_equal && partial_equal && product_equal
                     && steps_follow && sum_equal && queue_equal;

  reg first = 1'b1;

  always @(posedge clk)
    first <= 1'b0;

  always @* begin
    if (first)
      assume (!rst_n && state_equal);
  end

  // Equal products from equal operands
  // Both copies multiply in the same way, but the solvers cannot show in useful
  // time that two multipliers agree, so this identity is given to them.
  reg operands_equal = 1'b0;

  always @(posedge clk)
    operands_equal <= u_design.operand_c == u_changed.operand_c && u_design.operand_b == u_changed.operand_b;

  always @* begin
    if (operands_equal)
      assume (u_design.ii_high == u_changed.ii_high && u_design.ii_low == u_changed.ii_low
              && u_design.qq_high == u_changed.qq_high && u_design.qq_low == u_changed.qq_low
              && u_design.iq_high == u_changed.iq_high && u_design.iq_low == u_changed.iq_low
              && u_design.qi_high == u_changed.qi_high && u_design.qi_low == u_changed.qi_low);
  end

  // Equal outputs wherever the column uses them
  always @* begin
    if (!first) begin
      stored_state: assert (state_equal);
      queue_out: assert (design_head_valid == changed_head_valid && design_head_index == changed_head_index
                         && (!design_head_valid || design_head_estimate == changed_head_estimate));
      pair_out: assert (design_pair == changed_pair);
      select_out: assert (!u_design.issuing
                          || (design_slot == changed_slot && design_antenna == changed_antenna
                              && design_tap == changed_tap && design_basis_slot == changed_basis_slot
                              && design_element == changed_element));
    end
  end

  // The antennas must part while the engine is idle, and a beat must start
  // from that state and reach the queue, or the proof would be vacuous
  reg parted = 1'b0;

  always @(posedge clk)
    if (!u_design.issuing && u_design.issue_antenna != u_changed.issue_antenna)
      parted <= 1'b1;

  always @* begin
    antenna_differs: cover (!first && !u_design.issuing && u_design.issue_antenna != u_changed.issue_antenna);
    queued_after: cover (!first && parted && u_design.push);
  end

endmodule
