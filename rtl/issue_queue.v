module issue_queue #(
  parameter WIDTH = 8,
  parameter DEPTH = 10,
  parameter STAGES = 20
) (
  input              clk,
  input              rst_n,
  input              push,
  input  [WIDTH-1:0] push_data,
  input  [4:0]       tap,
  output             pop,
  output [WIDTH-1:0] pop_data
);

  // issue time line, bit k is the push of k + 1 cycles ago
  // a push leaves the line where it pops, so a later change of the tap on an idle queue cannot pop it twice
  reg  [STAGES-1:0] delay_line;
  wire [STAGES-2:0] tap_select = {{(STAGES - 2){1'b0}}, 1'b1} << tap;

  always @(posedge clk) begin
    if (!rst_n)
      delay_line <= {STAGES{1'b0}};
    else
      delay_line <= {delay_line[STAGES-2:0] & ~tap_select, push};
  end

  assign pop = delay_line[tap];

  // entries in issue order
  // there is no full or empty flag, because every push pops tap + 1 cycles later
  // and the two-cycle command spacing bounds the entries in flight
  reg [WIDTH-1:0] entry [0:DEPTH-1];
  reg [3:0]       write_pointer;
  reg [3:0]       read_pointer;

  always @(posedge clk) begin
    if (push)
      entry[write_pointer] <= push_data;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
    end else begin
      if (push)
        write_pointer <= (write_pointer == DEPTH - 1) ? 4'd0 : write_pointer + 4'd1;
      if (pop)
        read_pointer <= (read_pointer == DEPTH - 1) ? 4'd0 : read_pointer + 4'd1;
    end
  end

  assign pop_data = entry[read_pointer];

endmodule
