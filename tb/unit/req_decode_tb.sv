`timescale 1ns/1ps

module req_decode_tb;

  localparam MAX_REQUESTS = 4096;
  localparam MAX_FLITS = 40000;

  reg clk = 1'b0;
  reg rst_n = 1'b0;

  always #0.5 clk = ~clk;

  reg  [2:0]   cfg_col_bits = 3'd5;
  reg  [4:0]   cfg_row_bits = 5'd14;
  reg  [5:0]   cfg_bank_lsb = 6'd10;
  reg          init_done = 1'b0;

  reg          sw_req_valid = 1'b0;
  wire         sw_req_ready;
  reg  [127:0] sw_req_flit = 128'd0;
  reg          sw_req_unlock_valid = 1'b0;
  wire         sw_req_unlock_ready;
  reg  [127:0] sw_req_unlock_flit = 128'd0;

  reg          park_valid = 1'b0;
  reg  [8:0]   park_addr = 9'd0;
  reg  [127:0] park_data = 128'd0;

  wire         wbuf_wr_en;
  wire [8:0]   wbuf_wr_addr;
  wire [127:0] wbuf_wr_data;
  wire         opnd_wr_en;
  wire [5:0]   opnd_wr_addr;
  wire [127:0] opnd_wr_data;
  wire         desc_wr_en;
  wire [6:0]   desc_wr_addr;
  wire [63:0]  desc_wr_data;

  wire         lk_valid;
  reg          lk_ready_ordinary = 1'b0;
  reg          lk_ready_unlock = 1'b0;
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

  reg          done_valid = 1'b0;
  reg  [5:0]   done_id = 6'd0;
  reg          parked_valid = 1'b0;
  reg  [5:0]   parked_id = 6'd0;
  reg  [1:0]   parked_col = 2'd0;
  reg          write_read_valid = 1'b0;
  reg  [5:0]   write_read_id = 6'd0;
  reg  [1:0]   write_read_col = 2'd0;

  req_decode dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (1'b0),
    .cfg_col_bits        (cfg_col_bits),
    .cfg_row_bits        (cfg_row_bits),
    .cfg_bank_lsb        (cfg_bank_lsb),
    .init_done           (init_done),
    .sw_req_valid        (sw_req_valid),
    .sw_req_ready        (sw_req_ready),
    .sw_req_flit         (sw_req_flit),
    .sw_req_unlock_valid (sw_req_unlock_valid),
    .sw_req_unlock_ready (sw_req_unlock_ready),
    .sw_req_unlock_flit  (sw_req_unlock_flit),
    .park_valid          (park_valid),
    .park_addr           (park_addr),
    .park_data           (park_data),
    .wbuf_wr_en          (wbuf_wr_en),
    .wbuf_wr_addr        (wbuf_wr_addr),
    .wbuf_wr_data        (wbuf_wr_data),
    .opnd_wr_en          (opnd_wr_en),
    .opnd_wr_addr        (opnd_wr_addr),
    .opnd_wr_data        (opnd_wr_data),
    .desc_wr_en          (desc_wr_en),
    .desc_wr_addr        (desc_wr_addr),
    .desc_wr_data        (desc_wr_data),
    .lk_valid            (lk_valid),
    .lk_ready_ordinary   (lk_ready_ordinary),
    .lk_ready_unlock     (lk_ready_unlock),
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
    .write_done_valid    (1'b0),
    .write_done_id       (6'd0),
    .write_done_col      (2'd0),
    .parked_valid        (parked_valid),
    .parked_id           (parked_id),
    .parked_col          (parked_col),
    .write_read_valid    (write_read_valid),
    .write_read_id       (write_read_id),
    .write_read_col      (write_read_col)
  );

  integer errors = 0;
  integer cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task fail(input [8*64-1:0] what);
    begin
      errors = errors + 1;
      if (errors < 20)
        $display("FAIL cycle %0d: %0s", cycle, what);
    end
  endtask

  // memories behind the write ports
  reg [127:0] wbuf [0:511];
  reg [127:0] opnd [0:63];
  reg [63:0]  desc [0:127];
  reg         slot_allocated [0:63];

  always @(posedge clk) begin
    if (wbuf_wr_en)
      wbuf[wbuf_wr_addr] <= wbuf_wr_data;
    if (opnd_wr_en)
      opnd[opnd_wr_addr] <= opnd_wr_data;
    if (desc_wr_en)
      desc[desc_wr_addr] <= desc_wr_data;
  end

  always @(posedge clk) begin
    if (desc_wr_en && desc_wr_addr[0]) begin
      if (slot_allocated[desc_wr_addr[6:1]])
        fail("slot allocated twice");
      slot_allocated[desc_wr_addr[6:1]] = 1'b1;
    end
  end

  // parked results are written in their own cycle
  always @(posedge clk) begin
    if (park_valid && !(wbuf_wr_en && wbuf_wr_addr == park_addr && wbuf_wr_data == park_data))
      fail("parked result not written at once");
  end

  // requests, per channel
  reg [3:0]   req_cmd     [0:1][0:MAX_REQUESTS-1];
  reg [2:0]   req_len     [0:1][0:MAX_REQUESTS-1];
  reg [10:0]  req_tag     [0:1][0:MAX_REQUESTS-1];
  reg [33:0]  req_addr    [0:1][0:MAX_REQUESTS-1];
  reg [31:0]  req_first   [0:1][0:MAX_REQUESTS-1];
  reg [127:0] flits       [0:1][0:MAX_FLITS-1];
  integer     req_count   [0:1];
  integer     req_checked [0:1];
  integer     flit_count  [0:1];
  integer     flit_sent   [0:1];

  integer col_bits;
  integer row_bits;
  integer bank_lsb;

  function integer data_flits(input [3:0] cmd, input [2:0] len);
    begin
      case (cmd)
        4'd1, 4'd3: data_flits = len + 1;
        4'd5, 4'd6: data_flits = 1;
        4'd7: data_flits = 2;
        default: data_flits = 0;
      endcase
    end
  endfunction

  task add_request(input integer ch, input [3:0] cmd, input [2:0] len, input [33:0] addr);
    integer n;
    integer k;
    begin
      n = req_count[ch];
      req_cmd[ch][n] = cmd;
      req_len[ch][n] = len;
      req_tag[ch][n] = $urandom;
      req_addr[ch][n] = addr;
      req_first[ch][n] = flit_count[ch];
      flits[ch][flit_count[ch]] = {76'd0, addr, req_tag[ch][n], len, cmd};
      flit_count[ch] = flit_count[ch] + 1;
      for (k = 0; k < data_flits(cmd, len); k = k + 1) begin
        flits[ch][flit_count[ch]] = {$urandom, $urandom, $urandom, $urandom};
        flit_count[ch] = flit_count[ch] + 1;
      end
      req_count[ch] = n + 1;
    end
  endtask

  // a legal address for the current density, at a granule and length that fit the block
  function [33:0] random_address(input integer granule);
    reg [33:0] a;
    begin
      a = {$urandom, $urandom} & ((34'd1 << (9 + col_bits + row_bits)) - 1);
      a[6:0] = granule * 16;
      random_address = a;
    end
  endfunction

  task add_random_request(input integer ch);
    integer kind;
    integer g;
    integer len;
    reg [3:0] cmd;
    reg [33:0] a;
    begin
      kind = $urandom % 100;
      g = $urandom % 8;
      len = $urandom % (8 - g);
      if (ch == 1) begin
        cmd = (kind < 50) ? 4'd3 : 4'd4;
        if (cmd == 4'd4)
          len = 0;
      end else begin
        case (kind % 6)
          0: cmd = 4'd0;
          1: cmd = 4'd1;
          2: cmd = 4'd2;
          3: cmd = 4'd5;
          4: cmd = 4'd6;
          default: cmd = 4'd7;
        endcase
        if (cmd >= 4'd5)
          len = 0;
      end
      a = random_address(g);
      // one in ten is malformed
      if (kind >= 90) begin
        case ($urandom % 6)
          0: cmd = 4'd8 + ($urandom % 8);
          1: cmd = (ch == 1) ? 4'd0 : 4'd4;
          2: a[3:0] = 4'd8;
          3: if (g > 0) len = 8 - g; else a[3:0] = 4'd4;
          4: if (cmd >= 4'd4) len = 1; else a[33] = 1'b1;
          default: a[9 + col_bits + row_bits] = 1'b1;
        endcase
      end
      add_request(ch, cmd, len[2:0], a);
    end
  endtask

  // reference checks and address map
  function reference_malformed(input integer ch, input [3:0] cmd, input [2:0] len, input [33:0] addr);
    reg bad;
    begin
      bad = 1'b0;
      if (cmd >= 4'd8)
        bad = 1'b1;
      if ((ch == 1) != (cmd == 4'd3 || cmd == 4'd4))
        bad = 1'b1;
      if (addr[3:0] != 4'd0)
        bad = 1'b1;
      if (addr[6:4] + len > 7)
        bad = 1'b1;
      if ((cmd == 4'd4 || cmd == 4'd5 || cmd == 4'd6 || cmd == 4'd7) && len != 3'd0)
        bad = 1'b1;
      if ((addr >> (9 + col_bits + row_bits)) != 34'd0)
        bad = 1'b1;
      reference_malformed = bad;
    end
  endfunction

  function [15:0] reference_row(input [33:0] addr);
    integer b;
    integer r;
    reg [15:0] row;
    begin
      row = 16'd0;
      r = 0;
      for (b = 5 + col_bits; b < 34; b = b + 1) begin
        if ((b < bank_lsb || b >= bank_lsb + 4) && r < row_bits) begin
          row[r] = addr[b];
          r = r + 1;
        end
      end
      reference_row = row;
    end
  endfunction

  // slot bookkeeping
  reg     slot_held [0:63];
  integer response_slot_owner [0:31];
  integer held_count;
  integer max_held;
  integer done_delay_max;
  reg     hold_done;
  integer done_time [0:63];

  integer i;

  initial begin
    for (i = 0; i < 64; i = i + 1) begin
      slot_held[i] = 1'b0;
      slot_allocated[i] = 1'b0;
      done_time[i] = 0;
    end
    for (i = 0; i < 32; i = i + 1)
      response_slot_owner[i] = -1;
    held_count = 0;
    max_held = 0;
    hold_done = 1'b0;
    done_delay_max = 20;
    for (i = 0; i < 2; i = i + 1) begin
      req_count[i] = 0;
      req_checked[i] = 0;
      flit_count[i] = 0;
      flit_sent[i] = 0;
    end
  end

  // lookup handshake: compare against the reference
  integer ch;
  integer n;
  integer k;
  integer response_slot;
  reg     bad;
  reg     wants_response_slot;
  reg [3:0] cmd;
  reg [2:0] len;
  reg [33:0] addr;
  reg [3:0] last;
  reg [7:0] gmask;
  reg       rmw;

  // the last descriptor word is written on the edge that hands the request over, so check after it
  reg        seen_valid = 1'b0;
  reg        seen_unlock_channel;
  reg [5:0]  seen_id;
  reg [3:0]  seen_cmd;
  reg [2:0]  seen_status;
  reg        seen_rmw;
  reg [3:0]  seen_bank;
  reg [15:0] seen_row;
  reg [6:0]  seen_col;
  reg [1:0]  seen_ncol;
  reg [7:0]  seen_gmask;

  always @(posedge clk) begin
    seen_valid <= rst_n && lk_valid;
    seen_unlock_channel <= lk_unlock_channel;
    seen_id <= lk_id;
    seen_cmd <= lk_cmd;
    seen_status <= lk_status;
    seen_rmw <= lk_rmw;
    seen_bank <= lk_bank;
    seen_row <= lk_row;
    seen_col <= lk_col;
    seen_ncol <= lk_ncol;
    seen_gmask <= lk_gmask;
    if (lk_valid && lk_unlock_channel && !lk_ready_unlock)
      fail("unlock request without lk_ready_unlock");
    if (lk_valid && !lk_unlock_channel && !lk_ready_ordinary)
      fail("ordinary request without lk_ready_ordinary");
  end

  always @(negedge clk) begin
    if (seen_valid) begin
      ch = seen_unlock_channel ? 1 : 0;
      n = req_checked[ch];
      if (n >= req_count[ch]) begin
        fail("request presented that was never sent");
      end else begin
        cmd = req_cmd[ch][n];
        len = req_len[ch][n];
        addr = req_addr[ch][n];
        bad = reference_malformed(ch, cmd, len, addr);
        wants_response_slot = !bad && (cmd == 4'd0 || cmd == 4'd2 || cmd == 4'd5 || cmd == 4'd6 || cmd == 4'd7);
        last = addr[6:4] + len;
        gmask = ((8'd2 << len) - 8'd1) << addr[6:4];
        rmw = (cmd == 4'd5 || cmd == 4'd6 || cmd == 4'd7) || ((cmd == 4'd1 || cmd == 4'd3) && (addr[4] || !last[0]));
        if (seen_cmd != cmd)
          fail("seen_cmd");
        if (seen_status != (bad ? 3'd4 : 3'd0))
          fail("seen_status");
        if (!bad) begin
          if (seen_gmask != gmask)
            fail("seen_gmask");
          if (seen_rmw != rmw)
            fail("seen_rmw");
          if (seen_col != ((addr >> 5) & ((1 << col_bits) - 1)))
            fail("seen_col");
          if (seen_bank != ((addr >> bank_lsb) & 4'hf))
            fail("seen_bank");
          if (seen_row != reference_row(addr))
            fail("seen_row");
          if (seen_ncol != last[2:1] - addr[6:5])
            fail("seen_ncol");
        end
        // descriptors
        if (desc[2*seen_id][17:0] != {len, cmd, req_tag[ch][n]})
          fail("descriptor word 0");
        if (desc[2*seen_id + 1][33:0] != {cmd, addr[33:4]})
          fail("descriptor word 1");
        if (!bad && desc[2*seen_id + 1][41:34] != gmask)
          fail("descriptor granule mask");
        if (!wants_response_slot && desc[2*seen_id][22:18] != 5'd0)
          fail("response slot in a request that needs none");
        if (desc[2*seen_id][22:18] != desc[2*seen_id + 1][46:42])
          fail("response slot differs between descriptor words");
        // buffers
        if (!bad) begin
          if (cmd == 4'd1 || cmd == 4'd3) begin
            for (k = 0; k <= len; k = k + 1)
              if (wbuf[8*seen_id + addr[6:4] + k] != flits[ch][req_first[ch][n] + 1 + k])
                fail("write data beat");
          end
          if (cmd == 4'd5 || cmd == 4'd6)
            if (opnd[seen_id] != flits[ch][req_first[ch][n] + 1])
              fail("operand");
          if (cmd == 4'd7) begin
            if (wbuf[8*seen_id + addr[6:4]] != flits[ch][req_first[ch][n] + 1])
              fail("bit-write data");
            if (opnd[seen_id] != flits[ch][req_first[ch][n] + 2])
              fail("bit-write mask");
          end
        end
        // slots
        if (slot_held[seen_id])
          fail("request slot given twice");
        slot_held[seen_id] = 1'b1;
        held_count = held_count + 1;
        if (held_count > max_held)
          max_held = held_count;
        done_time[seen_id] = cycle + 1 + ($urandom % done_delay_max);
        if (wants_response_slot) begin
          response_slot = desc[2*seen_id][22:18];
          if (response_slot_owner[response_slot] != -1)
            fail("response slot given twice");
          response_slot_owner[response_slot] = seen_id;
        end
        req_checked[ch] = n + 1;
      end
    end
  end

  // completions, one a cycle
  integer scan;
  integer found;

  // Some completions are parked read-modify-writes: the slot is reported parked before its
  // response and stays allocated until the buffer read of its last column, which may come
  // before or after the response. Reads of other columns of a parked slot must not free it.
  integer parked_percent = 25;
  reg     parked_wait [0:63];
  reg     parked_answered [0:63];
  reg [1:0] parked_last [0:63];
  integer write_back_time [0:63];
  integer parked_count = 0;
  integer write_backs = 0;

  initial begin
    for (i = 0; i < 64; i = i + 1) begin
      parked_wait[i] = 1'b0;
      parked_answered[i] = 1'b0;
    end
  end

  always @(posedge clk) begin
    parked_valid <= 1'b0;
    if (rst_n && !hold_done) begin
      found = -1;
      for (scan = 0; scan < 64; scan = scan + 1)
        if (found < 0 && slot_held[scan] && !parked_wait[scan] && done_time[scan] == cycle + 2)
          found = scan;
      if (found >= 0 && ($urandom % 100) < parked_percent) begin
        parked_last[found] = $urandom % 4;
        parked_valid <= 1'b1;
        parked_id <= found;
        parked_col <= parked_last[found];
        parked_wait[found] = 1'b1;
        parked_answered[found] = 1'b0;
        write_back_time[found] = cycle + 2 + ($urandom % 40);
        parked_count = parked_count + 1;
      end
    end
  end

  always @(posedge clk) begin
    write_read_valid <= 1'b0;
    if (rst_n) begin
      found = -1;
      for (scan = 0; scan < 64; scan = scan + 1)
        if (found < 0 && parked_wait[scan] && write_back_time[scan] <= cycle)
          found = scan;
      if (found >= 0) begin
        write_read_valid <= 1'b1;
        write_read_id <= found;
        if (($urandom % 3) == 0) begin
          write_read_col <= parked_last[found] + 2'd1 + ($urandom % 3);
        end else begin
          write_read_col <= parked_last[found];
          parked_wait[found] = 1'b0;
          write_backs = write_backs + 1;
          if (parked_answered[found])
            slot_allocated[found] = 1'b0;
        end
      end else if (($urandom % 4) == 0) begin
        scan = $urandom % 64;
        write_read_valid <= 1'b1;
        write_read_id <= scan;
        write_read_col <= parked_wait[scan] ? parked_last[scan] + 2'd1 : $urandom % 4;
      end
    end
  end

  always @(posedge clk) begin
    done_valid <= 1'b0;
    if (rst_n && !hold_done) begin
      found = -1;
      for (scan = 0; scan < 64; scan = scan + 1)
        if (found < 0 && slot_held[scan] && done_time[scan] <= cycle)
          found = scan;
      if (found >= 0) begin
        done_valid <= 1'b1;
        done_id <= found;
        slot_held[found] = 1'b0;
        if (parked_wait[found])
          parked_answered[found] = 1'b1;
        else
          slot_allocated[found] = 1'b0;
        held_count = held_count - 1;
        for (scan = 0; scan < 32; scan = scan + 1)
          if (response_slot_owner[scan] == found)
            response_slot_owner[scan] = -1;
      end
    end
  end

  // switch drivers with random gaps
  integer valid_percent = 70;
  integer ready_percent = 80;
  integer park_percent = 20;

  always @(posedge clk) begin
    if (sw_req_valid && sw_req_ready)
      flit_sent[0] = flit_sent[0] + 1;
    if (sw_req_unlock_valid && sw_req_unlock_ready)
      flit_sent[1] = flit_sent[1] + 1;
    if (sw_req_valid && !sw_req_ready) begin
      sw_req_valid <= 1'b1;
    end else begin
      sw_req_valid <= flit_sent[0] < flit_count[0] && ($urandom % 100) < valid_percent;
      sw_req_flit <= flits[0][flit_sent[0]];
    end
    if (sw_req_unlock_valid && !sw_req_unlock_ready) begin
      sw_req_unlock_valid <= 1'b1;
    end else begin
      sw_req_unlock_valid <= flit_sent[1] < flit_count[1] && ($urandom % 100) < valid_percent;
      sw_req_unlock_flit <= flits[1][flit_sent[1]];
    end
  end

  reg random_ready = 1'b1;
  integer park_slot;

  always @(posedge clk) begin
    if (random_ready) begin
      lk_ready_ordinary <= ($urandom % 100) < ready_percent;
      lk_ready_unlock <= ($urandom % 100) < ready_percent;
    end
    // parks go to slots that hold no request, so they never disturb the checks
    park_slot = $urandom % 64;
    park_valid <= rst_n && ($urandom % 100) < park_percent && !slot_allocated[park_slot] && !(desc_wr_en && desc_wr_addr == {park_slot[5:0], 1'b1});
    park_addr <= {park_slot[5:0], 3'd0} + ($urandom % 8);
    park_data <= {$urandom, $urandom, $urandom, $urandom};
  end

  task wait_cycles(input integer count);
    integer c;
    begin
      for (c = 0; c < count; c = c + 1)
        @(posedge clk);
    end
  endtask

  task wait_drained(input integer limit);
    integer c;
    begin
      c = 0;
      while ((req_checked[0] < req_count[0] || req_checked[1] < req_count[1]) && c < limit) begin
        @(posedge clk);
        c = c + 1;
      end
      if (c >= limit)
        fail("requests not presented in time");
    end
  endtask

  task set_density(input integer col, input integer row, input integer bank);
    begin
      col_bits = col;
      row_bits = row;
      bank_lsb = bank;
      cfg_col_bits = col;
      cfg_row_bits = row;
      cfg_bank_lsb = bank;
      wait_cycles(2);
    end
  endtask

  integer t;
  integer checked_before;

  initial begin
    col_bits = 5;
    row_bits = 14;
    bank_lsb = 10;

    // ready stays low in reset and until start-up ends
    wait_cycles(5);
    rst_n = 1'b1;
    wait_cycles(5);
    if (sw_req_ready || sw_req_unlock_ready)
      fail("ready checked_before init_done");
    if (lk_valid || desc_wr_en || opnd_wr_en || (wbuf_wr_en && !park_valid))
      fail("activity after reset");
    if ((sw_req_ready ^ sw_req_unlock_ready ^ lk_valid ^ lk_unlock_channel ^ desc_wr_en ^ opnd_wr_en ^ wbuf_wr_en) === 1'bx)
      fail("control output unknown after reset");
    init_done = 1'b1;
    wait_cycles(3);
    if (!sw_req_ready || !sw_req_unlock_ready)
      fail("ready low after init_done");

    // one of each command, then each malformed case
    add_request(0, 4'd0, 3'd3, 34'h0000_1040);
    add_request(0, 4'd1, 3'd3, 34'h0000_2000);
    add_request(0, 4'd1, 3'd0, 34'h0000_2010);
    add_request(0, 4'd2, 3'd1, 34'h0000_3020);
    add_request(0, 4'd5, 3'd0, 34'h0000_4010);
    add_request(0, 4'd6, 3'd0, 34'h0000_4020);
    add_request(0, 4'd7, 3'd0, 34'h0000_4070);
    add_request(1, 4'd3, 3'd1, 34'h0000_3020);
    add_request(1, 4'd4, 3'd0, 34'h0000_5000);
    add_request(0, 4'd9, 3'd2, 34'h0000_6000);
    add_request(0, 4'd4, 3'd0, 34'h0000_6000);
    add_request(1, 4'd0, 3'd0, 34'h0000_6000);
    add_request(0, 4'd1, 3'd1, 34'h0000_6008);
    add_request(0, 4'd1, 3'd2, 34'h0000_6060);
    add_request(0, 4'd5, 3'd1, 34'h0000_6000);
    add_request(1, 4'd4, 3'd2, 34'h0000_6000);
    add_request(0, 4'd0, 3'd0, 34'h0010_0000);
    add_request(0, 4'd3, 3'd3, 34'h0000_7000);
    add_request(0, 4'd0, 3'd0, 34'h3_0000_0000);
    wait_drained(2000);
    $display("directed commands and malformed cases: %0d errors", errors);

    // the unlock channel passes an ordinary request that lock_table will not take
    random_ready = 1'b0;
    lk_ready_ordinary <= 1'b0;
    lk_ready_unlock <= 1'b1;
    add_request(0, 4'd0, 3'd0, 34'h0000_8000);
    add_request(0, 4'd1, 3'd7, 34'h0000_8100);
    add_request(1, 4'd4, 3'd0, 34'h0000_8200);
    add_request(1, 4'd3, 3'd2, 34'h0000_8300);
    wait_cycles(100);
    if (req_checked[1] != req_count[1])
      fail("unlock channel held behind the ordinary channel");
    if (req_checked[0] == req_count[0])
      fail("ordinary request taken without lk_ready_ordinary");
    lk_ready_ordinary <= 1'b1;
    wait_drained(200);
    random_ready = 1'b1;
    $display("unlock channel not held behind the ordinary one: %0d errors", errors);

    // ordinary channel stops with four slots left, the unlock channel still gets them
    wait_cycles(50);
    hold_done = 1'b1;
    for (t = 0; t < 70; t = t + 1)
      add_request(0, 4'd1, 3'd0, 34'h0001_0000 + 16 * t);
    wait_cycles(600);
    if (req_checked[0] != req_count[0] - 10)
      fail("ordinary channel did not stop at 60 slots");
    for (t = 0; t < 6; t = t + 1)
      add_request(1, 4'd4, 3'd0, 34'h0002_0000 + 16 * t);
    wait_cycles(200);
    if (req_checked[1] != req_count[1] - 2)
      fail("unlock channel did not get exactly the four kept slots");
    if (max_held != 64)
      fail("not all 64 slots in use");
    hold_done = 1'b0;
    wait_drained(2000);
    $display("request slot limits: %0d errors", errors);

    // 32 response slots
    wait_cycles(100);
    hold_done = 1'b1;
    checked_before = req_checked[0];
    for (t = 0; t < 40; t = t + 1)
      add_request(0, 4'd0, 3'd1, 34'h0003_0000 + 32 * t);
    wait_cycles(400);
    if (req_checked[0] - checked_before != 32)
      fail("response slots not limited to 32");
    hold_done = 1'b0;
    wait_drained(2000);
    $display("response slot limit: %0d errors", errors);

    // random traffic at two densities
    for (t = 0; t < 600; t = t + 1) begin
      add_random_request(0);
      if (t % 3 == 0)
        add_random_request(1);
    end
    wait_drained(40000);
    set_density(3, 10, 12);
    for (t = 0; t < 600; t = t + 1) begin
      add_random_request(0);
      if (t % 3 == 0)
        add_random_request(1);
    end
    valid_percent = 100;
    ready_percent = 95;
    wait_drained(40000);
    set_density(7, 16, 16);
    for (t = 0; t < 400; t = t + 1) begin
      add_random_request(0);
      if (t % 2 == 0)
        add_random_request(1);
    end
    wait_drained(40000);
    $display("random traffic, %0d ordinary and %0d unlock requests: %0d errors", req_checked[0], req_checked[1], errors);
    wait_cycles(60);
    if (parked_count == 0 || write_backs != parked_count)
      fail("parked slots not all read back");
    $display("parked slots, %0d of them read back: %0d errors", write_backs, errors);

    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #200000;
    $display("FAIL: watchdog");
    $finish;
  end

endmodule
