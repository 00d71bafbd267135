// Reciprocal pipeline of a partition with and without its reset, behind the
// top's reset generation.
module reciprocal_reset_check (
  input  wire        core_clk,
  input  wire        core_rst_n,
  input  wire        test_mode,
  input  wire        flush,
  input  wire        in_valid,
  input  wire [10:0] in_tag,
  input  wire [14:0] in_mantissa
);

  // Core reset in the first cycle, test mode static
  reg [5:0] cycle = 6'd0;
  reg       test_mode_last;

  always @(posedge core_clk) begin
    if (cycle != 6'd63)
      cycle <= cycle + 6'd1;
    test_mode_last <= test_mode;
  end

  always @* begin
    if (cycle == 6'd0)
      assume (!core_rst_n);
    else
      assume (test_mode == test_mode_last);
  end

  // Every core reset lasts the interface's 16 cycles. Task fault lets a reset
  // after the first take 4, which is shorter than the pipeline.
`ifdef SHORT_RESET
  localparam [4:0] RESET_CYCLES = 5'd4;
`else
  localparam [4:0] RESET_CYCLES = 5'd16;
`endif

  reg [4:0] reset_length = 5'd0;

  always @(posedge core_clk) begin
    if (core_rst_n)
      reset_length <= 5'd0;
    else if (reset_length != 5'd31)
      reset_length <= reset_length + 5'd1;
  end

  always @* begin
    if (cycle < 6'd16 || (reset_length != 5'd0 && reset_length < RESET_CYCLES))
      assume (!core_rst_n);
  end

  wire [7:0] column_rst_n;
  wire       top_rst_n;
  wire       port_rst_n;

  sic_rstgen u_rstgen (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .test_mode    (test_mode),
    .column_rst_n (column_rst_n),
    .top_rst_n    (top_rst_n),
    .port_rst_n   (port_rst_n)
  );

  wire rst_n = column_rst_n[0];

  // The pipeline's input comes from a register of the stage with a synchronous
  // reset, so it is 0 in every cycle after an edge with the reset low.
  reg reset_at_last_edge = 1'b1;

  always @(posedge core_clk)
    reset_at_last_edge <= !rst_n;

  always @* begin
    if (reset_at_last_edge)
      assume (!in_valid);
  end

  wire        design_valid;
  wire [10:0] design_tag;
  wire [15:0] design_quotient;
  wire        changed_valid;
  wire [10:0] changed_tag;
  wire [15:0] changed_quotient;

  sic_reciprocal #(.TAG_WIDTH(11)) u_design (
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .flush        (flush),
    .in_valid     (in_valid),
    .in_tag       (in_tag),
    .in_mantissa  (in_mantissa),
    .out_valid    (design_valid),
    .out_tag      (design_tag),
    .out_quotient (design_quotient)
  );

  // The mutant: valids cleared by the flush only
  sic_reciprocal #(.TAG_WIDTH(11)) u_changed (
    .core_clk     (core_clk),
    .rst_n        (1'b1),
    .flush        (flush),
    .in_valid     (in_valid),
    .in_tag       (in_tag),
    .in_mantissa  (in_mantissa),
    .out_valid    (changed_valid),
    .out_tag      (changed_tag),
    .out_quotient (changed_quotient)
  );

  // Equal results wherever the stage takes them
  // The stage registers out_valid with the same synchronous reset and stores a
  // result only with that register set, so out_valid matters only at edges
  // with the reset high, and the tag and quotient only with out_valid. Both
  // copies start from free states, which the first reset clears.
  always @* begin
    if (cycle >= 6'd9 && rst_n) begin
      result_valid: assert (design_valid == changed_valid);
      if (design_valid) begin
        result_tag: assert (design_tag == changed_tag);
        result_quotient: assert (design_quotient == changed_quotient);
      end
    end
  end

  // A reset must catch results in flight, and the pipeline must deliver one
  // after that reset, or the proof would be vacuous
  reg released = 1'b0;
  reg reset_again = 1'b0;

  always @(posedge core_clk) begin
    if (cycle >= 6'd2 && rst_n)
      released <= 1'b1;
    if (released && !rst_n)
      reset_again <= 1'b1;
  end

  always @* begin
    in_flight_at_reset: cover (released && !rst_n && changed_valid && !design_valid);
    result_after_reset: cover (reset_again && rst_n && design_valid && changed_valid);
  end

endmodule
