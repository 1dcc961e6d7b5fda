`timescale 1ns/1ps

module datapath_tb;

  localparam int CMD_READ = 0;
  localparam int CMD_WRITE = 1;
  localparam int CMD_READ_LOCK = 2;
  localparam int CMD_WRITE_UNLOCK = 3;
  localparam int CMD_ADD = 5;
  localparam int CMD_CAS = 6;
  localparam int CMD_BIT_WRITE = 7;

  localparam int STATUS_OK = 0;
  localparam int STATUS_CORRECTED = 1;
  localparam int STATUS_UNCORRECTABLE = 2;
  localparam int STATUS_COMPARE_FAILED = 5;

  bit clk = 0;
  always #0.5555 clk = ~clk;

  int now = 0;
  always @(posedge clk) now <= now + 1;

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", now, message);
  endtask

  // stimulus
  logic         rst_n;
  logic [7:0]   cfg_rl;
  logic [7:0]   cfg_wl;
  logic         rdi_valid;
  logic [5:0]   rdi_id;
  logic [1:0]   rdi_col;
  logic         rdi_rmw;
  logic         rdi_last;
  logic         rdi_pinned;
  logic         wri_valid;
  logic [5:0]   wri_id;
  logic [1:0]   wri_col;
  logic         wri_pinned;
  logic         phy_rd_valid;
  logic [143:0] phy_rd_data;

  wire          phy_wr_valid;
  wire  [143:0] phy_wr_data;
  wire          dp_desc_rd_en;
  wire  [6:0]   dp_desc_rd_addr;
  wire  [63:0]  desc_rd_data;
  wire          opnd_rd_en;
  wire  [5:0]   opnd_rd_addr;
  wire  [127:0] opnd_rd_data;
  wire          wbuf_rd_en;
  wire  [8:0]   wbuf_rd_addr;
  wire  [127:0] wbuf_rd_data;
  wire          park_valid;
  wire  [8:0]   park_addr;
  wire  [127:0] park_data;
  wire          rbuf_wr_en;
  wire  [7:0]   rbuf_wr_addr;
  wire  [127:0] rbuf_wr_data;
  wire          rmw_done_valid;
  wire  [5:0]   rmw_done_id;
  wire          rmw_done_drop;
  wire          dc_valid;
  wire  [5:0]   dc_id;
  wire  [2:0]   dc_status;
  wire  [1:0]   ecc_corrected_inc;
  wire  [1:0]   ecc_uncorrectable_inc;
  wire          ecc_error_valid;
  wire  [29:0]  ecc_error_granule;

  datapath dut (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (1'b0),
    .cfg_rl                (cfg_rl),
    .cfg_wl                (cfg_wl),
    .rdi_valid             (rdi_valid),
    .rdi_id                (rdi_id),
    .rdi_col               (rdi_col),
    .rdi_rmw               (rdi_rmw),
    .rdi_last              (rdi_last),
    .rdi_pinned            (rdi_pinned),
    .wri_valid             (wri_valid),
    .wri_id                (wri_id),
    .wri_col               (wri_col),
    .wri_pinned            (wri_pinned),
    .phy_rd_valid          (phy_rd_valid),
    .phy_rd_data           (phy_rd_data),
    .phy_wr_valid          (phy_wr_valid),
    .phy_wr_data           (phy_wr_data),
    .dp_desc_rd_en         (dp_desc_rd_en),
    .dp_desc_rd_addr       (dp_desc_rd_addr),
    .desc_rd_data          (desc_rd_data),
    .opnd_rd_en            (opnd_rd_en),
    .opnd_rd_addr          (opnd_rd_addr),
    .opnd_rd_data          (opnd_rd_data),
    .wbuf_rd_en            (wbuf_rd_en),
    .wbuf_rd_addr          (wbuf_rd_addr),
    .wbuf_rd_data          (wbuf_rd_data),
    .park_valid            (park_valid),
    .park_addr             (park_addr),
    .park_data             (park_data),
    .rbuf_wr_en            (rbuf_wr_en),
    .rbuf_wr_addr          (rbuf_wr_addr),
    .rbuf_wr_data          (rbuf_wr_data),
    .rmw_done_valid        (rmw_done_valid),
    .rmw_done_id           (rmw_done_id),
    .rmw_done_drop         (rmw_done_drop),
    .dc_valid              (dc_valid),
    .dc_id                 (dc_id),
    .dc_status             (dc_status),
    .ecc_corrected_inc     (ecc_corrected_inc),
    .ecc_uncorrectable_inc (ecc_uncorrectable_inc),
    .ecc_error_valid       (ecc_error_valid),
    .ecc_error_granule     (ecc_error_granule)
  );

  // buffers, with the project's wrappers and macro models
  logic         load_wbuf_en;
  logic [8:0]   load_wbuf_addr;
  logic [127:0] load_wbuf_data;
  logic         load_opnd_en;
  logic [5:0]   load_opnd_addr;
  logic [127:0] load_opnd_data;
  logic         load_desc_en;
  logic [6:0]   load_desc_addr;
  logic [63:0]  load_desc_data;

  sram_array #(.WORDS(512), .WIDTH(128), .MACRO_WORDS(128)) u_wr_buffer (
    .clk     (clk),
    .rd_en   (wbuf_rd_en),
    .rd_addr (wbuf_rd_addr),
    .rd_data (wbuf_rd_data),
    .wr_en   (park_valid | load_wbuf_en),
    .wr_addr (park_valid ? park_addr : load_wbuf_addr),
    .wr_data (park_valid ? park_data : load_wbuf_data)
  );

  sram_array #(.WORDS(64), .WIDTH(128), .MACRO_WORDS(64)) u_operand_buffer (
    .clk     (clk),
    .rd_en   (opnd_rd_en),
    .rd_addr (opnd_rd_addr),
    .rd_data (opnd_rd_data),
    .wr_en   (load_opnd_en),
    .wr_addr (load_opnd_addr),
    .wr_data (load_opnd_data)
  );

  sram_array #(.WORDS(128), .WIDTH(64), .MACRO_WORDS(128)) u_descriptor_ram (
    .clk     (clk),
    .rd_en   (dp_desc_rd_en),
    .rd_addr (dp_desc_rd_addr),
    .rd_data (desc_rd_data),
    .wr_en   (load_desc_en),
    .wr_addr (load_desc_addr),
    .wr_data (load_desc_data)
  );

  wire [127:0] rbuf_rd_data;

  sram_array #(.WORDS(256), .WIDTH(128), .MACRO_WORDS(128)) u_rsp_buffer (
    .clk     (clk),
    .rd_en   (1'b0),
    .rd_addr (8'd0),
    .rd_data (rbuf_rd_data),
    .wr_en   (rbuf_wr_en),
    .wr_addr (rbuf_wr_addr),
    .wr_data (rbuf_wr_data)
  );

  // (72,64) code from the interface document, written independently of the RTL
  bit [7:0] column [0:71];

  initial begin
    int next;
    next = 0;
    for (int value = 0; value < 256; value++)
      if ($countones(value) == 3)
        column[next++] = value[7:0];
    for (int value = 0; value < 256 && next < 64; value++)
      if ($countones(value) == 5)
        column[next++] = value[7:0];
    for (int i = 0; i < 8; i++)
      column[64 + i] = 8'd1 << i;
  end

  function automatic bit [7:0] encode(input bit [63:0] data);
    bit [7:0] check = 0;
    for (int j = 0; j < 64; j++)
      if (data[j])
        check ^= column[j];
    return check;
  endfunction

  // code word: check bits in 71:64, data in 63:0
  function automatic bit [71:0] code_word(input bit [63:0] data);
    return {encode(data), data};
  endfunction

  // 0 no error, 1 corrected, 2 uncorrectable
  function automatic int classify(input bit [71:0] word, output bit [63:0] fixed);
    bit [7:0] syndrome = word[71:64] ^ encode(word[63:0]);
    fixed = word[63:0];
    if (syndrome == 0)
      return 0;
    for (int j = 0; j < 72; j++)
      if (column[j] == syndrome) begin
        if (j < 64)
          fixed[j] = ~fixed[j];
        return 1;
      end
    return 2;
  endfunction

  // TSV 9*lane+k carries data bit 8*lane+k, TSV 9*lane+8 check bit lane; pin 2t+u is interval u
  function automatic bit [143:0] to_tsv(input bit [71:0] word0, input bit [71:0] word1);
    bit [143:0] pins = 0;
    for (int lane = 0; lane < 8; lane++) begin
      for (int k = 0; k < 8; k++) begin
        pins[2*(9*lane + k)] = word0[8*lane + k];
        pins[2*(9*lane + k) + 1] = word1[8*lane + k];
      end
      pins[2*(9*lane + 8)] = word0[64 + lane];
      pins[2*(9*lane + 8) + 1] = word1[64 + lane];
    end
    return pins;
  endfunction

  function automatic bit [71:0] from_tsv(input bit [143:0] pins, input int interval);
    bit [71:0] word = 0;
    for (int lane = 0; lane < 8; lane++) begin
      for (int k = 0; k < 8; k++)
        word[8*lane + k] = pins[2*(9*lane + k) + interval];
      word[64 + lane] = pins[2*(9*lane + 8) + interval];
    end
    return word;
  endfunction

  function automatic bit [143:0] encode_beat(input bit [127:0] data);
    return to_tsv(code_word(data[63:0]), code_word(data[127:64]));
  endfunction

  function automatic bit [127:0] random_beat();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // code units on their own
  bit  [63:0] unit_data;
  bit  [7:0]  unit_check_in;
  wire [7:0]  unit_check;
  wire [7:0]  unit_syndrome;
  wire        unit_corrected;
  wire        unit_uncorrectable;
  wire [63:0] unit_fixed;

  secded_encode u_unit_encode (
    .data  (unit_data),
    .check (unit_check)
  );

  secded_decode u_unit_decode (
    .data          (unit_data),
    .check         (unit_check_in),
    .syndrome      (unit_syndrome),
    .corrected     (unit_corrected),
    .uncorrectable (unit_uncorrectable)
  );

  secded_correct u_unit_correct (
    .data           (unit_data),
    .syndrome       (unit_syndrome),
    .corrected_data (unit_fixed)
  );

  task automatic test_code();
    int singles = 0;
    int doubles = 0;
    for (int trial = 0; trial < 12; trial++) begin
      bit [63:0] data = (trial == 0) ? 64'd0 : (trial == 1) ? '1 : {$urandom, $urandom};
      bit [71:0] word = code_word(data);
      unit_data = data;
      unit_check_in = word[71:64];
      #0.1;
      if (unit_check !== word[71:64])
        fail($sformatf("encoder gives %h for %h, model %h", unit_check, data, word[71:64]));
      if (unit_corrected !== 1'b0 || unit_uncorrectable !== 1'b0 || unit_fixed !== data)
        fail("clean word not passed unchanged");
      for (int i = 0; i < 72; i++) begin
        bit [71:0] bad = word ^ (72'd1 << i);
        unit_data = bad[63:0];
        unit_check_in = bad[71:64];
        #0.1;
        singles++;
        if (unit_corrected !== 1'b1 || unit_uncorrectable !== 1'b0 || unit_fixed !== data)
          fail($sformatf("single error at bit %0d not corrected", i));
      end
      for (int i = 0; i < 72; i++)
        for (int j = i + 1; j < 72; j++) begin
          bit [71:0] bad = word ^ (72'd1 << i) ^ (72'd1 << j);
          unit_data = bad[63:0];
          unit_check_in = bad[71:64];
          #0.1;
          doubles++;
          if (unit_corrected !== 1'b0 || unit_uncorrectable !== 1'b1)
            fail($sformatf("double error at bits %0d and %0d not flagged", i, j));
        end
    end
    $display("code: %0d single and %0d double errors checked", singles, doubles);
  endtask

  // DRAM contents by granule address, as beats in TSV order
  bit [143:0] dram [int];

  // requests by slot id
  int         request_cmd [64];
  int         request_block [64];
  bit [7:0]   request_mask [64];
  int         request_slot [64];
  bit         request_pinned [64];
  bit [127:0] request_data [64][8];
  bit [127:0] request_operand [64];

  // expected results
  int         expect_status [int];
  bit [127:0] expect_rbuf [int];
  bit [143:0] expect_dram [int];
  int         expect_park [int];
  int         expect_drop [int];
  int         expect_corrected = 0;
  int         expect_uncorrectable = 0;
  int         expect_error_granule [int];

  // observed results
  int         seen_status [int];
  int         seen_done [int];
  bit [127:0] seen_rbuf [int];
  int         seen_rbuf_writes = 0;
  bit [127:0] seen_park [int];
  int         seen_rmw_done [int];
  int         seen_drop [int];
  int         seen_corrected = 0;
  int         seen_uncorrectable = 0;
  int         seen_error_granule [int];
  int         seen_writes = 0;
  int         collisions = 0;

  // schedule by cycle
  bit [10:0]  read_issue [int];
  bit [8:0]   write_issue [int];
  int         read_beat [int];
  bit         read_missing [int];
  bit         read_noise [int];
  int         write_beat [int];
  int         parked_columns [$];

  function automatic void clear_expectations();
    expect_status.delete();
    expect_rbuf.delete();
    expect_dram.delete();
    expect_park.delete();
    expect_drop.delete();
    expect_error_granule.delete();
    expect_corrected = 0;
    expect_uncorrectable = 0;
    seen_status.delete();
    seen_done.delete();
    seen_rbuf.delete();
    seen_rbuf_writes = 0;
    seen_park.delete();
    seen_rmw_done.delete();
    seen_drop.delete();
    seen_corrected = 0;
    seen_uncorrectable = 0;
    seen_error_granule.delete();
    seen_writes = 0;
    parked_columns.delete();
  endfunction

  // drive and observe, both at the falling edge
  bit reset_seen = 0;
  bit in_reset = 0;

  always @(posedge clk) begin
    in_reset <= (rst_n === 1'b0);
    if (rst_n === 1'b0)
      reset_seen <= 1;
  end

  always @(negedge clk) begin
    if (reset_seen && $isunknown({phy_wr_valid, dp_desc_rd_en, opnd_rd_en, wbuf_rd_en, park_valid, rbuf_wr_en,
                                  rmw_done_valid, dc_valid, ecc_corrected_inc, ecc_uncorrectable_inc, ecc_error_valid}))
      fail("control output unknown after reset");
    if (in_reset && (phy_wr_valid || park_valid || rbuf_wr_en || rmw_done_valid || dc_valid))
      fail("output active in reset");

    // the shared buffer read port is never asked for twice
    if (dut.u_wr_path.write_read && dut.u_wr_path.buffer_read_en) begin
      collisions++;
      fail("write buffer read collision");
    end

    if (write_beat.exists(now)) begin
      if (phy_wr_valid !== 1'b1)
        fail($sformatf("write beat for granule %0h missing", write_beat[now]));
      else begin
        dram[write_beat[now]] = phy_wr_data;
        seen_writes++;
      end
    end else if (phy_wr_valid === 1'b1)
      fail("write data outside a write slot");

    if (rbuf_wr_en === 1'b1) begin
      seen_rbuf[rbuf_wr_addr] = rbuf_wr_data;
      seen_rbuf_writes++;
    end
    if (park_valid === 1'b1)
      seen_park[park_addr] = park_data;
    if (rmw_done_valid === 1'b1) begin
      seen_rmw_done[rmw_done_id] = seen_rmw_done.exists(rmw_done_id) ? seen_rmw_done[rmw_done_id] + 1 : 1;
      if (rmw_done_drop)
        seen_drop[rmw_done_id] = 1;
    end
    if (dc_valid === 1'b1) begin
      seen_status[dc_id] = dc_status;
      seen_done[dc_id] = seen_done.exists(dc_id) ? seen_done[dc_id] + 1 : 1;
    end
    if (rst_n === 1'b1) begin
      seen_corrected += ecc_corrected_inc;
      seen_uncorrectable += ecc_uncorrectable_inc;
      if (ecc_error_valid === 1'b1)
        seen_error_granule[ecc_error_granule] = 1;
    end

    rdi_valid = 0;
    rdi_id = 'x;
    rdi_col = 'x;
    rdi_rmw = 'x;
    rdi_last = 'x;
    rdi_pinned = 'x;
    if (read_issue.exists(now))
      {rdi_valid, rdi_id, rdi_col, rdi_rmw, rdi_last, rdi_pinned} = {1'b1, read_issue[now]};
    wri_valid = 0;
    wri_id = 'x;
    wri_col = 'x;
    wri_pinned = 'x;
    if (write_issue.exists(now))
      {wri_valid, wri_id, wri_col, wri_pinned} = {1'b1, write_issue[now]};
    phy_rd_valid = 0;
    phy_rd_data = {random_beat(), 16'hdead};
    if (read_beat.exists(now) && !read_missing.exists(now)) begin
      phy_rd_valid = 1;
      phy_rd_data = dram[read_beat[now]];
    end
    if (read_noise.exists(now))
      phy_rd_valid = 1;
  end

  // request set-up through the buffer write ports
  task automatic load_request(input int id, input int cmd, input int block, input bit [7:0] mask, input int slot);
    request_cmd[id] = cmd;
    request_block[id] = block;
    request_mask[id] = mask;
    request_slot[id] = slot;
    for (int g = 0; g < 8; g++)
      request_data[id][g] = random_beat();
    request_operand[id] = random_beat();
  endtask

  task automatic write_buffers(input int id);
    int first = 0;
    while (!request_mask[id][first])
      first++;
    @(negedge clk);
    load_desc_en = 1;
    load_desc_addr = 7'(2*id + 1);
    load_desc_data = {17'd0, 5'(request_slot[id]), request_mask[id], 4'(request_cmd[id]), 27'(request_block[id]), 3'(first)};
    load_opnd_en = 1;
    load_opnd_addr = 6'(id);
    load_opnd_data = request_operand[id];
    for (int g = 0; g < 8; g++) begin
      load_wbuf_en = 1;
      load_wbuf_addr = 9'(8*id + g);
      load_wbuf_data = request_data[id][g];
      @(negedge clk);
      load_desc_en = 0;
      load_opnd_en = 0;
    end
    load_wbuf_en = 0;
  endtask

  function automatic bit [7:0] column_mask(input int id, input int col);
    bit [7:0] mask = request_mask[id] & (8'b11 << (2*col));
    return mask;
  endfunction

  function automatic int columns_of(input int id);
    int count = 0;
    for (int col = 0; col < 4; col++)
      if (column_mask(id, col) != 0)
        count++;
    return count;
  endfunction

  // expected outcome of one column, from the DRAM contents before it is read
  function automatic void model_column(input int id, input int col, input bit [1:0] missing, inout int status_flags);
    int block = request_block[id];
    int cmd = request_cmd[id];
    bit rmw = !(cmd == CMD_READ || cmd == CMD_READ_LOCK);
    int first = 0;
    bit [71:0] word [4];
    bit [63:0] fixed [4];
    int kind [4];
    bit bad = 0;
    bit [127:0] old_beat [2];
    bit [127:0] new_beat [2];
    while (!request_mask[id][first])
      first++;
    for (int beat = 0; beat < 2; beat++) begin
      bit [143:0] pins = dram[8*block + 2*col + beat];
      for (int interval = 0; interval < 2; interval++) begin
        int w = 2*beat + interval;
        word[w] = missing[beat] ? {8'h03, 64'd0} : from_tsv(pins, interval);
        kind[w] = classify(word[w], fixed[w]);
        if (kind[w] == 2)
          bad = 1;
      end
      old_beat[beat] = {fixed[2*beat + 1], fixed[2*beat]};
    end

    for (int beat = 0; beat < 2; beat++) begin
      int granule = 2*col + beat;
      bit counted = rmw || request_mask[id][granule];
      for (int interval = 0; interval < 2; interval++) begin
        int w = 2*beat + interval;
        if (counted && kind[w] == 1) begin
          status_flags |= 1;
          expect_corrected++;
        end
        if (counted && kind[w] == 2) begin
          status_flags |= 2;
          expect_uncorrectable++;
          expect_error_granule[8*block + granule] = 1;
        end
      end
      if (!rmw && request_mask[id][granule])
        expect_rbuf[8*request_slot[id] + granule - first] = old_beat[beat];
      if ((cmd == CMD_ADD || cmd == CMD_CAS) && request_mask[id][granule])
        expect_rbuf[8*request_slot[id]] = old_beat[beat];
    end
    if (!rmw)
      return;

    for (int beat = 0; beat < 2; beat++) begin
      int granule = 2*col + beat;
      bit [127:0] operand = request_operand[id];
      bit [127:0] data = request_data[id][granule];
      new_beat[beat] = old_beat[beat];
      if (request_mask[id][granule])
        case (cmd)
          CMD_ADD:
            new_beat[beat][63:0] = old_beat[beat][63:0] + operand[63:0];
          CMD_CAS:
            if (old_beat[beat][63:0] == operand[63:0])
              new_beat[beat][63:0] = operand[127:64];
            else if (!bad)
              status_flags |= 4;
          CMD_BIT_WRITE:
            new_beat[beat] = (old_beat[beat] & ~operand) | (data & operand);
          default:
            new_beat[beat] = data;
        endcase
    end

    if (bad) begin
      if (request_pinned[id])
        for (int beat = 0; beat < 2; beat++)
          expect_dram[8*block + 2*col + beat] = to_tsv(word[2*beat], word[2*beat + 1]);
      else
        expect_drop[id] = 1;
    end else begin
      for (int beat = 0; beat < 2; beat++) begin
        expect_dram[8*block + 2*col + beat] = encode_beat(new_beat[beat]);
        if (!request_pinned[id])
          expect_park[8*id + 2*col + beat] = 1;
      end
      if (!request_pinned[id])
        parked_columns.push_back(4*id + col);
    end
  endfunction

  function automatic int final_status(input int flags);
    if (flags & 2)
      return STATUS_UNCORRECTABLE;
    if (flags & 4)
      return STATUS_COMPARE_FAILED;
    if (flags & 1)
      return STATUS_CORRECTED;
    return STATUS_OK;
  endfunction

  // schedule the RDs of one request, its pinned WR too, and record what it should do
  function automatic int issue_request(input int id, input int start, input int spacing, input bit [3:0] missing_beats0 = 0,
                                       input bit [3:0] missing_beats1 = 0);
    int cycle = start;
    int flags = 0;
    int count = columns_of(id);
    int done = 0;
    bit rmw = !(request_cmd[id] == CMD_READ || request_cmd[id] == CMD_READ_LOCK);
    for (int col = 0; col < 4; col++) begin
      bit [1:0] missing;
      if (column_mask(id, col) == 0)
        continue;
      missing = {missing_beats1[col], missing_beats0[col]};
      // beat 1 after a missing beat 0 is taken as missing, whatever the PHY sends
      model_column(id, col, {missing[1] | missing[0], missing[0]}, flags);
      done++;
      read_issue[cycle] = {6'(id), 2'(col), rmw, done == count, request_pinned[id]};
      for (int beat = 0; beat < 2; beat++) begin
        read_beat[cycle + cfg_rl + beat] = 8*request_block[id] + 2*col + beat;
        if (missing[beat])
          read_missing[cycle + cfg_rl + beat] = 1;
      end
      if (request_pinned[id]) begin
        int write_cycle = cycle + cfg_rl + 6 - cfg_wl;
        write_issue[write_cycle] = {6'(id), 2'(col), 1'b1};
        write_beat[write_cycle + cfg_wl] = 8*request_block[id] + 2*col;
        write_beat[write_cycle + cfg_wl + 1] = 8*request_block[id] + 2*col + 1;
      end
      cycle += spacing;
    end
    expect_status[id] = final_status(flags);
    return cycle;
  endfunction

  // a buffer write of one column, as for a plain WRITE or a parked result
  function automatic void issue_write(input int id, input int col, input int block, input int cycle);
    write_issue[cycle] = {6'(id), 2'(col), 1'b0};
    write_beat[cycle + cfg_wl] = 8*block + 2*col;
    write_beat[cycle + cfg_wl + 1] = 8*block + 2*col + 1;
  endfunction

  task automatic wait_until(input int cycle);
    while (now < cycle)
      @(negedge clk);
  endtask

  task automatic write_back_parked(input int start);
    int cycle = start;
    foreach (parked_columns[i]) begin
      int id = parked_columns[i] / 4;
      issue_write(id, parked_columns[i] % 4, request_block[id], cycle);
      cycle += 2;
    end
    wait_until(cycle + cfg_wl + 4);
  endtask

  task automatic check_results(input string name);
    int errors_before = errors;
    foreach (expect_status[id]) begin
      if (!seen_done.exists(id))
        fail($sformatf("%s: no completion for id %0d", name, id));
      else if (seen_done[id] != 1)
        fail($sformatf("%s: %0d completions for id %0d", name, seen_done[id], id));
      else if (seen_status[id] != expect_status[id])
        fail($sformatf("%s: id %0d status %0d, expected %0d", name, id, seen_status[id], expect_status[id]));
    end
    foreach (seen_done[id])
      if (!expect_status.exists(id))
        fail($sformatf("%s: unexpected completion for id %0d", name, id));
    foreach (expect_rbuf[address])
      if (!seen_rbuf.exists(address) || seen_rbuf[address] !== expect_rbuf[address])
        fail($sformatf("%s: response beat %0d wrong or missing", name, address));
    if (seen_rbuf_writes != expect_rbuf.num())
      fail($sformatf("%s: %0d response writes, expected %0d", name, seen_rbuf_writes, expect_rbuf.num()));
    foreach (expect_dram[granule])
      if (dram[granule] !== expect_dram[granule])
        fail($sformatf("%s: DRAM granule %0h holds %h, expected %h", name, granule, dram[granule], expect_dram[granule]));
    foreach (expect_park[address])
      if (!seen_park.exists(address))
        fail($sformatf("%s: beat %0d not parked", name, address));
    foreach (seen_park[address])
      if (!expect_park.exists(address))
        fail($sformatf("%s: unexpected park of beat %0d", name, address));
    foreach (seen_rmw_done[id]) begin
      if (request_pinned[id])
        fail($sformatf("%s: rmw_done for pinned id %0d", name, id));
      else if (seen_rmw_done[id] != columns_of(id))
        fail($sformatf("%s: %0d rmw_done for id %0d", name, seen_rmw_done[id], id));
      if (expect_drop.exists(id) != seen_drop.exists(id))
        fail($sformatf("%s: drop of id %0d is %0d", name, id, seen_drop.exists(id)));
    end
    foreach (expect_status[id])
      if (request_cmd[id] != CMD_READ && request_cmd[id] != CMD_READ_LOCK && !request_pinned[id] && !seen_rmw_done.exists(id))
        fail($sformatf("%s: no rmw_done for id %0d", name, id));
    if (seen_corrected != expect_corrected || seen_uncorrectable != expect_uncorrectable)
      fail($sformatf("%s: counted %0d corrected and %0d uncorrectable, expected %0d and %0d", name,
                     seen_corrected, seen_uncorrectable, expect_corrected, expect_uncorrectable));
    foreach (expect_error_granule[granule])
      if (!seen_error_granule.exists(granule))
        fail($sformatf("%s: error address %0h not reported", name, granule));
    foreach (seen_error_granule[granule])
      if (!expect_error_granule.exists(granule))
        fail($sformatf("%s: error address %0h reported", name, granule));
    if (errors == errors_before)
      $display("%s: passed, %0d write beats", name, seen_writes);
    clear_expectations();
  endtask

  // DRAM set-up and error injection
  function automatic void fill_block(input int block);
    for (int g = 0; g < 8; g++)
      dram[8*block + g] = encode_beat(random_beat());
  endfunction

  // flip code word bit of a granule (bit 0 to 63 data, 64 to 71 check) in interval
  function automatic void flip(input int granule, input int interval, input int position);
    int lane = (position < 64) ? position / 8 : position - 64;
    int k = (position < 64) ? position % 8 : 8;
    bit [143:0] pins = dram[granule];
    pins[2*(9*lane + k) + interval] = ~pins[2*(9*lane + k) + interval];
    dram[granule] = pins;
  endfunction

  task automatic reset_cycles(input int cycles);
    @(negedge clk);
    rst_n = 0;
    repeat (cycles) @(negedge clk);
    rst_n = 1;
  endtask

  task automatic set_latency(input int rl, input int wl);
    @(negedge clk);
    cfg_rl = 8'(rl);
    cfg_wl = 8'(wl);
  endtask

  // plain reads with masks, slots and error status
  task automatic test_reads();
    int cycle;
    fill_block(16);
    fill_block(17);
    fill_block(18);
    load_request(1, CMD_READ, 16, 8'b0001_1110, 3);
    load_request(2, CMD_READ, 17, 8'hff, 4);
    load_request(5, CMD_READ_LOCK, 18, 8'b0100_0000, 9);
    request_pinned[1] = 0;
    request_pinned[2] = 0;
    request_pinned[5] = 0;
    flip(8*16 + 2, 1, 17);
    flip(8*16 + 0, 0, 3);
    flip(8*16 + 4, 0, 66);
    flip(8*17 + 5, 0, 2);
    flip(8*17 + 5, 0, 40);
    write_buffers(1);
    write_buffers(2);
    write_buffers(5);
    cycle = now + 4;
    cycle = issue_request(1, cycle, 3);
    cycle = issue_request(2, cycle, 2);
    cycle = issue_request(5, cycle + 1, 2);
    for (int i = 0; i < 6; i++)
      read_noise[cycle + 2*i] = 1;
    wait_until(cycle + cfg_rl + 12);
    check_results($sformatf("reads at RL %0d", cfg_rl));
  endtask

  // full-column writes through the buffer
  task automatic test_writes();
    int cycle;
    fill_block(20);
    load_request(7, CMD_WRITE, 20, 8'hff, 0);
    write_buffers(7);
    cycle = now + 4;
    for (int col = 0; col < 4; col++) begin
      issue_write(7, col, 20, cycle);
      for (int beat = 0; beat < 2; beat++)
        expect_dram[8*20 + 2*col + beat] = encode_beat(request_data[7][2*col + beat]);
      cycle += (col == 1) ? 3 : 2;
    end
    wait_until(cycle + cfg_wl + 4);
    check_results($sformatf("writes at WL %0d", cfg_wl));
  endtask

  // one read-modify-write of each kind, pinned on an idle vault or parked
  task automatic test_atomics(input bit pinned);
    int cycle;
    int spacing = pinned ? cfg_rl + 10 : 2;
    int commands [6] = '{CMD_ADD, CMD_CAS, CMD_CAS, CMD_BIT_WRITE, CMD_WRITE, CMD_WRITE_UNLOCK};
    int granules [6] = '{2, 5, 0, 3, 6, 1};
    for (int i = 0; i < 6; i++) begin
      int id = 10 + i;
      fill_block(32 + i);
      load_request(id, commands[i], 32 + i, 8'd1 << granules[i], 10 + i);
      request_pinned[id] = pinned;
      write_buffers(id);
    end
    // matching compare value for the first CAS
    request_operand[11][63:0] = from_tsv(dram[8*33 + 5], 0);
    @(negedge clk);
    load_opnd_en = 1;
    load_opnd_addr = 6'd11;
    load_opnd_data = request_operand[11];
    @(negedge clk);
    load_opnd_en = 0;
    // a corrected word in the other granule of the ADD counts for it and is rewritten clean
    flip(8*32 + 3, 1, 9);
    cycle = now + 4;
    for (int i = 0; i < 6; i++)
      cycle = issue_request(10 + i, cycle, spacing);
    wait_until(cycle + cfg_rl + 12);
    if (!pinned)
      write_back_parked(now + 2);
    check_results(pinned ? "atomics pinned" : "atomics parked");
  endtask

  // a partial WRITE over three columns, the last one uncorrectable
  task automatic test_partial_write();
    int cycle;
    fill_block(40);
    load_request(20, CMD_WRITE, 40, 8'b0001_1110, 0);
    request_pinned[20] = 0;
    write_buffers(20);
    flip(8*40 + 5, 1, 1);
    flip(8*40 + 5, 1, 70);
    cycle = issue_request(20, now + 4, 4);
    wait_until(cycle + cfg_rl + 12);
    write_back_parked(now + 2);
    check_results("partial write");
  endtask

  // uncorrectable words stop the operation
  task automatic test_uncorrectable();
    int cycle;
    int spacing = cfg_rl + 10;
    fill_block(48);
    fill_block(49);
    fill_block(50);
    load_request(24, CMD_ADD, 48, 8'b0000_0100, 12);
    load_request(25, CMD_CAS, 49, 8'b0000_0001, 13);
    load_request(26, CMD_BIT_WRITE, 50, 8'b0000_1000, 14);
    request_pinned[24] = 1;
    request_pinned[25] = 1;
    request_pinned[26] = 0;
    write_buffers(24);
    write_buffers(25);
    write_buffers(26);
    flip(8*48 + 2, 0, 5);
    flip(8*48 + 2, 0, 6);
    flip(8*49 + 1, 1, 30);
    flip(8*49 + 1, 1, 31);
    flip(8*49 + 0, 0, 12);
    flip(8*50 + 3, 0, 0);
    flip(8*50 + 3, 0, 64);
    cycle = issue_request(24, now + 4, spacing);
    cycle = issue_request(25, cycle, spacing);
    cycle = issue_request(26, cycle, spacing);
    wait_until(cycle + cfg_rl + 12);
    check_results("uncorrectable atomics");

    // the columns still read as uncorrectable
    load_request(27, CMD_READ, 48, 8'b0000_1100, 20);
    load_request(28, CMD_READ, 49, 8'b0000_0011, 21);
    load_request(29, CMD_READ, 50, 8'b0000_1000, 22);
    request_pinned[27] = 0;
    request_pinned[28] = 0;
    request_pinned[29] = 0;
    write_buffers(27);
    write_buffers(28);
    write_buffers(29);
    cycle = issue_request(27, now + 4, 2);
    cycle = issue_request(28, cycle, 2);
    cycle = issue_request(29, cycle, 2);
    wait_until(cycle + cfg_rl + 12);
    check_results("reads after uncorrectable atomics");
  endtask

  // beats that the PHY does not deliver
  task automatic test_missing();
    int cycle;
    fill_block(56);
    fill_block(57);
    load_request(30, CMD_READ, 56, 8'b0000_0011, 5);
    load_request(31, CMD_ADD, 57, 8'b0001_0000, 6);
    request_pinned[30] = 0;
    request_pinned[31] = 1;
    write_buffers(30);
    write_buffers(31);
    cycle = issue_request(30, now + 4, 2, 4'b0000, 4'b0001);
    cycle = issue_request(31, cycle + cfg_rl + 4, 2, 4'b0100, 4'b0000);
    wait_until(cycle + cfg_rl + 12);
    for (int beat = 0; beat < 4; beat++) begin
      bit [63:0] fixed;
      if (classify(from_tsv(dram[8*57 + 4 + beat / 2], beat % 2), fixed) != 2)
        fail("missing beat written back as a good word");
    end
    check_results("missing read data");
  endtask

  // back-to-back traffic that fills the issue queues
  task automatic test_stream(input int rl, input int wl);
    int cycle;
    int commands [8] = '{CMD_READ, CMD_ADD, CMD_READ, CMD_CAS, CMD_WRITE, CMD_BIT_WRITE, CMD_READ_LOCK, CMD_ADD};
    set_latency(rl, wl);
    cycle = now + 4;
    for (int i = 0; i < 16; i++) begin
      int id = 40 + i;
      int cmd = commands[i % 8];
      int first = $urandom_range(0, 7);
      int last = (cmd == CMD_READ || cmd == CMD_READ_LOCK || cmd == CMD_WRITE) ? $urandom_range(first, 7) : first;
      bit [7:0] mask = 0;
      for (int g = first; g <= last; g++)
        mask[g] = 1;
      fill_block(64 + i);
      if ((i % 5) == 2)
        flip(8*(64 + i) + first, i % 2, $urandom_range(0, 71));
      load_request(id, cmd, 64 + i, mask, i);
      request_pinned[id] = 0;
      write_buffers(id);
    end
    cycle = now + 4;
    for (int i = 0; i < 16; i++)
      cycle = issue_request(40 + i, cycle, 2);
    wait_until(cycle + rl + 12);
    write_back_parked(now + 2);
    check_results($sformatf("stream at RL %0d WL %0d", rl, wl));
  endtask

  // reads and buffer writes as close as the timing rules allow: RD to WR RL + 4 - WL, WR to RD WL + 3
  task automatic test_mixed();
    int cycle;
    int commands [4] = '{CMD_ADD, CMD_READ, CMD_BIT_WRITE, CMD_CAS};
    for (int i = 0; i < 8; i++) begin
      fill_block(88 + i);
      load_request(4 + i, commands[i % 4], 88 + i, 8'd1 << (i % 8), 16 + i);
      request_pinned[4 + i] = (i % 4) == 3;
      write_buffers(4 + i);
    end
    fill_block(96);
    load_request(3, CMD_WRITE, 96, 8'hff, 0);
    write_buffers(3);
    cycle = now + 4;
    for (int i = 0; i < 8; i++) begin
      void'(issue_request(4 + i, cycle, 2));
      if (request_pinned[4 + i])
        cycle += cfg_rl + 6 - cfg_wl;
      else begin
        cycle += cfg_rl + 4 - cfg_wl;
        issue_write(3, i % 4, 96, cycle);
        for (int beat = 0; beat < 2; beat++)
          expect_dram[8*96 + 2*(i % 4) + beat] = encode_beat(request_data[3][2*(i % 4) + beat]);
      end
      cycle += cfg_wl + 3;
    end
    wait_until(cycle + cfg_rl + 12);
    write_back_parked(now + 2);
    check_results($sformatf("mixed at RL %0d WL %0d", cfg_rl, cfg_wl));
  endtask

  // a core reset in mid-traffic drops everything in flight
  task automatic test_reset();
    int cycle;
    int later [$];
    fill_block(80);
    fill_block(81);
    load_request(60, CMD_READ, 80, 8'hff, 1);
    load_request(61, CMD_ADD, 81, 8'b0000_0010, 2);
    request_pinned[60] = 0;
    request_pinned[61] = 1;
    write_buffers(60);
    write_buffers(61);
    cycle = issue_request(60, now + 4, 2);
    cycle = issue_request(61, cycle, 2);
    issue_write(60, 0, 82, cycle + 6);
    wait_until(cycle + cfg_rl - 2);
    reset_cycles(3);
    // the PHY still delivers the old beats, and no write slot is open any more
    foreach (write_beat[c])
      if (c >= now)
        later.push_back(c);
    foreach (read_issue[c])
      if (c >= now)
        later.push_back(c);
    foreach (write_issue[c])
      if (c >= now)
        later.push_back(c);
    foreach (later[i]) begin
      write_beat.delete(later[i]);
      read_issue.delete(later[i]);
      write_issue.delete(later[i]);
    end
    clear_expectations();
    wait_until(now + 40);
    if (seen_done.num() != 0 || seen_rbuf_writes != 0 || seen_park.num() != 0 || seen_writes != 0)
      fail("activity after reset from traffic before it");
    clear_expectations();
    // an access in the first cycle after the reset
    reset_cycles(2);
    fill_block(83);
    load_request(62, CMD_READ, 83, 8'b0000_0011, 3);
    request_pinned[62] = 0;
    cycle = issue_request(62, now + 1, 2);
    write_buffers(62);
    wait_until(cycle + cfg_rl + 12);
    check_results("reset");
  endtask

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    rst_n = 0;
    cfg_rl = 8'd13;
    cfg_wl = 8'd9;
    rdi_valid = 0;
    wri_valid = 0;
    phy_rd_valid = 0;
    phy_rd_data = 0;
    load_wbuf_en = 0;
    load_opnd_en = 0;
    load_desc_en = 0;
    repeat (4) @(negedge clk);
    rst_n = 1;

    test_code();
    test_reads();
    test_writes();
    test_atomics(1);
    test_atomics(0);
    test_partial_write();
    test_uncorrectable();
    test_missing();
    test_stream(24, 22);
    test_stream(8, 4);
    test_mixed();
    test_stream(13, 9);
    test_mixed();
    set_latency(24, 22);
    test_mixed();
    set_latency(13, 9);
    test_reads();
    test_reset();

    if (errors == 0)
      $display("PASS datapath_tb");
    else
      $display("FAIL datapath_tb: %0d errors", errors);
    $finish;
  end

  initial begin
    #200000;
    $display("FAIL datapath_tb: watchdog");
    $finish;
  end

endmodule
