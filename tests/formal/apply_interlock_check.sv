// The odd tone's interlock term on the receive stream against apply's queue.
// Whenever the queue has room, the stream has passed the beat two before
// apply's next one, so that term of even_done is 1 whenever start can be.
module apply_interlock_check (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         symbol_start,
  input  wire [10:0]  staged_count,
  input  wire [10:0]  receive_next,
  input  wire [1:0]   slot_base,
  input  wire [3:0]   slot_ready,
  input  wire [3:0]   slot_wait,
  input  wire [31:0]  coefficient,
  input  wire [31:0]  basis,
  input  wire         take
);

  localparam NUM_TAPS = 3;

  wire [8:0]   apply_pair;
  wire [1:0]   coefficient_slot;
  wire [1:0]   coefficient_antenna;
  wire [1:0]   coefficient_tap;
  wire [2:0]   basis_slot;
  wire [2:0]   basis_element;
  wire         head_valid;
  wire [10:0]  head_index;
  wire [8*((NUM_TAPS > 3) ? 20 : 19)-1:0] head_estimate;

  // the column's pop, with a taken beat at receive_next
  wire pop = head_valid && (head_index < receive_next || (take && head_index <= receive_next));

  sic_apply #(.NUM_TAPS(NUM_TAPS)) u_apply (
    .clk                 (clk),
    .rst_n               (rst_n),
    .symbol_start        (symbol_start),
    .staged_count        (staged_count),
    .receive_next        (receive_next),
    .slot_base           (slot_base),
    .apply_pair          (apply_pair),
    .slot_ready          (slot_ready),
    .slot_wait           (slot_wait),
    .coefficient_slot    (coefficient_slot),
    .coefficient_antenna (coefficient_antenna),
    .coefficient_tap     (coefficient_tap),
    .coefficient         (coefficient),
    .basis_slot          (basis_slot),
    .basis_element       (basis_element),
    .basis               (basis),
    .head_valid          (head_valid),
    .head_index          (head_index),
    .head_estimate       (head_estimate),
    .pop                 (pop)
  );

  // reset first
  reg first = 1'b1;

  always @(posedge clk)
    first <= 1'b0;

  always @* begin
    if (first)
      assume (!rst_n);
  end

  // receive stream as the column keeps it
  reg        restart = 1'b1;
  reg        taken = 1'b0;
  reg [10:0] last_receive = 11'd0;

  always @(posedge clk) begin
    restart <= !rst_n || symbol_start;
    taken <= take && rst_n && !symbol_start;
    last_receive <= receive_next;
  end

  always @* begin
    if (!first) begin
      if (restart)
        assume (receive_next == 11'd0);
      else if (taken)
        assume ({1'b0, receive_next} == {1'b0, last_receive} + 12'd1);
      else
        assume (receive_next == last_receive);
    end
  end

  // a symbol has at most 1,020 tones
  always @* begin
    assume (staged_count <= 11'd1020);
    assume (receive_next <= 11'd2040);
  end

  wire receive_term = {1'b0, receive_next} + 12'd1 >= {1'b0, u_apply.next_index};

  // Beats that apply has started and the column has not popped: the one being
  // issued, one in the three stages after its last step, and the queue
  wire        issue_live = u_apply.issuing;
  wire        operand_tail = u_apply.operand_valid && u_apply.operand_last && u_apply.operand_antenna == 2'd3;
  wire        partial_tail = u_apply.partial_valid && u_apply.partial_last && u_apply.partial_antenna == 2'd3;
  wire        product_tail = u_apply.product_valid && u_apply.product_last && u_apply.product_antenna == 2'd3;
  wire        tail_live = operand_tail || partial_tail || product_tail;
  wire [10:0] tail_index = operand_tail ? u_apply.operand_index
                         : partial_tail ? u_apply.partial_index : u_apply.product_index;
  wire        head_live = u_apply.entry_valid[u_apply.read_pointer];
  wire        back_live = u_apply.entry_valid[!u_apply.read_pointer];
  wire [10:0] back_index = u_apply.entry_index[!u_apply.read_pointer];
  wire [2:0]  ahead = (issue_live && u_apply.issue_index >= receive_next)
                      + (tail_live && tail_index >= receive_next)
                      + (head_live && head_index >= receive_next)
                      + (back_live && back_index >= receive_next);

  // Auxiliary invariants, which make the property inductive
  always @* begin
    if (!first) begin
      in_flight_count: assert (u_apply.in_flight == issue_live + tail_live);
      index_range: assert (u_apply.next_index <= 11'd2040);
      live_bound: assert (head_live + back_live + u_apply.in_flight <= 2);
      one_tail: assert (operand_tail + partial_tail + product_tail <= 1);
      issue_last: assert (!issue_live || {1'b0, u_apply.issue_index} + 12'd1 == {1'b0, u_apply.next_index});
      tail_order: assert (!tail_live || tail_index < u_apply.next_index);
      tail_before_issue: assert (!(tail_live && issue_live) || tail_index < u_apply.issue_index);
      queue_order: assert (!(head_live && back_live) || head_index < back_index);
      queue_pointer: assert (head_live || !back_live);
      queue_write: assert (u_apply.write_pointer == (u_apply.read_pointer ^ (head_live && !back_live)));
      queue_before_tail: assert (!(back_live && tail_live) || back_index < tail_index);
      head_before_tail: assert (!(head_live && tail_live) || head_index < tail_index);
      queue_before_issue: assert (!(head_live && issue_live) || head_index < u_apply.issue_index);
      back_before_issue: assert (!(back_live && issue_live) || back_index < u_apply.issue_index);
      queue_started: assert (!head_live || head_index < u_apply.next_index);
      back_started: assert (!back_live || back_index < u_apply.next_index);
      stream_covered: assert ({1'b0, u_apply.next_index} <= {1'b0, receive_next} + {9'd0, ahead});
      issue_passed: assert (!issue_live || !u_apply.issue_passed || receive_next > u_apply.issue_index);
      operand_passed: assert (!u_apply.operand_valid || !u_apply.operand_passed || receive_next > u_apply.operand_index);
      partial_passed: assert (!u_apply.partial_valid || !u_apply.partial_passed || receive_next > u_apply.partial_index);
      product_passed: assert (!u_apply.product_valid || !u_apply.product_passed || receive_next > u_apply.product_index);
    end
  end

  always @* begin
    if (!first && u_apply.room)
      interlock_receive: assert (receive_term);
  end

  // an odd tone starting with the stream just far enough, after an even tone
  // that apply started itself
  reg even_started = 1'b0;

  always @(posedge clk)
    if (!rst_n || symbol_start)
      even_started <= 1'b0;
    else if (u_apply.start && !u_apply.next_tone[0])
      even_started <= 1'b1;

  always @* begin
    odd_starts: cover (!first && even_started && u_apply.start && u_apply.next_tone[0]
                       && {1'b0, receive_next} + 12'd1 == {1'b0, u_apply.next_index});
  end

endmodule
