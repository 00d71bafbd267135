// The hclk register block cut out of the marker proof: every output is free.
module sic_regs #(parameter NUM_TAPS = 3) (
  input  wire         hclk,
  input  wire         hresetn,

  input  wire         ahb_hsel,
  input  wire [11:0]  ahb_haddr,
  input  wire [1:0]   ahb_htrans,
  input  wire         ahb_hwrite,
  input  wire [2:0]   ahb_hsize,
  input  wire [31:0]  ahb_hwdata,
  input  wire         ahb_hready,
  output wire         ahb_hreadyout,
  output wire [31:0]  ahb_hrdata,
  output wire         ahb_hresp,

  output wire         cfg_request,
  output wire [63:0]  cfg_image,
  input  wire         cfg_acknowledge,

  input  wire         status_request,
  input  wire [269:0] status_word,
  output wire         status_acknowledge,

  input  wire         core_ready
);

  assign ahb_hreadyout = $anyseq;
  assign ahb_hrdata = $anyseq;
  assign ahb_hresp = $anyseq;
  assign cfg_request = $anyseq;
  assign cfg_image = $anyseq;
  assign status_acknowledge = $anyseq;

endmodule
