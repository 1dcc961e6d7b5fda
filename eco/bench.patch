diff --git a/tb/unit/datapath_tb.sv b/tb/unit/datapath_tb.sv
index 74368ca..47319a8 100644
--- a/tb/unit/datapath_tb.sv
+++ b/tb/unit/datapath_tb.sv
@@ -549,7 +549,7 @@ module datapath_tb;
       end
       if (!rmw && request_mask[id][granule])
         expect_rbuf[8*request_slot[id] + granule - first] = old_beat[beat];
-      if ((cmd == CMD_ADD || cmd == CMD_CAS) && request_mask[id][granule])
+      if ((cmd == CMD_ADD || cmd == CMD_CAS || cmd == CMD_BIT_WRITE) && request_mask[id][granule])
         expect_rbuf[8*request_slot[id]] = old_beat[beat];
     end
     if (!rmw)
diff --git a/tb/unit/rsp_path_tb.sv b/tb/unit/rsp_path_tb.sv
index f11b0a5..a650b10 100644
--- a/tb/unit/rsp_path_tb.sv
+++ b/tb/unit/rsp_path_tb.sv
@@ -190,7 +190,7 @@ module rsp_path_tb;
       return 0;
     if (cmd == CMD_READ || cmd == CMD_READ_LOCK)
       return length + 1;
-    if (cmd == CMD_ADD || cmd == CMD_CAS)
+    if (cmd == CMD_ADD || cmd == CMD_CAS || cmd == CMD_BIT_WRITE)
       return 1;
     return 0;
   endfunction
@@ -257,7 +257,7 @@ module rsp_path_tb;
     end
 
     slot = 0;
-    if (data_flits(cmd, status, length) != 0 || cmd == CMD_BIT_WRITE) begin
+    if (data_flits(cmd, status, length) != 0) begin
       slot = free_slot();
       if (slot < 0)
         return;
@@ -495,8 +495,7 @@ module rsp_path_tb;
           errors++;
         end
         in_flight[current_id] = 0;
-        if (data_flits(req_cmd[current_id], req_status[current_id], req_length[current_id]) != 0
-            || req_cmd[current_id] == CMD_BIT_WRITE)
+        if (data_flits(req_cmd[current_id], req_status[current_id], req_length[current_id]) != 0)
           slot_used[req_slot[current_id]] = 0;
         current_id = -1;
       end else if (done_valid !== 1'b0) begin
diff --git a/tb/vault_ctrl_tb.sv b/tb/vault_ctrl_tb.sv
index ae42be7..aa4fabc 100644
--- a/tb/vault_ctrl_tb.sv
+++ b/tb/vault_ctrl_tb.sv
@@ -1446,6 +1446,252 @@ module vault_ctrl_tb;
     drain();
   endtask
 
+  // BIT_WRITE returns its granule as it was before the write
+
+  // the granule as the model holds it, taken while no request to it is in flight
+  function automatic logic [127:0] granule_value(logic [33:0] granule);
+    return {model.word_value(granule, 1), model.word_value(granule, 0)};
+  endfunction
+
+  function automatic logic [127:0] bit_written(logic [127:0] value, vault_request request);
+    return (value & ~request.data[1]) | (request.data[0] & request.data[1]);
+  endfunction
+
+  task automatic expect_return(vault_request request, logic [127:0] value, int status = ST_OK);
+    wait_answer(request, 4000);
+    if (!request.answered) return;
+    if (int'(request.status) != status)
+      bench_fail($sformatf("%s answered %s, expected %s", request.describe(), status_name(int'(request.status)),
+                           status_name(status)));
+    if (request.response_data.size() != 1)
+      bench_fail($sformatf("%s returned %0d data flits, expected 1", request.describe(),
+                           request.response_data.size()));
+    else if (request.response_data[0] != value)
+      bench_fail($sformatf("%s returned 0x%h, expected the granule before it, 0x%h", request.describe(),
+                           request.response_data[0], value));
+  endtask
+
+  // Each case sends its requests back to back, so every BIT_WRITE arrives while the request before it to the same
+  // granule is still in flight.
+  task automatic bit_write_cases(bit loaded);
+    vault_request first, second, third;
+    logic [127:0] value;
+    logic [71:0] flip;
+    logic [33:0] granule;
+    string mode;
+    int row;
+    row = 2400 + 100 * int'(loaded);
+    if (loaded) mode = "results parked";
+    else mode = "idle vault";
+
+    $display("atomic: BIT_WRITE after ADD, CAS and WRITE of its granule, %s", mode);
+    granule = address_at(10, row, 2);
+    value = granule_value(granule);
+    first = make_add(granule, 64'hFFFF_FFFF_0000_0001);
+    second = make_bit_write(granule, random.flit(), random.flit());
+    send(first);
+    send(second);
+    expect_return(first, value);
+    value[63:0] = value[63:0] + 64'hFFFF_FFFF_0000_0001;
+    expect_return(second, value);
+
+    granule = address_at(10, row + 1, 3, 16);
+    value = granule_value(granule);
+    first = make_cas(granule, value[63:0], random.next());
+    second = make_bit_write(granule, random.flit(), random.flit());
+    send(first);
+    send(second);
+    expect_return(first, value);
+    value[63:0] = first.data[0][127:64];
+    expect_return(second, value);
+
+    granule = address_at(10, row + 2, 4);
+    value = granule_value(granule);
+    first = make_cas(granule, ~value[63:0], random.next());
+    second = make_bit_write(granule, random.flit(), random.flit());
+    send(first);
+    send(second);
+    expect_return(first, value, ST_COMPARE_FAILED);
+    expect_return(second, value);
+
+    granule = address_at(10, row + 3, 5, 16);
+    first = make(CMD_WRITE, granule);
+    second = make_bit_write(granule, random.flit(), random.flit());
+    send(first);
+    send(second);
+    expect_return(second, first.data[0]);
+
+    granule = address_at(10, row + 4, 6);
+    first = make(CMD_WRITE, granule, 32);
+    second = make_bit_write(granule, random.flit(), random.flit());
+    send(first);
+    send(second);
+    expect_return(second, first.data[0]);
+
+    $display("atomic: two BIT_WRITEs back to back, then ADD");
+    granule = address_at(10, row + 5, 7, 16);
+    value = granule_value(granule);
+    first = make_bit_write(granule, random.flit(), random.flit());
+    second = make_bit_write(granule, random.flit(), random.flit());
+    third = make_add(granule, 64'd1);
+    send(first);
+    send(second);
+    send(third);
+    expect_return(first, value);
+    value = bit_written(value, first);
+    expect_return(second, value);
+    expect_return(third, bit_written(value, second));
+
+    $display("atomic: masks whose bits are already set in the granule");
+    granule = address_at(10, row + 6, 8);
+    value = granule_value(granule);
+    first = make_bit_write(granule, '1, value);
+    second = make_bit_write(granule, value, '1);
+    third = make_bit_write(granule, ~value, '0);
+    send(first);
+    send(second);
+    send(third);
+    expect_return(first, value);
+    expect_return(second, value);
+    expect_return(third, value);
+    send(make(CMD_READ, granule));
+
+    $display("atomic: uncorrectable and corrected words in the column");
+    for (int word = 0; word < 2; word++) begin
+      granule = address_at(10, row + 7 + word, 9 + word, 16 * word);
+      value = granule_value(granule);
+      flip = random_flip(2);
+      inject(granule, word, flip);
+      first = make_bit_write(granule, random.flit(), random.flit());
+      second = make_bit_write(granule, random.flit(), random.flit());
+      send(first);
+      send(second);
+
+      // the word comes back as read, and the failed write-back leaves it so for the second BIT_WRITE
+      value[64*word +: 64] ^= flip[63:0];
+      expect_return(first, value, ST_UNCORRECTABLE);
+      expect_return(second, value, ST_UNCORRECTABLE);
+      send(make(CMD_READ, {granule[33:5], 5'd0}, 32));
+    end
+
+    granule = address_at(10, row + 9, 11, 16);
+    value = granule_value(granule);
+    inject(granule ^ 34'h10, 1, random_flip(2));
+    first = make_bit_write(granule, random.flit(), random.flit());
+    send(first);
+    expect_return(first, value, ST_UNCORRECTABLE);
+    send(make(CMD_READ, granule));
+
+    granule = address_at(10, row + 10, 12);
+    value = granule_value(granule);
+    inject(granule, 1, random_flip(1, 64));
+    first = make_bit_write(granule, random.flit(), random.flit());
+    second = make_bit_write(granule, random.flit(), random.flit());
+    send(first);
+    send(second);
+    expect_return(first, value, ST_CORRECTED);
+    expect_return(second, bit_written(value, first));
+
+    granule = address_at(10, row + 15, 18, 16);
+    value = granule_value(granule);
+    inject(granule ^ 34'h10, 0, random_flip(1, 64));
+    first = make_bit_write(granule, random.flit(), random.flit());
+    send(first);
+    expect_return(first, value, ST_CORRECTED);
+
+    // a BIT_WRITE that waits for a READ_LOCK returns the bytes that the release left
+    $display("atomic: BIT_WRITE behind a READ_LOCK, released by WRITE_UNLOCK or UNLOCK");
+    granule = address_at(10, row + 11, 14, 16);
+    send_wait(make(CMD_READ_LOCK, granule));
+    first = make_bit_write(granule, random.flit(), random.flit());
+    send(first);
+    expect_waiting(first, 200, "its granule is locked");
+    second = make(CMD_WRITE_UNLOCK, granule);
+    send(second);
+    expect_return(first, second.data[0]);
+
+    granule = address_at(10, row + 12, 15);
+    send_wait(make(CMD_READ_LOCK, granule, 32));
+    first = make_bit_write(granule + 34'h10, random.flit(), random.flit());
+    send(first);
+    expect_waiting(first, 200, "its granule is locked");
+    second = make(CMD_WRITE_UNLOCK, granule, 32);
+    send(second);
+    expect_return(first, second.data[1]);
+
+    granule = address_at(10, row + 13, 16);
+    value = granule_value(granule);
+    send_wait(make(CMD_READ_LOCK, granule));
+    first = make_bit_write(granule, random.flit(), random.flit());
+    send(first);
+    expect_waiting(first, 200, "its granule is locked");
+    send(make(CMD_UNLOCK, granule));
+    expect_return(first, value);
+
+    $display("atomic: whole-column WRITE right behind a BIT_WRITE");
+    granule = address_at(10, row + 14, 17);
+    value = granule_value(granule);
+    first = make_bit_write(granule, random.flit(), random.flit());
+    send(first);
+    send(make(CMD_WRITE, granule, 32));
+    expect_return(first, value);
+    send(make(CMD_READ, granule, 32));
+  endtask
+
+  // An odd credit count leaves one response's data flit waiting for a credit after its header has gone. More
+  // BIT_WRITEs than response slots are sent, so decode also waits for a response slot.
+  task automatic bit_write_credits();
+    vault_request requests[$];
+    logic [127:0] values[$];
+    logic [33:0] granule;
+    int answered;
+    $display("atomic: 40 BIT_WRITEs while the switch returns no credit, %0d credits",
+             u_switch.buffer_size);
+    while (u_switch.buffer_count > 0) @(posedge core_clk);
+    clocks(20);
+    u_switch.hold_drain = 1'b1;
+    for (int i = 0; i < 40; i++) begin
+      granule = address_at(i % 16, 2700 + i / 16, (3 * i) % 32, 16 * (i % 2));
+      values.push_back(granule_value(granule));
+      requests.push_back(make_bit_write(granule, random.flit(), random.flit()));
+      send(requests[i]);
+    end
+    clocks(600);
+    answered = 0;
+    foreach (requests[i]) if (requests[i].answered) answered++;
+    if (u_switch.buffer_count != u_switch.buffer_size || answered != u_switch.buffer_size / 2)
+      bench_fail($sformatf("%0d flits and %0d whole responses sent on %0d credits, expected %0d and %0d",
+                           u_switch.buffer_count, answered, u_switch.buffer_size, u_switch.buffer_size,
+                           u_switch.buffer_size / 2));
+    u_switch.hold_drain = 1'b0;
+    foreach (requests[i]) expect_return(requests[i], values[i]);
+    drain();
+  endtask
+
+  // CREDIT is written once after each core reset, so the core is reset here to load an odd count. Every write
+  // before the reset has completed, and the model keeps its data.
+  task automatic test_bit_write_return();
+    while (u_switch.buffer_count > 0) @(posedge core_clk);
+    model.mark_epoch();
+    @(posedge core_clk);
+    core_rst_n <= 1'b0;
+    clocks(10);
+    core_rst_n <= 1'b1;
+    wait_ready();
+    load_credits(7);
+    bit_write_cases(1'b0);
+    drain();
+    traffic_stop = 1'b0;
+    fork
+      background_reads(10, 30);
+    join_none
+    bit_write_cases(1'b1);
+    traffic_stop = 1'b1;
+    drain();
+    traffic_stop = 1'b0;
+    bit_write_credits();
+  endtask
+
   // core reset alone in mid-traffic
 
   task automatic core_reset_in_traffic(logic [33:0] written[$], logic [33:0] scratch[$]);
@@ -1931,7 +2177,7 @@ module vault_ctrl_tb;
 
     case (test_name)
       "workload":   test_workload();
-      "atomic":     test_atomic();
+      "atomic":     begin test_atomic(); test_bit_write_return(); end
       "locks":      test_locks();
       "columns":    test_columns();
       "batching":   test_batching();
diff --git a/tb/vault_ref_model.sv b/tb/vault_ref_model.sv
index 515b671..6d86385 100644
--- a/tb/vault_ref_model.sv
+++ b/tb/vault_ref_model.sv
@@ -286,7 +286,7 @@ package vault_ref_pkg;
         end
         CMD_ADD, CMD_CAS, CMD_BIT_WRITE: begin
           atomic(request, errors);
-          request.expected_flits = request.command == CMD_BIT_WRITE ? 0 : 1;
+          request.expected_flits = 1;
         end
         default: ;
       endcase
diff --git a/tests/cases/bench_model_check.sv b/tests/cases/bench_model_check.sv
index 9fc73c9..24533e7 100644
--- a/tests/cases/bench_model_check.sv
+++ b/tests/cases/bench_model_check.sv
@@ -468,7 +468,10 @@ module bench_model_check;
 
     request = take(CMD_BIT_WRITE, 34'h1000, 16, '{128'hFFFF_0000_FFFF_0000_FFFF_0000_FFFF_0000,
                                                 128'h00FF_00FF_00FF_00FF_00FF_00FF_00FF_00FF});
-    result(answer(request, ST_OK) == 0, "BIT_WRITE answered without data");
+    result(answer(request, ST_OK, '{{64'h1111_2222_3333_4444, 64'h0000_0000_0000_0001}}) == 0,
+           "BIT_WRITE returns the granule before the operation");
+    request = take(CMD_BIT_WRITE, 34'h1000, 16, '{128'h0, 128'h0});
+    result(answer(request, ST_OK) == 1, "a BIT_WRITE answered without data is flagged");
     request = take(CMD_READ, 34'h1000, 32);
     result(answer(request, ST_OK, '{128'h11FF_2200_33FF_4400_00FF_0000_00FF_0000,
                                     {64'hAAAA_AAAA_AAAA_AAAA, 64'h1234}}) == 0,
