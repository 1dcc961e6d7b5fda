`timescale 1ns/1ps

module lock_table_tb;

  localparam MAX_REQUESTS = 20000;
  localparam DEPTH = 8;

  localparam [3:0] READ = 4'd0;
  localparam [3:0] WRITE = 4'd1;
  localparam [3:0] READ_LOCK = 4'd2;
  localparam [3:0] WRITE_UNLOCK = 4'd3;
  localparam [3:0] UNLOCK = 4'd4;
  localparam [3:0] ADD = 4'd5;
  localparam [3:0] CAS = 4'd6;
  localparam [3:0] BIT_WRITE = 4'd7;

  // expected outcome
  localparam PUSH = 0;
  localparam DONE_OK = 1;
  localparam DONE_NOT_LOCKED = 2;
  localparam DONE_BAD = 3;

  reg clk = 1'b0;
  reg rst_n = 1'b0;

  always #0.5 clk = ~clk;

  reg         lk_valid = 1'b0;
  wire        lk_ready_ordinary;
  wire        lk_ready_unlock;
  reg  [5:0]  lk_id = 6'd0;
  reg  [3:0]  lk_cmd = 4'd0;
  reg  [2:0]  lk_status = 3'd0;
  reg         lk_unlock_channel = 1'b0;
  reg         lk_rmw = 1'b0;
  reg  [3:0]  lk_bank = 4'd0;
  reg  [15:0] lk_row = 16'd0;
  reg  [6:0]  lk_col = 7'd0;
  reg  [1:0]  lk_ncol = 2'd0;
  reg  [7:0]  lk_gmask = 8'd0;
  wire        bq_valid;
  reg  [15:0] bq_full = 16'd0;
  wire [3:0]  bq_bank;
  wire [15:0] bq_row;
  wire [6:0]  bq_col;
  wire [1:0]  bq_ncol;
  wire [1:0]  bq_kind;
  wire [5:0]  bq_id;
  wire [4:0]  bq_entry;
  reg         rel_valid = 1'b0;
  reg  [4:0]  rel_entry = 5'd0;
  wire        lc_valid;
  reg         lc_ready = 1'b1;
  wire [5:0]  lc_id;
  wire [2:0]  lc_status;
  wire [5:0]  lock_entries_used;
  wire [5:0]  lock_sw_held;

  lock_table dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .lk_valid          (lk_valid),
    .lk_ready_ordinary (lk_ready_ordinary),
    .lk_ready_unlock   (lk_ready_unlock),
    .lk_id             (lk_id),
    .lk_cmd            (lk_cmd),
    .lk_status         (lk_status),
    .lk_unlock_channel (lk_unlock_channel),
    .lk_rmw            (lk_rmw),
    .lk_bank           (lk_bank),
    .lk_row            (lk_row),
    .lk_col            (lk_col),
    .lk_ncol           (lk_ncol),
    .lk_gmask          (lk_gmask),
    .bq_valid          (bq_valid),
    .bq_full           (bq_full),
    .bq_bank           (bq_bank),
    .bq_row            (bq_row),
    .bq_col            (bq_col),
    .bq_ncol           (bq_ncol),
    .bq_kind           (bq_kind),
    .bq_id             (bq_id),
    .bq_entry          (bq_entry),
    .rel_valid         (rel_valid),
    .rel_entry         (rel_entry),
    .lc_valid          (lc_valid),
    .lc_ready          (lc_ready),
    .lc_id             (lc_id),
    .lc_status         (lc_status),
    .lock_entries_used (lock_entries_used),
    .lock_sw_held      (lock_sw_held)
  );

  integer errors = 0;
  integer cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task fail(input string what, input integer r);
    begin
      errors = errors + 1;
      if (errors < 20)
        $display("FAIL cycle %0d: %s (request %0d)", cycle, what, r);
    end
  endtask

  // requests
  reg [3:0]  req_cmd       [0:MAX_REQUESTS-1];
  reg        req_unlock    [0:MAX_REQUESTS-1];
  reg        req_bad       [0:MAX_REQUESTS-1];
  reg [33:0] req_addr      [0:MAX_REQUESTS-1];
  reg [2:0]  req_len       [0:MAX_REQUESTS-1];
  integer    req_expect    [0:MAX_REQUESTS-1];
  integer    req_lock      [0:MAX_REQUESTS-1];
  integer    req_seq       [0:MAX_REQUESTS-1];
  integer    req_sent_time [0:MAX_REQUESTS-1];
  integer    req_done_time [0:MAX_REQUESTS-1];
  reg        req_sent      [0:MAX_REQUESTS-1];
  reg        req_done      [0:MAX_REQUESTS-1];
  integer    request_count = 0;
  integer    arrival_count = 0;

  int ordinary_queue[$];
  int unpushed[$];
  int unlock_queue[$];

  function [24:0] key_of(input [33:0] addr);
    key_of = {addr[13:10], addr[29:14], addr[9:7]};
  endfunction

  function [7:0] granules_of(input [33:0] addr, input [2:0] len);
    granules_of = ((8'd2 << len) - 8'd1) << addr[6:4];
  endfunction

  function [7:0] whole_columns(input [7:0] mask);
    whole_columns = {{2{|mask[7:6]}}, {2{|mask[5:4]}}, {2{|mask[3:2]}}, {2{|mask[1:0]}}};
  endfunction

  function rmw_of(input [3:0] cmd, input [33:0] addr, input [2:0] len);
    reg [7:0] g;
    begin
      g = granules_of(addr, len);
      rmw_of = cmd == ADD || cmd == CAS || cmd == BIT_WRITE || ((cmd == WRITE || cmd == WRITE_UNLOCK) && whole_columns(g) != g);
    end
  endfunction

  function [7:0] lock_mask(input integer r);
    lock_mask = rmw_of(req_cmd[r], req_addr[r], req_len[r]) ? whole_columns(granules_of(req_addr[r], req_len[r])) : granules_of(req_addr[r], req_len[r]);
  endfunction

  // overlapping granules order two requests, unless both are READs
  function conflicts(input integer a, input integer b);
    begin
      conflicts = key_of(req_addr[a]) == key_of(req_addr[b])
                  && (granules_of(req_addr[a], req_len[a]) & granules_of(req_addr[b], req_len[b])) != 8'd0
                  && !(req_cmd[a] == READ && req_cmd[b] == READ);
    end
  endfunction

  function integer add_request(input [3:0] cmd, input [33:0] addr, input [2:0] len, input integer expect_outcome, input integer lock);
    integer r;
    begin
      r = request_count;
      request_count = request_count + 1;
      req_cmd[r] = cmd;
      req_unlock[r] = cmd == UNLOCK || cmd == WRITE_UNLOCK;
      req_bad[r] = expect_outcome == DONE_BAD;
      req_addr[r] = addr;
      req_len[r] = len;
      req_expect[r] = expect_outcome;
      req_lock[r] = lock;
      req_sent[r] = 1'b0;
      req_done[r] = 1'b0;
      req_seq[r] = -1;
      if (req_unlock[r])
        unlock_queue.push_back(r);
      else
        ordinary_queue.push_back(r);
      add_request = r;
    end
  endfunction

  // request slots
  integer id_owner [0:63];
  int free_ids[$];

  // lookup driver: the unlock channel first, as req_decode does
  reg ordinary_enable = 1'b1;
  reg unlock_enable = 1'b1;
  integer lk_percent = 100;
  integer pick;
  integer pick_id;

  // lk_valid follows lk_ready of its own cycle, so drive it on the falling edge
  always @(posedge clk) begin
    if (lk_valid) begin
      req_sent[pick] = 1'b1;
      req_seq[pick] = arrival_count;
      req_sent_time[pick] = cycle;
      arrival_count = arrival_count + 1;
      unpushed.push_back(pick);
    end
  end

  always @(negedge clk) begin
    lk_valid = 1'b0;
    if (rst_n && free_ids.size() > 0 && ($urandom % 100) < lk_percent) begin
      pick = -1;
      if (unlock_enable && lk_ready_unlock && unlock_queue.size() > 0)
        pick = unlock_queue.pop_front();
      else if (ordinary_enable && lk_ready_ordinary && ordinary_queue.size() > 0)
        pick = ordinary_queue.pop_front();
      if (pick >= 0) begin
        pick_id = free_ids.pop_front();
        id_owner[pick_id] = pick;
        lk_valid = 1'b1;
        lk_id = pick_id;
        lk_cmd = req_cmd[pick];
        lk_status = req_bad[pick] ? 3'd4 : 3'd0;
        lk_unlock_channel = req_unlock[pick];
        lk_rmw = rmw_of(req_cmd[pick], req_addr[pick], req_len[pick]);
        lk_bank = req_addr[pick][13:10];
        lk_row = req_addr[pick][29:14];
        lk_col = {2'd0, req_addr[pick][9:5]};
        lk_ncol = ((req_addr[pick][6:4] + req_len[pick]) >> 1) - (req_addr[pick][6:4] >> 1);
        lk_gmask = granules_of(req_addr[pick], req_len[pick]);
      end
    end
  end

  // reference state: software locks granted and not yet unlocked, and held read-modify-write entries
  integer lock_holder [0:MAX_REQUESTS-1];
  int held_locks[$];
  integer rmw_owner [0:31];
  integer rmw_time [0:31];
  integer max_locks = 0;

  // bank queues and entry releases
  int bank_queue[16][$];
  int release_queue[$];
  int release_time[$];
  integer bank_percent = 30;
  integer release_delay = 12;
  integer release_min = 0;

  task retire(input integer r);
    integer k;
    begin
      req_done[r] = 1'b1;
      req_done_time[r] = cycle;
      for (k = 0; k < unpushed.size(); k = k + 1)
        if (unpushed[k] == r) begin
          unpushed.delete(k);
          k = unpushed.size();
        end
    end
  endtask

  task check_push(input integer r);
    integer k;
    integer other;
    reg [1:0] kind;
    reg rmw;
    begin
      rmw = rmw_of(req_cmd[r], req_addr[r], req_len[r]);
      kind = rmw ? 2'd2 : (req_cmd[r] == WRITE || req_cmd[r] == WRITE_UNLOCK) ? 2'd1 : 2'd0;
      if (req_expect[r] != PUSH)
        fail("pushed to a bank queue", r);
      if (bq_kind != kind)
        fail("bq_kind", r);
      if (bq_bank != req_addr[r][13:10] || bq_row != req_addr[r][29:14] || bq_col != {2'd0, req_addr[r][9:5]})
        fail("bq address", r);
      if (bq_full[bq_bank])
        fail("push into a full bank queue", r);
      // no held read-modify-write entry may overlap, except for a READ looked up before the entry was
      // taken or widened, which only lock-takers check again, and that reads none of the granules written
      for (k = 0; k < 32; k = k + 1) begin
        other = rmw_owner[k];
        if (other >= 0 && key_of(req_addr[other]) == key_of(req_addr[r]) && (lock_mask(other) & granules_of(req_addr[r], req_len[r])) != 8'd0
            && !(req_cmd[r] == READ && req_sent_time[r] < rmw_time[k]
                 && (granules_of(req_addr[other], req_len[other]) & granules_of(req_addr[r], req_len[r])) == 8'd0)) begin
          fail("passes a read-modify-write in flight", r);
          $display("  request %0d cmd %0d at %h, %0d granules, arrival %0d; holder %0d cmd %0d at %h, %0d granules, arrival %0d",
                   r, req_cmd[r], req_addr[r], req_len[r] + 1, req_seq[r], other, req_cmd[other], req_addr[other], req_len[other] + 1, req_seq[other]);
        end
      end
      // no younger request may touch a held software lock
      for (k = 0; k < held_locks.size(); k = k + 1) begin
        other = held_locks[k];
        if (other != req_lock[r] && key_of(req_addr[other]) == key_of(req_addr[r])
            && (granules_of(req_addr[other], req_len[other]) & granules_of(req_addr[r], req_len[r])) != 8'd0 && req_seq[r] > req_seq[other])
          fail("touches a locked granule", r);
      end
      // overlapping ordinary requests leave in arrival order
      if (!req_unlock[r])
        for (k = 0; k < unpushed.size(); k = k + 1) begin
          other = unpushed[k];
          if (other != r && req_sent[other] && !req_unlock[other] && !req_bad[other] && req_seq[other] < req_seq[r] && conflicts(other, r))
            fail("passes an older overlapping request", r);
        end
      if (rmw) begin
        if (rmw_owner[bq_entry] >= 0)
          fail("entry given twice", r);
        rmw_owner[bq_entry] = r;
        rmw_time[bq_entry] = cycle;
      end
      if (req_cmd[r] == READ_LOCK) begin
        held_locks.push_back(r);
        if (held_locks.size() > max_locks)
          max_locks = held_locks.size();
        if (held_locks.size() > 24)
          fail("more than 24 software locks", r);
      end
      if (req_cmd[r] == WRITE_UNLOCK)
        release_lock(req_lock[r]);
      bank_queue[bq_bank].push_back(r);
      retire(r);
    end
  endtask

  task release_lock(input integer l);
    integer k;
    begin
      for (k = 0; k < held_locks.size(); k = k + 1)
        if (held_locks[k] == l) begin
          held_locks.delete(k);
          k = held_locks.size() + 1;
        end
      if (k == held_locks.size())
        fail("unlock of a lock that is not held", l);
    end
  endtask

  reg     lc_seen = 1'b0;
  integer r;
  integer b;
  integer k;

  always @(posedge clk) begin
    if (rst_n) begin
      // pushes first, then completions, then releases, to catch a request that went too early
      if (bq_valid) begin
        r = id_owner[bq_id];
        if (r < 0 || !req_sent[r] || req_done[r])
          fail("push of an unknown request", r);
        else begin
          check_push(r);
          id_owner[bq_id] = -1;
          free_ids.push_back(bq_id);
        end
      end
      if (lc_valid && !lc_seen) begin
        r = id_owner[lc_id];
        if (r < 0 || !req_sent[r] || req_done[r])
          fail("completion of an unknown request", r);
        else begin
          case (req_expect[r])
            DONE_OK: if (lc_status != 3'd0) fail("UNLOCK status", r);
            DONE_NOT_LOCKED: if (lc_status != 3'd3) fail("NOT_LOCKED status", r);
            DONE_BAD: if (lc_status != 3'd4) fail("BAD_REQUEST status", r);
            default: fail("completed without a bank", r);
          endcase
          if (req_expect[r] == DONE_OK)
            release_lock(req_lock[r]);
          retire(r);
        end
      end
      lc_seen = lc_valid && !lc_ready;
      if (lc_valid && lc_ready) begin
        id_owner[lc_id] = -1;
        free_ids.push_back(lc_id);
      end
      if (rel_valid) begin
        if (rmw_owner[rel_entry] < 0)
          fail("release of an entry not held", rel_entry);
        rmw_owner[rel_entry] = -1;
      end
      if (lock_sw_held > 24)
        fail("lock_sw_held above the quota", lock_sw_held);

      // bank queues drain; read-modify-writes release their entry later
      rel_valid <= 1'b0;
      if (release_queue.size() > 0 && release_time[0] <= cycle) begin
        rel_valid <= 1'b1;
        rel_entry <= release_queue.pop_front();
        k = release_time.pop_front();
      end
      b = $urandom % 16;
      for (k = 0; k < 16; k = k + 1)
        if (bank_queue[b].size() == 0)
          b = (b + 1) % 16;
      if (bank_queue[b].size() > 0 && ($urandom % 100) < bank_percent) begin
        r = bank_queue[b].pop_front();
        if (rmw_of(req_cmd[r], req_addr[r], req_len[r])) begin
          for (k = 0; k < 32; k = k + 1)
            if (rmw_owner[k] == r) begin
              release_queue.push_back(k);
              release_time.push_back(cycle + 1 + release_min + ($urandom % release_delay));
            end
        end
      end
    end
    for (b = 0; b < 16; b = b + 1)
      bq_full[b] <= bank_queue[b].size() >= DEPTH;
  end

  integer lc_percent = 100;

  always @(posedge clk) begin
    lc_ready <= ($urandom % 100) < lc_percent;
  end

  // helpers
  task wait_cycles(input integer count);
    integer c;
    begin
      for (c = 0; c < count; c = c + 1)
        @(posedge clk);
    end
  endtask

  task wait_done(input integer r, input integer limit);
    integer c;
    begin
      c = 0;
      while (!req_done[r] && c < limit) begin
        @(posedge clk);
        c = c + 1;
      end
    end
  endtask

  task wait_all(input integer limit);
    integer c;
    integer k;
    reg busy;
    begin
      c = 0;
      busy = 1'b1;
      while (busy && c < limit) begin
        @(posedge clk);
        c = c + 1;
        busy = 1'b0;
        for (k = 0; k < request_count; k = k + 1)
          if (!req_done[k])
            busy = 1'b1;
        if (release_queue.size() > 0)
          busy = 1'b1;
        for (k = 0; k < 16; k = k + 1)
          if (bank_queue[k].size() > 0)
            busy = 1'b1;
      end
      if (busy)
        fail("requests left unanswered", -1);
      wait_cycles(4);
      if (lock_entries_used != 0 || lock_sw_held != 0)
        fail("entries left in use", lock_entries_used);
    end
  endtask

  function integer lock(input [33:0] addr, input [2:0] len);
    lock = add_request(READ_LOCK, addr, len, PUSH, -1);
  endfunction

  function integer unlock(input integer l, input reg write);
    unlock = add_request(write ? WRITE_UNLOCK : UNLOCK, req_addr[l], req_len[l], write ? PUSH : DONE_OK, l);
  endfunction

  function integer plain(input [3:0] cmd, input [33:0] addr, input [2:0] len);
    plain = add_request(cmd, addr, len, PUSH, -1);
  endfunction

  // random traffic: lock threads beside ordinary requests in a small address space
  function [33:0] random_address(input integer span, output reg [2:0] len);
    reg [33:0] a;
    integer g;
    begin
      a = 34'd0;
      a[13:10] = $urandom % 2;
      a[14] = ($urandom % 4) == 0;
      a[9:7] = $urandom % span;
      g = $urandom % 8;
      a[6:4] = g;
      len = $urandom % (8 - g);
      random_address = a;
    end
  endfunction

  task random_request;
    integer kind;
    reg [2:0] len;
    reg [33:0] a;
    integer dummy;
    begin
      a = random_address(2, len);
      kind = $urandom % 100;
      if (kind < 25)
        dummy = plain(READ, a, len);
      else if (kind < 50)
        dummy = plain(WRITE, a, len);
      else if (kind < 60)
        dummy = plain(ADD, a, 3'd0);
      else if (kind < 65)
        dummy = plain(CAS, a, 3'd0);
      else if (kind < 70)
        dummy = plain(BIT_WRITE, a, 3'd0);
      else if (kind < 75)
        dummy = add_request(kind < 72 ? READ : WRITE_UNLOCK, a, len, kind < 72 ? DONE_BAD : DONE_BAD, -1);
      else if (kind < 80)
        dummy = add_request(kind < 78 ? UNLOCK : WRITE_UNLOCK, {a[33:15], 1'b1, a[13:0]} | 34'h100_0000, len, DONE_NOT_LOCKED, -1);
      else
        dummy = plain(kind < 90 ? READ : WRITE, a, len);
    end
  endtask

  localparam THREADS = 30;
  integer thread_lock [0:THREADS-1];
  integer thread_unlock [0:THREADS-1];
  integer thread_wake [0:THREADS-1];
  reg     threads_on = 1'b0;
  integer thread;
  reg [2:0] thread_len;
  reg [33:0] thread_address;

  always @(posedge clk) begin
    if (threads_on)
      for (thread = 0; thread < THREADS; thread = thread + 1) begin
        if (thread_lock[thread] < 0) begin
          if (($urandom % 100) < 3) begin
            thread_address = random_address(2, thread_len);
            thread_lock[thread] = lock(thread_address, thread_len);
          end
        end else if (thread_unlock[thread] < 0) begin
          if (req_done[thread_lock[thread]]) begin
            if (thread_wake[thread] < 0)
              thread_wake[thread] = cycle + ($urandom % 40);
            else if (cycle >= thread_wake[thread])
              thread_unlock[thread] = unlock(thread_lock[thread], $urandom % 2);
          end
        end else if (req_done[thread_unlock[thread]]) begin
          thread_lock[thread] = -1;
          thread_unlock[thread] = -1;
          thread_wake[thread] = -1;
        end
      end
  end

  // directed and random cases
  integer a0;
  integer a1;
  integer a2;
  integer u0;
  integer s;
  integer t;
  integer n;
  integer locks [0:39];
  integer adds [0:9];
  integer first_done;

  initial begin
    for (k = 0; k < 64; k = k + 1) begin
      id_owner[k] = -1;
      free_ids.push_back(k);
    end
    for (k = 0; k < 32; k = k + 1)
      rmw_owner[k] = -1;
    for (k = 0; k < THREADS; k = k + 1) begin
      thread_lock[k] = -1;
      thread_unlock[k] = -1;
      thread_wake[k] = -1;
    end

    wait_cycles(4);
    if (lk_ready_ordinary !== 1'b0 && lk_ready_ordinary !== 1'b1)
      fail("lk_ready unknown in reset", -1);
    rst_n = 1'b1;
    wait_cycles(2);
    if (bq_valid !== 1'b0 || lc_valid !== 1'b0 || lock_entries_used !== 6'd0)
      fail("outputs after reset", -1);

    // DR-1: READ_LOCK A, 2 x 8 + 1 requests to A, then WRITE_UNLOCK A on the unlock channel
    a0 = lock(34'h0000_1000, 3'd3);
    wait_done(a0, 100);
    for (k = 0; k < 17; k = k + 1)
      n = plain(k % 3 == 0 ? WRITE : READ, 34'h0000_1000, 3'd3);
    wait_cycles(60);
    if (req_done[n])
      fail("DR-1: request to a locked block went ahead", n);
    // the ordinary channel fills the waiter store but the two kept slots
    t = 0;
    for (k = n - 16; k <= n; k = k + 1)
      if (req_sent[k])
        t = t + 1;
    if (t != 14)
      fail("DR-1: ordinary waiters other than 14", t);
    u0 = unlock(a0, 1'b1);
    wait_all(2000);
    $display("DR-1 waiters beyond a bank queue: %0d errors", errors);

    // DR-2: 24 locks held, a 25th waits on the quota while ADDs go on
    for (k = 0; k < 25; k = k + 1)
      locks[k] = lock(34'h0010_0000 + 34'h80 * k, 3'd0);
    for (k = 0; k < 10; k = k + 1)
      adds[k] = plain(ADD, 34'h0020_0000 + 34'h80 * k, 3'd0);
    wait_cycles(300);
    if (req_done[locks[24]])
      fail("DR-2: 25th READ_LOCK granted", locks[24]);
    for (k = 0; k < 10; k = k + 1)
      if (!req_done[adds[k]])
        fail("DR-2: ADD held behind the quota", adds[k]);
    if (lock_sw_held != 6'd24)
      fail("DR-2: lock_sw_held", lock_sw_held);
    u0 = unlock(locks[3], 1'b0);
    wait_done(locks[24], 200);
    if (!req_done[locks[24]])
      fail("DR-2: 25th READ_LOCK not granted after an unlock", locks[24]);
    for (k = 0; k < 25; k = k + 1)
      if (k != 3)
        u0 = unlock(locks[k], k % 2);
    wait_all(4000);
    $display("DR-2 quota with 25 locks: %0d errors", errors);

    // DR-2 with 40 lock threads: the waiter slots fill, the unlock channel still drains them
    for (k = 0; k < 40; k = k + 1) begin
      locks[k] = lock(34'h0010_0000 + 34'h80 * k, 3'd1);
      adds[k % 10] = -1;
    end
    n = 0;
    for (t = 0; t < 200 && n < 40; t = t + 1) begin
      wait_cycles(20);
      for (k = 0; k < 40; k = k + 1)
        if (locks[k] >= 0 && req_done[locks[k]]) begin
          u0 = unlock(locks[k], k % 2);
          locks[k] = -1;
          n = n + 1;
        end
    end
    wait_all(4000);
    $display("DR-2 quota with 40 locks: %0d errors", errors);

    // DR-3: two ADDs in one column, a 16-byte WRITE beside an ADD, a 64-byte WRITE over a lock
    a0 = plain(ADD, 34'h0000_2000, 3'd0);
    a1 = plain(ADD, 34'h0000_2010, 3'd0);
    a2 = plain(READ, 34'h0000_2000, 3'd1);
    wait_all(500);
    if (req_done_time[a1] <= req_done_time[a0])
      fail("DR-3: second ADD of a column went first", a1);
    a0 = plain(ADD, 34'h0000_2000, 3'd0);
    a1 = plain(WRITE, 34'h0000_2010, 3'd0);
    a2 = plain(ADD, 34'h0000_2000, 3'd0);
    wait_all(500);
    a0 = lock(34'h0000_3020, 3'd0);
    wait_done(a0, 100);
    a1 = plain(WRITE, 34'h0000_3000, 3'd3);
    wait_cycles(50);
    if (req_done[a1])
      fail("DR-3: 64-byte WRITE over a locked granule went ahead", a1);
    u0 = unlock(a0, 1'b0);
    wait_all(500);
    $display("DR-3 columns: %0d errors", errors);

    // DR-6: READ X looked up from 3 cycles before to 3 cycles after the ADD's entry is released
    release_delay = 1;
    bank_percent = 100;
    for (s = 0; s < 12; s = s + 1) begin
      a0 = plain(ADD, 34'h0000_4000 + 34'h80 * s, 3'd0);
      wait_done(a0, 100);
      ordinary_enable = 1'b0;
      a1 = plain(READ, 34'h0000_4000 + 34'h80 * s, 3'd0);
      wait_cycles(s % 7);
      ordinary_enable = 1'b1;
      wait_all(300);
    end
    release_delay = 12;
    bank_percent = 30;
    $display("DR-6 release in the lookup cycle: %0d errors", errors);

    // DR-7: two queued READ_LOCKs of A, the second granted only after the first holder unlocks
    a0 = lock(34'h0000_5000, 3'd1);
    wait_done(a0, 100);
    a1 = lock(34'h0000_5000, 3'd1);
    a2 = lock(34'h0000_5000, 3'd1);
    wait_cycles(50);
    if (req_done[a1] || req_done[a2])
      fail("DR-7: lock granted twice", a1);
    u0 = unlock(a0, 1'b0);
    wait_done(a1, 100);
    wait_cycles(50);
    if (!req_done[a1] || req_done[a2])
      fail("DR-7: grant order", a2);
    u0 = unlock(a1, 1'b1);
    wait_done(a2, 200);
    u0 = unlock(a2, 1'b0);
    wait_all(500);
    $display("DR-7 one grant a release: %0d errors", errors);

    // a request that hits two entries waits for both
    bank_percent = 100;
    release_delay = 40;
    a0 = plain(ADD, 34'h0000_6000, 3'd0);
    a1 = plain(ADD, 34'h0000_6040, 3'd0);
    a2 = plain(WRITE, 34'h0000_6000, 3'd7);
    wait_all(500);
    release_delay = 12;
    bank_percent = 30;
    $display("request over two entries: %0d errors", errors);

    // READ of the other granule of a locked column goes ahead
    a0 = lock(34'h0000_7100, 3'd0);
    wait_done(a0, 100);
    a1 = plain(READ, 34'h0000_7110, 3'd0);
    wait_done(a1, 100);
    if (!req_done[a1])
      fail("READ of the other granule held by a lock", a1);
    u0 = unlock(a0, 1'b0);
    wait_all(500);
    $display("other granule of a locked column: %0d errors", errors);

    // NOT_LOCKED for UNLOCK and WRITE_UNLOCK of a granule never locked, and a mismatched length
    a0 = add_request(UNLOCK, 34'h0000_8000, 3'd0, DONE_NOT_LOCKED, -1);
    a1 = add_request(WRITE_UNLOCK, 34'h0000_8010, 3'd1, DONE_NOT_LOCKED, -1);
    a2 = lock(34'h0000_8040, 3'd1);
    wait_done(a2, 100);
    u0 = add_request(UNLOCK, 34'h0000_8040, 3'd0, DONE_NOT_LOCKED, -1);
    u0 = add_request(WRITE_UNLOCK, 34'h0000_8040, 3'd2, DONE_NOT_LOCKED, -1);
    u0 = unlock(a2, 1'b0);
    u0 = add_request(UNLOCK, 34'h0000_8040, 3'd1, DONE_NOT_LOCKED, -1);
    n = add_request(ADD, 34'h0000_8000, 3'd1, DONE_BAD, -1);
    wait_all(500);
    $display("NOT_LOCKED and BAD_REQUEST: %0d errors", errors);

    // a partial WRITE beside a lock is not held by it: ADD holds the column, READ_LOCK waits on it,
    // a 32-byte WRITE at the next granule waits for the ADD only, and the partial WRITE_UNLOCK then
    // waits for the WRITE's read-modify-write
    release_min = 40;
    a0 = plain(ADD, 34'h0000_9100, 3'd0);
    a1 = lock(34'h0000_9100, 3'd0);
    wait_cycles(20);
    a2 = plain(WRITE, 34'h0000_9110, 3'd1);
    wait_done(a1, 400);
    wait_done(a2, 400);
    if (!req_done[a2])
      fail("partial WRITE held by a lock on the other granule", a2);
    u0 = unlock(a1, 1'b1);
    wait_all(1000);
    release_min = 0;
    $display("partial WRITE beside a lock: %0d errors", errors);

    // a partial WRITE_UNLOCK is compared again when it leaves its slot: two ADDs of the other granule
    // and the WRITE_UNLOCK wait on the first ADD, and the second ADD goes first
    a0 = lock(34'h0000_b100, 3'd0);
    wait_done(a0, 100);
    release_min = 60;
    a1 = plain(ADD, 34'h0000_b110, 3'd0);
    wait_done(a1, 100);
    a2 = plain(ADD, 34'h0000_b110, 3'd0);
    wait_cycles(5);
    u0 = unlock(a0, 1'b1);
    wait_all(1000);
    release_min = 0;
    $display("WRITE_UNLOCK compared again at dispatch: %0d errors", errors);

    // two READs never order each other: a READ that waits for a lock does not hold a READ of its other granule
    a0 = lock(34'h0000_c100, 3'd0);
    wait_done(a0, 100);
    a1 = plain(READ, 34'h0000_c100, 3'd1);
    wait_cycles(10);
    a2 = plain(READ, 34'h0000_c110, 3'd0);
    wait_done(a2, 100);
    if (!req_done[a2] || req_done[a1])
      fail("READ held behind a READ that waits for a lock", a2);
    u0 = unlock(a0, 1'b0);
    wait_all(500);
    $display("two READs: %0d errors", errors);

    // an entry released in the cycle in which a woken lock-taker is compared with the entries: the
    // READ_LOCK waits on an older lock, an ADD of the other granule takes the column, then both end
    bank_percent = 100;
    release_delay = 1;
    for (s = 0; s < 12; s = s + 1) begin
      a0 = lock(34'h0000_d100 + 34'h80 * s, 3'd0);
      wait_done(a0, 100);
      a1 = lock(34'h0000_d100 + 34'h80 * s, 3'd0);
      wait_cycles(10);
      release_min = s;
      a2 = plain(ADD, 34'h0000_d110 + 34'h80 * s, 3'd0);
      wait_done(a2, 100);
      u0 = unlock(a0, 1'b0);
      wait_done(a1, 200);
      if (!req_done[a1])
        fail("READ_LOCK lost a release in its compare cycle", a1);
      u0 = unlock(a1, 1'b0);
      wait_all(500);
    end
    release_min = 0;
    release_delay = 12;
    bank_percent = 30;
    $display("release in the compare cycle of a woken lock-taker: %0d errors", errors);

    // a woken lock-taker that finds the quota gone keeps its slot, and the READ behind it waits
    for (k = 0; k < 23; k = k + 1)
      locks[k] = lock(34'h0030_0000 + 34'h80 * k, 3'd0);
    for (k = 0; k < 23; k = k + 1)
      wait_done(locks[k], 200);
    release_min = 200;
    a0 = plain(WRITE, 34'h0000_a110, 3'd0);
    wait_done(a0, 100);
    a1 = lock(34'h0000_a100, 3'd0);
    n = lock(34'h0000_a120, 3'd0);
    wait_done(n, 100);
    a2 = plain(READ, 34'h0000_a100, 3'd2);
    wait_cycles(250);
    if (req_done[a1] || req_done[a2])
      fail("quota: lock or READ went ahead of the quota", a1);
    u0 = unlock(n, 1'b0);
    wait_done(a1, 200);
    wait_cycles(30);
    if (!req_done[a1] || req_done[a2])
      fail("quota: grant order after the unlock", a2);
    u0 = unlock(a1, 1'b0);
    for (k = 0; k < 23; k = k + 1)
      u0 = unlock(locks[k], 1'b0);
    wait_all(2000);
    release_min = 0;
    $display("woken lock-taker over the quota: %0d errors", errors);

    // random traffic against the reference, with stalls on every output
    lc_percent = 70;
    lk_percent = 80;
    threads_on = 1'b1;
    for (t = 0; t < 4000; t = t + 1) begin
      if (ordinary_queue.size() < 8)
        random_request();
      @(posedge clk);
    end
    threads_on = 1'b0;
    wait_cycles(200);
    for (t = 0; t < 400; t = t + 1) begin
      wait_cycles(10);
      for (k = 0; k < THREADS; k = k + 1)
        if (thread_lock[k] >= 0 && thread_unlock[k] < 0 && req_done[thread_lock[k]])
          thread_unlock[k] = unlock(thread_lock[k], 1'b0);
    end
    wait_all(20000);
    $display("random traffic, %0d requests, up to %0d locks held: %0d errors", request_count, max_locks, errors);

    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #400000;
    $display("FAIL: watchdog");
    $finish;
  end

endmodule
