`timescale 1ns/1ps

module write_slot_tb;

  localparam MAX_REQUESTS = 4096;
  localparam MAX_FLITS = 40000;
  localparam MAX_COLUMNS = 16384;

  reg clk = 1'b0;
  reg rst_n = 1'b0;

  always #0.5 clk = ~clk;

  integer write_latency = 9;
  integer request_total = 1500;

  // rsp_path returns a slot at the earliest 8 cycles after wc_valid, shorter delays
  // check that the slot rule does not lean on that margin
  integer response_delay = 8;
  reg [7:0] cfg_wl;
  reg [7:0] cfg_rl;
  reg       init_done = 1'b0;

  reg          sw_req_valid = 1'b0;
  wire         sw_req_ready;
  reg  [127:0] sw_req_flit = 128'd0;
  wire         sw_req_unlock_ready;

  wire         park_valid;
  wire [8:0]   park_addr;
  wire [127:0] park_data;
  wire         wbuf_wr_en;
  wire [8:0]   wbuf_wr_addr;
  wire [127:0] wbuf_wr_data;
  wire         wbuf_rd_en;
  wire [8:0]   wbuf_rd_addr;
  wire [127:0] wbuf_rd_data;

  wire         lk_valid;
  wire [5:0]   lk_id;
  wire [3:0]   lk_cmd;
  wire [2:0]   lk_status;
  wire         lk_unlock_channel;
  wire         lk_rmw;
  wire [3:0]   lk_bank;
  wire [15:0]  lk_row;
  wire [6:0]   lk_col;
  wire [1:0]   lk_ncol;
  wire [7:0]   lk_gmask;

  reg          wri_valid = 1'b0;
  reg  [5:0]   wri_id = 6'd0;
  reg  [1:0]   wri_col = 2'd0;
  reg          wc_valid = 1'b0;
  reg  [5:0]   wc_id = 6'd0;
  reg          done_valid = 1'b0;
  reg  [5:0]   done_id = 6'd0;

  wire         parked_valid;
  wire [5:0]   parked_id;
  wire [1:0]   parked_col;
  wire         write_read_valid;
  wire [5:0]   write_read_id;
  wire [1:0]   write_read_col;
  wire         phy_wr_valid;
  wire [143:0] phy_wr_data;

  req_decode u_req_decode (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (1'b0),
    .cfg_col_bits        (3'd5),
    .cfg_row_bits        (5'd14),
    .cfg_bank_lsb        (6'd10),
    .init_done           (init_done),
    .sw_req_valid        (sw_req_valid),
    .sw_req_ready        (sw_req_ready),
    .sw_req_flit         (sw_req_flit),
    .sw_req_unlock_valid (1'b0),
    .sw_req_unlock_ready (sw_req_unlock_ready),
    .sw_req_unlock_flit  (128'd0),
    .park_valid          (park_valid),
    .park_addr           (park_addr),
    .park_data           (park_data),
    .wbuf_wr_en          (wbuf_wr_en),
    .wbuf_wr_addr        (wbuf_wr_addr),
    .wbuf_wr_data        (wbuf_wr_data),
    .opnd_wr_en          (),
    .opnd_wr_addr        (),
    .opnd_wr_data        (),
    .desc_wr_en          (),
    .desc_wr_addr        (),
    .desc_wr_data        (),
    .lk_valid            (lk_valid),
    .lk_ready_ordinary   (1'b1),
    .lk_ready_unlock     (1'b1),
    .lk_id               (lk_id),
    .lk_cmd              (lk_cmd),
    .lk_status           (lk_status),
    .lk_unlock_channel   (lk_unlock_channel),
    .lk_rmw              (lk_rmw),
    .lk_bank             (lk_bank),
    .lk_row              (lk_row),
    .lk_col              (lk_col),
    .lk_ncol             (lk_ncol),
    .lk_gmask            (lk_gmask),
    .done_valid          (done_valid),
    .done_id             (done_id),
    .write_done_valid    (wc_valid),
    .write_done_id       (wc_id),
    .write_done_col      (wri_col),
    .parked_valid        (parked_valid),
    .parked_id           (parked_id),
    .parked_col          (parked_col),
    .write_read_valid    (write_read_valid),
    .write_read_id       (write_read_id),
    .write_read_col      (write_read_col)
  );

  datapath u_datapath (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (1'b0),
    .cfg_rl                (cfg_rl),
    .cfg_wl                (cfg_wl),
    .rdi_valid             (1'b0),
    .rdi_id                (6'd0),
    .rdi_col               (2'd0),
    .rdi_rmw               (1'b0),
    .rdi_last              (1'b0),
    .rdi_pinned            (1'b0),
    .wri_valid             (wri_valid),
    .wri_id                (wri_id),
    .wri_col               (wri_col),
    .wri_pinned            (1'b0),
    .phy_rd_valid          (1'b0),
    .phy_rd_data           (144'd0),
    .phy_wr_valid          (phy_wr_valid),
    .phy_wr_data           (phy_wr_data),
    .dp_desc_rd_en         (),
    .dp_desc_rd_addr       (),
    .desc_rd_data          (64'd0),
    .opnd_rd_en            (),
    .opnd_rd_addr          (),
    .opnd_rd_data          (128'd0),
    .wbuf_rd_en            (wbuf_rd_en),
    .wbuf_rd_addr          (wbuf_rd_addr),
    .wbuf_rd_data          (wbuf_rd_data),
    .park_valid            (park_valid),
    .park_addr             (park_addr),
    .park_data             (park_data),
    .rbuf_wr_en            (),
    .rbuf_wr_addr          (),
    .rbuf_wr_data          (),
    .rmw_done_valid        (),
    .rmw_done_id           (),
    .rmw_done_drop         (),
    .parked_valid          (parked_valid),
    .parked_id             (parked_id),
    .parked_col            (parked_col),
    .write_read_valid      (write_read_valid),
    .write_read_id         (write_read_id),
    .write_read_col        (write_read_col),
    .dc_valid              (),
    .dc_id                 (),
    .dc_status             (),
    .ecc_corrected_inc     (),
    .ecc_uncorrectable_inc (),
    .ecc_error_valid       (),
    .ecc_error_granule     ()
  );

  sram_array #(
    .WORDS       (512),
    .WIDTH       (128),
    .MACRO_WORDS (128)
  ) u_wr_buffer (
    .clk     (clk),
    .rd_en   (wbuf_rd_en),
    .rd_addr (wbuf_rd_addr),
    .rd_data (wbuf_rd_data),
    .wr_en   (wbuf_wr_en),
    .wr_addr (wbuf_wr_addr),
    .wr_data (wbuf_wr_data)
  );

  integer errors = 0;
  integer cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task fail(input [8*80-1:0] what);
    begin
      errors = errors + 1;
      if (errors < 20)
        $display("FAIL cycle %0d: %0s", cycle, what);
    end
  endtask

  // requests: whole-column WRITEs
  reg [2:0]   req_granule [0:MAX_REQUESTS-1];
  reg [2:0]   req_len     [0:MAX_REQUESTS-1];
  integer     req_first   [0:MAX_REQUESTS-1];
  integer     req_sent    [0:MAX_REQUESTS-1];
  reg [127:0] flits       [0:MAX_FLITS-1];
  integer     req_count = 0;
  integer     flit_count = 0;
  integer     flit_sent = 0;

  task add_write;
    integer columns;
    integer first;
    integer k;
    reg [33:0] addr;
    begin
      first = $urandom % 4;
      columns = 1 + ($urandom % (4 - first));
      addr = {$urandom, $urandom} & ((34'd1 << 28) - 1);
      addr[6:0] = first * 32;
      req_granule[req_count] = 2 * first;
      req_len[req_count] = 2 * columns - 1;
      req_first[req_count] = flit_count;
      flits[flit_count] = {76'd0, addr, 11'(req_count), req_len[req_count], 4'd1};
      flit_count = flit_count + 1;
      for (k = 0; k < 2 * columns; k = k + 1) begin
        flits[flit_count] = {$urandom, $urandom, $urandom, $urandom};
        flit_count = flit_count + 1;
      end
      req_count = req_count + 1;
    end
  endtask

  // switch: valid stays high while flits are left
  integer moved;

  always @(posedge clk) begin
    if (sw_req_valid && sw_req_ready) begin
      for (moved = 0; moved < req_count; moved = moved + 1)
        if (req_first[moved] + req_len[moved] + 1 == flit_sent)
          req_sent[moved] = cycle;
      flit_sent = flit_sent + 1;
    end
    if (!(sw_req_valid && !sw_req_ready)) begin
      sw_req_valid <= rst_n && flit_sent < flit_count;
      sw_req_flit <= flits[flit_sent];
    end
  end

  // lookup: the slot of each request, in arrival order
  integer req_taken = 0;
  integer slot_of [0:MAX_REQUESTS-1];

  always @(posedge clk) begin
    if (rst_n && lk_valid) begin
      if (lk_unlock_channel || lk_cmd != 4'd1 || lk_status != 3'd0 || lk_rmw)
        fail("lookup is not a plain WRITE");
      slot_of[req_taken] = lk_id;
      req_taken = req_taken + 1;
    end
  end

  // scheduler: the columns of each request in order, two cycles apart,
  // once its data flits are in the buffer
  integer col_request [0:MAX_COLUMNS-1];
  integer col_slot    [0:MAX_COLUMNS-1];
  integer col_index   [0:MAX_COLUMNS-1];
  integer col_due     [0:MAX_COLUMNS-1];
  integer col_queued = 0;
  integer col_issued = 0;
  integer col_checked = 0;
  integer queued_request = 0;
  integer last_issue = -10;
  integer scan;
  integer k;

  always @(posedge clk) begin
    while (queued_request < req_taken && req_sent[queued_request] >= 0 && req_sent[queued_request] + 4 <= cycle) begin
      for (k = 0; k <= req_len[queued_request] / 2; k = k + 1) begin
        col_request[col_queued] = queued_request;
        col_slot[col_queued] = slot_of[queued_request];
        col_index[col_queued] = req_granule[queued_request] / 2 + k;
        col_queued = col_queued + 1;
      end
      queued_request = queued_request + 1;
    end
  end

  integer response_time [0:63];
  reg     response_wait [0:63];

  always @(posedge clk) begin
    wri_valid <= 1'b0;
    wc_valid <= 1'b0;
    if (rst_n && col_issued < col_queued && cycle >= last_issue + 2 && ($urandom % 4) != 0) begin
      wri_valid <= 1'b1;
      wri_id <= col_slot[col_issued];
      wri_col <= col_index[col_issued];
      col_due[col_issued] = cycle + 1 + write_latency;
      if (col_issued + 1 == col_queued || col_request[col_issued + 1] != col_request[col_issued]) begin
        wc_valid <= 1'b1;
        wc_id <= col_slot[col_issued];
        response_wait[col_slot[col_issued]] = 1'b1;
        response_time[col_slot[col_issued]] = cycle + 1 + response_delay + ($urandom % 3);
      end
      last_issue = cycle;
      col_issued = col_issued + 1;
    end
  end

  // responses, one a cycle, as soon as rsp_path could send them
  integer found;
  integer answered = 0;

  always @(posedge clk) begin
    done_valid <= 1'b0;
    if (rst_n) begin
      found = -1;
      for (scan = 0; scan < 64; scan = scan + 1)
        if (found < 0 && response_wait[scan] && response_time[scan] <= cycle)
          found = scan;
      if (found >= 0) begin
        done_valid <= 1'b1;
        done_id <= found;
        response_wait[found] = 1'b0;
        answered = answered + 1;
      end
    end
  end

  // write data at the pins, TSV order back to beats
  reg [127:0] pin_beat;
  reg         second_beat = 1'b0;
  integer     lane;
  integer     bit_index;
  integer     interval;
  integer     request;
  reg [127:0] expected;

  always @(posedge clk) begin
    if (rst_n && phy_wr_valid) begin
      for (interval = 0; interval < 2; interval = interval + 1)
        for (lane = 0; lane < 8; lane = lane + 1)
          for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1)
            pin_beat[64*interval + 8*lane + bit_index] = phy_wr_data[2*(9*lane + bit_index) + interval];
      if (col_checked >= col_issued) begin
        fail("write data with no WR");
      end else begin
        if (cycle != col_due[col_checked] + (second_beat ? 1 : 0))
          fail("write data not at WR + WL");
        request = col_request[col_checked];
        expected = flits[req_first[request] + 1 + 2 * col_index[col_checked] - req_granule[request] + (second_beat ? 1 : 0)];
        if (pin_beat != expected) begin
          fail("write data is not the data of its WRITE");
          if (errors < 20)
            $display("  request %0d slot %0d column %0d beat %0d", request, col_slot[col_checked], col_index[col_checked], second_beat);
        end
        if (second_beat)
          col_checked = col_checked + 1;
        second_beat = !second_beat;
      end
    end
  end

  integer t;

  initial begin
    if (!$value$plusargs("wl=%d", write_latency))
      write_latency = 9;
    void'($value$plusargs("requests=%d", request_total));
    void'($value$plusargs("response=%d", response_delay));
    cfg_wl = write_latency;
    cfg_rl = write_latency + 4;
    for (t = 0; t < 64; t = t + 1)
      response_wait[t] = 1'b0;
    for (t = 0; t < request_total; t = t + 1) begin
      req_sent[t] = -1;
      add_write;
    end
    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    repeat (5) @(posedge clk);
    init_done = 1'b1;
    t = 0;
    while ((col_checked < col_queued || req_taken < req_count || answered < req_count) && t < 200000) begin
      @(posedge clk);
      t = t + 1;
    end
    if (t >= 200000)
      fail("requests did not drain");
    $display("WL %0d, response after %0d, %0d WRITEs, %0d columns at the pins: %0d errors", write_latency, response_delay, req_taken, col_checked, errors);
    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL: %0d errors", errors);
    $finish;
  end

endmodule
