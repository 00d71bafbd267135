// Core reset synchronizer and the registered reset of the partitions and the top.
// core_rst_n clears the synchronizer at once and is released through its two
// flops. In test mode the pin drives the fan-out registers directly so that
// scan controls the reset. Each partition gets a register of its own. The
// unregistered copy clears the cancelled-stream port at once.
module sic_rstgen (
  input  wire       core_clk,
  input  wire       core_rst_n,
  input  wire       test_mode,
  output wire [7:0] column_rst_n,
  output wire       top_rst_n,
  output wire       port_rst_n
);

  wire synced_rst_n;
  wire released_rst_n;

  sic_sync #(.ASYNC_RESET(1)) u_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (1'b1),
    .q     (synced_rst_n)
  );

  assign released_rst_n = test_mode ? core_rst_n : synced_rst_n;

  // Fan-out registers, one for each partition and kept apart in synthesis
  (* keep *) reg [7:0] column_rst_q;
  reg                  top_rst_q;

  always @(posedge core_clk) begin
    column_rst_q <= {8{released_rst_n}};
    top_rst_q <= released_rst_n;
  end

  assign column_rst_n = column_rst_q;
  assign top_rst_n = top_rst_q;
  assign port_rst_n = released_rst_n;

endmodule
