module bank_sched #(
  parameter BANK_QUEUE_DEPTH = 8
) (
  input          clk,
  input          rst_n,
  input          scan_en,

  // configuration
  input          cfg_loaded,
  input  [7:0]   cfg_trcd,
  input  [7:0]   cfg_trp,
  input  [7:0]   cfg_rl,
  input  [7:0]   cfg_wl,
  input  [7:0]   cfg_tras,
  input  [7:0]   cfg_trc,
  input  [7:0]   cfg_twr,
  input  [7:0]   cfg_twtr,
  input  [7:0]   cfg_trtp,
  input  [7:0]   cfg_trrd,
  input  [15:0]  cfg_trfc,
  input  [15:0]  cfg_trefi,
  input          cfg_refresh_en,
  output         init_done,

  // bank queue push
  input          bq_valid,
  output [15:0]  bq_full,
  input  [3:0]   bq_bank,
  input  [15:0]  bq_row,
  input  [6:0]   bq_col,
  input  [1:0]   bq_ncol,
  input  [1:0]   bq_kind,
  input  [5:0]   bq_id,
  input  [4:0]   bq_entry,

  // entry release
  output         rel_valid,
  output [4:0]   rel_entry,

  // read issue
  output         rdi_valid,
  output [5:0]   rdi_id,
  output [1:0]   rdi_col,
  output         rdi_rmw,
  output         rdi_last,
  output         rdi_pinned,

  // write issue
  output         wri_valid,
  output [5:0]   wri_id,
  output [1:0]   wri_col,
  output         wri_pinned,

  // read-modify-write column results
  input          rmw_done_valid,
  input  [5:0]   rmw_done_id,
  input          rmw_done_drop,

  // write completion, and the last write-back of a parked result
  output         wc_valid,
  output         wb_valid,
  output [5:0]   wc_id,

  // DRAM command
  output [2:0]   phy_cmd_code,
  output [3:0]   phy_cmd_bank,
  output [15:0]  phy_cmd_addr
);

  localparam CMD_ACT = 2'd0;
  localparam CMD_PRE = 2'd1;
  localparam CMD_RD = 2'd2;
  localparam CMD_WR = 2'd3;

  localparam KIND_WRITE = 2'd1;

  localparam PHY_NOP = 3'd0;
  localparam PHY_WR = 3'd3;
  localparam PHY_PREA = 3'd5;
  localparam PHY_REF = 3'd6;

  localparam PHASE_READ = 2'b00;
  localparam PHASE_TO_WRITE = 2'b01;
  localparam PHASE_WRITE = 2'b11;
  localparam PHASE_TO_READ = 2'b10;

  localparam INIT_CONFIG = 3'd0;
  localparam INIT_SETTLE = 3'd1;
  localparam INIT_WRITE = 3'd2;
  localparam INIT_PRECHARGE = 3'd3;
  localparam INIT_REFRESH = 3'd4;
  localparam INIT_DONE = 3'd5;

  localparam [7:0] BATCH_WRITES = 8'd32;
  localparam [4:0] BATCH_TAIL_BANKS = 5'd6;
  localparam [7:0] READ_MIN = 8'd64;
  localparam [7:0] WRITE_MIN = 8'd16;

  // timing, each less one
  reg  [7:0]   trcd_m1;
  reg  [7:0]   tras_m1;
  reg  [7:0]   trc_m1;
  reg  [7:0]   trp_m1;
  reg  [7:0]   trtp_m1;
  reg  [7:0]   trrd_m1;
  reg  [8:0]   twr_m1;
  reg  [8:0]   wtr_m1;
  reg  [7:0]   rtw_m1;
  reg  [7:0]   pin_m1;
  reg  [15:0]  trfc_m1;
  reg  [15:0]  trefi_m1;

  always @(posedge clk) begin
    trcd_m1 <= cfg_trcd - 8'd1;
    tras_m1 <= cfg_tras - 8'd1;
    trc_m1 <= cfg_trc - 8'd1;
    trp_m1 <= cfg_trp - 8'd1;
    trtp_m1 <= cfg_trtp - 8'd1;
    trrd_m1 <= cfg_trrd - 8'd1;
    twr_m1 <= {1'b0, cfg_wl} + {1'b0, cfg_twr} + 9'd1;
    wtr_m1 <= {1'b0, cfg_wl} + {1'b0, cfg_twtr} + 9'd1;
    rtw_m1 <= cfg_rl + 8'd3 - cfg_wl;
    pin_m1 <= cfg_rl + 8'd5 - cfg_wl;
    trfc_m1 <= cfg_trfc - 16'd1;
    trefi_m1 <= cfg_trefi - 16'd1;
  end

  // push register
  reg          push_valid;
  reg  [15:0]  push_bank;
  reg  [15:0]  push_row;
  reg  [6:0]   push_col;
  reg  [1:0]   push_ncol;
  reg  [1:0]   push_kind;
  reg  [5:0]   push_id;
  reg  [4:0]   push_entry;

  always @(posedge clk) begin
    if (!rst_n)
      push_valid <= 1'b0;
    else
      push_valid <= bq_valid;
  end

  always @(posedge clk) begin
    push_bank <= 16'd1 << bq_bank;
    push_row <= bq_row;
    push_col <= bq_col;
    push_ncol <= bq_ncol;
    push_kind <= bq_kind;
    push_id <= bq_id;
    push_entry <= bq_entry;
  end

  // column result register
  reg          report_valid;
  reg  [5:0]   report_id;
  reg          report_drop;

  always @(posedge clk) begin
    if (!rst_n)
      report_valid <= 1'b0;
    else
      report_valid <= rmw_done_valid;
  end

  always @(posedge clk) begin
    report_id <= rmw_done_id;
    report_drop <= rmw_done_drop;
  end

  // vault state
  reg  [2:0]   init_state;
  reg          init_done_q;
  reg  [1:0]   phase;
  reg          refresh_pending;
  reg          refresh_soon;
  reg          col_busy;
  reg  [7:0]   rd_to_wr;
  reg  [8:0]   wr_to_rd;
  reg  [7:0]   act_gap;
  reg  [15:0]  ref_wait;
  reg  [15:0]  refi_count;
  reg  [15:0]  picked;
  reg  [15:0]  rr_mask;
  reg          pin_active;
  reg  [7:0]   pin_count;
  reg  [15:0]  pin_bank;
  reg  [3:0]   pin_bank_index;
  reg  [6:0]   pin_addr;
  reg  [5:0]   pin_id;
  reg  [4:0]   pin_entry;

  reg          pin_write;
  reg          rtw_clear;
  reg          wtr_clear;
  reg          rrd_clear;
  reg          rfc_clear;
  reg  [15:0]  settle_age;
  reg          settle_clear;
  reg          refresh_ready;
  reg          pin_allowed;
  wire         batch_start;
  wire         col_write = phase[1];
  wire         row_write = phase[0];
  wire         prea_go = (init_state == INIT_WRITE) & settle_clear;

  // bank queues
  wire [15:0]  bank_full;
  wire [15:0]  bank_nearly_full;
  wire [15:0]  bank_read_work;
  wire [15:0]  bank_write_work;
  wire [15:0]  bank_batch_work;
  wire [15:0]  bank_hit_work;
  wire [15:0]  bank_refresh_ready;
  wire [15:0]  bank_release;
  wire [79:0]  bank_release_entry;
  wire [15:0]  bank_writeback;
  wire [15:0]  cand_valid;
  wire [31:0]  cand_cmd;
  wire [15:0]  cand_active;
  wire [255:0] cand_addr;
  wire [95:0]  cand_id;
  wire [79:0]  cand_entry;
  wire [15:0]  cand_last;
  wire [15:0]  cand_rmw;
  wire [15:0]  cand_single;
  wire [15:0]  grant;
  wire         pinned_rd;

  genvar b;
  generate
    for (b = 0; b < 16; b = b + 1) begin : g_bank
      bank_queue #(
        .DEPTH (BANK_QUEUE_DEPTH)
      ) u_queue (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .trcd_m1          (trcd_m1),
        .tras_m1          (tras_m1),
        .trc_m1           (trc_m1),
        .trp_m1           (trp_m1),
        .trtp_m1          (trtp_m1),
        .twr_m1           (twr_m1),
        .col_write        (col_write),
        .row_write        (row_write),
        .batch_start      (batch_start),
        .refresh_close    (refresh_pending | refresh_soon),
        .column_hold      (pin_active),
        .precharge_hold   (pin_active & pin_bank[b]),
        .reserve          (bq_valid & (bq_bank == b)),
        .full             (bank_full[b]),
        .nearly_full      (bank_nearly_full[b]),
        .push             (push_valid & push_bank[b]),
        .push_row         (push_row),
        .push_col         (push_col),
        .push_ncol        (push_ncol),
        .push_kind        (push_kind),
        .push_id          (push_id),
        .push_entry       (push_entry),
        .grant            (grant[b]),
        .pin_allowed      (pin_allowed),
        .pinned_write     (pin_write & pin_bank[b]),
        .precharge_all    (prea_go),
        .report_valid     (report_valid),
        .report_id        (report_id),
        .report_drop      (report_drop),
        .report_release   (bank_release[b]),
        .report_entry     (bank_release_entry[b*5 +: 5]),
        .report_writeback (bank_writeback[b]),
        .read_work        (bank_read_work[b]),
        .write_work       (bank_write_work[b]),
        .batch_work       (bank_batch_work[b]),
        .hit_work         (bank_hit_work[b]),
        .refresh_ready    (bank_refresh_ready[b]),
        .cand_valid       (cand_valid[b]),
        .cand_cmd         (cand_cmd[b*2 +: 2]),
        .cand_active      (cand_active[b]),
        .cand_addr        (cand_addr[b*16 +: 16]),
        .cand_id          (cand_id[b*6 +: 6]),
        .cand_entry       (cand_entry[b*5 +: 5]),
        .cand_last        (cand_last[b]),
        .cand_rmw         (cand_rmw[b]),
        .cand_single      (cand_single[b])
      );
    end
  endgenerate

  assign bq_full = bank_full;

  // vault legality
  // A bank picked in the last cycle has a stale candidate and sits this cycle out. Refresh, the pinned
  // window and the bus direction reach the banks a cycle early and are not checked again here.
  wire         rd_ok = ~col_busy & wtr_clear;
  wire         wr_ok = ~col_busy & rtw_clear;
  wire         act_ok = rrd_clear & rfc_clear;

  wire [15:0]  col_req;
  wire [15:0]  act_req;
  wire [15:0]  pre_req;
  wire [15:0]  prep_req;

  generate
    for (b = 0; b < 16; b = b + 1) begin : g_legal
      wire [1:0] cmd = cand_cmd[b*2 +: 2];
      wire live = cand_valid[b] & ~picked[b] & init_done_q;
      // a write-back that releases its entry waits while a dropped result may be releasing one
      wire wr_legal = wr_ok & ~(cand_rmw[b] & cand_last[b] & report_valid);
      wire act_legal = (cmd == CMD_ACT) & act_ok;
      wire pre_legal = cmd == CMD_PRE;
      assign col_req[b] = live & (((cmd == CMD_RD) & rd_ok) | ((cmd == CMD_WR) & wr_legal));
      assign act_req[b] = live & cand_active[b] & act_legal;
      assign pre_req[b] = live & cand_active[b] & pre_legal;
      assign prep_req[b] = live & ~cand_active[b] & (act_legal | pre_legal);
    end
  endgenerate

  // vault pick
  // Column commands go first, then ACT, then PRE, then the row commands that prepare the other
  // direction. Banks with fewer than two free entries lead each level, so that they drain before they
  // fill and send requests to the waiter store, and equals take turns. ACT ranks above PRE because tRRD
  // leaves it few usable cycles. All levels are resolved in parallel to keep the grant shallow.
  wire [127:0] level_req = {prep_req, prep_req & bank_nearly_full, pre_req, pre_req & bank_nearly_full,
                            act_req, act_req & bank_nearly_full, col_req, col_req & bank_nearly_full};
  wire [7:0]   level_any;
  wire [127:0] level_first;

  generate
    for (b = 0; b < 8; b = b + 1) begin : g_level
      wire [15:0] request = level_req[b*16 +: 16];
      wire [15:0] after_last = request & rr_mask;
      wire [15:0] from = (|after_last) ? after_last : request;
      // prefix OR in four steps rather than a chain of fifteen
      wire [15:0] below_1 = {from[14:0], 1'b0};
      wire [15:0] below_2 = below_1 | {below_1[14:0], 1'b0};
      wire [15:0] below_4 = below_2 | {below_2[13:0], 2'b0};
      wire [15:0] below_8 = below_4 | {below_4[11:0], 4'b0};
      wire [15:0] below = below_8 | {below_8[7:0], 8'b0};
      assign level_any[b] = |request;
      assign level_first[b*16 +: 16] = from & ~below;
    end
  endgenerate

  wire [7:0]   level_win;

  generate
    for (b = 0; b < 8; b = b + 1) begin : g_win
      if (b == 0) begin : g_top
        assign level_win[b] = level_any[b];
      end else begin : g_lower
        assign level_win[b] = level_any[b] & ~(|level_any[b-1:0]);
      end
    end
  endgenerate

  reg  [15:0]  pick_first;
  integer      n;

  always @(*) begin
    pick_first = 16'd0;
    for (n = 0; n < 8; n = n + 1)
      pick_first = pick_first | ({16{level_win[n]}} & level_first[n*16 +: 16]);
  end

  wire         ref_go = refresh_pending & refresh_ready & rfc_clear;
  wire         override = pin_write | ref_go | prea_go;

  assign grant = override ? 16'd0 : pick_first;

  // granted candidate
  reg  [1:0]   grant_cmd;
  reg  [3:0]   grant_bank;
  reg  [15:0]  grant_addr;
  reg  [5:0]   grant_id;
  reg  [4:0]   grant_entry;
  reg          grant_last;
  reg          grant_rmw;
  reg          grant_single;
  reg  [15:0]  grant_after;
  reg  [4:0]   release_entry;

  always @(*) begin
    grant_cmd = 2'd0;
    grant_bank = 4'd0;
    grant_addr = 16'd0;
    grant_id = 6'd0;
    grant_entry = 5'd0;
    grant_last = 1'b0;
    grant_rmw = 1'b0;
    grant_single = 1'b0;
    release_entry = 5'd0;
    for (n = 0; n < 16; n = n + 1) begin
      grant_cmd = grant_cmd | ({2{grant[n]}} & cand_cmd[n*2 +: 2]);
      grant_bank = grant_bank | ({4{grant[n]}} & n[3:0]);
      grant_addr = grant_addr | ({16{grant[n]}} & cand_addr[n*16 +: 16]);
      grant_id = grant_id | ({6{grant[n]}} & cand_id[n*6 +: 6]);
      grant_entry = grant_entry | ({5{grant[n]}} & cand_entry[n*5 +: 5]);
      grant_last = grant_last | (grant[n] & cand_last[n]);
      grant_rmw = grant_rmw | (grant[n] & cand_rmw[n]);
      grant_single = grant_single | (grant[n] & cand_single[n]);
      release_entry = release_entry | bank_release_entry[n*5 +: 5];
    end
  end

  always @(*) begin
    grant_after[0] = 1'b0;
    for (n = 1; n < 16; n = n + 1)
      grant_after[n] = grant_after[n-1] | grant[n-1];
  end

  wire         granted = |grant;
  wire         grant_act = granted & (grant_cmd == CMD_ACT);
  wire         grant_rd = granted & (grant_cmd == CMD_RD);
  wire         grant_wr = granted & (grant_cmd == CMD_WR);
  wire         grant_writeback = grant_wr & grant_rmw & grant_last;
  wire         report_release = |bank_release;

  // occupancy, removals a cycle late
  reg  [7:0]   total;
  reg  [7:0]   write_count;
  reg  [1:0]   total_removed;
  reg          writes_added;
  reg          writes_removed;

  wire         pick_removed = (grant_rd & ~grant_rmw & grant_last) | (grant_wr & grant_last) | pin_write;

  assign pinned_rd = grant_rd & grant_rmw & grant_single & pin_allowed;

  always @(posedge clk) begin
    if (!rst_n) begin
      total <= 8'd0;
      pin_allowed <= 1'b0;
      write_count <= 8'd0;
      total_removed <= 2'd0;
      writes_added <= 1'b0;
      writes_removed <= 1'b0;
    end else begin
      total <= total + {7'd0, bq_valid} - {6'd0, total_removed};
      write_count <= write_count + {7'd0, bq_valid & (bq_kind == KIND_WRITE)} + {7'd0, writes_added} - {7'd0, writes_removed};
      total_removed <= {1'b0, pick_removed} + {1'b0, report_release};
      pin_allowed <= (total == 8'd1) & ~(|total_removed) & ~bq_valid & ~refresh_pending & ~pin_active & ~pinned_rd;
      writes_added <= |bank_writeback;
      writes_removed <= grant_wr & grant_last;
    end
  end

  // write batches
  reg  [9:0]   wait_count;
  reg  [7:0]   phase_age;

  wire         read_work = |bank_read_work;
  wire         write_work = |bank_write_work;
  wire         batch_work = |bank_batch_work;
  wire         hit_work = |bank_hit_work;
  wire         queue_pressure = |(bank_nearly_full & bank_write_work & ~bank_read_work);
  wire         read_pressure = |(bank_full & bank_read_work & ~bank_batch_work);
  wire         wait_limit = wait_count[9];
  wire         other_work = col_write ? read_work : write_work;
  reg  [4:0]   batch_banks;

  always @(*) begin
    batch_banks = 5'd0;
    for (n = 0; n < 16; n = n + 1)
      batch_banks = batch_banks + {4'd0, bank_batch_work[n]};
  end

  // the flags of the banks lag a phase change by two cycles
  wire         phase_settled = phase_age >= 8'd2;
  wire         turn_done = phase_settled & (~hit_work | (phase_age >= 8'd31));

  // the tail of a batch sits in few banks and cannot fill the bus, so reads take over, but not while
  // a full bank still holds batched writes: it would stay full through the read phase, and every
  // request for it would wait in the waiter store until that fills and stops the ordinary channel
  wire         batch_tail = (batch_banks <= BATCH_TAIL_BANKS) & ~(|(bank_full & bank_batch_work));
  wire         read_min = phase_age >= READ_MIN;
  wire         write_min = phase_age >= WRITE_MIN;
  assign       batch_start = (phase == PHASE_READ) & write_work & (~read_work | wait_limit | (read_min & ((write_count >= BATCH_WRITES) | queue_pressure)));
  wire         batch_stop = (phase == PHASE_WRITE) & phase_settled & (~batch_work | (read_work & (wait_limit | (write_min & (batch_tail | read_pressure)))));
  wire         turn_to_write = (phase == PHASE_TO_WRITE) & turn_done;
  wire         turn_to_read = (phase == PHASE_TO_READ) & turn_done;
  wire         phase_change = batch_start | batch_stop | turn_to_write | turn_to_read;

  always @(posedge clk) begin
    if (!rst_n) begin
      phase <= PHASE_READ;
      phase_age <= 8'd0;
      wait_count <= 10'd0;
    end else begin
      if (batch_start)
        phase <= PHASE_TO_WRITE;
      else if (turn_to_write)
        phase <= PHASE_WRITE;
      else if (batch_stop)
        phase <= PHASE_TO_READ;
      else if (turn_to_read)
        phase <= PHASE_READ;

      if (phase_change)
        phase_age <= 8'd0;
      else if (phase_age != 8'd255)
        phase_age <= phase_age + 8'd1;

      if (phase_change | ~other_work)
        wait_count <= 10'd0;
      else if (~wait_limit)
        wait_count <= wait_count + 10'd1;
    end
  end

  // start-up and refresh
  always @(posedge clk) begin
    if (!rst_n) begin
      init_state <= INIT_CONFIG;
      init_done_q <= 1'b0;
      refresh_pending <= 1'b0;
      refresh_soon <= 1'b0;
      ref_wait <= 16'd0;
      rfc_clear <= 1'b1;
      refi_count <= 16'd0;
      refresh_ready <= 1'b0;
    end else begin
      case (init_state)
        INIT_CONFIG: begin
          if (cfg_loaded)
            init_state <= INIT_SETTLE;
        end
        INIT_SETTLE: begin
          init_state <= INIT_WRITE;
        end
        INIT_WRITE: begin
          if (prea_go)
            init_state <= INIT_PRECHARGE;
        end
        INIT_PRECHARGE: begin
          if (ref_go)
            init_state <= INIT_REFRESH;
        end
        INIT_REFRESH: begin
          if (rfc_clear)
            init_state <= INIT_DONE;
        end
        default: begin
          init_state <= INIT_DONE;
        end
      endcase

      init_done_q <= (init_state == INIT_REFRESH) & rfc_clear | init_done_q;

      if (ref_go) begin
        ref_wait <= trfc_m1;
        rfc_clear <= trfc_m1 == 16'd0;
      end else begin
        ref_wait <= ref_wait - {15'd0, ~rfc_clear};
        rfc_clear <= ref_wait <= 16'd1;
      end

      // an ACT or PREA of this cycle has not reached the bank flags yet
      refresh_ready <= (&bank_refresh_ready) & ~grant_act & ~prea_go;

      if (ref_go & (init_state == INIT_PRECHARGE))
        refi_count <= trefi_m1;
      else if (refi_count != 16'd0)
        refi_count <= refi_count - 16'd1;
      else if (init_done_q)
        refi_count <= trefi_m1;

      // the banks stop opening rows a cycle before the refresh is due
      refresh_soon <= (refi_count == 16'd1) & init_done_q & cfg_refresh_en;

      if (prea_go | ((refi_count == 16'd0) & init_done_q & cfg_refresh_en))
        refresh_pending <= 1'b1;
      else if (ref_go)
        refresh_pending <= 1'b0;
    end
  end

  assign init_done = init_done_q;

  // start-up settle
  // Commands issued just before the core reset still bind the DRAM, so PREA waits until every rule of
  // the timing table has run out since the settle began, whatever the registers hold.
  always @(posedge clk) begin
    if (!rst_n) begin
      settle_age <= 16'd0;
      settle_clear <= 1'b0;
    end else begin
      if (init_state != INIT_WRITE)
        settle_age <= 16'd0;
      else if (settle_age != 16'hffff)
        settle_age <= settle_age + 16'd1;

      settle_clear <= (init_state == INIT_WRITE) &
                      (settle_age >= {8'd0, tras_m1}) & (settle_age >= {8'd0, trc_m1}) &
                      (settle_age >= {8'd0, trrd_m1}) & (settle_age >= {8'd0, trtp_m1}) &
                      (settle_age >= {7'd0, twr_m1}) & (settle_age >= {7'd0, wtr_m1}) &
                      (settle_age >= {8'd0, rtw_m1}) & (settle_age >= trfc_m1);
    end
  end

  // vault timers, each with a registered clear flag
  always @(posedge clk) begin
    if (!rst_n) begin
      col_busy <= 1'b0;
      rd_to_wr <= 8'd0;
      rtw_clear <= 1'b1;
      wr_to_rd <= 9'd0;
      wtr_clear <= 1'b1;
      act_gap <= 8'd0;
      rrd_clear <= 1'b1;
      picked <= 16'd0;
      rr_mask <= 16'd0;
    end else begin
      col_busy <= grant_rd | grant_wr | pin_write;

      if (grant_rd) begin
        rd_to_wr <= rtw_m1;
        rtw_clear <= rtw_m1 == 8'd0;
      end else begin
        rd_to_wr <= rd_to_wr - {7'd0, ~rtw_clear};
        rtw_clear <= rd_to_wr <= 8'd1;
      end

      if (grant_wr | pin_write) begin
        wr_to_rd <= wtr_m1;
        wtr_clear <= wtr_m1 == 9'd0;
      end else begin
        wr_to_rd <= wr_to_rd - {8'd0, ~wtr_clear};
        wtr_clear <= wr_to_rd <= 9'd1;
      end

      if (grant_act) begin
        act_gap <= trrd_m1;
        rrd_clear <= trrd_m1 == 8'd0;
      end else begin
        act_gap <= act_gap - {7'd0, ~rrd_clear};
        rrd_clear <= act_gap <= 8'd1;
      end

      picked <= grant | (pin_write ? pin_bank : 16'd0);

      if (granted)
        rr_mask <= grant_after;
    end
  end

  // pinned write-back of a read-modify-write on an idle vault
  always @(posedge clk) begin
    if (!rst_n) begin
      pin_active <= 1'b0;
      pin_write <= 1'b0;
      pin_count <= 8'd0;
      pin_bank <= 16'd0;
    end else if (pinned_rd) begin
      pin_active <= 1'b1;
      pin_write <= 1'b0;
      pin_count <= pin_m1;
      pin_bank <= grant;
    end else if (pin_write) begin
      pin_active <= 1'b0;
      pin_write <= 1'b0;
    end else if (pin_active) begin
      pin_write <= pin_count == 8'd1;
      pin_count <= pin_count - 8'd1;
    end
  end

  // the fields follow every grant until a pinned RD starts the window
  always @(posedge clk) begin
    if (~pin_active) begin
      pin_bank_index <= grant_bank;
      pin_addr <= grant_addr[6:0];
      pin_id <= grant_id;
      pin_entry <= grant_entry;
    end
  end

  // command and issue registers at the unit outputs
  reg  [2:0]   cmd_code;
  reg  [3:0]   cmd_bank;
  reg  [15:0]  cmd_addr;
  reg          rd_valid;
  reg  [5:0]   rd_id;
  reg  [1:0]   rd_col;
  reg          rd_rmw;
  reg          rd_last;
  reg          rd_pinned;
  reg          wr_valid;
  reg  [5:0]   wr_id;
  reg          wr_pinned;
  reg          done_valid;
  reg          writeback_valid;
  reg          rel_valid_q;
  reg  [4:0]   rel_entry_q;

  wire [2:0]   grant_code = {grant_cmd == CMD_PRE, grant_cmd[1], (grant_cmd == CMD_ACT) | (grant_cmd == CMD_WR)};

  always @(posedge clk) begin
    if (!rst_n) begin
      cmd_code <= PHY_NOP;
      cmd_bank <= 4'd0;
      cmd_addr <= 16'd0;
      rd_valid <= 1'b0;
      rd_id <= 6'd0;
      rd_col <= 2'd0;
      rd_rmw <= 1'b0;
      rd_last <= 1'b0;
      rd_pinned <= 1'b0;
      wr_valid <= 1'b0;
      wr_id <= 6'd0;
      wr_pinned <= 1'b0;
      done_valid <= 1'b0;
      writeback_valid <= 1'b0;
      rel_valid_q <= 1'b0;
      rel_entry_q <= 5'd0;
    end else begin
      if (pin_write)
        cmd_code <= PHY_WR;
      else if (ref_go)
        cmd_code <= PHY_REF;
      else if (prea_go)
        cmd_code <= PHY_PREA;
      else if (granted)
        cmd_code <= grant_code;
      else
        cmd_code <= PHY_NOP;
      cmd_bank <= pin_write ? pin_bank_index : grant_bank;
      cmd_addr <= pin_write ? {9'd0, pin_addr} : grant_addr;

      rd_valid <= grant_rd;
      rd_id <= grant_id;
      rd_col <= grant_addr[1:0];
      rd_rmw <= grant_rd & grant_rmw;
      rd_last <= grant_rd & grant_last;
      rd_pinned <= pinned_rd;

      wr_valid <= grant_wr | pin_write;
      wr_id <= pin_write ? pin_id : grant_id;
      wr_pinned <= pin_write;

      done_valid <= grant_wr & ~grant_rmw & grant_last;
      writeback_valid <= grant_writeback;

      rel_valid_q <= pin_write | grant_writeback | report_release;
      if (pin_write)
        rel_entry_q <= pin_entry;
      else if (grant_writeback)
        rel_entry_q <= grant_entry;
      else
        rel_entry_q <= release_entry;
    end
  end

  assign phy_cmd_code = cmd_code;
  assign phy_cmd_bank = cmd_bank;
  assign phy_cmd_addr = cmd_addr;
  assign rdi_valid = rd_valid;
  assign rdi_id = rd_id;
  assign rdi_col = rd_col;
  assign rdi_rmw = rd_rmw;
  assign rdi_last = rd_last;
  assign rdi_pinned = rd_pinned;
  assign wri_valid = wr_valid;
  assign wri_id = wr_id;
  // cmd_addr and rd_id are loaded on every grant, so the write side and the completion read them too
  assign wri_col = cmd_addr[1:0];
  assign wri_pinned = wr_pinned;
  assign wc_valid = done_valid;
  assign wb_valid = writeback_valid;
  assign wc_id = rd_id;
  assign rel_valid = rel_valid_q;
  assign rel_entry = rel_entry_q;

endmodule
