// Estimate datapath of one column: one complex multiply-accumulate per cycle.
// Beats (t, h) are taken in stream order, 4T coefficients each, and their four
// estimates go into a two-entry queue tagged with the beat index 2t + h, where the
// receive beat picks them up. A beat starts once its basis is staged, its slot holds
// the pair, and, for an odd tone, the even tone's update has written its first
// coefficient. Beats that the receive stream has already passed are skipped.
module sic_apply #(
  parameter NUM_TAPS = 3,
  parameter ESTIMATE_BITS = (NUM_TAPS > 3) ? 20 : 19
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         symbol_start,
  input  wire [10:0]  staged_count,
  input  wire [10:0]  receive_next,
  input  wire [1:0]   slot_base,

  // coefficient bank
  output wire [8:0]   apply_pair,
  input  wire [3:0]   slot_ready,
  input  wire [3:0]   slot_wait,
  output wire [1:0]   coefficient_slot,
  output wire [1:0]   coefficient_antenna,
  output wire [1:0]   coefficient_tap,
  input  wire [31:0]  coefficient,

  // basis
  output wire [2:0]   basis_slot,
  output wire [2:0]   basis_element,
  input  wire [31:0]  basis,

  // estimate queue head
  output wire         head_valid,
  output wire [10:0]  head_index,
  output wire [8*ESTIMATE_BITS-1:0] head_estimate,
  input  wire         pop
);

  localparam [1:0] LAST_TAP = NUM_TAPS - 1;
  localparam SUM_BITS = ESTIMATE_BITS + 15;
  localparam signed [SUM_BITS-1:0] ROUNDING = 16384;

  // beat sequencing
  reg  [10:0] next_index;
  reg         issuing;
  reg  [10:0] issue_index;
  reg  [1:0]  issue_antenna;
  reg  [1:0]  issue_tap;
  reg  [1:0]  in_flight;

  // estimate queue
  reg  [1:0]   entry_valid;
  reg  [10:0]  entry_index [0:1];
  reg  [8*ESTIMATE_BITS-1:0] entry_estimate [0:1];
  reg          write_pointer;
  reg          read_pointer;

  wire [9:0]  next_tone = next_index[10:1];
  wire [1:0]  next_slot = {next_index[2], next_index[0]};
  wire        last_step = issuing && issue_antenna == 2'd3 && issue_tap == LAST_TAP;
  wire        engine_free = !issuing || last_step;
  wire        behind = next_index < receive_next;
  wire        staged = staged_count > {1'b0, next_tone};
  wire        even_done = {1'b0, receive_next} + 12'd1 >= {1'b0, next_index}
                          && !slot_wait[next_slot];
  wire        odd_ready = !next_tone[0] || even_done;
  wire [1:0]  queued = {1'b0, entry_valid[0]} + {1'b0, entry_valid[1]};
  wire        room = queued + in_flight < 2'd2;
  wire        start = engine_free && !behind && staged && slot_ready[next_slot]
                      && odd_ready && room;

  wire        complete;
  wire        push;

  always @(posedge clk) begin
    if (!rst_n || symbol_start) begin
      next_index <= 11'd0;
      issuing <= 1'b0;
      issue_antenna <= 2'd0;
      issue_tap <= 2'd0;
      in_flight <= 2'd0;
    end else begin
      if (start) begin
        next_index <= next_index + 11'd1;
        issuing <= 1'b1;
        issue_antenna <= 2'd0;
        issue_tap <= 2'd0;
      end else if (engine_free) begin
        issuing <= 1'b0;
        if (behind)
          next_index <= receive_next;
      end else if (issue_tap == LAST_TAP) begin
        issue_tap <= 2'd0;
        issue_antenna <= issue_antenna + 2'd1;
      end else begin
        issue_tap <= issue_tap + 2'd1;
      end

      if (start && !complete)
        in_flight <= in_flight + 2'd1;
      else if (complete && !start)
        in_flight <= in_flight - 2'd1;
    end
  end

  reg  [2:0]  issue_slot;

  // The receive stream has passed the beat since it started: sticky along the
  // beat's steps, from issue to the last accumulation. Such an estimate is
  // never queued, so that a receive symbol restarted on the same basis cannot
  // take it for its own beat of the same index.
  reg         issue_passed;
  wire        issue_passed_now = issue_passed || receive_next > issue_index;

  always @(posedge clk) begin
    if (!rst_n || start)
      issue_passed <= 1'b0;
    else
      issue_passed <= issue_passed_now;
  end

  always @(posedge clk) begin
    if (start) begin
      issue_index <= next_index;
      issue_slot <= {next_index[3:2] ^ slot_base, next_index[1]};
    end
  end

  assign apply_pair = next_index[10:2];

  // operand reads; the basis element of each step is looked up a cycle ahead
  // to keep the tap table off the path into the stage's basis select
  wire [1:0] step_antenna = (issue_tap == LAST_TAP) ? issue_antenna + 2'd1 : issue_antenna;
  wire [1:0] step_tap = (issue_tap == LAST_TAP) ? 2'd0 : issue_tap + 2'd1;
  wire [2:0] upcoming_antenna = start ? {next_index[0], 2'b00} : {issue_index[0], step_antenna};
  wire [1:0] upcoming_tap = start ? 2'd0 : step_tap;
  wire [2:0] upcoming_element;
  reg  [2:0] issue_element;

  sic_column_taps #(.NUM_TAPS(NUM_TAPS)) u_taps (
    .antenna (upcoming_antenna),
    .tap     (upcoming_tap),
    .element (upcoming_element)
  );

  always @(posedge clk) begin
    issue_element <= upcoming_element;
  end

  assign coefficient_slot = {issue_index[2], issue_index[0]};
  assign coefficient_antenna = issue_antenna;
  assign coefficient_tap = issue_tap;
  assign basis_slot = issue_slot;
  assign basis_element = issue_element;

  // pipeline valids
  reg         operand_valid;
  reg         partial_valid;
  reg         product_valid;
  reg  [1:0]  operand_antenna;
  reg  [1:0]  partial_antenna;
  reg  [1:0]  product_antenna;
  reg         operand_first;
  reg         partial_first;
  reg         product_first;
  reg         operand_last;
  reg         partial_last;
  reg         product_last;
  reg  [10:0] operand_index;
  reg  [10:0] partial_index;
  reg  [10:0] product_index;
  reg         operand_passed;
  reg         partial_passed;
  reg         product_passed;

  always @(posedge clk) begin
    if (!rst_n || symbol_start) begin
      operand_valid <= 1'b0;
      partial_valid <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      operand_valid <= issuing;
      partial_valid <= operand_valid;
      product_valid <= partial_valid;
    end
  end

  always @(posedge clk) begin
    operand_antenna <= issue_antenna;
    operand_first <= issue_tap == 2'd0;
    operand_last <= issue_tap == LAST_TAP;
    operand_index <= issue_index;
    partial_antenna <= operand_antenna;
    partial_first <= operand_first;
    partial_last <= operand_last;
    partial_index <= operand_index;
    product_antenna <= partial_antenna;
    product_first <= partial_first;
    product_last <= partial_last;
    product_index <= partial_index;
    operand_passed <= issue_passed_now;
    partial_passed <= operand_passed || receive_next > operand_index;
    product_passed <= partial_passed || receive_next > partial_index;
  end

  // operand registers
  reg [31:0] operand_c;
  reg [31:0] operand_b;

  always @(posedge clk) begin
    operand_c <= coefficient;
    operand_b <= basis;
  end

  // multiply, first stage: products with the high and low bytes of B
  wire signed [15:0] c_i = operand_c[15:0];
  wire signed [15:0] c_q = operand_c[31:16];
  wire signed [7:0]  b_i_high = operand_b[15:8];
  wire signed [7:0]  b_q_high = operand_b[31:24];
  wire signed [8:0]  b_i_low = {1'b0, operand_b[7:0]};
  wire signed [8:0]  b_q_low = {1'b0, operand_b[23:16]};

  reg signed [23:0] ii_high;
  reg signed [23:0] ii_low;
  reg signed [23:0] qq_high;
  reg signed [23:0] qq_low;
  reg signed [23:0] iq_high;
  reg signed [23:0] iq_low;
  reg signed [23:0] qi_high;
  reg signed [23:0] qi_low;

  always @(posedge clk) begin
    ii_high <= c_i * b_i_high;
    ii_low <= c_i * b_i_low;
    qq_high <= c_q * b_q_high;
    qq_low <= c_q * b_q_low;
    iq_high <= c_i * b_q_high;
    iq_low <= c_i * b_q_low;
    qi_high <= c_q * b_i_high;
    qi_low <= c_q * b_i_low;
  end

  // multiply, second stage: C times B, real and imaginary
  wire signed [32:0] ii_high_x = ii_high;
  wire signed [32:0] ii_low_x = ii_low;
  wire signed [32:0] qq_high_x = qq_high;
  wire signed [32:0] qq_low_x = qq_low;
  wire signed [32:0] iq_high_x = iq_high;
  wire signed [32:0] iq_low_x = iq_low;
  wire signed [32:0] qi_high_x = qi_high;
  wire signed [32:0] qi_low_x = qi_low;

  reg signed [32:0] product_i;
  reg signed [32:0] product_q;

  always @(posedge clk) begin
    product_i <= (ii_high_x <<< 8) + ii_low_x - (qq_high_x <<< 8) - qq_low_x;
    product_q <= (iq_high_x <<< 8) + iq_low_x + (qi_high_x <<< 8) + qi_low_x;
  end

  // accumulate, starting from the rounding constant 2^14
  reg  signed [SUM_BITS-1:0] sum_i;
  reg  signed [SUM_BITS-1:0] sum_q;

  wire signed [SUM_BITS-1:0] product_i_x = product_i;
  wire signed [SUM_BITS-1:0] product_q_x = product_q;
  wire signed [SUM_BITS-1:0] base_i = product_first ? ROUNDING : sum_i;
  wire signed [SUM_BITS-1:0] base_q = product_first ? ROUNDING : sum_q;
  wire signed [SUM_BITS-1:0] total_i = base_i + product_i_x;
  wire signed [SUM_BITS-1:0] total_q = base_q + product_q_x;

  always @(posedge clk) begin
    sum_i <= total_i;
    sum_q <= total_q;
  end

  // estimate E = A >>> 15 into the queue entry being filled
  wire estimate_write = product_valid && product_last;

  assign complete = estimate_write && product_antenna == 2'd3;
  assign push = complete && !product_passed && !(receive_next > product_index);

  integer antenna_index;
  always @(posedge clk) begin
    for (antenna_index = 0; antenna_index < 4; antenna_index = antenna_index + 1) begin
      if (estimate_write && product_antenna == antenna_index)
        entry_estimate[write_pointer][2*ESTIMATE_BITS*antenna_index +: 2*ESTIMATE_BITS] <= {total_q[SUM_BITS-1:15], total_i[SUM_BITS-1:15]};
    end
  end

  always @(posedge clk) begin
    if (push)
      entry_index[write_pointer] <= product_index;
  end

  always @(posedge clk) begin
    if (!rst_n || symbol_start) begin
      entry_valid <= 2'b00;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      if (push) begin
        entry_valid[write_pointer] <= 1'b1;
        write_pointer <= !write_pointer;
      end
      if (pop) begin
        entry_valid[read_pointer] <= 1'b0;
        read_pointer <= !read_pointer;
      end
    end
  end

  assign head_valid = entry_valid[read_pointer];
  assign head_index = entry_index[read_pointer];
  assign head_estimate = entry_estimate[read_pointer];

endmodule
