// Merge of the eight columns' cancelled beats into one stream.
// Two register stages from every column: an OR of each pair of columns, then
// an OR of the four pairs. A column drives zeros when it has no beat, and the
// equal latency of all columns keeps two beats from ever meeting here. Every
// column marks its own first beat as sos, so the stream's sos (beat 0, which is
// always column 0's) is taken from column 0 alone.
module sic_merge (
  input  wire          core_clk,
  input  wire          rst_n,
  input  wire [7:0]    column_cx_valid,
  input  wire [7:0]    column_cx_sos,
  input  wire [1023:0] column_cx_data,
  output wire          cx_valid,
  output wire          cx_sos,
  output wire [127:0]  cx_data
);

  // Pair stage
  reg [3:0]   pair_valid;
  reg         pair_sos;
  reg [511:0] pair_data;

  genvar p;
  generate
    for (p = 0; p < 4; p = p + 1) begin : g_pair
      always @(posedge core_clk) begin
        if (!rst_n) begin
          pair_valid[p] <= 1'b0;
        end else begin
          pair_valid[p] <= column_cx_valid[2*p] | column_cx_valid[2*p+1];
        end
      end

      always @(posedge core_clk) begin
        pair_data[128*p +: 128] <= column_cx_data[256*p +: 128] | column_cx_data[256*p+128 +: 128];
      end
    end
  endgenerate

  always @(posedge core_clk) begin
    if (!rst_n) begin
      pair_sos <= 1'b0;
    end else begin
      pair_sos <= column_cx_valid[0] & column_cx_sos[0];
    end
  end

  // Stream stage
  reg         stream_valid;
  reg         stream_sos;
  reg [127:0] stream_data;

  always @(posedge core_clk) begin
    if (!rst_n) begin
      stream_valid <= 1'b0;
      stream_sos <= 1'b0;
    end else begin
      stream_valid <= |pair_valid;
      stream_sos <= pair_sos;
    end
  end

  always @(posedge core_clk) begin
    stream_data <= pair_data[127:0] | pair_data[255:128] | pair_data[383:256] | pair_data[511:384];
  end

  assign cx_valid = stream_valid;
  assign cx_sos = stream_sos;
  assign cx_data = stream_data;

endmodule
