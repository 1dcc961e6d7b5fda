`timescale 1ns/1ps

module rsp_path_tb;

  localparam CMD_READ = 4'd0;
  localparam CMD_WRITE = 4'd1;
  localparam CMD_READ_LOCK = 4'd2;
  localparam CMD_WRITE_UNLOCK = 4'd3;
  localparam CMD_UNLOCK = 4'd4;
  localparam CMD_ADD = 4'd5;
  localparam CMD_CAS = 4'd6;
  localparam CMD_BIT_WRITE = 4'd7;

  localparam ST_OK = 3'd0;
  localparam ST_CORRECTED = 3'd1;
  localparam ST_UNCORRECTABLE = 3'd2;
  localparam ST_NOT_LOCKED = 3'd3;
  localparam ST_BAD_REQUEST = 3'd4;
  localparam ST_COMPARE_FAILED = 3'd5;

  localparam SOURCE_LOCK = 0;
  localparam SOURCE_WRITE = 1;
  localparam SOURCE_DATA = 2;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #0.5 clk = ~clk;

  // dut ports
  logic         lc_valid = 0;
  logic         lc_ready;
  logic [5:0]   lc_id = 0;
  logic [2:0]   lc_status = 0;
  logic         wc_valid = 0;
  logic [5:0]   wc_id = 0;
  logic         dc_valid = 0;
  logic [5:0]   dc_id = 0;
  logic [2:0]   dc_status = 0;
  logic         hdr_wr_en;
  logic [5:0]   hdr_wr_addr;
  logic [63:0]  hdr_wr_data;
  logic         hdr_rd_en;
  logic [5:0]   hdr_rd_addr;
  logic [63:0]  hdr_rd_data;
  logic         dp_desc_rd_en = 0;
  logic [6:0]   dp_desc_rd_addr = 0;
  logic         rsp_desc_rd_en;
  logic [6:0]   rsp_desc_rd_addr;
  logic [63:0]  desc_rd_data;
  logic         desc_wr_en = 0;
  logic [6:0]   desc_wr_addr = 0;
  logic [63:0]  desc_wr_data = 0;
  logic         rbuf_rd_en;
  logic [7:0]   rbuf_rd_addr;
  logic [127:0] rbuf_rd_data;
  logic         rbuf_wr_en = 0;
  logic [7:0]   rbuf_wr_addr = 0;
  logic [127:0] rbuf_wr_data = 0;
  logic         credit_load_valid = 0;
  logic [7:0]   credit_load_value = 0;
  logic [7:0]   credits;
  logic         credits_loaded;
  logic         sw_rsp_valid;
  logic [127:0] sw_rsp_flit;
  logic         sw_rsp_credit = 0;
  logic         done_valid;
  logic [5:0]   done_id;

  rsp_path dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .lc_valid          (lc_valid),
    .lc_ready          (lc_ready),
    .lc_id             (lc_id),
    .lc_status         (lc_status),
    .wc_valid          (wc_valid),
    .wc_id             (wc_id),
    .dc_valid          (dc_valid),
    .dc_id             (dc_id),
    .dc_status         (dc_status),
    .hdr_wr_en         (hdr_wr_en),
    .hdr_wr_addr       (hdr_wr_addr),
    .hdr_wr_data       (hdr_wr_data),
    .hdr_rd_en         (hdr_rd_en),
    .hdr_rd_addr       (hdr_rd_addr),
    .hdr_rd_data       (hdr_rd_data),
    .dp_desc_rd_en     (dp_desc_rd_en),
    .rsp_desc_rd_en    (rsp_desc_rd_en),
    .rsp_desc_rd_addr  (rsp_desc_rd_addr),
    .desc_rd_data      (desc_rd_data),
    .rbuf_rd_en        (rbuf_rd_en),
    .rbuf_rd_addr      (rbuf_rd_addr),
    .rbuf_rd_data      (rbuf_rd_data),
    .credit_load_valid (credit_load_valid),
    .credit_load_value (credit_load_value),
    .credits           (credits),
    .credits_loaded    (credits_loaded),
    .sw_rsp_valid      (sw_rsp_valid),
    .sw_rsp_flit       (sw_rsp_flit),
    .sw_rsp_credit     (sw_rsp_credit),
    .done_valid        (done_valid),
    .done_id           (done_id)
  );

  // memories as wired at the top
  sram_array #(.WORDS(64), .WIDTH(64), .MACRO_WORDS(64)) u_header_ram (
    .clk     (clk),
    .rd_en   (hdr_rd_en),
    .rd_addr (hdr_rd_addr),
    .rd_data (hdr_rd_data),
    .wr_en   (hdr_wr_en),
    .wr_addr (hdr_wr_addr),
    .wr_data (hdr_wr_data)
  );

  sram_array #(.WORDS(128), .WIDTH(64), .MACRO_WORDS(128)) u_descriptor_ram (
    .clk     (clk),
    .rd_en   (dp_desc_rd_en | rsp_desc_rd_en),
    .rd_addr (dp_desc_rd_en ? dp_desc_rd_addr : rsp_desc_rd_addr),
    .rd_data (desc_rd_data),
    .wr_en   (desc_wr_en),
    .wr_addr (desc_wr_addr),
    .wr_data (desc_wr_data)
  );

  sram_array #(.WORDS(256), .WIDTH(128), .MACRO_WORDS(128)) u_rsp_buffer (
    .clk     (clk),
    .rd_en   (rbuf_rd_en),
    .rd_addr (rbuf_rd_addr),
    .rd_data (rbuf_rd_data),
    .wr_en   (rbuf_wr_en),
    .wr_addr (rbuf_wr_addr),
    .wr_data (rbuf_wr_data)
  );

  // request model
  int          errors = 0;
  longint      cycle = 0;
  bit          in_flight [64];
  bit          completable [64];
  bit          completed [64];
  int          source [64];
  logic [3:0]  req_cmd [64];
  logic [2:0]  req_length [64];
  logic [2:0]  req_status [64];
  logic [10:0] req_tag [64];
  logic [4:0]  req_slot [64];
  int          writes_left [64];
  longint      complete_cycle [64];
  bit          slot_used [32];
  logic [127:0] beat_data [256];

  typedef struct {
    bit          buffer;
    logic [7:0]  addr;
    logic [127:0] data;
    int          id;
  } mem_write_t;

  mem_write_t desc_writes[$];
  mem_write_t beat_writes[$];
  int         queue_order[$];

  // traffic knobs
  bit  allocate_on = 1;
  int  allocate_pct = 30;
  int  complete_pct = 40;
  int  dp_pct = 40;
  int  drain_pct = 60;
  bit  force_source_on = 0;
  int  force_source = SOURCE_WRITE;
  bit  force_long_reads = 0;

  // switch model
  int  switch_capacity = 6;
  int  switch_held = 0;
  int  switch_held_max = 0;
  bit  stray_credits = 0;

  // monitors
  int  responses = 0;
  int  flits = 0;
  int  completion_delay_max = 0;
  longint first_flit_cycle = -1;
  longint last_flit_cycle = 0;

  function automatic int data_flits(logic [3:0] cmd, logic [2:0] status, logic [2:0] length);
    if (status == ST_NOT_LOCKED || status == ST_BAD_REQUEST)
      return 0;
    if (cmd == CMD_READ || cmd == CMD_READ_LOCK)
      return length + 1;
    if (cmd == CMD_ADD || cmd == CMD_CAS)
      return 1;
    return 0;
  endfunction

  function automatic int free_slot();
    int start = $urandom_range(31);
    for (int k = 0; k < 32; k++)
      if (!slot_used[(start + k) % 32])
        return (start + k) % 32;
    return -1;
  endfunction

  function automatic int free_id();
    int start = $urandom_range(63);
    for (int k = 0; k < 64; k++)
      if (!in_flight[(start + k) % 64])
        return (start + k) % 64;
    return -1;
  endfunction

  task automatic allocate(int id, int kind);
    logic [3:0] cmd;
    logic [2:0] status;
    logic [2:0] length;
    int slot;
    mem_write_t w;

    length = 3'($urandom_range(7));
    case (kind)
      SOURCE_LOCK: begin
        case ($urandom_range(5))
          0: begin cmd = CMD_UNLOCK; status = ST_OK; end
          1: begin cmd = CMD_UNLOCK; status = ST_NOT_LOCKED; end
          2: begin cmd = CMD_WRITE_UNLOCK; status = ST_NOT_LOCKED; end
          3: begin cmd = CMD_READ; status = ST_BAD_REQUEST; end
          4: begin cmd = CMD_ADD; status = ST_BAD_REQUEST; end
          default: begin cmd = 4'(8 + $urandom_range(7)); status = ST_BAD_REQUEST; end
        endcase
      end
      SOURCE_WRITE: begin
        cmd = $urandom_range(1) ? CMD_WRITE : CMD_WRITE_UNLOCK;
        status = ST_OK;
      end
      default: begin
        case ($urandom_range(5))
          0, 1: cmd = CMD_READ;
          2: cmd = CMD_READ_LOCK;
          3: cmd = CMD_ADD;
          4: cmd = CMD_CAS;
          default: cmd = $urandom_range(1) ? CMD_BIT_WRITE : CMD_WRITE;
        endcase
        case ($urandom_range(3))
          0: status = ST_CORRECTED;
          1: status = ST_UNCORRECTABLE;
          2: status = (cmd == CMD_CAS) ? ST_COMPARE_FAILED : ST_OK;
          default: status = ST_OK;
        endcase
      end
    endcase
    if (force_long_reads) begin
      cmd = CMD_READ;
      length = 3'd3;
      status = ST_OK;
    end

    slot = 0;
    if (data_flits(cmd, status, length) != 0 || cmd == CMD_BIT_WRITE) begin
      slot = free_slot();
      if (slot < 0)
        return;
      slot_used[slot] = 1;
    end

    in_flight[id] = 1;
    completable[id] = 0;
    completed[id] = 0;
    source[id] = kind;
    req_cmd[id] = cmd;
    req_status[id] = status;
    req_length[id] = length;
    req_tag[id] = 11'($urandom);
    req_slot[id] = 5'(slot);
    writes_left[id] = 1;

    w.buffer = 0;
    w.addr = 8'(2 * id);
    w.data = {64'($urandom), 9'($urandom), 5'(slot), length, cmd, req_tag[id]};
    w.id = id;
    desc_writes.push_back(w);

    // the odd word belongs to the datapath and must never be taken
    w.addr = 8'(2 * id + 1);
    w.data = {64'($urandom), 64'($urandom)};
    w.id = -1;
    desc_writes.push_back(w);

    for (int b = 0; b < data_flits(cmd, status, length); b++) begin
      w.buffer = 1;
      w.addr = 8'(slot * 8 + b);
      w.data = {$urandom, $urandom, $urandom, $urandom};
      w.id = id;
      beat_writes.push_back(w);
      writes_left[id]++;
    end
  endtask

  function automatic int pick_completable(int kind);
    int start = $urandom_range(63);
    for (int k = 0; k < 64; k++) begin
      int id = (start + k) % 64;
      if (in_flight[id] && completable[id] && !completed[id] && source[id] == kind)
        return id;
    end
    return -1;
  endfunction

  // stimulus, driven on the falling edge
  bit     write_gap = 0;
  bit     data_gap = 0;
  bit     lock_hold = 0;
  bit     credit_pending = 0;

  always @(negedge clk) begin
    cycle++;

    // memory writes of the model
    desc_wr_en <= 0;
    rbuf_wr_en <= 0;
    if (desc_writes.size() > 0) begin
      automatic mem_write_t w = desc_writes.pop_front();
      desc_wr_en <= 1;
      desc_wr_addr <= w.addr[6:0];
      desc_wr_data <= w.data[63:0];
      if (w.id >= 0) begin
        writes_left[w.id]--;
        if (writes_left[w.id] == 0)
          completable[w.id] = 1;
      end
    end
    if (beat_writes.size() > 0) begin
      automatic mem_write_t w = beat_writes.pop_front();
      rbuf_wr_en <= 1;
      rbuf_wr_addr <= w.addr;
      rbuf_wr_data <= w.data;
      beat_data[w.addr] = w.data;
      writes_left[w.id]--;
      if (writes_left[w.id] == 0)
        completable[w.id] = 1;
    end

    if (rst_n && allocate_on && $urandom_range(99) < allocate_pct) begin
      automatic int id = free_id();
      if (id >= 0)
        allocate(id, force_source_on ? force_source : $urandom_range(2));
    end

    // completions; a memory write of this edge is visible from the next one
    wc_valid <= 0;
    dc_valid <= 0;
    if (rst_n && !write_gap && $urandom_range(99) < complete_pct) begin
      automatic int id = pick_completable(SOURCE_WRITE);
      if (id >= 0) begin
        wc_valid <= 1;
        wc_id <= 6'(id);
        completed[id] = 1;
        complete_cycle[id] = cycle;
        write_gap = 1;
      end
    end else begin
      write_gap = 0;
    end
    if (rst_n && !data_gap && $urandom_range(99) < complete_pct) begin
      automatic int id = pick_completable(SOURCE_DATA);
      if (id >= 0) begin
        dc_valid <= 1;
        dc_id <= 6'(id);
        dc_status <= req_status[id];
        completed[id] = 1;
        complete_cycle[id] = cycle;
        data_gap = 1;
      end
    end else begin
      data_gap = 0;
    end
    if (!lock_hold && rst_n && $urandom_range(99) < complete_pct) begin
      automatic int id = pick_completable(SOURCE_LOCK);
      if (id >= 0) begin
        lc_valid <= 1;
        lc_id <= 6'(id);
        lc_status <= req_status[id];
        completed[id] = 1;
        complete_cycle[id] = cycle;
        lock_hold = 1;
      end
    end

    // the datapath takes the descriptor port at random
    dp_desc_rd_en <= rst_n && ($urandom_range(99) < dp_pct);
    dp_desc_rd_addr <= 7'($urandom);

    // switch drains its buffer and returns credits
    sw_rsp_credit <= 0;
    if (switch_held > 0 && $urandom_range(99) < drain_pct) begin
      switch_held--;
      sw_rsp_credit <= 1;
    end else if (stray_credits && $urandom_range(3) == 0) begin
      sw_rsp_credit <= 1;
    end
  end

  // lock_table holds its completion until taken
  always @(posedge clk) begin
    if (lc_valid && lc_ready) begin
      lc_valid <= 0;
      lock_hold = 0;
    end
  end

  // completion queue order and delay
  always @(posedge clk) begin
    if (rst_n && hdr_wr_en) begin
      automatic int id = int'(hdr_wr_data[5:0]);
      automatic int delay = int'(cycle - complete_cycle[id]);
      queue_order.push_back(id);
      if (hdr_wr_data[8:6] !== (source[id] == SOURCE_WRITE ? ST_OK : req_status[id])) begin
        $display("ERROR cycle %0d: queue entry of id %0d has status %0d", cycle, id, hdr_wr_data[8:6]);
        errors++;
      end
      if (source[id] != SOURCE_LOCK && delay > completion_delay_max)
        completion_delay_max = delay;
      if (source[id] != SOURCE_LOCK && delay > 3) begin
        $display("ERROR cycle %0d: id %0d written %0d cycles after completion", cycle, id, delay);
        errors++;
      end
    end
  end

  // response checker
  int current_id = -1;
  int current_beat = 0;
  int current_flits = 0;

  // the reset is synchronous, so outputs are checked from the second reset edge
  bit reset_seen = 0;

  always @(posedge clk) begin
    reset_seen <= !rst_n;
    if (!rst_n) begin
      if (reset_seen && (sw_rsp_valid !== 1'b0 || done_valid !== 1'b0)) begin
        $display("ERROR cycle %0d: valid %b or done %b high in reset", cycle, sw_rsp_valid, done_valid);
        errors++;
      end
    end else begin
      if (sw_rsp_valid !== 1'b0 && sw_rsp_valid !== 1'b1) begin
        $display("ERROR cycle %0d: sw_rsp_valid unknown", cycle);
        errors++;
      end
      if (sw_rsp_valid) begin
        flits++;
        if (first_flit_cycle < 0)
          first_flit_cycle = cycle;
        last_flit_cycle = cycle;
        switch_held++;
        if (switch_held > switch_held_max)
          switch_held_max = switch_held;
        if (switch_held > switch_capacity) begin
          $display("ERROR cycle %0d: switch buffer overflow, %0d flits held", cycle, switch_held);
          errors++;
        end
        if (current_id < 0) begin
          int id;
          if (queue_order.size() == 0) begin
            $display("ERROR cycle %0d: header flit with no completion queued", cycle);
            errors++;
          end else begin
            id = queue_order.pop_front();
            current_id = id;
            current_beat = 0;
            current_flits = data_flits(req_cmd[id], req_status[id], req_length[id]);
            if (sw_rsp_flit !== {106'd0, req_status[id], req_tag[id], 4'(current_flits), req_cmd[id]}) begin
              $display("ERROR cycle %0d: header of id %0d is %h, cmd %0d status %0d tag %h flits %0d expected",
                       cycle, id, sw_rsp_flit, req_cmd[id], req_status[id], req_tag[id], current_flits);
              errors++;
            end
            responses++;
          end
        end else begin
          automatic logic [7:0] addr = {req_slot[current_id], 3'(current_beat)};
          if (sw_rsp_flit !== beat_data[addr]) begin
            $display("ERROR cycle %0d: beat %0d of id %0d is %h, %h expected",
                     cycle, current_beat, current_id, sw_rsp_flit, beat_data[addr]);
            errors++;
          end
          current_beat++;
        end
      end

      // the request slot returns with the last flit
      if (current_id >= 0 && current_beat == current_flits) begin
        if (done_valid !== 1'b1 || done_id !== 6'(current_id)) begin
          $display("ERROR cycle %0d: no slot return for id %0d with its last flit", cycle, current_id);
          errors++;
        end
        in_flight[current_id] = 0;
        if (data_flits(req_cmd[current_id], req_status[current_id], req_length[current_id]) != 0
            || req_cmd[current_id] == CMD_BIT_WRITE)
          slot_used[req_slot[current_id]] = 0;
        current_id = -1;
      end else if (done_valid !== 1'b0) begin
        $display("ERROR cycle %0d: slot return of id %0d before its last flit", cycle, done_id);
        errors++;
      end
    end
  end

  // the descriptor port must be left to the datapath
  always @(posedge clk) begin
    if (rst_n && rsp_desc_rd_en && dp_desc_rd_en) begin
      $display("ERROR cycle %0d: descriptor read while the datapath reads", cycle);
      errors++;
    end
  end

  task automatic step(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic load_credits(int value);
    @(negedge clk);
    credit_load_valid <= 1;
    credit_load_value <= 8'(value);
    @(negedge clk);
    credit_load_valid <= 0;
  endtask

  task automatic wait_idle(int limit);
    int n = 0;
    while (n < limit) begin
      bit busy = 0;
      for (int id = 0; id < 64; id++)
        busy |= in_flight[id];
      if (!busy)
        return;
      step(1);
      n++;
    end
    $display("ERROR: requests still in flight after %0d cycles", limit);
    errors++;
  endtask

  task automatic clear_model();
    for (int id = 0; id < 64; id++) begin
      in_flight[id] = 0;
      completable[id] = 0;
      completed[id] = 0;
    end
    for (int s = 0; s < 32; s++)
      slot_used[s] = 0;
    desc_writes.delete();
    beat_writes.delete();
    queue_order.delete();
    current_id = -1;
    lc_valid = 0;
    lock_hold = 0;
  endtask

  initial begin
    int seed;
    real rate;

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(32'h9e37_79b9 * seed));

    // credits returned before the load are ignored
    stray_credits = 1;
    step(8);
    rst_n = 1;
    step(20);
    if (credits !== 8'd0 || credits_loaded !== 1'b0) begin
      $display("ERROR: credits %0d loaded %0d before the CREDIT load", credits, credits_loaded);
      errors++;
    end

    // responses wait for the load
    step(200);
    if (flits != 0) begin
      $display("ERROR: %0d flits sent before the CREDIT load", flits);
      errors++;
    end
    stray_credits = 0;
    step(4);
    load_credits(switch_capacity);
    step(2);
    if (credits_loaded !== 1'b1) begin
      $display("ERROR: credits not loaded");
      errors++;
    end

    // random traffic with a small switch buffer
    step(4000);

    // reset in mid-traffic: credits are lost, and the switch still holds flits
    @(negedge clk);
    rst_n = 0;
    allocate_on = 0;
    clear_model();
    stray_credits = 0;
    step(5);
    if (credits !== 8'd0 || credits_loaded !== 1'b0) begin
      $display("ERROR: credits %0d loaded %0d in reset", credits, credits_loaded);
      errors++;
    end

    // completions in the first cycle after the reset, answered after the load
    allocate(free_id(), SOURCE_WRITE);
    allocate(free_id(), SOURCE_DATA);
    complete_pct = 100;
    step(8);
    @(negedge clk);
    rst_n = 1;
    step(2);
    complete_pct = 40;
    allocate_on = 1;
    while (switch_held > 0)
      step(1);
    step(3);
    if (credits !== 8'd0) begin
      $display("ERROR: credits returned after the reset were counted");
      errors++;
    end
    switch_capacity = 3;
    load_credits(switch_capacity);
    step(3000);

    // long reads, credits plentiful
    allocate_on = 0;
    wait_idle(2000);
    switch_capacity = 255;
    drain_pct = 100;
    force_long_reads = 1;
    force_source_on = 1;
    force_source = SOURCE_DATA;
    dp_pct = 0;
    complete_pct = 0;
    for (int k = 0; k < 30; k++)
      allocate(free_id(), SOURCE_DATA);
    load_credits(200);
    step(40);
    complete_pct = 100;
    first_flit_cycle = -1;
    flits = 0;
    wait_idle(2000);
    rate = real'(flits) / real'(last_flit_cycle - first_flit_cycle + 1);
    $display("FIGURE read_flits_per_cycle %0.3f", rate);
    if (rate < 0.95) begin
      $display("ERROR: %0.3f flits a cycle for reads", rate);
      errors++;
    end

    // responses without data from both completion sources at full rate
    force_long_reads = 0;
    complete_pct = 0;
    for (int k = 0; k < 60; k++) begin
      automatic int id = free_id();
      allocate(id, k % 2 ? SOURCE_WRITE : SOURCE_LOCK);
      if (k % 2 == 0) begin
        req_cmd[id] = CMD_UNLOCK;
        req_status[id] = ST_OK;
        desc_writes[desc_writes.size() - 2].data[14:11] = CMD_UNLOCK;
      end
      source[id] = k % 2 ? SOURCE_WRITE : SOURCE_DATA;
      if (k % 2 == 0)
        req_status[id] = ST_OK;
    end
    step(200);
    complete_pct = 100;
    first_flit_cycle = -1;
    flits = 0;
    wait_idle(2000);
    rate = real'(flits) / real'(last_flit_cycle - first_flit_cycle + 1);
    $display("FIGURE short_flits_per_cycle %0.3f", rate);
    if (rate < 0.9) begin
      $display("ERROR: %0.3f flits a cycle for responses without data", rate);
      errors++;
    end

    $display("responses %0d, completion delay at most %0d, switch held at most %0d",
             responses, completion_delay_max, switch_held_max);
    if (errors == 0 && responses > 500)
      $display("PASS rsp_path_tb");
    else
      $display("FAIL rsp_path_tb: %0d errors, %0d responses", errors, responses);
    $finish;
  end

  initial begin
    #200000;
    $display("FAIL rsp_path_tb: watchdog");
    $finish;
  end

endmodule
