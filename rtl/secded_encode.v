module secded_encode (
  input  [63:0] data,
  output [7:0]  check
);

  // parity check matrix, column h(index) in bits 8*index+7:8*index
  function [511:0] columns;
    input integer unused;
    integer value;
    integer weight;
    integer bit_index;
    integer next_weight3;
    integer next_weight5;
    begin
      columns = 512'd0;
      next_weight3 = 0;
      next_weight5 = 56;
      for (value = 0; value < 256; value = value + 1) begin
        weight = 0;
        for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1)
          weight = weight + ((value >> bit_index) & 1);
        if (weight == 3) begin
          columns[8*next_weight3 +: 8] = value[7:0];
          next_weight3 = next_weight3 + 1;
        end
        if (weight == 5 && next_weight5 < 64) begin
          columns[8*next_weight5 +: 8] = value[7:0];
          next_weight5 = next_weight5 + 1;
        end
      end
    end
  endfunction

  localparam [511:0] H = columns(0);

  genvar row;
  genvar index;
  generate
    for (row = 0; row < 8; row = row + 1) begin : g_check
      wire [63:0] mask;
      for (index = 0; index < 64; index = index + 1) begin : g_mask
        assign mask[index] = H[8*index + row];
      end
      assign check[row] = ^(data & mask);
    end
  endgenerate

endmodule
