`timescale 1ns/1ps

module bench_model_check;

  import vault_tb_pkg::*;
  import vault_ref_pkg::*;

  typedef struct packed {
    logic [2:0]  code;
    logic [3:0]  bank;
    logic [15:0] address;
  } dram_command_t;

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic [2:0]   cmd_code;
  logic [3:0]   cmd_bank;
  logic [15:0]  cmd_addr;
  logic         wr_valid;
  logic [143:0] wr_data;
  logic         rd_valid;
  logic [143:0] rd_data;

  int passed;
  int failed;
  int reported_messages;

  vault_dram_model u_dram (
    .core_clk   (clk),
    .core_rst_n (rst_n),
    .cmd_code   (cmd_code),
    .cmd_bank   (cmd_bank),
    .cmd_addr   (cmd_addr),
    .wr_valid   (wr_valid),
    .wr_data    (wr_data),
    .rd_valid   (rd_valid),
    .rd_data    (rd_data)
  );

  always #0.5 clk = ~clk;

  always @(posedge clk) cycle <= cycle + 1;

  // a failed check shows what the models flagged since the previous check
  function automatic void result(bit ok, string name);
    if (ok) passed++;
    else begin
      failed++;
      $display("FAILED %s", name);
      for (int i = reported_messages; i < captured_messages.size(); i++)
        $display("  flagged: %s", captured_messages[i]);
    end
    reported_messages = captured_messages.size();
  endfunction

  // command schedule: what the model samples in each cycle

  dram_command_t schedule[longint];
  logic [143:0]  beats[longint];
  bit            stray_valid[longint];
  longint        cursor;
  logic [143:0]  seen_beats[longint];

  always @(posedge clk) begin
    if (schedule.exists(cycle + 1)) {cmd_code, cmd_bank, cmd_addr} <= schedule[cycle + 1];
    else {cmd_code, cmd_bank, cmd_addr} <= '0;
    if (beats.exists(cycle + 1)) begin
      wr_valid <= 1'b1;
      wr_data <= beats[cycle + 1];
    end else begin
      wr_valid <= stray_valid.exists(cycle + 1);
      wr_data <= '0;
    end
    if (rd_valid) seen_beats[cycle] = rd_data;
  end

  function automatic void begin_case();
    u_dram.clear();
    u_dram.timing = DEFAULT_TIMING;
    u_dram.density = DEFAULT_DENSITY;
    u_dram.rd_delay = 0;
    schedule.delete();
    beats.delete();
    stray_valid.delete();
    seen_beats.delete();
    captured_failures = 0;
    captured_messages.delete();
    reported_messages = 0;
    cursor = cycle + 4;
  endfunction

  // a command gap cycles after the previous one; a WR gets its two beats unless told otherwise
  function automatic void put(int gap, logic [2:0] code, int bank = 0, int address = 0, bit with_beats = 1'b1);
    cursor += gap;
    schedule[cursor] = {code, 4'(bank), 16'(address)};
    if (code == DRAM_WR && with_beats) begin
      beats[cursor + u_dram.timing.wl] = tsv_pack(ecc_encode(64'h11), ecc_encode(64'h22));
      beats[cursor + u_dram.timing.wl + 1] = tsv_pack(ecc_encode(64'h33), ecc_encode(64'h44));
    end
  endfunction

  function automatic void power_up(int bank = 0, int row = 5);
    put(0, DRAM_PREA);
    put(DEFAULT_TIMING.trp, DRAM_REF);
    put(DEFAULT_TIMING.trfc, DRAM_ACT, bank, row);
  endfunction

  task automatic run_program(int tail = 40);
    while (cycle <= cursor + tail) @(posedge clk);
  endtask

  function automatic bit flagged(string rule);
    foreach (captured_messages[i])
      if (captured_messages[i].substr(0, rule.len() + 5) == {"DRAM ", rule, ":"}) return 1;
    return 0;
  endfunction

  task automatic expect_rule(string name, string rule);
    run_program();
    result(flagged(rule), {name, " flags ", rule});
  endtask

  task automatic expect_clean(string name, int tail = 40);
    run_program(tail);
    result(captured_failures == 0, {name, " is not flagged"});
  endtask

  task automatic dram_checks();
    logic [287:0] words;
    logic [63:0] data;
    longint read_at;
    bit [31:0] column;

    // a legal stream over two banks
    begin_case();
    power_up();
    put(4, DRAM_ACT, 1, 6);
    put(13, DRAM_RD, 0, 1);
    put(2, DRAM_RD, 1, 2);
    put(8, DRAM_WR, 0, 3);
    put(2, DRAM_WR, 1, 4);
    put(25, DRAM_PRE, 0);
    put(2, DRAM_PRE, 0);
    put(13, DRAM_ACT, 0, 7);
    put(13, DRAM_RD, 0, 3);
    put(17, DRAM_PREA);
    put(13, DRAM_REF);
    expect_clean("legal stream");

    begin_case();
    put(0, DRAM_ACT, 0, 5);
    expect_rule("ACT before any precharge", "bank state");

    begin_case();
    power_up();
    put(12, DRAM_RD, 0, 1);
    expect_rule("RD at tRCD - 1", "tRCD");

    begin_case();
    power_up();
    put(3, DRAM_ACT, 1, 5);
    expect_rule("ACT at tRRD - 1", "tRRD");

    begin_case();
    power_up();
    put(29, DRAM_PRE, 0);
    expect_rule("PRE at tRAS - 1", "tRAS");

    begin_case();
    u_dram.timing.trc = 50;
    power_up();
    put(30, DRAM_PRE, 0);
    put(14, DRAM_ACT, 0, 6);
    expect_rule("ACT at 44 with tRC 50", "tRC");

    begin_case();
    power_up();
    put(30, DRAM_PRE, 0);
    put(12, DRAM_ACT, 0, 6);
    expect_rule("ACT at tRP - 1", "tRP");

    begin_case();
    power_up();
    put(30, DRAM_PRE, 0);
    put(12, DRAM_REF);
    expect_rule("REF at tRP - 1", "tRP");

    begin_case();
    power_up();
    put(13, DRAM_RD, 0, 1);
    put(1, DRAM_RD, 0, 2);
    expect_rule("RD one cycle after RD", "tCCD");

    begin_case();
    power_up();
    put(25, DRAM_RD, 0, 1);
    put(6, DRAM_PRE, 0);
    expect_rule("PRE at tRTP - 1", "tRTP");

    begin_case();
    power_up();
    put(13, DRAM_WR, 0, 1);
    put(24, DRAM_PRE, 0);
    expect_rule("PRE at WL + 2 + tWR - 1", "tWR");

    begin_case();
    power_up();
    put(13, DRAM_WR, 0, 1);
    put(17, DRAM_RD, 0, 2);
    expect_rule("RD at WL + 2 + tWTR - 1", "tWTR");

    begin_case();
    power_up();
    put(13, DRAM_RD, 0, 1);
    put(7, DRAM_WR, 0, 2);
    expect_rule("WR at RL + 4 - WL - 1", "read to write");

    begin_case();
    put(0, DRAM_PREA);
    put(13, DRAM_REF);
    put(143, DRAM_ACT, 0, 5);
    expect_rule("ACT at tRFC - 1", "tRFC");

    begin_case();
    put(0, DRAM_PREA);
    put(13, DRAM_REF);
    put(143, DRAM_REF);
    expect_rule("REF at tRFC - 1", "tRFC");

    begin_case();
    power_up();
    put(30, DRAM_REF);
    expect_rule("REF with a bank open", "bank state");

    begin_case();
    put(0, DRAM_PREA);
    put(13, DRAM_REF);
    put(144, DRAM_RD, 2, 0);
    expect_rule("RD to a closed bank", "bank state");

    begin_case();
    power_up();
    put(43, DRAM_ACT, 0, 9);
    expect_rule("ACT to an open bank", "bank state");

    begin_case();
    power_up();
    put(13, DRAM_WR, 0, 1, 1'b0);
    expect_rule("WR without its beats", "write data");

    begin_case();
    power_up();
    stray_valid[cursor + 20] = 1'b1;
    expect_rule("phy_wr_valid outside a WR", "write data");

    begin_case();
    put(0, 3'd7);
    expect_rule("command code 7", "command");

    begin_case();
    power_up();
    put(13, DRAM_RD, 0, 32);
    expect_rule("column beyond COL_BITS", "column");

    begin_case();
    put(0, DRAM_PREA);
    put(13, DRAM_REF);
    put(144, DRAM_ACT, 0, 16'h4000);
    expect_rule("row beyond ROW_BITS", "row");

    // refresh due every tREFI from the first REF, each within tREFI of becoming due
    begin_case();
    u_dram.timing.trefi = 256;
    put(0, DRAM_PREA);
    put(13, DRAM_REF);
    put(256 + 255, DRAM_REF);
    put(256 + 1, DRAM_REF);
    expect_clean("REF just within tREFI of becoming due", 200);

    begin_case();
    u_dram.timing.trefi = 256;
    put(0, DRAM_PREA);
    put(13, DRAM_REF);
    put(512 + 2, DRAM_REF);
    expect_rule("REF over tREFI late", "refresh");

    // read data at RL, at RL + 1 by request, and written data read back
    begin_case();
    power_up();
    put(13, DRAM_RD, 0, 1);
    read_at = cursor;
    run_program();
    column = column_key(4'd0, 16'd5, 7'd1);
    words = u_dram.column_words(column);
    result(seen_beats.exists(read_at + DEFAULT_TIMING.rl) && seen_beats.exists(read_at + DEFAULT_TIMING.rl + 1) &&
           seen_beats.size() == 2, "read beats in RD + RL and RD + RL + 1 only");
    result(seen_beats[read_at + DEFAULT_TIMING.rl] == tsv_pack(ecc_encode(initial_word(column)),
                                                                ecc_encode(initial_word(column + 1))) &&
           seen_beats[read_at + DEFAULT_TIMING.rl + 1] == tsv_pack(ecc_encode(initial_word(column + 2)),
                                                                    ecc_encode(initial_word(column + 3))),
           "read beats carry the code words of the column in TSV order");

    begin_case();
    u_dram.rd_delay = 1;
    power_up();
    put(13, DRAM_RD, 0, 1);
    read_at = cursor;
    run_program();
    result(seen_beats.exists(read_at + DEFAULT_TIMING.rl + 1) && seen_beats.exists(read_at + DEFAULT_TIMING.rl + 2) &&
           seen_beats.size() == 2, "read beats one cycle late with rd_delay 1");

    begin_case();
    power_up();
    put(13, DRAM_WR, 0, 3);
    put(18, DRAM_RD, 0, 3);
    read_at = cursor;
    run_program();
    result(seen_beats[read_at + DEFAULT_TIMING.rl] == tsv_pack(ecc_encode(64'h11), ecc_encode(64'h22)) &&
           seen_beats[read_at + DEFAULT_TIMING.rl + 1] == tsv_pack(ecc_encode(64'h33), ecc_encode(64'h44)),
           "written beats are read back");

    // error injection into stored code words
    begin_case();
    column = column_key(4'd3, 16'd9, 7'd4);
    u_dram.inject(column, 2, 72'h1 << 17);
    result(ecc_decode(u_dram.code_word(column, 2), data) == 1 && data == initial_word(column + 2),
           "a single-bit error decodes as corrected");
    u_dram.inject(column, 1, (72'h1 << 3) | (72'h1 << 70));
    result(ecc_decode(u_dram.code_word(column, 1), data) == 2, "a double-bit error decodes as uncorrectable");

    // atomic turnaround from the first read beat to the first write beat of one column
    begin_case();
    u_dram.measure_turnaround = 1'b1;
    u_dram.turnaround_max = -1;
    power_up();
    put(13, DRAM_RD, 0, 6);
    put(DEFAULT_TIMING.rl + 6 - DEFAULT_TIMING.wl, DRAM_WR, 0, 6);
    expect_clean("RD and its write-back");
    result(u_dram.turnaround_max == 6, $sformatf("turnaround of a WR at RD + RL + 6 - WL is 6 (%0d)",
                                                 u_dram.turnaround_max));
    u_dram.measure_turnaround = 1'b0;
  endtask

  // ecc, tsv order and address map by hand

  task automatic code_checks();
    logic [71:0] word0, word1;
    logic [143:0] pins;
    logic [63:0] data;
    dram_address_t mapped;
    density_t custom;

    result(ecc_check(64'h1) == 8'h07, "check bits of data bit 0 are h(0) = 0x07");
    result(ecc_check(64'h2) == 8'h0B, "check bits of data bit 1 are h(1) = 0x0B");
    result(ecc_check(64'h3) == 8'h0C, "check bits of data 0x3 are 0x07 ^ 0x0B");
    result(ecc_check(64'h1 << 55) == 8'hE0, "check bits of data bit 55 are h(55) = 0xE0");
    result(ecc_check(64'h1 << 56) == 8'h1F, "check bits of data bit 56 are h(56) = 0x1F");
    result(ecc_check(64'h1 << 63) == 8'h57, "check bits of data bit 63 are h(63) = 0x57");
    result(ecc_check(64'h0) == 8'h00, "check bits of zero are zero");
    result(ecc_decode(ecc_encode(64'h0123_4567_89AB_CDEF) ^ (72'h1 << 40), data) == 1 && data == 64'h0123_4567_89AB_CDEF,
           "a flipped data bit is corrected");
    result(ecc_decode(ecc_encode(64'h0123_4567_89AB_CDEF) ^ (72'h1 << 67), data) == 1 && data == 64'h0123_4567_89AB_CDEF,
           "a flipped check bit is corrected");
    result(ecc_decode(ecc_encode(64'h0123_4567_89AB_CDEF) ^ (72'h3 << 10), data) == 2,
           "two flipped bits are uncorrectable");

    word0 = '0;
    word1 = '0;
    word0[0] = 1'b1;
    pins = tsv_pack(word0, word1);
    result(pins == 144'h1, "data bit 0 of code word 0 is pin 0");
    word0 = '0;
    word0[64] = 1'b1;
    result(tsv_pack(word0, word1) == 144'h1 << 16, "check bit 0 of code word 0 is TSV 8, pin 16");
    word0 = '0;
    word1[8] = 1'b1;
    result(tsv_pack(word0, word1) == 144'h1 << 19, "data bit 8 of code word 1 is TSV 9, pin 19");
    word1 = '0;
    word1[63] = 1'b1;
    result(tsv_pack(word0, word1) == 144'h1 << 141, "data bit 63 of code word 1 is TSV 70, pin 141");
    word1 = '0;
    word0[71] = 1'b1;
    result(tsv_pack(word0, word1) == 144'h1 << 142, "check bit 7 of code word 0 is TSV 71, pin 142");
    tsv_unpack(tsv_pack(ecc_encode(64'hDEAD_BEEF_0BAD_F00D), ecc_encode(64'h1)), word0, word1);
    result(word0 == ecc_encode(64'hDEAD_BEEF_0BAD_F00D) && word1 == ecc_encode(64'h1), "TSV order unpacks");

    mapped = map_address(34'h1000, DEFAULT_DENSITY);
    result(mapped.valid && mapped.bank == 4 && mapped.row == 0 && mapped.column == 0, "0x1000 is bank 4, row 0");
    mapped = map_address(34'h0FFF_FFE0, DEFAULT_DENSITY);
    result(mapped.valid && mapped.bank == 15 && mapped.row == 16'h3FFF && mapped.column == 31,
           "0xFFFFFE0 is the last column of the default capacity");
    mapped = map_address(34'h1000_0000, DEFAULT_DENSITY);
    result(!mapped.valid, "bit 28 is outside the default capacity");
    custom = '{col_bits: 6, row_bits: 12, bank_lsb: 13};
    mapped = map_address(34'h1800, custom);
    result(mapped.valid && mapped.row == 3 && mapped.bank == 0 && mapped.column == 0,
           "bits 11 and 12 are row bits 0 and 1 below a bank field at 13");
    mapped = map_address(34'h3_E7E0, custom);
    result(mapped.valid && mapped.row == 4 && mapped.bank == 15 && mapped.column == 63,
           "bit 17 is row bit 2 above a bank field at 13");
    result(!map_address(34'h800_0000, custom).valid, "bit 27 is outside a capacity of 2^27");
    result(compose_address(15, 4, 63, 0, custom) == 34'h3_E7E0, "the address is composed back");
  endtask

  // reference model against worked examples

  vault_ref_model model;

  function automatic vault_request take(logic [3:0] command, logic [33:0] address, int bytes = 16,
                                        logic [127:0] flits[$] = {}, int channel = -1);
    vault_request request;
    request = new;
    request.command = command;
    request.address = address;
    request.length_field = 3'((bytes / 16) - 1);
    request.unlock_channel = channel >= 0 ? channel == 1 : command == CMD_UNLOCK || command == CMD_WRITE_UNLOCK;
    request.data = flits;
    void'(model.register(request));
    request.accepted = 1'b1;
    model.arrive(request);
    return request;
  endfunction

  function automatic int answer(vault_request request, int status, logic [127:0] flits[$] = {});
    vault_response response;
    int earlier;
    response = new;
    response.header = {106'd0, 3'(status), request.tag, 4'(flits.size()), request.command};
    response.data = flits;
    earlier = captured_failures;
    model.respond(response);
    return captured_failures - earlier;
  endfunction

  task automatic model_checks();
    logic [127:0] none[$];
    vault_request request, read, lock;
    vault_request locks[$];
    logic [127:0] value;
    logic [63:0] low, high;
    model = new;
    captured_failures = 0;
    captured_messages.delete();
    reported_messages = 0;

    request = take(CMD_WRITE, 34'h1000, 32, '{{64'h1111_2222_3333_4444, 64'hFFFF_FFFF_FFFF_FFFF},
                                            {64'hAAAA_AAAA_AAAA_AAAA, 64'h5555_5555_5555_5555}});
    result(answer(request, ST_OK) == 0, "WRITE of 32 bytes answered OK");

    request = take(CMD_ADD, 34'h1000, 16, '{128'h2});
    result(answer(request, ST_OK, '{{64'h1111_2222_3333_4444, 64'hFFFF_FFFF_FFFF_FFFF}}) == 0,
           "ADD returns the granule before the operation");
    request = take(CMD_READ, 34'h1000);
    result(answer(request, ST_OK, '{{64'h1111_2222_3333_4444, 64'h0000_0000_0000_0001}}) == 0,
           "ADD wraps at 2^64 and leaves bytes 8 to 15");
    request = take(CMD_READ, 34'h1000);
    result(answer(request, ST_OK, '{{64'h1111_2222_3333_4444, 64'h0000_0000_0000_0002}}) == 1,
           "a wrong data flit is flagged");

    request = take(CMD_CAS, 34'h1010, 16, '{{64'h1234, 64'h5555_5555_5555_5555}});
    result(answer(request, ST_OK, '{{64'hAAAA_AAAA_AAAA_AAAA, 64'h5555_5555_5555_5555}}) == 0,
           "CAS with a matching compare value is OK");
    request = take(CMD_CAS, 34'h1010, 16, '{{64'h9999, 64'h5555_5555_5555_5555}});
    result(answer(request, ST_OK, '{{64'hAAAA_AAAA_AAAA_AAAA, 64'h1234}}) == 1, "a failed CAS answered OK is flagged");
    request = take(CMD_CAS, 34'h1010, 16, '{{64'h9999, 64'h5555_5555_5555_5555}});
    result(answer(request, ST_COMPARE_FAILED, '{{64'hAAAA_AAAA_AAAA_AAAA, 64'h1234}}) == 0,
           "a failed CAS is COMPARE_FAILED and writes nothing");

    request = take(CMD_BIT_WRITE, 34'h1000, 16, '{128'hFFFF_0000_FFFF_0000_FFFF_0000_FFFF_0000,
                                                128'h00FF_00FF_00FF_00FF_00FF_00FF_00FF_00FF});
    result(answer(request, ST_OK) == 0, "BIT_WRITE answered without data");
    request = take(CMD_READ, 34'h1000, 32);
    result(answer(request, ST_OK, '{128'h11FF_2200_33FF_4400_00FF_0000_00FF_0000,
                                    {64'hAAAA_AAAA_AAAA_AAAA, 64'h1234}}) == 0,
           "BIT_WRITE takes the masked bits of its data");

    request = take(CMD_WRITE, 34'h1010, 16, '{128'h0F0F});
    result(answer(request, ST_OK) == 0, "WRITE of 16 bytes");
    request = take(CMD_READ, 34'h1000, 32);
    result(answer(request, ST_OK, '{128'h11FF_2200_33FF_4400_00FF_0000_00FF_0000, 128'h0F0F}) == 0,
           "a 16-byte WRITE leaves the other half of its column");

    request = take(CMD_READ, 34'h1008);
    result(answer(request, ST_BAD_REQUEST) == 0, "an unaligned READ is BAD_REQUEST");
    request = take(CMD_READ, 34'h1060, 48);
    result(answer(request, ST_OK, '{128'h0, 128'h0, 128'h0}) == 1, "a READ across a block answered OK is flagged");
    request = take(CMD_UNLOCK, 34'h1000, 16, none, 0);
    result(answer(request, ST_BAD_REQUEST) == 0, "an UNLOCK on the ordinary channel is BAD_REQUEST");
    request = take(CMD_ADD, 34'h1000, 32, '{128'h1});
    result(answer(request, ST_BAD_REQUEST) == 0, "an ADD of 32 bytes is BAD_REQUEST");
    request = take(CMD_READ, 34'h1000_0000);
    result(answer(request, ST_BAD_REQUEST) == 0, "a READ beyond the capacity is BAD_REQUEST");

    // order: a READ after a WRITE of the same bytes returns the written data, whichever answers first
    request = take(CMD_WRITE, 34'h4000, 16, '{128'hCAFE});
    read = take(CMD_READ, 34'h4000);
    result(answer(read, ST_OK, '{128'hCAFE}) == 0 && answer(request, ST_OK) == 0, "READ after WRITE sees the WRITE");

    // locks
    low = initial_word(model.granule_word_key(34'h2000, 0));
    high = initial_word(model.granule_word_key(34'h2000, 1));
    lock = take(CMD_READ_LOCK, 34'h2000);
    read = take(CMD_READ, 34'h2000);
    result(answer(lock, ST_OK, '{{high, low}}) == 0, "READ_LOCK returns the bytes");
    result(answer(read, ST_OK, '{{high, low}}) == 1, "a READ of a locked granule answered before the unlock is flagged");
    read = take(CMD_READ, 34'h2000);
    request = take(CMD_UNLOCK, 34'h2010);
    result(answer(request, ST_NOT_LOCKED) == 0, "UNLOCK of a granule that is not locked is NOT_LOCKED");
    request = take(CMD_WRITE_UNLOCK, 34'h2000, 16, '{128'hBEEF});
    result(answer(request, ST_OK) == 0, "WRITE_UNLOCK of the held lock is OK");
    result(answer(read, ST_OK, '{128'hBEEF}) == 0, "a READ that waited for the lock sees the WRITE_UNLOCK");
    result(answer(read, ST_OK, '{128'hBEEF}) == 1, "a second response to one request is flagged");

    // a READ may pass an older READ that waits for a lock, a WRITE may not
    value = {initial_word(model.granule_word_key(34'h5010, 1)), initial_word(model.granule_word_key(34'h5010, 0))};
    low = initial_word(model.granule_word_key(34'h5000, 0));
    high = initial_word(model.granule_word_key(34'h5000, 1));
    lock = take(CMD_READ_LOCK, 34'h5010);
    void'(answer(lock, ST_OK, '{value}));
    read = take(CMD_READ, 34'h5000, 32);
    request = take(CMD_READ, 34'h5000);
    result(answer(request, ST_OK, '{{high, low}}) == 0, "a READ passes an older READ that waits for a lock");
    request = take(CMD_WRITE, 34'h5000, 16, '{128'h77});
    result(answer(request, ST_OK) == 1, "a WRITE that passes an older READ waiting for a lock is flagged");
    request = take(CMD_UNLOCK, 34'h5010);
    result(answer(request, ST_OK) == 0 && answer(read, ST_OK, '{{high, low}, value}) == 0,
           "the older READ runs at the unlock, before the WRITE behind it");

    lock = take(CMD_READ_LOCK, 34'h2000);
    void'(answer(lock, ST_OK, '{128'hBEEF}));
    lock = take(CMD_READ_LOCK, 34'h2000);
    result(answer(lock, ST_OK, '{128'hBEEF}) == 1, "a second READ_LOCK of a held granule granted is flagged");

    for (int i = 0; i < LOCK_QUOTA - 1; i++) begin
      lock = take(CMD_READ_LOCK, 34'h8000 + 34'(16 * i));
      low = initial_word(model.granule_word_key(lock.address, 0));
      high = initial_word(model.granule_word_key(lock.address, 1));
      void'(answer(lock, ST_OK, '{{high, low}}));
      locks.push_back(lock);
    end
    lock = take(CMD_READ_LOCK, 34'h9000);
    low = initial_word(model.granule_word_key(lock.address, 0));
    high = initial_word(model.granule_word_key(lock.address, 1));
    result(answer(lock, ST_OK, '{{high, low}}) == 1, "a 25th READ_LOCK granted is flagged");
    lock = take(CMD_READ_LOCK, 34'h9010);
    low = initial_word(model.granule_word_key(lock.address, 0));
    high = initial_word(model.granule_word_key(lock.address, 1));
    request = take(CMD_UNLOCK, locks[0].address);
    result(answer(request, ST_OK) == 0 && answer(lock, ST_OK, '{{high, low}}) == 0,
           "a READ_LOCK past the quota is granted after an unlock");

    // errors
    model.inject(34'h3000, 0, (72'h1 << 2) | (72'h1 << 9));
    low = initial_word(model.granule_word_key(34'h3000, 0));
    high = initial_word(model.granule_word_key(34'h3000, 1));
    request = take(CMD_READ, 34'h3000);
    result(answer(request, ST_OK, '{{high, low}}) == 1, "a READ of an uncorrectable word answered OK is flagged");
    request = take(CMD_READ, 34'h3000);
    result(answer(request, ST_UNCORRECTABLE, '{{high, low ^ 64'h204}}) == 0,
           "a READ of an uncorrectable word returns it as read");
    request = take(CMD_ADD, 34'h3000, 16, '{128'h1});
    result(answer(request, ST_UNCORRECTABLE, '{{high, 64'h0}}) == 0, "an ADD on an uncorrectable column");
    request = take(CMD_READ, 34'h3000);
    result(answer(request, ST_UNCORRECTABLE, '{{high, low ^ 64'h204}}) == 0,
           "the ADD left the uncorrectable word as it was");
    model.inject(34'h3030, 1, 72'h1 << 33);
    low = initial_word(model.granule_word_key(34'h3030, 0));
    high = initial_word(model.granule_word_key(34'h3030, 1));
    request = take(CMD_READ, 34'h3030);
    result(answer(request, ST_OK, '{{high, low}}) == 1, "a READ of a corrected word answered OK is flagged");
    request = take(CMD_READ, 34'h3030);
    result(answer(request, ST_CORRECTED, '{{high, low}}) == 0, "a READ of a corrected word is CORRECTED");
    request = take(CMD_ADD, 34'h3030, 16, '{128'h5});
    result(answer(request, ST_CORRECTED, '{{high, low}}) == 0, "an ADD on a corrected word");
    request = take(CMD_READ, 34'h3030);
    result(answer(request, ST_OK, '{{high, low + 64'h5}}) == 0, "the ADD wrote the column back with fresh check bits");

    result(model.open_requests() == 0, "every request of the examples was answered");
  endtask

  initial begin
    capture_failures = 1'b1;
    outputs_settled = 1'b1;
    code_checks();
    repeat (2) @(posedge clk);
    dram_checks();
    model_checks();
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
