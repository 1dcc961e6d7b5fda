module rsp_path (
  input          clk,
  input          rst_n,
  input          scan_en,

  // completions
  input          lc_valid,
  output         lc_ready,
  input  [5:0]   lc_id,
  input  [2:0]   lc_status,
  input          wc_valid,
  input          wb_valid,
  input  [5:0]   wc_id,
  input          dc_valid,
  input  [5:0]   dc_id,
  input  [2:0]   dc_status,
  input          parked_valid,
  input  [5:0]   parked_id,

  // header memory, the completion queue
  output         hdr_wr_en,
  output [5:0]   hdr_wr_addr,
  output [63:0]  hdr_wr_data,
  output         hdr_rd_en,
  output [5:0]   hdr_rd_addr,
  // entries use only bits 8:0 of the word
  /* verilator lint_off UNUSEDSIGNAL */
  input  [63:0]  hdr_rd_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // descriptor read, second priority
  input          dp_desc_rd_en,
  output         rsp_desc_rd_en,
  output [6:0]   rsp_desc_rd_addr,
  // the response fields are bits 22:0 of the even descriptor word
  /* verilator lint_off UNUSEDSIGNAL */
  input  [63:0]  desc_rd_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // response data buffer read
  output         rbuf_rd_en,
  output [7:0]   rbuf_rd_addr,
  input  [127:0] rbuf_rd_data,

  // credits
  input          credit_load_valid,
  input  [7:0]   credit_load_value,
  output [7:0]   credits,
  output         credits_loaded,

  // switch response
  output         sw_rsp_valid,
  output [127:0] sw_rsp_flit,
  input          sw_rsp_credit,

  // request slot return
  output         done_valid,
  output [5:0]   done_id
);

  localparam CMD_READ = 4'd0;
  localparam CMD_READ_LOCK = 4'd2;
  localparam CMD_ADD = 4'd5;
  localparam CMD_CAS = 4'd6;
  localparam STATUS_OK = 3'd0;
  localparam STATUS_CORRECTED = 3'd1;
  localparam STATUS_NOT_LOCKED = 3'd3;
  localparam STATUS_BAD_REQUEST = 3'd4;
  localparam STATUS_COMPARE_FAILED = 3'd5;

  // status of parked results, until their last write-back
  // The read path has the status of a parked result a cycle before bank_sched can grant its first
  // write-back, so the entry is always written before the completion reads it.
  reg  [63:0] parked_corrected;
  reg  [63:0] parked_compare_failed;

  always @(posedge clk) begin
    if (parked_valid) begin
      parked_corrected[parked_id] <= dc_status == STATUS_CORRECTED;
      parked_compare_failed[parked_id] <= dc_status == STATUS_COMPARE_FAILED;
    end
  end

  // completion holding registers
  // bank_sched and datapath completions are at least two cycles apart each,
  // so one register each is enough if the one that waited goes first
  reg       write_pending;
  reg [5:0] write_id;
  reg       write_parked;
  reg       write_waited;
  reg       data_pending;
  reg [5:0] data_id;
  reg [2:0] data_status;
  reg       lock_pending;
  reg [5:0] lock_id;
  reg [2:0] lock_status;

  wire pick_write = write_pending & (write_waited | ~data_pending);
  wire pick_data = data_pending & ~pick_write;
  wire pick_lock = lock_pending & ~write_pending & ~data_pending;

  assign lc_ready = ~lock_pending | pick_lock;

  always @(posedge clk) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      write_waited <= 1'b0;
      data_pending <= 1'b0;
      lock_pending <= 1'b0;
    end else begin
      write_pending <= wc_valid | wb_valid | (write_pending & ~pick_write);
      write_waited <= write_pending & ~pick_write & ~wc_valid & ~wb_valid;
      data_pending <= dc_valid | (data_pending & ~pick_data);
      lock_pending <= (lc_valid & lc_ready) | (lock_pending & ~pick_lock);
    end
  end

  always @(posedge clk) begin
    if (wc_valid | wb_valid) begin
      write_id <= wc_id;
      write_parked <= wb_valid;
    end
    if (dc_valid) begin
      data_id <= dc_id;
      data_status <= dc_status;
    end
    if (lc_valid & lc_ready) begin
      lock_id <= lc_id;
      lock_status <= lc_status;
    end
  end

  // completion queue write
  reg  [6:0] queue_tail;
  reg  [5:0] entry_write_id;
  reg  [2:0] entry_write_status;
  wire [2:0] parked_status = parked_compare_failed[write_id] ? STATUS_COMPARE_FAILED :
                             parked_corrected[write_id] ? STATUS_CORRECTED : STATUS_OK;

  always @(*) begin
    if (pick_write) begin
      entry_write_id = write_id;
      entry_write_status = write_parked ? parked_status : STATUS_OK;
    end else if (pick_data) begin
      entry_write_id = data_id;
      entry_write_status = data_status;
    end else begin
      entry_write_id = lock_id;
      entry_write_status = lock_status;
    end
  end

  assign hdr_wr_en = write_pending | data_pending | lock_pending;
  assign hdr_wr_addr = queue_tail[5:0];
  assign hdr_wr_data = {55'd0, entry_write_status, entry_write_id};

  always @(posedge clk) begin
    if (!rst_n)
      queue_tail <= 7'd0;
    else if (hdr_wr_en)
      queue_tail <= queue_tail + 7'd1;
  end

  // response table
  // up to four responses are fetched ahead of the sender, each by a header
  // memory read and then a descriptor read
  reg  [2:0] table_issue;
  reg  [2:0] table_fill;
  reg  [2:0] table_fetch;
  reg  [2:0] table_ready;
  reg  [2:0] table_head;
  reg  [6:0] queue_head;
  reg        header_returned;
  reg        descriptor_returned;

  reg  [5:0]  entry_id [0:3];
  reg  [2:0]  entry_status [0:3];
  reg  [10:0] entry_tag [0:3];
  reg  [3:0]  entry_cmd [0:3];
  reg  [2:0]  entry_length [0:3];
  reg  [4:0]  entry_slot [0:3];

  wire pop;
  wire queue_empty = queue_tail == queue_head;
  wire table_full = (table_issue[2] != table_head[2]) & (table_issue[1:0] == table_head[1:0]);
  wire fetch_wanted = table_fetch != table_fill;
  wire fetch_granted = fetch_wanted & ~dp_desc_rd_en;

  // a slot popped this cycle can take the next header, to keep one response per cycle
  assign hdr_rd_en = ~queue_empty & (~table_full | pop);
  assign hdr_rd_addr = queue_head[5:0];
  assign rsp_desc_rd_en = fetch_granted;
  assign rsp_desc_rd_addr = {entry_id[table_fetch[1:0]], 1'b0};

  always @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= 7'd0;
      table_issue <= 3'd0;
      table_fill <= 3'd0;
      table_fetch <= 3'd0;
      table_ready <= 3'd0;
      header_returned <= 1'b0;
      descriptor_returned <= 1'b0;
    end else begin
      header_returned <= hdr_rd_en;
      descriptor_returned <= fetch_granted;
      if (hdr_rd_en) begin
        queue_head <= queue_head + 7'd1;
        table_issue <= table_issue + 3'd1;
      end
      if (header_returned)
        table_fill <= table_fill + 3'd1;
      if (fetch_granted)
        table_fetch <= table_fetch + 3'd1;
      if (descriptor_returned)
        table_ready <= table_ready + 3'd1;
    end
  end

  always @(posedge clk) begin
    if (header_returned) begin
      entry_id[table_fill[1:0]] <= hdr_rd_data[5:0];
      entry_status[table_fill[1:0]] <= hdr_rd_data[8:6];
    end
    if (descriptor_returned) begin
      entry_tag[table_ready[1:0]] <= desc_rd_data[10:0];
      entry_cmd[table_ready[1:0]] <= desc_rd_data[14:11];
      entry_length[table_ready[1:0]] <= desc_rd_data[17:15];
      entry_slot[table_ready[1:0]] <= desc_rd_data[22:18];
    end
  end

  // head of the table
  wire [5:0]  head_id = entry_id[table_head[1:0]];
  wire [2:0]  head_status = entry_status[table_head[1:0]];
  wire [10:0] head_tag = entry_tag[table_head[1:0]];
  wire [3:0]  head_cmd = entry_cmd[table_head[1:0]];
  wire [2:0]  head_length = entry_length[table_head[1:0]];
  wire [4:0]  head_slot = entry_slot[table_head[1:0]];

  wire head_valid = table_head != table_ready;
  wire head_read = (head_cmd == CMD_READ) | (head_cmd == CMD_READ_LOCK);
  wire head_atomic = (head_cmd == CMD_ADD) | (head_cmd == CMD_CAS);
  wire head_refused = (head_status == STATUS_NOT_LOCKED) | (head_status == STATUS_BAD_REQUEST);
  wire head_has_data = (head_read | head_atomic) & ~head_refused;
  wire [2:0] head_last_beat = head_read ? head_length : 3'd0;
  wire [3:0] head_flits = head_has_data ? {1'b0, head_last_beat} + 4'd1 : 4'd0;

  // credits
  reg       credit_in;
  reg [7:0] credit_count;
  reg       credit_loaded;

  // the credit pin goes straight into its flop, and the flop needs no reset
  // because it is counted only after a CREDIT load
  always @(posedge clk) begin
    credit_in <= sw_rsp_credit;
  end

  wire credit_available = credit_count != 8'd0;
  wire send = head_valid & credit_available;
  wire credit_return = credit_in & credit_loaded;

  always @(posedge clk) begin
    if (!rst_n) begin
      credit_count <= 8'd0;
      credit_loaded <= 1'b0;
    end else if (credit_load_valid) begin
      credit_count <= credit_load_value;
      credit_loaded <= 1'b1;
    end else if (credit_return & ~send & (credit_count != 8'hff)) begin
      credit_count <= credit_count + 8'd1;
    end else if (send & ~credit_return) begin
      credit_count <= credit_count - 8'd1;
    end
  end

  assign credits = credit_count;
  assign credits_loaded = credit_loaded;

  // sender
  reg       in_data;
  reg [2:0] beat;

  wire last_beat = beat == head_last_beat;
  assign pop = send & (in_data ? last_beat : ~head_has_data);

  always @(posedge clk) begin
    if (!rst_n) begin
      in_data <= 1'b0;
      beat <= 3'd0;
      table_head <= 3'd0;
    end else if (send) begin
      if (~in_data & head_has_data) begin
        in_data <= 1'b1;
        beat <= 3'd0;
      end else if (in_data & last_beat) begin
        in_data <= 1'b0;
      end else if (in_data) begin
        beat <= beat + 3'd1;
      end
      if (pop)
        table_head <= table_head + 3'd1;
    end
  end

  assign rbuf_rd_en = send & in_data;
  assign rbuf_rd_addr = {head_slot, beat};

  // flit stage: the header waits one cycle beside the buffer read
  reg        stage_valid;
  reg        stage_header;
  reg [21:0] stage_bits;

  always @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_header <= 1'b0;
    end else begin
      stage_valid <= send;
      stage_header <= ~in_data;
    end
  end

  always @(posedge clk) begin
    if (send & ~in_data)
      stage_bits <= {head_status, head_tag, head_flits, head_cmd};
  end

  // port registers
  reg         port_valid;
  reg [127:0] port_flit;
  wire        port_clk;

  always @(posedge clk) begin
    if (!rst_n)
      port_valid <= 1'b0;
    else
      port_valid <= stage_valid;
  end

  clock_gate u_port_gate (
    .clk       (clk),
    .enable    (stage_valid),
    .scan_en   (scan_en),
    .gated_clk (port_clk)
  );

  always @(posedge port_clk) begin
    port_flit <= stage_header ? {106'd0, stage_bits} : rbuf_rd_data;
  end

  assign sw_rsp_valid = port_valid;
  assign sw_rsp_flit = port_flit;

  // request slot return, in the cycle of the last flit at the port
  reg       pop_stage;
  reg [5:0] pop_stage_id;
  reg       slot_done;
  reg [5:0] slot_done_id;

  always @(posedge clk) begin
    if (!rst_n) begin
      pop_stage <= 1'b0;
      slot_done <= 1'b0;
    end else begin
      pop_stage <= pop;
      slot_done <= pop_stage;
    end
  end

  always @(posedge clk) begin
    if (pop)
      pop_stage_id <= head_id;
    if (pop_stage)
      slot_done_id <= pop_stage_id;
  end

  assign done_valid = slot_done;
  assign done_id = slot_done_id;

endmodule
