// apply's pair against the receive stream, the rule that the write-buffer
// proofs take for apply_pair. The queue of two and the odd tone's interlock
// each keep apply within reach of the stream.
module cbank_apply_lead_check (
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
  wire [151:0] head_estimate;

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

  always @* begin
    if (!first)
      apply_lead: assert ({1'b0, apply_pair, 2'b00} <= {1'b0, receive_next} + 12'd3);
  end

  // apply must run ahead of the stream
  always @* begin
    apply_ahead: cover (!first && rst_n && apply_pair == 9'd2 && receive_next == 11'd6);
  end

endmodule
