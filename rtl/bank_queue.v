module bank_queue #(
  parameter DEPTH = 8
) (
  input                 clk,
  input                 rst_n,
  input                 scan_en,

  // timing, each less one
  input  [7:0]          trcd_m1,
  input  [7:0]          tras_m1,
  input  [7:0]          trc_m1,
  input  [7:0]          trp_m1,
  input  [7:0]          trtp_m1,
  input  [8:0]          twr_m1,

  // vault state
  input                 col_write,
  input                 row_write,
  input                 batch_start,
  input                 refresh_close,
  input                 column_hold,
  input                 precharge_hold,

  // occupancy
  input                 reserve,
  output reg            full,
  output reg            nearly_full,

  // push
  input                 push,
  input  [15:0]         push_row,
  input  [6:0]          push_col,
  input  [1:0]          push_ncol,
  input  [1:0]          push_kind,
  input  [5:0]          push_id,
  input  [4:0]          push_entry,

  // issue
  input                 grant,
  input                 pin_allowed,
  input                 pinned_write,
  input                 precharge_all,

  // read-modify-write column results
  input                 report_valid,
  input  [5:0]          report_id,
  input                 report_drop,
  output                report_release,
  output [4:0]          report_entry,
  output                report_writeback,

  // summary for the vault
  output reg            read_work,
  output reg            write_work,
  output reg            batch_work,
  output reg            hit_work,
  output                refresh_ready,

  // candidate
  output reg            cand_valid,
  output reg [1:0]      cand_cmd,
  output reg            cand_active,
  output reg [15:0]     cand_addr,
  output reg [5:0]      cand_id,
  output reg [4:0]      cand_entry,
  output reg            cand_last,
  output reg            cand_rmw,
  output reg            cand_single
);

  localparam CMD_ACT = 2'd0;
  localparam CMD_PRE = 2'd1;
  localparam CMD_RD = 2'd2;

  localparam KIND_READ = 2'd0;
  localparam KIND_WRITE = 2'd1;

  localparam READING = 2'd0;
  localparam WAITING = 2'd1;
  localparam WRITING = 2'd2;
  localparam PINNED = 2'd3;

  // bank state
  reg                    open;
  reg  [15:0]            open_row;
  reg  [7:0]             col_wait;
  reg  [7:0]             act_wait;
  reg  [8:0]             pre_wait;
  reg  [3:0]             count;
  reg                    cand_removes;
  reg  [DEPTH-1:0]       cand_slot;

  // entries, flattened by slot
  wire [DEPTH-1:0]       valid;
  wire [DEPTH-1:0]       reader;
  wire [DEPTH-1:0]       writer;
  wire [DEPTH-1:0]       batched;
  wire [DEPTH-1:0]       blocked;
  wire [DEPTH-1:0]       conflict;
  wire [DEPTH-1:0]       load;
  wire [DEPTH-1:0]       free_first;
  wire [DEPTH-1:0]       remove;
  wire [DEPTH-1:0]       release_slot;
  wire [DEPTH-1:0]       writeback_slot;
  wire [DEPTH-1:0]       atomic;
  wire [DEPTH*16-1:0]    row;
  wire [DEPTH*7-1:0]     col;
  wire [DEPTH*2-1:0]     ncol;
  wire [DEPTH*6-1:0]     id;
  wire [DEPTH*5-1:0]     entry;
  wire [DEPTH*2-1:0]     issued;
  wire [DEPTH*DEPTH-1:0] older;

  wire                   grant_act = grant & (cand_cmd == CMD_ACT);
  wire                   grant_pre = grant & (cand_cmd == CMD_PRE);
  wire                   grant_rd = grant & (cand_cmd == CMD_RD);
  wire                   grant_col = grant & cand_cmd[1];
  wire                   grant_wr = grant_col & cand_cmd[0];

  // column mask of the push in its block
  wire [3:0]             push_span = (4'b0010 << push_ncol) - 4'd1;
  wire [3:0]             push_mask = push_span << push_col[1:0];
  wire                   push_writes = push_kind != KIND_READ;

  // first free slot
  genvar i;
  genvar j;
  generate
    for (i = 0; i < DEPTH; i = i + 1) begin : g_free
      if (i == 0) begin : g_first
        assign free_first[i] = ~valid[i];
      end else begin : g_rest
        assign free_first[i] = ~valid[i] & (&valid[i-1:0]);
      end
    end
  endgenerate

  assign load = {DEPTH{push}} & free_first;

  // age matrix, older[j*DEPTH+i] set when slot j arrived before slot i
  generate
    for (i = 0; i < DEPTH; i = i + 1) begin : g_age_row
      assign older[i*DEPTH+i] = 1'b0;
      for (j = i + 1; j < DEPTH; j = j + 1) begin : g_age
        reg first_older;
        always @(posedge clk) begin
          if (!rst_n)
            first_older <= 1'b0;
          else if (load[i])
            first_older <= 1'b0;
          else if (load[j])
            first_older <= 1'b1;
        end
        assign older[i*DEPTH+j] = first_older;
        assign older[j*DEPTH+i] = ~first_older;
      end
    end
  endgenerate

  // entries
  generate
    for (i = 0; i < DEPTH; i = i + 1) begin : g_entry
      reg                 entry_valid;
      reg  [1:0]          entry_phase;
      reg  [1:0]          entry_issued;
      reg  [1:0]          entry_reported;
      reg                 entry_dropped;
      reg                 entry_batched;
      reg  [15:0]         entry_row;
      reg  [6:0]          entry_col;
      reg  [1:0]          entry_ncol;
      reg                 entry_rmw;
      reg  [5:0]          entry_id;
      reg  [4:0]          entry_lock;
      reg                 entry_ordered;
      wire                entry_clk;
      wire [DEPTH-1:0]    older_than_me;

      for (j = 0; j < DEPTH; j = j + 1) begin : g_older
        assign older_than_me[j] = older[j*DEPTH+i];
      end

      // A push that may share a column with this entry, one of the two writing, is ordered behind it.
      // Only four row bits are compared, so a false match merely orders a request that could have passed.
      wire [3:0] span = (4'b0010 << entry_ncol) - 4'd1;
      wire [3:0] mask = span << entry_col[1:0];
      wire same_block = (entry_col[6:2] == push_col[6:2]) & (entry_row[3:0] == push_row[3:0]);
      wire writes = entry_rmw | (entry_phase == WRITING) | push_writes;
      assign conflict[i] = entry_valid & same_block & (|(mask & push_mask)) & writes;

      // an ordered request waits until it is the oldest of its bank
      assign blocked[i] = entry_ordered & (|(valid & older_than_me));

      wire col_me = grant_col & cand_slot[i];
      wire last = entry_issued == entry_ncol;
      wire reported = report_valid & entry_valid & entry_rmw & ~entry_phase[1] & (entry_id == report_id);
      wire reported_last = reported & (entry_reported == entry_ncol);
      wire dropped = entry_dropped | report_drop;

      assign release_slot[i] = reported_last & dropped;
      assign writeback_slot[i] = reported_last & ~dropped;
      assign remove[i] = (col_me & last & (cand_cmd[0] | ~entry_rmw)) | (pinned_write & (entry_phase == PINNED)) | release_slot[i];

      always @(posedge clk) begin
        if (!rst_n) begin
          entry_valid <= 1'b0;
          entry_phase <= READING;
          entry_issued <= 2'd0;
          entry_reported <= 2'd0;
          entry_dropped <= 1'b0;
        end else if (load[i]) begin
          entry_valid <= 1'b1;
          entry_phase <= (push_kind == KIND_WRITE) ? WRITING : READING;
          entry_issued <= 2'd0;
          entry_reported <= 2'd0;
          entry_dropped <= 1'b0;
        end else begin
          if (remove[i])
            entry_valid <= 1'b0;
          if (col_me)
            entry_issued <= entry_issued + 2'd1;
          if (col_me & last & entry_rmw & ~cand_cmd[0])
            entry_phase <= (pin_allowed & cand_single) ? PINNED : WAITING;
          if (reported) begin
            entry_reported <= entry_reported + 2'd1;
            entry_dropped <= dropped;
          end
          if (writeback_slot[i]) begin
            entry_phase <= WRITING;
            entry_issued <= 2'd0;
          end
        end
      end

      // A batch ends on the writes pending at its start, so late arrivals cannot stretch it.
      always @(posedge clk) begin
        if (!rst_n)
          entry_batched <= 1'b0;
        else if (load[i])
          entry_batched <= 1'b0;
        else if (batch_start)
          entry_batched <= writer[i];
      end

      // payload, written once per request
      clock_gate u_entry_gate (
        .clk       (clk),
        .enable    (load[i]),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always @(posedge entry_clk) begin
        entry_row <= push_row;
        entry_col <= push_col;
        entry_ncol <= push_ncol;
        entry_rmw <= push_kind[1];
        entry_id <= push_id;
        entry_lock <= push_entry;
        entry_ordered <= |conflict;
      end

      assign valid[i] = entry_valid;
      assign reader[i] = entry_valid & (entry_phase == READING);
      assign writer[i] = entry_valid & (entry_phase == WRITING);
      assign batched[i] = entry_batched;
      assign atomic[i] = entry_rmw;
      assign row[i*16 +: 16] = entry_row;
      assign col[i*7 +: 7] = entry_col;
      assign ncol[i*2 +: 2] = entry_ncol;
      assign id[i*6 +: 6] = entry_id;
      assign entry[i*5 +: 5] = entry_lock;
      assign issued[i*2 +: 2] = entry_issued;
    end
  endgenerate

  // work sets
  // Column commands serve one direction, and row commands the same one or, during a turn, the coming one.
  wire [DEPTH-1:0] col_set = col_write ? writer : reader;
  wire [DEPTH-1:0] row_set = row_write ? writer : reader;
  wire [DEPTH-1:0] other_set = (reader | writer) & ~row_set;
  wire [DEPTH-1:0] col_ready = col_set & ~blocked;
  wire [DEPTH-1:0] row_ready = row_set & ~blocked;
  wire [DEPTH-1:0] other_ready = other_set & ~blocked;

  wire any_col = |col_ready;
  wire any_row = |row_ready;
  wire any_other = |other_ready;

  // one pick a bank
  // During a turn the bank finishes the hits of the leaving direction before it opens a row for the
  // coming one. Rows for the other direction are opened only when the bank has nothing of its own.
  wire steady = col_write == row_write;
  wire finishing = any_col & (steady | hit_work);
  wire [DEPTH-1:0] target = finishing ? col_ready : (any_row ? row_ready : other_ready);
  wire [DEPTH-1:0] pick;

  generate
    for (i = 0; i < DEPTH; i = i + 1) begin : g_pick
      wire [DEPTH-1:0] older_than_me;
      for (j = 0; j < DEPTH; j = j + 1) begin : g_older
        assign older_than_me[j] = older[j*DEPTH+i];
      end
      assign pick[i] = target[i] & ~(|(target & older_than_me));
    end
  endgenerate

  reg  [15:0] pick_row;
  reg  [6:0]  pick_col;
  reg  [1:0]  pick_ncol;
  reg         pick_rmw;
  reg  [5:0]  pick_id;
  reg  [4:0]  pick_entry;
  reg  [1:0]  pick_issued;
  integer     k;

  always @(*) begin
    pick_row = 16'd0;
    pick_col = 7'd0;
    pick_ncol = 2'd0;
    pick_rmw = 1'b0;
    pick_id = 6'd0;
    pick_entry = 5'd0;
    pick_issued = 2'd0;
    for (k = 0; k < DEPTH; k = k + 1) begin
      pick_row = pick_row | ({16{pick[k]}} & row[k*16 +: 16]);
      pick_col = pick_col | ({7{pick[k]}} & col[k*7 +: 7]);
      pick_ncol = pick_ncol | ({2{pick[k]}} & ncol[k*2 +: 2]);
      pick_rmw = pick_rmw | (pick[k] & atomic[k]);
      pick_id = pick_id | ({6{pick[k]}} & id[k*6 +: 6]);
      pick_entry = pick_entry | ({5{pick[k]}} & entry[k*5 +: 5]);
      pick_issued = pick_issued | ({2{pick[k]}} & issued[k*2 +: 2]);
    end
  end

  // next command of the bank
  wire pick_hit = open & (pick_row == open_row);
  wire col_hit = finishing & pick_hit;
  wire pre_ok = (pre_wait <= 9'd1) & ~precharge_hold;
  wire act_ok = act_wait <= 8'd1;
  wire col_ok = (col_wait <= 8'd1) & ~column_hold;

  reg        next_valid;
  reg  [1:0] next_cmd;
  reg        next_active;

  always @(*) begin
    next_valid = 1'b0;
    next_cmd = CMD_PRE;
    next_active = 1'b1;
    if (refresh_close) begin
      next_valid = open & pre_ok;
    end else if (finishing & pick_hit) begin
      next_valid = col_ok;
      next_cmd = {1'b1, col_write};
    end else if (finishing & steady) begin
      next_valid = open ? pre_ok : act_ok;
      next_cmd = open ? CMD_PRE : CMD_ACT;
    end else if (~finishing & (any_row | any_other) & ~pick_hit) begin
      next_valid = open ? pre_ok : act_ok;
      next_cmd = open ? CMD_PRE : CMD_ACT;
      next_active = any_row;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      cand_valid <= 1'b0;
      cand_cmd <= CMD_PRE;
      cand_active <= 1'b0;
      cand_last <= 1'b0;
      cand_rmw <= 1'b0;
      cand_single <= 1'b0;
      cand_removes <= 1'b0;
      cand_slot <= {DEPTH{1'b0}};
    end else begin
      cand_valid <= next_valid;
      cand_cmd <= next_cmd;
      cand_active <= next_active;
      cand_last <= pick_issued == pick_ncol;
      cand_rmw <= pick_rmw;
      cand_single <= pick_ncol == 2'd0;
      cand_removes <= next_cmd[1] & (pick_issued == pick_ncol) & (col_write | ~pick_rmw);
      cand_slot <= pick;
    end
  end

  always @(posedge clk) begin
    if (next_cmd == CMD_ACT)
      cand_addr <= pick_row;
    else if (next_cmd[1])
      cand_addr <= {9'd0, pick_col[6:2], pick_col[1:0] + pick_issued};
    else
      cand_addr <= 16'd0;
    cand_id <= pick_id;
    cand_entry <= pick_entry;
  end

  // bank timers, loaded with the wait less one, so zero means legal
  wire [7:0] col_next = col_wait - {7'd0, |col_wait};
  wire [7:0] act_next = act_wait - {7'd0, |act_wait};
  wire [8:0] pre_next = pre_wait - {8'd0, |pre_wait};
  wire [8:0] trtp_wide = {1'b0, trtp_m1};
  wire [8:0] tras_wide = {1'b0, tras_m1};

  always @(posedge clk) begin
    if (!rst_n) begin
      open <= 1'b0;
      col_wait <= 8'd0;
      act_wait <= 8'd0;
      pre_wait <= 9'd0;
    end else begin
      if (grant_act)
        open <= 1'b1;
      else if (grant_pre | precharge_all)
        open <= 1'b0;

      if (grant_act)
        col_wait <= trcd_m1;
      else
        col_wait <= col_next;

      if (grant_act)
        act_wait <= trc_m1;
      else if ((grant_pre | precharge_all) & (act_next < trp_m1))
        act_wait <= trp_m1;
      else
        act_wait <= act_next;

      if (grant_act)
        pre_wait <= tras_wide;
      else if (grant_rd & (pre_next < trtp_wide))
        pre_wait <= trtp_wide;
      else if ((grant_wr | pinned_write) & (pre_next < twr_m1))
        pre_wait <= twr_m1;
      else
        pre_wait <= pre_next;
    end
  end

  always @(posedge clk) begin
    if (grant_act)
      open_row <= cand_addr;
  end

  // occupancy
  // A granted candidate that ends its request was flagged a cycle ahead, so the late grant only picks
  // between two counts that are already known.
  wire       pinned_remove = pinned_write;
  wire [3:0] count_base = count + {3'd0, reserve} - {3'd0, pinned_remove} - {3'd0, |release_slot};
  wire       grant_remove = grant & cand_removes;
  wire [3:0] count_next = count_base - {3'd0, grant_remove};
  wire       full_base = {28'd0, count_base} == DEPTH;
  wire       full_less = {28'd0, count_base} == DEPTH + 1;
  wire       nearly_base = {28'd0, count_base} >= DEPTH - 1;
  wire       nearly_less = {28'd0, count_base} >= DEPTH;

  always @(posedge clk) begin
    if (!rst_n) begin
      count <= 4'd0;
      full <= 1'b0;
      nearly_full <= 1'b0;
      read_work <= 1'b0;
      write_work <= 1'b0;
      batch_work <= 1'b0;
      hit_work <= 1'b0;
    end else begin
      count <= count_next;
      full <= grant_remove ? full_less : full_base;
      nearly_full <= grant_remove ? nearly_less : nearly_base;
      read_work <= |(reader & ~blocked);
      write_work <= |(writer & ~blocked);
      batch_work <= |(writer & batched & ~blocked);
      hit_work <= col_hit;
    end
  end

  assign refresh_ready = ~open & (act_wait == 8'd0);

  // results of read-modify-writes
  reg [4:0] release_entry;

  always @(*) begin
    release_entry = 5'd0;
    for (k = 0; k < DEPTH; k = k + 1)
      release_entry = release_entry | ({5{release_slot[k]}} & entry[k*5 +: 5]);
  end

  assign report_release = |release_slot;
  assign report_entry = release_entry;
  assign report_writeback = |writeback_slot;

endmodule
