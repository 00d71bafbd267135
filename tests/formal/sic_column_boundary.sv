// The partition as the marker proof sees it: a check on its basis inputs and
// free outputs. Free outputs cover whatever the real partition drives, so
// cutting it out can add counterexamples but never hide one.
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

  // Free outputs
  assign cx_valid = $anyseq;
  assign cx_sos = $anyseq;
  assign cx_data = $anyseq;
  assign st_ready = $anyseq;
  assign st_late = $anyseq;
  assign scan_out = $anyseq;

  // The power-up state stands until the first edge, so the check starts after it.
  reg clocked = 1'b0;

  always @(posedge core_clk) begin
    clocked <= 1'b1;
  end

  // Basis marker at the stage's input
  // The stage loads first_half_in from this shift at a marker with its reset
  // released. Its ready qualifier on bs_valid is left out, which only widens
  // the check.
  wire [7:0] first_half_at_start = {7'd0, ~bs_half} << bs_tone[2:0];

  always @* begin
    if (clocked && rst_n && bs_valid && bs_sos) begin
      marker_tone: assert (bs_tone == 10'd0 && !bs_half);
      first_half_bit7: assert (!first_half_at_start[7]);
    end
  end

  // A marker must reach the stage, or the proof would be vacuous
  always @* begin
    if (clocked)
      marker_reached: cover (rst_n && bs_valid && bs_sos);
  end

endmodule
