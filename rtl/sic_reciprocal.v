// Pipelined reciprocal of a normalized mantissa for the power normalization.
// The divisor is m = 2^15 + in_mantissa and the result is min(floor(2^31 / m), 65535).
// The leading quotient bit is always 1. The first stage forms the remainder after it
// and one radix-2 step, and each of the other seven stages retires two bits by
// restoring radix-4 division, so a mantissa is taken in every cycle and its quotient
// leaves 8 cycles later together with its tag.
module sic_reciprocal #(parameter TAG_WIDTH = 1) (
  input  wire                 core_clk,
  input  wire                 rst_n,
  input  wire                 flush,
  input  wire                 in_valid,
  input  wire [TAG_WIDTH-1:0] in_tag,
  input  wire [14:0]          in_mantissa,
  output wire                 out_valid,
  output wire [TAG_WIDTH-1:0] out_tag,
  output wire [15:0]          out_quotient
);

  localparam STAGES = 8;

  // radix-2 step: partial remainder r (r <= m) to 2r or 2r - m, with the quotient bit on top
  function [16:0] radix2_step(input [15:0] remainder, input [14:0] mantissa);
    reg [16:0] doubled;
    reg [17:0] difference;
    begin
      doubled = {remainder, 1'b0};
      difference = {1'b0, doubled} - {3'b001, mantissa};
      if (difference[17])
        radix2_step = {1'b0, doubled[15:0]};
      else
        radix2_step = {1'b1, difference[15:0]};
    end
  endfunction

  // radix-4 step: 4r - d m for the largest d of 0..3 that leaves it non-negative
  // The three trial differences are formed side by side so that the stage holds one
  // subtraction and a select. The digit stops at 3 where r = m (only for m = 2^15),
  // which is what two radix-2 steps give.
  function [17:0] radix4_step(input [15:0] remainder, input [14:0] mantissa);
    reg [17:0] quadrupled;
    reg [17:0] divisor;
    reg [19:0] minus_one;
    reg [19:0] minus_two;
    reg [19:0] minus_three;
    begin
      quadrupled = {remainder, 2'b00};
      divisor = {3'b001, mantissa};
      minus_one = {2'b00, quadrupled} - {2'b00, divisor};
      minus_two = {2'b00, quadrupled} - {1'b0, divisor, 1'b0};
      minus_three = {2'b00, quadrupled} - {2'b00, divisor} - {1'b0, divisor, 1'b0};
      if (!minus_three[19])
        radix4_step = {2'd3, minus_three[15:0]};
      else if (!minus_two[19])
        radix4_step = {2'd2, minus_two[15:0]};
      else if (!minus_one[19])
        radix4_step = {2'd1, minus_one[15:0]};
      else
        radix4_step = {2'd0, quadrupled[15:0]};
    end
  endfunction

  reg [STAGES-1:0]    valid;
  reg [TAG_WIDTH-1:0] tag       [0:STAGES-1];
  reg [14:0]          divisor   [0:STAGES-1];
  reg [15:0]          remainder [0:STAGES-1];
  reg [14:0]          quotient  [0:STAGES-1];

  // stage valids
  always @(posedge core_clk) begin
    if (!rst_n || flush)
      valid <= {STAGES{1'b0}};
    else
      valid <= {valid[STAGES-2:0], in_valid};
  end

  // first stage: the leading quotient bit leaves 2^16 - m = 2^15 - in_mantissa
  wire [15:0] first_remainder = 16'h8000 - {1'b0, in_mantissa};
  wire [16:0] first_step = radix2_step(first_remainder, in_mantissa);

  always @(posedge core_clk) begin
    tag[0] <= in_tag;
    divisor[0] <= in_mantissa;
    remainder[0] <= first_step[15:0];
    quotient[0] <= {14'd0, first_step[16]};
  end

  // two bits per stage
  // Odd stages hold the complement of tag, divisor and quotient. The flops
  // have only an inverted output, so each stage then reads the one before
  // with no inverter.
  genvar stage;
  generate
    for (stage = 1; stage < STAGES; stage = stage + 1) begin : g_stage
      if (stage % 2 == 1) begin : g_odd
        wire [17:0] step = radix4_step(remainder[stage-1], divisor[stage-1]);

        always @(posedge core_clk) begin
          tag[stage] <= ~tag[stage-1];
          divisor[stage] <= ~divisor[stage-1];
          remainder[stage] <= step[15:0];
          quotient[stage] <= ~{quotient[stage-1][12:0], step[17:16]};
        end
      end else begin : g_even
        wire [17:0] step = radix4_step(remainder[stage-1], ~divisor[stage-1]);

        always @(posedge core_clk) begin
          tag[stage] <= ~tag[stage-1];
          divisor[stage] <= ~divisor[stage-1];
          remainder[stage] <= step[15:0];
          quotient[stage] <= {~quotient[stage-1][12:0], step[17:16]};
        end
      end
    end
  endgenerate

  // m = 2^15 gives all ones, which is the clamp to 65535
  // The last stage is odd and holds the complement.
  assign out_valid = valid[STAGES-1];
  assign out_tag = ~tag[STAGES-1];
  assign out_quotient = {1'b1, ~quotient[STAGES-1]};

endmodule
