// Top of the basis marker proof: sic_top with every pin free, from a core reset.
module sos_marker_check (
  input  wire         core_clk,
  input  wire         core_rst_n,
  input  wire         hclk,
  input  wire         hresetn,

  input  wire         rx_valid,
  input  wire         rx_sos,
  input  wire [127:0] rx_data,
  input  wire         bs_valid,
  input  wire         bs_sos,
  input  wire [127:0] bs_data,
  input  wire [255:0] dl_in,

  input  wire         ahb_hsel,
  input  wire [11:0]  ahb_haddr,
  input  wire [1:0]   ahb_htrans,
  input  wire         ahb_hwrite,
  input  wire [2:0]   ahb_hsize,
  input  wire [2:0]   ahb_hburst,
  input  wire [3:0]   ahb_hprot,
  input  wire [31:0]  ahb_hwdata,
  input  wire         ahb_hready,

  input  wire         scan_en,
  input  wire         test_mode,
  input  wire [17:0]  scan_in
);

  // Core reset in the first cycle
  // Only the first cycle is held. Later resets, test mode and every stream
  // input are free, so markers out of place and resets in mid-traffic are
  // covered.
  reg started = 1'b0;

  always @(posedge core_clk) begin
    started <= 1'b1;
  end

  always @* begin
    if (!started)
      assume (!core_rst_n);
  end

  wire         cx_valid;
  wire         cx_sos;
  wire [127:0] cx_data;
  wire [255:0] dl_out;
  wire         ahb_hreadyout;
  wire [31:0]  ahb_hrdata;
  wire         ahb_hresp;
  wire [17:0]  scan_out;

  sic_top u_top (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .rx_valid      (rx_valid),
    .rx_sos        (rx_sos),
    .rx_data       (rx_data),
    .bs_valid      (bs_valid),
    .bs_sos        (bs_sos),
    .bs_data       (bs_data),
    .cx_valid      (cx_valid),
    .cx_sos        (cx_sos),
    .cx_data       (cx_data),
    .dl_in         (dl_in),
    .dl_out        (dl_out),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

endmodule
