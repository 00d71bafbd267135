// apply against a copy whose estimate queue keeps its entries through a reset
// until the next basis marker. Each copy selects its own coefficient and
// basis, which are equal wherever the two selects are.
module apply_queue_reset_check (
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

  reg first = 1'b1;

  always @(posedge clk)
    first <= 1'b0;

  // Rules at the inputs
  // After a reset the column takes no receive beat before a cycle after the
  // first marker, and no tone is staged before it. receive_next restarts at
  // a reset and at a marker, and otherwise steps by one at each taken beat.
  reg        opened = 1'b0;
  reg        restart = 1'b1;
  reg        taken = 1'b0;
  reg [10:0] last_receive = 11'd0;

  always @(posedge clk) begin
    if (!rst_n)
      opened <= 1'b0;
    else if (symbol_start)
      opened <= 1'b1;
    restart <= !rst_n || symbol_start;
    taken <= take && rst_n && !symbol_start;
    last_receive <= receive_next;
  end

  always @* begin
    if (!opened) begin
`ifndef TAKE_FREE
      assume (!take);
`endif
      assume (staged_count == 11'd0);
    end
    if (!first) begin
      if (restart)
        assume (receive_next == 11'd0);
      else if (taken)
        assume ({1'b0, receive_next} == {1'b0, last_receive} + 12'd1);
      else
        assume (receive_next == last_receive);
    end
  end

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
                       && u_design.issue_passed == u_changed.issue_passed;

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

  // The queues' valid bits and pointers may differ from a reset to the next
  // marker, which empties both. Entries are written only by equal pushes at
  // equal pointers, since apply stands idle before that marker, so they stay
  // equal.
  wire entries_equal = u_design.entry_index[0] == u_changed.entry_index[0]
                       && u_design.entry_index[1] == u_changed.entry_index[1]
                       && u_design.entry_estimate[0] == u_changed.entry_estimate[0]
                       && u_design.entry_estimate[1] == u_changed.entry_estimate[1];

  wire pointers_equal = u_design.entry_valid == u_changed.entry_valid
                        && u_design.write_pointer == u_changed.write_pointer
                        && u_design.read_pointer == u_changed.read_pointer;

  wire queue_equal = entries_equal && (!opened || pointers_equal);

  // before the first marker after a reset apply stands idle
  wire idle = opened || (!u_design.issuing && !u_design.operand_valid && !u_design.partial_valid
                         && !u_design.product_valid && u_design.in_flight == 2'd0);

  wire core_equal = control_equal && issue_equal && operand_equal && partial_equal && product_equal
                    && steps_follow && sum_equal;
  wire state_equal = core_equal && queue_equal && idle;

  always @* begin
    if (first)
      assume (!rst_n && core_equal && entries_equal && pointers_equal);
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
`ifndef TAKE_FREE
      stored_state: assert (state_equal);
`endif
      queue_out: assert (!opened
                         || (design_head_valid == changed_head_valid
                             && (!design_head_valid || (design_head_index == changed_head_index
                                                        && design_head_estimate == changed_head_estimate))));
      pop_out: assert (design_pop == changed_pop);
      pair_out: assert (design_pair == changed_pair);
      select_out: assert (!u_design.issuing
                          || (design_slot == changed_slot && design_antenna == changed_antenna
                              && design_tap == changed_tap && design_basis_slot == changed_basis_slot
                              && design_element == changed_element));
    end
  end

  // The queues must part at a reset and a beat must reach the queue after the
  // marker that follows, or the proof would be vacuous
  reg parted = 1'b0;

  always @(posedge clk)
    if (!opened && u_design.entry_valid != u_changed.entry_valid)
      parted <= 1'b1;

  always @* begin
    queue_differs: cover (!first && rst_n && u_design.entry_valid != u_changed.entry_valid);
    queued_after: cover (!first && parted && opened && u_design.push);
  end

endmodule
