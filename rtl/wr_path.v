module wr_path (
  input          clk,
  input          rst_n,
  input          scan_en,
  // the write latency is at most 22, so bits 7:5 of cfg_wl are not used
  /* verilator lint_off UNUSEDSIGNAL */
  input  [7:0]   cfg_wl,
  /* verilator lint_on UNUSEDSIGNAL */

  // write issue
  input          wri_valid,
  input  [5:0]   wri_id,
  input  [1:0]   wri_col,
  input          wri_pinned,

  // write data buffer read, shared with the atomic unit
  input          buffer_read_en,
  input  [8:0]   buffer_read_addr,
  output [127:0] buffer_data,
  output         wbuf_rd_en,
  output [8:0]   wbuf_rd_addr,
  input  [127:0] wbuf_rd_data,

  // pinned write-back from the atomic unit
  input          pinned_valid,
  input  [143:0] pinned_beat,

  // second buffer read of a WR
  output         write_read_valid,
  output [5:0]   write_read_id,
  output [1:0]   write_read_col,

  // PHY write data
  output         phy_wr_valid,
  output [143:0] phy_wr_data
);

  // write issue queue
  // a pinned write-back comes straight from the atomic pipeline, so only buffer writes are queued
  wire       issue_pop;
  wire [7:0] issue_entry;
  wire [4:0] issue_tap = cfg_wl[4:0] - 5'd4;

  issue_queue #(
    .WIDTH  (8),
    .DEPTH  (10),
    .STAGES (19)
  ) u_issue_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (wri_valid && !wri_pinned),
    .push_data ({wri_id, wri_col}),
    .tap       (issue_tap),
    .pop       (issue_pop),
    .pop_data  (issue_entry)
  );

  // buffer reads, three and two cycles before the data cycle
  reg [7:0] second_entry;
  reg       second_read;

  always @(posedge clk) begin
    if (issue_pop)
      second_entry <= issue_entry;
  end

  always @(posedge clk) begin
    if (!rst_n)
      second_read <= 1'b0;
    else
      second_read <= issue_pop;
  end

  wire write_read = issue_pop || second_read;

  assign write_read_valid = second_read;
  assign write_read_id = second_entry[7:2];
  assign write_read_col = second_entry[1:0];

  assign wbuf_rd_en = write_read || buffer_read_en;
  assign wbuf_rd_addr = issue_pop ? {issue_entry, 1'b0} :
                        second_read ? {second_entry, 1'b1} :
                        buffer_read_addr;

  // buffer data register
  reg read_done;
  reg write_read_done;
  reg write_beat;

  always @(posedge clk) begin
    if (!rst_n) begin
      read_done <= 1'b0;
      write_read_done <= 1'b0;
      write_beat <= 1'b0;
    end else begin
      read_done <= wbuf_rd_en;
      write_read_done <= write_read;
      write_beat <= write_read_done;
    end
  end

  wire        buffer_clk;
  reg [127:0] buffer_beat;

  clock_gate u_buffer_gate (
    .clk       (clk),
    .enable    (read_done),
    .scan_en   (scan_en),
    .gated_clk (buffer_clk)
  );

  always @(posedge buffer_clk) begin
    buffer_beat <= wbuf_rd_data;
  end

  assign buffer_data = buffer_beat;

  // encode
  wire [15:0] write_check;

  genvar word;
  generate
    for (word = 0; word < 2; word = word + 1) begin : g_encode
      secded_encode u_encode (
        .data  (buffer_beat[64*word +: 64]),
        .check (write_check[8*word +: 8])
      );
    end
  endgenerate

  wire [143:0] beat = pinned_valid ? pinned_beat : {write_check, buffer_beat};

  // code words to TSV order
  wire [143:0] tsv_beat;

  genvar interval;
  genvar lane;
  genvar position;
  generate
    for (interval = 0; interval < 2; interval = interval + 1) begin : g_interval
      for (lane = 0; lane < 8; lane = lane + 1) begin : g_lane
        for (position = 0; position < 8; position = position + 1) begin : g_bit
          assign tsv_beat[2*(9*lane + position) + interval] = beat[64*interval + 8*lane + position];
        end
        assign tsv_beat[2*(9*lane + 8) + interval] = beat[128 + 8*interval + lane];
      end
    end
  endgenerate

  // output register
  wire        output_enable = write_beat || pinned_valid;
  wire        output_clk;
  reg [143:0] output_data;
  reg         output_valid;

  clock_gate u_output_gate (
    .clk       (clk),
    .enable    (output_enable),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always @(posedge output_clk) begin
    output_data <= tsv_beat;
  end

  always @(posedge clk) begin
    if (!rst_n)
      output_valid <= 1'b0;
    else
      output_valid <= output_enable;
  end

  assign phy_wr_valid = output_valid;
  assign phy_wr_data = output_data;

endmodule
