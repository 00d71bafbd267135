// Two-flop synchronizer for one bit
module sic_sync #(
  parameter ASYNC_RESET = 0
) (
  input  wire clk,
  input  wire rst_n,
  input  wire d,
  output wire q
);

  reg stage1;
  reg stage2;

  generate
    if (ASYNC_RESET) begin : g_async
      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          stage1 <= 1'b0;
          stage2 <= 1'b0;
        end else begin
          stage1 <= d;
          stage2 <= stage1;
        end
      end
    end else begin : g_sync
      always @(posedge clk) begin
        if (!rst_n) begin
          stage1 <= 1'b0;
          stage2 <= 1'b0;
        end else begin
          stage1 <= d;
          stage2 <= stage1;
        end
      end
    end
  endgenerate

  assign q = stage2;

endmodule
