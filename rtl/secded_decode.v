module secded_decode (
  input  [63:0] data,
  input  [7:0]  check,
  output [7:0]  syndrome,
  output        corrected,
  output        uncorrectable
);

  wire [7:0] expected;

  secded_encode u_encode (
    .data  (data),
    .check (expected)
  );

  assign syndrome = check ^ expected;

  function [3:0] ones;
    input [7:0] value;
    integer bit_index;
    begin
      ones = 4'd0;
      for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1)
        if (value[bit_index])
          ones = ones + 4'd1;
    end
  endfunction

  wire [3:0] weight = ones(syndrome);

  // the eight weight-5 columns are exactly the weight-5 values below 0x58
  wire is_column = (weight == 4'd1) || (weight == 4'd3) || (weight == 4'd5 && syndrome < 8'h58);

  assign corrected = is_column;
  assign uncorrectable = (syndrome != 8'd0) && !is_column;

endmodule
