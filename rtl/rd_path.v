module rd_path (
  input          clk,
  input          rst_n,
  input          scan_en,
  // the read latency is at most 24, so bits 7:5 of cfg_rl are not used
  /* verilator lint_off UNUSEDSIGNAL */
  input  [7:0]   cfg_rl,
  /* verilator lint_on UNUSEDSIGNAL */

  // read issue
  input          rdi_valid,
  input  [5:0]   rdi_id,
  input  [1:0]   rdi_col,
  input          rdi_rmw,
  input          rdi_last,
  input          rdi_pinned,

  // PHY read data
  input          phy_rd_valid,
  input  [143:0] phy_rd_data,

  // descriptor read
  output         dp_desc_rd_en,
  output [6:0]   dp_desc_rd_addr,
  // descriptor bits 63:47 are spare
  /* verilator lint_off UNUSEDSIGNAL */
  input  [63:0]  desc_rd_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // response data buffer write
  output         rbuf_wr_en,
  output [7:0]   rbuf_wr_addr,
  output [127:0] rbuf_wr_data,

  // column context for the atomic unit
  output         fetch_start,
  output [5:0]   fetch_id,
  output [1:0]   fetch_col,
  output         fetch_rmw,
  output [5:0]   operand_id,
  output [5:0]   merge_id,
  output [1:0]   merge_col,
  output         merge_pinned,
  output [3:0]   merge_cmd,
  output [1:0]   merge_mask,

  // syndrome and correction stages
  output [127:0] syndrome_data,
  output [15:0]  syndrome_check,
  output [1:0]   syndrome_uncorrectable,
  output [127:0] corrected_data,
  output [1:0]   corrected_uncorrectable,

  // from the atomic unit
  input          rmw_response_write,
  input          compare_failed,

  // completion
  output         dc_valid,
  output [5:0]   dc_id,
  output [2:0]   dc_status,

  // last column of a read-modify-write parked for its write-back
  output         parked_valid,
  output [5:0]   parked_id,
  output [1:0]   parked_col,

  // error counting
  output [1:0]   ecc_corrected_inc,
  output [1:0]   ecc_uncorrectable_inc,
  output         ecc_error_valid,
  output [29:0]  ecc_error_granule
);

  localparam [3:0] CMD_READ = 4'd0;
  localparam [3:0] CMD_READ_LOCK = 4'd2;

  localparam [2:0] STATUS_OK = 3'd0;
  localparam [2:0] STATUS_CORRECTED = 3'd1;
  localparam [2:0] STATUS_UNCORRECTABLE = 3'd2;
  localparam [2:0] STATUS_COMPARE_FAILED = 3'd5;

  // read issue queue
  // a column leaves the queue four cycles before its first beat is due at the pins
  wire        issue_pop;
  wire [10:0] issue_entry;
  wire [4:0]  issue_tap = cfg_rl[4:0] - 5'd5;

  issue_queue #(
    .WIDTH  (11),
    .DEPTH  (10),
    .STAGES (20)
  ) u_issue_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (rdi_valid),
    .push_data ({rdi_id, rdi_col, rdi_rmw, rdi_last, rdi_pinned}),
    .tap       (issue_tap),
    .pop       (issue_pop),
    .pop_data  (issue_entry)
  );

  // column time line
  // phase[k] is high k cycles after the column leaves the queue, so beat 0 is at the pins in phase[4].
  reg [9:1] phase;

  always @(posedge clk) begin
    if (!rst_n)
      phase <= 9'd0;
    else
      phase <= {phase[8:1], issue_pop};
  end

  // column context, one register per two-cycle step
  reg [5:0] a_id;
  reg [1:0] a_col;
  reg       a_rmw;
  reg       a_last;
  reg       a_pinned;
  reg [5:0] b_id;
  reg [1:0] b_col;
  reg       b_rmw;
  reg       b_last;
  reg       b_pinned;
  reg [5:0] c_id;
  reg [1:0] c_col;
  reg       c_rmw;
  reg       c_last;
  reg       c_pinned;

  always @(posedge clk) begin
    if (issue_pop)
      {a_id, a_col, a_rmw, a_last, a_pinned} <= issue_entry;
    if (phase[2])
      {b_id, b_col, b_rmw, b_last, b_pinned} <= {a_id, a_col, a_rmw, a_last, a_pinned};
    if (phase[4])
      {c_id, c_col, c_rmw, c_last, c_pinned} <= {b_id, b_col, b_rmw, b_last, b_pinned};
  end

  assign fetch_start = phase[1];
  assign fetch_id = a_id;
  assign fetch_col = a_col;
  assign fetch_rmw = a_rmw;
  assign operand_id = c_id;

  // descriptor read, one cycle before the data
  assign dp_desc_rd_en = phase[5];
  assign dp_desc_rd_addr = {c_id, 1'b1};

  // descriptor fields, held for both beats in correction
  wire [3:0] desc_cmd = desc_rd_data[33:30];
  wire [7:0] desc_mask = desc_rd_data[41:34];
  wire [4:0] desc_slot = desc_rd_data[46:42];
  wire [2:0] desc_first = desc_rd_data[2:0];

  wire context_clk;

  clock_gate u_context_gate (
    .clk       (clk),
    .enable    (phase[6]),
    .scan_en   (scan_en),
    .gated_clk (context_clk)
  );

  reg [5:0]  d_id;
  reg [1:0]  d_col;
  reg        d_rmw;
  reg        d_last;
  reg        d_pinned;
  reg [3:0]  d_cmd;
  reg [1:0]  d_mask;
  reg [4:0]  d_slot;
  reg [2:0]  d_index;
  reg [26:0] d_block;

  always @(posedge context_clk) begin
    {d_id, d_col, d_rmw, d_last, d_pinned} <= {c_id, c_col, c_rmw, c_last, c_pinned};
    d_cmd <= desc_cmd;
    d_mask <= desc_mask[{c_col, 1'b0} +: 2];
    d_slot <= desc_slot;
    d_index <= {c_col, 1'b0} - desc_first;
    d_block <= desc_rd_data[29:3];
  end

  assign merge_id = d_id;
  assign merge_col = d_col;
  assign merge_pinned = d_pinned;
  assign merge_cmd = d_cmd;
  assign merge_mask = d_mask;

  // pin register
  wire       pin_clk;
  reg [143:0] pin_data;
  reg         pin_present;

  clock_gate u_pin_gate (
    .clk       (clk),
    .enable    (phase[4] | phase[5]),
    .scan_en   (scan_en),
    .gated_clk (pin_clk)
  );

  always @(posedge pin_clk) begin
    pin_data <= phy_rd_data;
  end

  always @(posedge clk) begin
    if (!rst_n)
      pin_present <= 1'b0;
    else
      pin_present <= phy_rd_valid;
  end

  // TSV order to code words
  wire [63:0] pin_word_data [0:1];
  wire [7:0]  pin_word_check [0:1];

  genvar interval;
  genvar lane;
  genvar position;
  generate
    for (interval = 0; interval < 2; interval = interval + 1) begin : g_interval
      for (lane = 0; lane < 8; lane = lane + 1) begin : g_lane
        for (position = 0; position < 8; position = position + 1) begin : g_bit
          assign pin_word_data[interval][8*lane + position] = pin_data[2*(9*lane + position) + interval];
        end
        assign pin_word_check[interval][lane] = pin_data[2*(9*lane + 8) + interval];
      end
    end
  endgenerate

  // syndrome stage
  // a beat that the PHY did not deliver becomes a zero word with check bits 0x03,
  // whose weight-2 syndrome always decodes as uncorrectable
  // beat 1 after a missing beat 0 is taken as missing too, because a valid beat in that
  // cycle is the late beat 0 and must not be written back with good check bits
  reg         first_missing;
  wire        missing = !pin_present || first_missing;

  always @(posedge clk) begin
    if (!rst_n)
      first_missing <= 1'b0;
    else
      first_missing <= phase[5] && !pin_present;
  end

  wire [15:0] word_syndrome;
  wire [1:0]  word_corrected;
  wire [1:0]  word_uncorrectable;

  genvar word;
  generate
    for (word = 0; word < 2; word = word + 1) begin : g_decode
      secded_decode u_decode (
        .data          (pin_word_data[word]),
        .check         (pin_word_check[word]),
        .syndrome      (word_syndrome[8*word +: 8]),
        .corrected     (word_corrected[word]),
        .uncorrectable (word_uncorrectable[word])
      );
    end
  endgenerate

  wire        syndrome_clk;
  reg [127:0] s_data;
  reg [15:0]  s_check;
  reg [15:0]  s_syndrome;
  reg [1:0]   s_corrected;
  reg [1:0]   s_uncorrectable;

  clock_gate u_syndrome_gate (
    .clk       (clk),
    .enable    (phase[5] | phase[6]),
    .scan_en   (scan_en),
    .gated_clk (syndrome_clk)
  );

  always @(posedge syndrome_clk) begin
    if (missing) begin
      s_data <= 128'd0;
      s_check <= 16'h0303;
      s_syndrome <= 16'h0303;
      s_corrected <= 2'b00;
      s_uncorrectable <= 2'b11;
    end else begin
      s_data <= {pin_word_data[1], pin_word_data[0]};
      s_check <= {pin_word_check[1], pin_word_check[0]};
      s_syndrome <= word_syndrome;
      s_corrected <= word_corrected;
      s_uncorrectable <= word_uncorrectable;
    end
  end

  assign syndrome_data = s_data;
  assign syndrome_check = s_check;
  assign syndrome_uncorrectable = s_uncorrectable;

  // correction stage
  wire [127:0] fixed_data;

  generate
    for (word = 0; word < 2; word = word + 1) begin : g_correct
      secded_correct u_correct (
        .data           (s_data[64*word +: 64]),
        .syndrome       (s_syndrome[8*word +: 8]),
        .corrected_data (fixed_data[64*word +: 64])
      );
    end
  endgenerate

  wire        correction_clk;
  reg [127:0] c_data;
  reg [1:0]   c_corrected;
  reg [1:0]   c_uncorrectable;

  clock_gate u_correction_gate (
    .clk       (clk),
    .enable    (phase[6] | phase[7]),
    .scan_en   (scan_en),
    .gated_clk (correction_clk)
  );

  always @(posedge correction_clk) begin
    c_data <= fixed_data;
    c_corrected <= s_corrected;
    c_uncorrectable <= s_uncorrectable;
  end

  assign corrected_data = c_data;
  assign corrected_uncorrectable = c_uncorrectable;

  // beat in correction
  wire beat_valid = phase[7] | phase[8];
  wire beat = phase[8];
  wire granule_in_mask = beat ? d_mask[1] : d_mask[0];

  // response data of plain reads
  wire plain_read = !d_rmw && (d_cmd == CMD_READ || d_cmd == CMD_READ_LOCK);

  assign rbuf_wr_en = (beat_valid && plain_read && granule_in_mask) || rmw_response_write;
  assign rbuf_wr_addr = {d_slot, d_index + {2'b00, beat}};
  assign rbuf_wr_data = c_data;

  // error counting
  // a read-modify-write rewrites its whole column, so every word of the column counts for it
  wire       counted = beat_valid && (d_rmw || granule_in_mask);
  wire [1:0] counted_corrected = {2{counted}} & c_corrected;
  wire [1:0] counted_uncorrectable = {2{counted}} & c_uncorrectable;

  reg [1:0]  corrected_count;
  reg [1:0]  uncorrectable_count;
  reg        error_valid;
  reg [29:0] error_granule;

  always @(posedge clk) begin
    if (!rst_n) begin
      corrected_count <= 2'd0;
      uncorrectable_count <= 2'd0;
      error_valid <= 1'b0;
    end else begin
      corrected_count <= {1'b0, counted_corrected[0]} + {1'b0, counted_corrected[1]};
      uncorrectable_count <= {1'b0, counted_uncorrectable[0]} + {1'b0, counted_uncorrectable[1]};
      error_valid <= |counted_uncorrectable;
    end
  end

  always @(posedge clk) begin
    if (|counted_uncorrectable)
      error_granule <= {d_block, d_col, beat};
  end

  assign ecc_corrected_inc = corrected_count;
  assign ecc_uncorrectable_inc = uncorrectable_count;
  assign ecc_error_valid = error_valid;
  assign ecc_error_granule = error_granule;

  // column status
  reg       first_corrected;
  reg       first_uncorrectable;
  reg [5:0] column_id;
  reg [1:0] column_col;
  reg       column_last;
  reg       column_parked;
  reg       column_corrected;
  reg       column_uncorrectable;

  always @(posedge clk) begin
    if (phase[7]) begin
      first_corrected <= |counted_corrected;
      first_uncorrectable <= |counted_uncorrectable;
    end
    if (phase[8]) begin
      column_id <= d_id;
      column_col <= d_col;
      column_last <= d_last;
      column_parked <= d_rmw && !d_pinned;
      column_corrected <= first_corrected || (|counted_corrected);
      column_uncorrectable <= first_uncorrectable || (|counted_uncorrectable);
    end
  end

  // status of earlier columns of each request
  reg [63:0] pending_corrected;
  reg [63:0] pending_uncorrectable;

  wire request_corrected = column_corrected || pending_corrected[column_id];
  wire request_uncorrectable = column_uncorrectable || pending_uncorrectable[column_id];

  always @(posedge clk) begin
    if (!rst_n) begin
      pending_corrected <= 64'd0;
      pending_uncorrectable <= 64'd0;
    end else if (phase[9]) begin
      pending_corrected[column_id] <= request_corrected && !column_last;
      pending_uncorrectable[column_id] <= request_uncorrectable && !column_last;
    end
  end

  // completion
  reg       done_valid;
  reg [5:0] done_id;
  reg [2:0] done_status;

  always @(posedge clk) begin
    if (!rst_n)
      done_valid <= 1'b0;
    else
      done_valid <= phase[9] && column_last && !(column_parked && !request_uncorrectable);
  end

  always @(posedge clk) begin
    if (phase[9] && column_last) begin
      done_id <= column_id;
      if (request_uncorrectable)
        done_status <= STATUS_UNCORRECTABLE;
      else if (compare_failed)
        done_status <= STATUS_COMPARE_FAILED;
      else if (request_corrected)
        done_status <= STATUS_CORRECTED;
      else
        done_status <= STATUS_OK;
    end
  end

  assign dc_valid = done_valid;
  assign dc_id = done_id;
  assign dc_status = done_status;

  // a parked request is answered at its write-back and keeps its slot until that has read the buffer
  reg       parked_done;
  reg [1:0] parked_last_col;

  always @(posedge clk) begin
    if (!rst_n)
      parked_done <= 1'b0;
    else
      parked_done <= phase[9] && column_last && column_parked && !request_uncorrectable;
  end

  always @(posedge clk) begin
    if (phase[9] && column_last)
      parked_last_col <= column_col;
  end

  assign parked_valid = parked_done;
  assign parked_id = done_id;
  assign parked_col = parked_last_col;

endmodule
