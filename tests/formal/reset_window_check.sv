// Two merges behind the top's reset fan-out, one of them fed a partition's
// valid and marker made free in the cycle after that partition's reset falls.
module reset_window_check (
  input  wire          core_clk,
  input  wire          core_rst_n,
  input  wire          test_mode,
  input  wire [7:0]    column_cx_valid,
  input  wire [7:0]    column_cx_sos,
  input  wire [1023:0] column_cx_data,
  input  wire [7:0]    free_valid,
  input  wire [7:0]    free_sos
);

  // Core reset in the first cycle, test mode static
  reg [1:0] cycle = 2'd0;
  reg       test_mode_last;

  always @(posedge core_clk) begin
    if (cycle != 2'd3)
      cycle <= cycle + 2'd1;
    test_mode_last <= test_mode;
  end

  always @* begin
    if (cycle == 2'd0)
      assume (!core_rst_n);
    else
      assume (test_mode == test_mode_last);
  end

  // In test mode the pin reaches the fan-out registers directly, so a core reset
  // must cover two edges. The interface asks for 16; the proof takes only two.
  // Task fault drops this to show that the check can fail.
  reg pin_last = 1'b1;
  reg pin_fell = 1'b0;

  always @(posedge core_clk) begin
    pin_last <= core_rst_n;
    pin_fell <= pin_last && !core_rst_n;
  end

`ifndef NO_RESET_LENGTH
  always @* begin
    if (test_mode && pin_fell)
      assume (!core_rst_n);
  end
`endif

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

  // Window: reset low at the last edge and high at the one before
  // Both history registers start at 1, so the first cycle has no window and the
  // second has one whenever the partition's reset came up low.
  reg  [7:0] rst_last = 8'hff;
  reg  [7:0] rst_before = 8'hff;
  wire [7:0] window = ~rst_last & rst_before;

  always @(posedge core_clk) begin
    rst_last <= column_rst_n;
    rst_before <= rst_last;
  end

  wire [7:0] changed_valid = (column_cx_valid & ~window) | (free_valid & window);
  wire [7:0] changed_sos = (column_cx_sos & ~window) | (free_sos & window);

  wire         design_valid;
  wire         design_sos;
  wire [127:0] design_data;
  wire         changed_merge_valid;
  wire         changed_merge_sos;
  wire [127:0] changed_merge_data;

  sic_merge u_design (
    .core_clk        (core_clk),
    .rst_n           (top_rst_n),
    .column_cx_valid (column_cx_valid),
    .column_cx_sos   (column_cx_sos),
    .column_cx_data  (column_cx_data),
    .cx_valid        (design_valid),
    .cx_sos          (design_sos),
    .cx_data         (design_data)
  );

  sic_merge u_changed (
    .core_clk        (core_clk),
    .rst_n           (top_rst_n),
    .column_cx_valid (changed_valid),
    .column_cx_sos   (changed_sos),
    .column_cx_data  (column_cx_data),
    .cx_valid        (changed_merge_valid),
    .cx_sos          (changed_merge_sos),
    .cx_data         (changed_merge_data)
  );

  // Equal merge outputs
  // The two copies start from free states of their own, which leave the merge by
  // its second edge. The design has one start state, so nothing is lost by
  // checking from the third cycle.
  always @* begin
    if (cycle >= 2'd2) begin
      merge_valid: assert (design_valid == changed_merge_valid);
      merge_sos: assert (design_sos == changed_merge_sos);
      merge_data: assert (design_data == changed_merge_data);
    end
  end

  // A reset after a release must open the window on a beat that differs, or the
  // proof would be vacuous
  always @* begin
    if (cycle == 2'd3) begin
      window_func: cover (!test_mode && window[3] && free_valid[3] != column_cx_valid[3]);
      window_test: cover (test_mode && window[3] && free_valid[3] != column_cx_valid[3]);
    end
  end

endmodule
