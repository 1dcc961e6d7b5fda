module atomic_unit (
  input          clk,
  input          rst_n,
  input          scan_en,

  // column context from the read path
  input          fetch_start,
  input  [5:0]   fetch_id,
  input  [1:0]   fetch_col,
  input          fetch_rmw,
  input  [5:0]   operand_id,
  input  [5:0]   merge_id,
  input  [1:0]   merge_col,
  input          merge_pinned,
  input  [3:0]   merge_cmd,
  input  [1:0]   merge_mask,

  // syndrome and correction stages of the read path
  input  [127:0] syndrome_data,
  input  [15:0]  syndrome_check,
  input  [1:0]   syndrome_uncorrectable,
  input  [127:0] corrected_data,
  input  [1:0]   corrected_uncorrectable,

  // write data buffer, through the write path
  output         buffer_read_en,
  output [8:0]   buffer_read_addr,
  input  [127:0] buffer_data,

  // operand buffer read
  output         opnd_rd_en,
  output [5:0]   opnd_rd_addr,
  input  [127:0] opnd_rd_data,

  // to the read path
  output         rmw_response_write,
  output         compare_failed,

  // pinned write-back, code words of the encode stage
  output         pinned_valid,
  output [143:0] pinned_beat,

  // parked results
  output         park_valid,
  output [8:0]   park_addr,
  output [127:0] park_data,

  // read-modify-write column results
  output         rmw_done_valid,
  output [5:0]   rmw_done_id,
  output         rmw_done_drop
);

  localparam [3:0] CMD_WRITE = 4'd1;
  localparam [3:0] CMD_WRITE_UNLOCK = 4'd3;
  localparam [3:0] CMD_ADD = 4'd5;
  localparam [3:0] CMD_CAS = 4'd6;
  localparam [3:0] CMD_BIT_WRITE = 4'd7;

  // read-modify-write time line
  // phase[k] is high k cycles after the column context is loaded, so beat 0 is at the pins in phase[3].
  wire       start = fetch_start && fetch_rmw;
  reg [8:1]  phase;

  always @(posedge clk) begin
    if (!rst_n)
      phase <= 8'd0;
    else
      phase <= {phase[7:1], start};
  end

  // new data, read three and two cycles before the data cycle
  assign buffer_read_en = start || phase[1];
  assign buffer_read_addr = {fetch_id, fetch_col, phase[1]};

  // hold the buffer beats until the operation stage
  wire [3:0]  hold_clk;
  reg [127:0] hold1;
  reg [127:0] hold2;
  reg [127:0] hold3;
  reg [127:0] hold4;

  genvar step;
  generate
    for (step = 0; step < 4; step = step + 1) begin : g_hold
      clock_gate u_hold_gate (
        .clk       (clk),
        .enable    (phase[step + 2] | phase[step + 3]),
        .scan_en   (scan_en),
        .gated_clk (hold_clk[step])
      );
    end
  endgenerate

  always @(posedge hold_clk[0]) begin
    hold1 <= buffer_data;
  end

  always @(posedge hold_clk[1]) begin
    hold2 <= hold1;
  end

  always @(posedge hold_clk[2]) begin
    hold3 <= hold2;
  end

  always @(posedge hold_clk[3]) begin
    hold4 <= hold3;
  end

  // operand, read at the first pin cycle and held for both beats
  assign opnd_rd_en = phase[4];
  assign opnd_rd_addr = operand_id;

  wire        operand_clk;
  reg [127:0] operand;

  clock_gate u_operand_gate (
    .clk       (clk),
    .enable    (phase[5]),
    .scan_en   (scan_en),
    .gated_clk (operand_clk)
  );

  always @(posedge operand_clk) begin
    operand <= opnd_rd_data;
  end

  // code words as read, next to the correction stage
  wire        raw_clk;
  reg [127:0] raw_data;
  reg [15:0]  raw_check;

  clock_gate u_raw_gate (
    .clk       (clk),
    .enable    (phase[5] | phase[6]),
    .scan_en   (scan_en),
    .gated_clk (raw_clk)
  );

  always @(posedge raw_clk) begin
    raw_data <= syndrome_data;
    raw_check <= syndrome_check;
  end

  // operation stage
  wire beat_valid = phase[6] | phase[7];
  wire beat = phase[7];
  wire target = beat ? merge_mask[1] : merge_mask[0];

  // beat 1 is in the syndrome stage while beat 0 is operated on
  reg  o_column_bad;
  wire column_bad = beat ? o_column_bad : (|corrected_uncorrectable) || (|syndrome_uncorrectable);

  wire [63:0]  sum = corrected_data[63:0] + operand[63:0];
  wire         equal = corrected_data[63:0] == operand[63:0];
  wire [127:0] merged_bits = (corrected_data & ~operand) | (hold4 & operand);

  reg [127:0] result;

  always @(*) begin
    result = corrected_data;
    if (column_bad)
      result = raw_data;
    else if (target) begin
      case (merge_cmd)
        CMD_ADD:
          result[63:0] = sum;
        CMD_CAS:
          if (equal)
            result[63:0] = operand[127:64];
        CMD_BIT_WRITE:
          result = merged_bits;
        CMD_WRITE, CMD_WRITE_UNLOCK:
          result = hold4;
        default:
          result = corrected_data;
      endcase
    end
  end

  wire mismatch = beat_valid && target && !column_bad && merge_cmd == CMD_CAS && !equal;

  assign rmw_response_write = beat_valid && target && (merge_cmd == CMD_ADD || merge_cmd == CMD_CAS);

  wire        operation_clk;
  reg [127:0] o_data;
  reg [15:0]  o_check;

  clock_gate u_operation_gate (
    .clk       (clk),
    .enable    (beat_valid),
    .scan_en   (scan_en),
    .gated_clk (operation_clk)
  );

  always @(posedge operation_clk) begin
    o_data <= result;
    o_check <= raw_check;
  end

  reg [5:0] o_id;
  reg [1:0] o_col;
  reg       o_pinned;
  reg       o_mismatch;

  always @(posedge clk) begin
    if (phase[6]) begin
      o_id <= merge_id;
      o_col <= merge_col;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      o_pinned <= 1'b0;
      o_column_bad <= 1'b0;
      o_mismatch <= 1'b0;
    end else if (beat_valid) begin
      o_pinned <= merge_pinned;
      o_column_bad <= column_bad;
      o_mismatch <= beat ? o_mismatch || mismatch : mismatch;
    end
  end

  assign compare_failed = phase[8] && o_mismatch;

  // parked result, both beats or none
  wire o_valid = phase[7] | phase[8];

  assign park_valid = o_valid && !o_pinned && !o_column_bad;
  assign park_addr = {o_id, o_col, phase[8]};
  assign park_data = o_data;

  assign rmw_done_valid = phase[8] && !o_pinned;
  assign rmw_done_id = o_id;
  assign rmw_done_drop = o_column_bad;

  // encode stage of a pinned column
  // an uncorrectable column keeps its check bits as read, so it still decodes as uncorrectable after the write-back
  wire [15:0] new_check;

  genvar word;
  generate
    for (word = 0; word < 2; word = word + 1) begin : g_encode
      secded_encode u_encode (
        .data  (o_data[64*word +: 64]),
        .check (new_check[8*word +: 8])
      );
    end
  endgenerate

  wire        encode_enable = o_valid && o_pinned;
  wire        encode_clk;
  reg [143:0] e_beat;
  reg         e_valid;

  clock_gate u_encode_gate (
    .clk       (clk),
    .enable    (encode_enable),
    .scan_en   (scan_en),
    .gated_clk (encode_clk)
  );

  always @(posedge encode_clk) begin
    e_beat <= {o_column_bad ? o_check : new_check, o_data};
  end

  always @(posedge clk) begin
    if (!rst_n)
      e_valid <= 1'b0;
    else
      e_valid <= encode_enable;
  end

  assign pinned_valid = e_valid;
  assign pinned_beat = e_beat;

endmodule
