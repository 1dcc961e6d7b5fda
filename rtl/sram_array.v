module sram_array #(
  parameter WORDS = 512,
  parameter WIDTH = 128,
  parameter MACRO_WORDS = 128
) (
  input                      clk,
  input                      rd_en,
  input  [$clog2(WORDS)-1:0] rd_addr,
  output [WIDTH-1:0]         rd_data,
  input                      wr_en,
  input  [$clog2(WORDS)-1:0] wr_addr,
  input  [WIDTH-1:0]         wr_data
);

  localparam ROWS = WORDS / MACRO_WORDS;
  localparam COLS = WIDTH / 64;
  localparam MACRO_BITS = $clog2(MACRO_WORDS);
  localparam ROW_BITS = (ROWS > 1) ? $clog2(ROWS) : 1;

  wire [ROW_BITS-1:0] rd_row;
  wire [ROW_BITS-1:0] wr_row;

  generate
    if (ROWS > 1) begin : g_rows
      assign rd_row = rd_addr[$clog2(WORDS)-1 -: ROW_BITS];
      assign wr_row = wr_addr[$clog2(WORDS)-1 -: ROW_BITS];
    end else begin : g_one_row
      assign rd_row = 1'b0;
      assign wr_row = 1'b0;
    end
  endgenerate

  // row select of the word read in the last cycle
  reg [ROW_BITS-1:0] rd_row_q;

  always @(posedge clk) begin
    if (rd_en)
      rd_row_q <= rd_row;
  end

  wire [WIDTH-1:0] row_data [0:ROWS-1];

  genvar row;
  genvar col;
  generate
    for (row = 0; row < ROWS; row = row + 1) begin : g_row
      for (col = 0; col < COLS; col = col + 1) begin : g_col
        if (MACRO_WORDS == 128) begin : g_128
          sram_2p_128x64 u_sram (
            .clk     (clk),
            .rd_en   (rd_en && rd_row == row),
            .rd_addr (rd_addr[MACRO_BITS-1:0]),
            .rd_data (row_data[row][col*64 +: 64]),
            .wr_en   (wr_en && wr_row == row),
            .wr_addr (wr_addr[MACRO_BITS-1:0]),
            .wr_data (wr_data[col*64 +: 64])
          );
        end else begin : g_64
          sram_2p_64x64 u_sram (
            .clk     (clk),
            .rd_en   (rd_en && rd_row == row),
            .rd_addr (rd_addr[MACRO_BITS-1:0]),
            .rd_data (row_data[row][col*64 +: 64]),
            .wr_en   (wr_en && wr_row == row),
            .wr_addr (wr_addr[MACRO_BITS-1:0]),
            .wr_data (wr_data[col*64 +: 64])
          );
        end
      end
    end
  endgenerate

  assign rd_data = row_data[rd_row_q];

endmodule
