// Element of tap k of antenna r: the nearest elements of the column, own first,
// ties to the lower index.
module sic_column_taps #(parameter NUM_TAPS = 3) (
  input  wire [2:0] antenna,
  input  wire [1:0] tap,
  output wire [2:0] element
);

  function integer tap_element(input integer row, input integer index);
    integer distance;
    integer found;
    begin
      tap_element = row;
      found = 0;
      for (distance = 0; distance < 8; distance = distance + 1) begin
        if (row - distance >= 0) begin
          if (found == index)
            tap_element = row - distance;
          found = found + 1;
        end
        if (distance > 0 && row + distance < 8) begin
          if (found == index)
            tap_element = row + distance;
          found = found + 1;
        end
      end
    end
  endfunction

  wire [2:0] table_element [0:31];

  genvar r;
  genvar k;
  generate
    for (r = 0; r < 8; r = r + 1) begin : g_antenna
      for (k = 0; k < 4; k = k + 1) begin : g_tap
        localparam [2:0] ELEMENT = (k < NUM_TAPS) ? tap_element(r, k) : r;
        assign table_element[4*r+k] = ELEMENT;
      end
    end
  endgenerate

  assign element = table_element[{antenna, tap}];

endmodule
