`timescale 1ns/1ps

module bank_sched_tb;

  parameter int BANK_QUEUE_DEPTH = 8;

  localparam int NOP = 0;
  localparam int ACT = 1;
  localparam int RD = 2;
  localparam int WR = 3;
  localparam int PRE = 4;
  localparam int PREA = 5;
  localparam int REF = 6;

  localparam int KIND_READ = 0;
  localparam int KIND_WRITE = 1;
  localparam int KIND_RMW = 2;

  localparam int NEVER = -1000000;
  localparam int SLOTS = 60;
  localparam int HELD_SLOTS = 14;
  localparam int RESPONSE_SLOTS = 32;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;

  logic        cfg_loaded = 1'b0;
  logic [7:0]  cfg_trcd;
  logic [7:0]  cfg_trp;
  logic [7:0]  cfg_rl;
  logic [7:0]  cfg_wl;
  logic [7:0]  cfg_tras;
  logic [7:0]  cfg_trc;
  logic [7:0]  cfg_twr;
  logic [7:0]  cfg_twtr;
  logic [7:0]  cfg_trtp;
  logic [7:0]  cfg_trrd;
  logic [15:0] cfg_trfc;
  logic [15:0] cfg_trefi;
  logic        cfg_refresh_en;
  wire         init_done;

  logic        bq_valid = 1'b0;
  wire  [15:0] bq_full;
  logic [3:0]  bq_bank = '0;
  logic [15:0] bq_row = '0;
  logic [6:0]  bq_col = '0;
  logic [1:0]  bq_ncol = '0;
  logic [1:0]  bq_kind = '0;
  logic [5:0]  bq_id = '0;
  logic [4:0]  bq_entry = '0;

  wire         rel_valid;
  wire  [4:0]  rel_entry;
  wire         rdi_valid;
  wire  [5:0]  rdi_id;
  wire  [1:0]  rdi_col;
  wire         rdi_rmw;
  wire         rdi_last;
  wire         rdi_pinned;
  wire         wri_valid;
  wire  [5:0]  wri_id;
  wire  [1:0]  wri_col;
  wire         wri_pinned;
  logic        rmw_done_valid = 1'b0;
  logic [5:0]  rmw_done_id = '0;
  logic        rmw_done_drop = 1'b0;
  wire         wc_valid;
  wire  [5:0]  wc_id;
  wire  [2:0]  phy_cmd_code;
  wire  [3:0]  phy_cmd_bank;
  wire  [15:0] phy_cmd_addr;

  bank_sched #(
    .BANK_QUEUE_DEPTH (BANK_QUEUE_DEPTH)
  ) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .cfg_loaded     (cfg_loaded),
    .cfg_trcd       (cfg_trcd),
    .cfg_trp        (cfg_trp),
    .cfg_rl         (cfg_rl),
    .cfg_wl         (cfg_wl),
    .cfg_tras       (cfg_tras),
    .cfg_trc        (cfg_trc),
    .cfg_twr        (cfg_twr),
    .cfg_twtr       (cfg_twtr),
    .cfg_trtp       (cfg_trtp),
    .cfg_trrd       (cfg_trrd),
    .cfg_trfc       (cfg_trfc),
    .cfg_trefi      (cfg_trefi),
    .cfg_refresh_en (cfg_refresh_en),
    .init_done      (init_done),
    .bq_valid       (bq_valid),
    .bq_full        (bq_full),
    .bq_bank        (bq_bank),
    .bq_row         (bq_row),
    .bq_col         (bq_col),
    .bq_ncol        (bq_ncol),
    .bq_kind        (bq_kind),
    .bq_id          (bq_id),
    .bq_entry       (bq_entry),
    .rel_valid      (rel_valid),
    .rel_entry      (rel_entry),
    .rdi_valid      (rdi_valid),
    .rdi_id         (rdi_id),
    .rdi_col        (rdi_col),
    .rdi_rmw        (rdi_rmw),
    .rdi_last       (rdi_last),
    .rdi_pinned     (rdi_pinned),
    .wri_valid      (wri_valid),
    .wri_id         (wri_id),
    .wri_col        (wri_col),
    .wri_pinned     (wri_pinned),
    .rmw_done_valid (rmw_done_valid),
    .rmw_done_id    (rmw_done_id),
    .rmw_done_drop  (rmw_done_drop),
    .wc_valid       (wc_valid),
    .wc_id          (wc_id),
    .phy_cmd_code   (phy_cmd_code),
    .phy_cmd_bank   (phy_cmd_bank),
    .phy_cmd_addr   (phy_cmd_addr)
  );

  always #0.5555 clk = ~clk;

  // timing set in force
  int t_rcd;
  int t_rp;
  int t_rl;
  int t_wl;
  int t_ras;
  int t_rc;
  int t_wr;
  int t_wtr;
  int t_rtp;
  int t_rrd;
  int t_rfc;
  int t_refi;

  int cycle = 0;
  int errors = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d: %s", cycle, text);
  endtask

  // requests in flight, by slot
  typedef struct {
    bit active;
    int seq;
    int bank;
    int row;
    int col;
    int ncol;
    int kind;
    int entry;
    int rd_next;
    int wr_next;
    int reports;
    bit dropped;
    bit pinned;
    int pin_cycle;
    bit write_back;
    bit release_due;
    int push_cycle;
    int expect_value[4];
  } request_t;

  request_t req [64];
  int       slot_free_at [64];
  bit       lock_used [32];
  int       in_flight = 0;
  int       responses_held = 0;
  int       seq_next = 1;

  // column store of the DRAM and of the expected order
  int       dram [int];
  int       shadow [int];
  int       locked [int];

  function automatic int column_key(int bank, int row, int column);
    return (bank << 23) | (row << 7) | column;
  endfunction

  // command checker state, in cycles at the pins
  int  last_act [16];
  int  last_pre [16];
  int  last_rd [16];
  int  last_wr [16];
  bit  bank_open [16];
  int  bank_row [16];
  int  last_col;
  int  last_rd_any;
  int  last_wr_any;
  int  last_ref;
  int  last_prea;
  int  beat [256];
  int  refresh_due;
  int  refresh_count;
  int  startup_loaded;
  int  startup_prea;
  int  startup_ref;
  bit  init_seen;
  bit  reset_seen = 0;

  // column results owed to the scheduler
  int  report_cycle [$];
  int  report_id [$];
  bit  report_drop [$];

  // traffic
  bit  gen_on = 0;
  int  gen_mode = 0;
  int  drop_percent = 0;
  request_t head;
  request_t waiting [$];
  request_t held [$];
  bit  arriving = 0;
  int  flits_left = 0;

  // statistics
  int  busy_count = 0;
  int  window_cycles = 0;
  bit  measuring = 0;
  int  pinned_count = 0;
  int  parked_count = 0;
  int  dropped_count = 0;
  int  completed = 0;
  int  pushed = 0;
  int  batch_count = 0;
  bit  last_was_write = 0;

  task automatic reset_checker();
    for (int b = 0; b < 16; b++) begin
      last_act[b] = NEVER;
      last_pre[b] = NEVER;
      last_rd[b] = NEVER;
      last_wr[b] = NEVER;
      bank_open[b] = 0;
      bank_row[b] = 0;
    end
    for (int i = 0; i < 256; i++)
      beat[i] = 0;
    for (int i = 0; i < 64; i++) begin
      req[i].active = 0;
      slot_free_at[i] = NEVER;
    end
    for (int i = 0; i < 32; i++)
      lock_used[i] = 0;
    last_col = NEVER;
    last_rd_any = NEVER;
    last_wr_any = NEVER;
    last_ref = NEVER;
    last_prea = NEVER;
    refresh_due = 0;
    refresh_count = 0;
    startup_loaded = NEVER;
    startup_prea = NEVER;
    startup_ref = NEVER;
    init_seen = 0;
    in_flight = 0;
    arriving = 0;
    waiting.delete();
    held.delete();
    dram.delete();
    shadow.delete();
    locked.delete();
    report_cycle.delete();
    report_id.delete();
    report_drop.delete();
  endtask

  task automatic set_timing(input int rcd, input int rp, input int rl, input int wl, input int ras, input int rc,
                            input int wr, input int wtr, input int rtp, input int rrd, input int rfc, input int refi);
    t_rcd = rcd;
    t_rp = rp;
    t_rl = rl;
    t_wl = wl;
    t_ras = ras;
    t_rc = rc;
    t_wr = wr;
    t_wtr = wtr;
    t_rtp = rtp;
    t_rrd = rrd;
    t_rfc = rfc;
    t_refi = refi;
    cfg_trcd = rcd[7:0];
    cfg_trp = rp[7:0];
    cfg_rl = rl[7:0];
    cfg_wl = wl[7:0];
    cfg_tras = ras[7:0];
    cfg_trc = rc[7:0];
    cfg_twr = wr[7:0];
    cfg_twtr = wtr[7:0];
    cfg_trtp = rtp[7:0];
    cfg_trrd = rrd[7:0];
    cfg_trfc = rfc[15:0];
    cfg_trefi = refi[15:0];
  endtask

  task automatic mark_beats(input int first, input int kind);
    for (int k = first; k < first + 2; k++) begin
      if (beat[k & 255] != 0)
        fail($sformatf("data bus conflict in cycle %0d", k));
      beat[k & 255] = kind;
    end
  endtask

  task automatic check_gap(input int from, input int need, input string rule);
    if (cycle - from < need)
      fail($sformatf("%s: %0d cycles, %0d needed (bank %0d)", rule, cycle - from, need, phy_cmd_bank));
  endtask

  task automatic complete(input int id, input int delay);
    req[id].active = 0;
    slot_free_at[id] = cycle + delay;
    completed++;
  endtask

  // one column command of a request, checked against its record and the DRAM contents
  task automatic column_command(input bit is_write);
    int id;
    int column;
    int next;
    int key;
    id = is_write ? int'(wri_id) : int'(rdi_id);
    if (!req[id].active) begin
      fail($sformatf("column command for idle slot %0d", id));
      return;
    end
    next = is_write ? req[id].wr_next : req[id].rd_next;
    column = req[id].col + next;
    key = column_key(req[id].bank, req[id].row, column);
    if (phy_cmd_bank != req[id].bank)
      fail($sformatf("slot %0d issued to bank %0d, queued for %0d", id, phy_cmd_bank, req[id].bank));
    if (!bank_open[req[id].bank] || bank_row[req[id].bank] != req[id].row)
      fail($sformatf("slot %0d issued to row %0d, wants row %0d", id, bank_row[req[id].bank], req[id].row));
    if (int'(phy_cmd_addr) != column)
      fail($sformatf("slot %0d column %0d, expected %0d", id, phy_cmd_addr, column));
    if (next > req[id].ncol)
      fail($sformatf("slot %0d has more column commands than columns", id));
    if (!is_write) begin
      if (req[id].kind == KIND_WRITE || req[id].write_back)
        fail($sformatf("RD for write slot %0d", id));
      if (int'(rdi_col) != (column & 3) || rdi_last != (next == req[id].ncol) || rdi_rmw != (req[id].kind == KIND_RMW))
        fail($sformatf("read issue fields of slot %0d", id));
      if ((dram.exists(key) ? dram[key] : 0) != req[id].expect_value[next])
        fail($sformatf("slot %0d reads %0d from column %0d, arrival order wants %0d", id,
                       dram.exists(key) ? dram[key] : 0, column, req[id].expect_value[next]));
      req[id].rd_next++;
    end else begin
      if (req[id].kind == KIND_READ || (req[id].kind == KIND_RMW && !req[id].write_back && !wri_pinned))
        fail($sformatf("WR for slot %0d before it may write", id));
      if (int'(wri_col) != (column & 3))
        fail($sformatf("write issue column of slot %0d", id));
      dram[key] = req[id].seq;
      req[id].wr_next++;
    end
  endtask

  // commands and issue ports, sampled once per cycle
  task automatic monitor();
    int code;
    int b;
    code = int'(phy_cmd_code);
    b = int'(phy_cmd_bank);

    // the reset acts on the first edge that sees it
    if (!rst_n) begin
      if (reset_seen && (code != NOP || rdi_valid || wri_valid || wc_valid || rel_valid || init_done || bq_full != 0))
        fail("output active during reset");
      reset_seen = 1;
      return;
    end
    reset_seen = 0;

    if (rdi_valid != (code == RD))
      fail("rdi_valid differs from RD on the command pins");
    if (wri_valid != (code == WR))
      fail("wri_valid differs from WR on the command pins");
    if ((code == NOP || code == PRE || code == PREA || code == REF) && phy_cmd_addr != 0)
      fail("address not zero");

    // start-up
    if (!init_seen) begin
      if (cfg_loaded && startup_loaded == NEVER)
        startup_loaded = cycle;
      if (code == PREA) begin
        if (startup_loaded == NEVER || cycle - startup_loaded < t_wl + 2 + t_wr)
          fail("start-up PREA early");
        startup_prea = cycle;
      end else if (code == REF) begin
        if (startup_prea == NEVER)
          fail("start-up REF before PREA");
        startup_ref = cycle;
      end else if (code != NOP) begin
        fail($sformatf("command %0d before start-up ends", code));
      end
      if (init_done) begin
        if (startup_ref == NEVER || cycle - startup_ref < t_rfc)
          fail("init_done before tRFC after the start-up REF");
        init_seen = 1;
        refresh_due = startup_ref + t_refi;
      end
    end

    case (code)
      ACT: begin
        if (bank_open[b])
          fail("ACT to an open bank");
        check_gap(last_act[b], t_rc, "tRC");
        check_gap(last_pre[b], t_rp, "tRP");
        check_gap(last_prea, t_rp, "tRP after PREA");
        check_gap(last_ref, t_rfc, "tRFC");
        for (int o = 0; o < 16; o++)
          if (o != b)
            check_gap(last_act[o], t_rrd, "tRRD");
        if (cfg_refresh_en && init_seen && cycle > refresh_due)
          fail("ACT while a refresh is due");
        bank_open[b] = 1;
        bank_row[b] = int'(phy_cmd_addr);
        last_act[b] = cycle;
      end
      RD: begin
        if (!bank_open[b])
          fail("RD to a closed bank");
        check_gap(last_act[b], t_rcd, "tRCD");
        check_gap(last_col, 2, "tCCD");
        check_gap(last_wr_any, t_wl + 2 + t_wtr, "tWTR");
        column_command(0);
        mark_beats(cycle + t_rl, 1);
        last_rd[b] = cycle;
        last_rd_any = cycle;
        last_col = cycle;
        last_was_write = 0;
      end
      WR: begin
        if (!bank_open[b])
          fail("WR to a closed bank");
        check_gap(last_act[b], t_rcd, "tRCD");
        check_gap(last_col, 2, "tCCD");
        check_gap(last_rd_any, t_rl + 4 - t_wl, "read to write");
        if (!last_was_write)
          batch_count++;
        column_command(1);
        mark_beats(cycle + t_wl, 2);
        last_wr[b] = cycle;
        last_wr_any = cycle;
        last_col = cycle;
        last_was_write = 1;
      end
      PRE: begin
        if (bank_open[b]) begin
          check_gap(last_act[b], t_ras, "tRAS");
          check_gap(last_rd[b], t_rtp, "tRTP");
          check_gap(last_wr[b], t_wl + 2 + t_wr, "tWR");
        end
        bank_open[b] = 0;
        last_pre[b] = cycle;
      end
      PREA: begin
        for (int o = 0; o < 16; o++) begin
          if (bank_open[o]) begin
            check_gap(last_act[o], t_ras, "tRAS");
            check_gap(last_rd[o], t_rtp, "tRTP");
            check_gap(last_wr[o], t_wl + 2 + t_wr, "tWR");
          end
          bank_open[o] = 0;
        end
        last_prea = cycle;
      end
      REF: begin
        for (int o = 0; o < 16; o++) begin
          if (bank_open[o])
            fail("REF with a bank open");
          check_gap(last_pre[o], t_rp, "tRP before REF");
        end
        check_gap(last_prea, t_rp, "tRP after PREA");
        check_gap(last_ref, t_rfc, "tRFC");
        if (init_seen && !cfg_refresh_en)
          fail("REF with refresh disabled");
        else if (init_seen) begin
          if (cycle < refresh_due || cycle >= refresh_due + t_refi)
            fail($sformatf("REF at %0d, due at %0d", cycle, refresh_due));
          refresh_due += t_refi;
          refresh_count++;
        end
        last_ref = cycle;
      end
      NOP: begin
      end
      default: fail($sformatf("unknown command code %0d", code));
    endcase

    // a due refresh must not wait longer than tREFI
    if (init_seen && cfg_refresh_en && cycle >= refresh_due + t_refi)
      fail("refresh overdue");

    // pinned read-modify-write
    if (rdi_valid && rdi_pinned) begin
      if (!req[rdi_id].active || req[rdi_id].kind != KIND_RMW || req[rdi_id].ncol != 0)
        fail("pinned RD for a request that cannot be pinned");
      req[rdi_id].pinned = 1;
      req[rdi_id].pin_cycle = cycle + t_rl + 6 - t_wl;
      pinned_count++;
    end else if (rdi_valid && rdi_rmw) begin
      report_cycle.push_back(cycle + t_rl + 6);
      report_id.push_back(int'(rdi_id));
      report_drop.push_back(($urandom_range(99) < drop_percent) ? 1'b1 : 1'b0);
    end

    // writes, write-backs and releases
    begin
      bit release_explained;
      release_explained = 0;
      if (wri_valid) begin
        int id;
        id = int'(wri_id);
        if (wri_pinned) begin
          if (!req[id].pinned || req[id].pin_cycle != cycle)
            fail($sformatf("pinned WR of slot %0d at the wrong cycle", id));
          if (!rel_valid || int'(rel_entry) != req[id].entry)
            fail("no release with the pinned WR");
          release_explained = 1;
          lock_release(id);
          complete(id, 8);
        end else if (req[id].active && req[id].wr_next == req[id].ncol + 1) begin
          if (req[id].kind == KIND_WRITE) begin
            if (!wc_valid || int'(wc_id) != id)
              fail($sformatf("no write completion with the last WR of slot %0d", id));
            complete(id, 8);
          end else begin
            if (!rel_valid || int'(rel_entry) != req[id].entry)
              fail($sformatf("no release with the last write-back of slot %0d", id));
            release_explained = 1;
            lock_release(id);
            complete(id, 8);
          end
        end
        if (wc_valid && !(req[id].kind == KIND_WRITE && !req[id].active && int'(wc_id) == id))
          fail("write completion without the last WR");
      end else if (wc_valid) begin
        fail("write completion without a WR");
      end
      for (int i = 0; i < 64; i++)
        if (req[i].active && req[i].pinned && !wri_valid && req[i].pin_cycle == cycle)
          fail($sformatf("pinned WR of slot %0d missing", i));
      if (rel_valid && !release_explained) begin
        bit found;
        found = 0;
        for (int i = 0; i < 64; i++) begin
          if (!found && req[i].active && req[i].release_due && req[i].entry == int'(rel_entry)) begin
            found = 1;
            lock_release(i);
            complete(i, 8);
            dropped_count++;
          end
        end
        if (!found)
          fail($sformatf("release of entry %0d that is not due", rel_entry));
      end
    end

    // reads complete with their last RD
    if (rdi_valid && req[rdi_id].active && req[rdi_id].kind == KIND_READ && rdi_last)
      complete(int'(rdi_id), t_rl + 20);

    // data bus use
    if (measuring) begin
      window_cycles++;
      if (beat[cycle & 255] != 0)
        busy_count++;
    end
    beat[cycle & 255] = 0;
  endtask

  task automatic lock_release(input int id);
    for (int c = req[id].col; c <= req[id].col + req[id].ncol; c++) begin
      int key;
      key = column_key(req[id].bank, req[id].row, c);
      locked.delete(key);
      if (!req[id].dropped && !req[id].release_due)
        shadow[key] = req[id].seq;
    end
    lock_used[req[id].entry] = 0;
  endtask

  // column results from the datapath, in the order of the RDs
  task automatic drive_reports();
    rmw_done_valid <= 1'b0;
    rmw_done_id <= '0;
    rmw_done_drop <= 1'b0;
    if (report_cycle.size() != 0 && report_cycle[0] == cycle + 1) begin
      int id;
      bit drop;
      id = report_id.pop_front();
      drop = report_drop.pop_front();
      void'(report_cycle.pop_front());
      rmw_done_valid <= 1'b1;
      rmw_done_id <= id[5:0];
      rmw_done_drop <= drop;
      req[id].reports++;
      req[id].dropped |= drop;
      if (req[id].reports == req[id].ncol + 1) begin
        if (req[id].dropped) begin
          req[id].release_due = 1;
        end else begin
          req[id].write_back = 1;
          parked_count++;
        end
      end
    end
  endtask

  // next request on the switch channel, which moves one flit a cycle
  task automatic make_request();
    int span;
    head.seq = seq_next++;
    if (gen_mode == 0) begin
      int pick;
      pick = $urandom_range(99);
      head.bank = $urandom_range(15);
      head.row = $urandom_range(16383);
      if (pick < 10) begin
        head.kind = KIND_RMW;
        head.col = $urandom_range(31);
        head.ncol = 0;
      end else begin
        head.kind = (pick < 55) ? KIND_READ : KIND_WRITE;
        head.col = 2 * $urandom_range(15);
        head.ncol = 1;
      end
    end else begin
      int pick;
      pick = $urandom_range(99);
      head.bank = $urandom_range(3);
      head.row = $urandom_range(1);
      head.kind = (pick < 40) ? KIND_READ : ((pick < 75) ? KIND_WRITE : KIND_RMW);
      head.col = 4 * $urandom_range(1) + $urandom_range(3);
      span = 3 - (head.col & 3);
      head.ncol = $urandom_range(span);
      if (head.kind == KIND_RMW && $urandom_range(1) == 0)
        head.ncol = 0;
    end
    flits_left = (head.kind == KIND_WRITE) ? 1 + 2 * (head.ncol + 1) : ((head.kind == KIND_RMW) ? 2 : 1);
    if (gen_mode != 0)
      flits_left = 1;
    arriving = 1;
  endtask

  // capture, decode and lookup hold up to three requests ahead of the bank queues
  task automatic drive_input();
    if (!arriving && gen_on && init_done)
      make_request();
    if (arriving && flits_left > 1)
      flits_left--;
    else if (arriving && waiting.size() < 3 && in_flight + waiting.size() + held.size() < SLOTS &&
             (head.kind == KIND_WRITE || responses_held < RESPONSE_SLOTS)) begin
      waiting.push_back(head);
      arriving = 0;
    end
  endtask

  // a request whose bank queue is full waits in a waiter slot and lets later requests pass
  function automatic bit bank_held(input int bank, input int first_after);
    for (int i = 0; i < first_after; i++)
      if (held[i].bank == bank)
        return 1;
    return 0;
  endfunction

  // hand a request to its bank queue when a slot and, for a read-modify-write, a lock entry are free
  task automatic push_request(input request_t next, output bit done);
    int id;
    int entry;
    done = 0;
    for (int c = next.col; c <= next.col + next.ncol; c++)
      if (locked.exists(column_key(next.bank, next.row, c)))
        return;
    id = -1;
    for (int i = 0; i < 64; i++)
      if (id < 0 && !req[i].active && slot_free_at[i] <= cycle)
        id = i;
    entry = 0;
    if (next.kind == KIND_RMW) begin
      entry = -1;
      for (int i = 0; i < 32; i++)
        if (entry < 0 && !lock_used[i])
          entry = i;
    end
    if (id < 0 || entry < 0)
      return;
    req[id] = next;
    req[id].active = 1;
    req[id].entry = entry;
    req[id].rd_next = 0;
    req[id].wr_next = 0;
    req[id].reports = 0;
    req[id].dropped = 0;
    req[id].pinned = 0;
    req[id].write_back = 0;
    req[id].release_due = 0;
    req[id].push_cycle = cycle + 1;
    slot_free_at[id] = NEVER;
    for (int c = 0; c <= next.ncol; c++) begin
      int key;
      key = column_key(next.bank, next.row, next.col + c);
      req[id].expect_value[c] = shadow.exists(key) ? shadow[key] : 0;
      if (next.kind == KIND_WRITE)
        shadow[key] = next.seq;
      if (next.kind == KIND_RMW)
        locked[key] = id;
    end
    if (next.kind == KIND_RMW)
      lock_used[entry] = 1;
    bq_valid <= 1'b1;
    bq_bank <= next.bank[3:0];
    bq_row <= next.row[15:0];
    bq_col <= next.col[6:0];
    bq_ncol <= next.ncol[1:0];
    bq_kind <= next.kind[1:0];
    bq_id <= id[5:0];
    bq_entry <= entry[4:0];
    pushed++;
    done = 1;
  endtask

  // one push a cycle, the oldest waiter whose queue has room first
  task automatic drive_push();
    request_t next;
    bit done;
    bq_valid <= 1'b0;
    if (!init_done)
      return;
    for (int i = 0; i < held.size(); i++) begin
      if (!bq_full[held[i].bank] && !bank_held(held[i].bank, i)) begin
        push_request(held[i], done);
        if (done)
          held.delete(i);
        return;
      end
    end
    if (waiting.size() == 0)
      return;
    next = waiting[0];
    if (bq_full[next.bank] || bank_held(next.bank, held.size())) begin
      if (held.size() < HELD_SLOTS) begin
        held.push_back(next);
        void'(waiting.pop_front());
      end
      return;
    end
    push_request(next, done);
    if (done)
      void'(waiting.pop_front());
  endtask

  always @(negedge clk) begin
    monitor();
    // a request that returns data also holds one of the response slots until its slot is free
    in_flight = 0;
    responses_held = 0;
    for (int i = 0; i < 64; i++) begin
      if (req[i].active || slot_free_at[i] > cycle)
        in_flight++;
      if ((req[i].active || slot_free_at[i] > cycle) && req[i].kind != KIND_WRITE)
        responses_held++;
    end
    foreach (waiting[i])
      if (waiting[i].kind != KIND_WRITE)
        responses_held++;
    foreach (held[i])
      if (held[i].kind != KIND_WRITE)
        responses_held++;
    drive_reports();
    drive_push();
    drive_input();
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  task automatic wait_cycles(input int n);
    repeat (n) @(negedge clk);
  endtask

  task automatic start(input int loaded_after);
    rst_n = 1'b0;
    cfg_loaded = 1'b0;
    gen_on = 0;
    wait_cycles(5);
    reset_checker();
    rst_n = 1'b1;
    wait_cycles(loaded_after);
    cfg_loaded = 1'b1;
    wait (init_done);
    wait_cycles(2);
  endtask

  task automatic drain(input string name);
    int limit;
    gen_on = 0;
    limit = cycle + 20000;
    while ((arriving || waiting.size() != 0 || held.size() != 0 || active_count() != 0) && cycle < limit)
      wait_cycles(1);
    if (arriving || waiting.size() != 0 || held.size() != 0 || active_count() != 0) begin
      fail($sformatf("%s: %0d requests never completed", name, active_count()));
      for (int i = 0; i < 64; i++)
        if (req[i].active)
          $display("  slot %0d kind %0d bank %0d row %0d col %0d ncol %0d rd %0d wr %0d reports %0d pushed %0d",
                   i, req[i].kind, req[i].bank, req[i].row, req[i].col, req[i].ncol, req[i].rd_next,
                   req[i].wr_next, req[i].reports, req[i].push_cycle);
    end
    wait_cycles(30);
  endtask

  function automatic int active_count();
    int n;
    n = 0;
    for (int i = 0; i < 64; i++)
      if (req[i].active)
        n++;
    return n;
  endfunction

  // single requests on an idle vault
  task automatic push_one(input int kind, input int bank, input int row, input int col, input int ncol);
    head.seq = seq_next++;
    head.kind = kind;
    head.bank = bank;
    head.row = row;
    head.col = col;
    head.ncol = ncol;
    waiting.push_back(head);
    while (waiting.size() != 0 || held.size() != 0)
      wait_cycles(1);
  endtask

  initial begin
    int seed;
    int cycles;
    int pinned_before;
    int busy_percent;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 40000;
    cfg_refresh_en = 1'b1;

    // planning timing set
    set_timing(13, 13, 13, 9, 30, 43, 14, 7, 7, 4, 144, 3510);
    start(20);

    // uncontended read-modify-write uses the pinned slot
    pinned_before = pinned_count;
    push_one(KIND_RMW, 3, 100, 5, 0);
    wait_cycles(60);
    if (pinned_count != pinned_before + 1)
      fail("read-modify-write on an idle vault was not pinned");

    // one more write than a queue holds, all to one bank
    for (int i = 0; i <= BANK_QUEUE_DEPTH; i++)
      push_one(KIND_WRITE, 7, i, 0, 1);
    drain("writes to one bank");

    // colliding traffic with multi-column requests and dropped results
    gen_mode = 1;
    drop_percent = 20;
    gen_on = 1;
    wait_cycles(cycles / 2);
    drain("colliding traffic");
    $display("colliding traffic: %0d pushed, %0d completed, %0d pinned, %0d parked, %0d dropped, %0d batches",
             pushed, completed, pinned_count, parked_count, dropped_count, batch_count);

    // sustained random 64-byte traffic
    gen_mode = 0;
    drop_percent = 0;
    batch_count = 0;
    refresh_count = 0;
    gen_on = 1;
    wait_cycles(2000);
    busy_count = 0;
    window_cycles = 0;
    measuring = 1;
    wait_cycles(cycles);
    measuring = 0;
    drain("sustained traffic");
    busy_percent = (100 * busy_count) / window_cycles;
    $display("depth %0d: data bus busy %0d.%0d%% over %0d cycles (%0d write batches, %0d refreshes)",
             BANK_QUEUE_DEPTH, busy_percent, ((1000 * busy_count) / window_cycles) % 10, window_cycles,
             batch_count, refresh_count);
    if (busy_percent < 70)
      fail("data bus busy below 70%");

    // a second timing set, entered through a reset in mid-traffic
    gen_on = 1;
    wait_cycles(500);
    set_timing(5, 6, 10, 5, 18, 24, 8, 4, 4, 2, 60, 700);
    start(3);
    gen_mode = 1;
    drop_percent = 10;
    gen_on = 1;
    wait_cycles(cycles / 4);
    drain("second timing set");
    gen_mode = 0;
    gen_on = 1;
    wait_cycles(cycles / 4);
    drain("second timing set, random");

    // refresh off: the start-up REF only
    gen_on = 1;
    wait_cycles(200);
    cfg_refresh_en = 1'b0;
    start(3);
    gen_on = 1;
    wait_cycles(3 * t_refi);
    drain("refresh off");

    if (errors == 0)
      $display("PASS bank_sched_tb depth %0d, %0d requests", BANK_QUEUE_DEPTH, completed);
    else
      $display("FAIL bank_sched_tb depth %0d, %0d errors", BANK_QUEUE_DEPTH, errors);
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL bank_sched_tb watchdog");
    $finish;
  end

endmodule
