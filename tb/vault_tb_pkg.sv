`timescale 1ns/1ps

package vault_tb_pkg;

  // request commands
  localparam logic [3:0] CMD_READ         = 4'd0;
  localparam logic [3:0] CMD_WRITE        = 4'd1;
  localparam logic [3:0] CMD_READ_LOCK    = 4'd2;
  localparam logic [3:0] CMD_WRITE_UNLOCK = 4'd3;
  localparam logic [3:0] CMD_UNLOCK       = 4'd4;
  localparam logic [3:0] CMD_ADD          = 4'd5;
  localparam logic [3:0] CMD_CAS          = 4'd6;
  localparam logic [3:0] CMD_BIT_WRITE    = 4'd7;

  // response status
  localparam int ST_OK             = 0;
  localparam int ST_CORRECTED      = 1;
  localparam int ST_UNCORRECTABLE  = 2;
  localparam int ST_NOT_LOCKED     = 3;
  localparam int ST_BAD_REQUEST    = 4;
  localparam int ST_COMPARE_FAILED = 5;

  // dram commands
  localparam logic [2:0] DRAM_NOP  = 3'd0;
  localparam logic [2:0] DRAM_ACT  = 3'd1;
  localparam logic [2:0] DRAM_RD   = 3'd2;
  localparam logic [2:0] DRAM_WR   = 3'd3;
  localparam logic [2:0] DRAM_PRE  = 3'd4;
  localparam logic [2:0] DRAM_PREA = 3'd5;
  localparam logic [2:0] DRAM_REF  = 3'd6;

  // register addresses
  localparam logic [11:0] REG_ID                = 12'h000;
  localparam logic [11:0] REG_STATUS            = 12'h004;
  localparam logic [11:0] REG_DENSITY           = 12'h010;
  localparam logic [11:0] REG_TIMING0           = 12'h020;
  localparam logic [11:0] REG_TIMING1           = 12'h024;
  localparam logic [11:0] REG_TIMING2           = 12'h028;
  localparam logic [11:0] REG_REFRESH           = 12'h02C;
  localparam logic [11:0] REG_CREDIT            = 12'h030;
  localparam logic [11:0] REG_ECC_CORRECTED     = 12'h040;
  localparam logic [11:0] REG_ECC_UNCORRECTABLE = 12'h044;
  localparam logic [11:0] REG_ERROR_ADDRESS     = 12'h048;
  localparam logic [11:0] REG_LOCK_STATUS       = 12'h050;

  localparam int LOCK_QUOTA = 24;

  typedef struct {
    int col_bits;
    int row_bits;
    int bank_lsb;
  } density_t;

  typedef struct {
    int trcd;
    int trp;
    int rl;
    int wl;
    int tras;
    int trc;
    int twr;
    int twtr;
    int trtp;
    int trrd;
    int trfc;
    int trefi;
    bit refresh_en;
  } timing_t;

  localparam density_t DEFAULT_DENSITY = '{col_bits: 5, row_bits: 14, bank_lsb: 10};

  localparam timing_t DEFAULT_TIMING = '{trcd: 13, trp: 13, rl: 13, wl: 9, tras: 30, trc: 43,
                                         twr: 14, twtr: 7, trtp: 7, trrd: 4, trfc: 144,
                                         trefi: 3510, refresh_en: 1'b1};

  function automatic logic [31:0] density_value(density_t d);
    return {10'd0, 6'(d.bank_lsb), 3'd0, 5'(d.row_bits), 4'd0, 4'(d.col_bits)};
  endfunction

  function automatic logic [31:0] timing0_value(timing_t t);
    return {8'(t.wl), 8'(t.rl), 8'(t.trp), 8'(t.trcd)};
  endfunction

  function automatic logic [31:0] timing1_value(timing_t t);
    return {8'(t.twtr), 8'(t.twr), 8'(t.trc), 8'(t.tras)};
  endfunction

  function automatic logic [31:0] timing2_value(timing_t t);
    return {16'(t.trfc), 8'(t.trrd), 8'(t.trtp)};
  endfunction

  function automatic logic [31:0] refresh_value(timing_t t);
    return {15'd0, t.refresh_en, 16'(t.trefi)};
  endfunction

  // hsiao (72,64) code
  function automatic logic [511:0] hsiao_masks();
    logic [511:0] masks;
    int column;
    masks = '0;
    column = 0;
    for (int value = 0; value < 256; value++) begin
      if ($countones(value) == 3) begin
        for (int i = 0; i < 8; i++) if (value[i]) masks[64*i + column] = 1'b1;
        column++;
      end
    end
    for (int value = 0; value < 256 && column < 64; value++) begin
      if ($countones(value) == 5) begin
        for (int i = 0; i < 8; i++) if (value[i]) masks[64*i + column] = 1'b1;
        column++;
      end
    end
    return masks;
  endfunction

  localparam logic [511:0] CHECK_MASKS = hsiao_masks();

  function automatic logic [7:0] ecc_column(int position);
    logic [7:0] column;
    if (position >= 64) return 8'(1 << (position - 64));
    for (int i = 0; i < 8; i++) column[i] = CHECK_MASKS[64*i + position];
    return column;
  endfunction

  function automatic logic [7:0] ecc_check(logic [63:0] data);
    logic [7:0] check;
    for (int i = 0; i < 8; i++) check[i] = ^(data & CHECK_MASKS[64*i +: 64]);
    return check;
  endfunction

  // code word: check bits 71:64, data 63:0
  function automatic logic [71:0] ecc_encode(logic [63:0] data);
    return {ecc_check(data), data};
  endfunction

  // 0 clean, 1 corrected, 2 uncorrectable
  function automatic int ecc_decode(logic [71:0] code, output logic [63:0] data);
    logic [7:0] syndrome;
    syndrome = code[71:64] ^ ecc_check(code[63:0]);
    data = code[63:0];
    if (syndrome == 8'd0) return 0;
    for (int position = 0; position < 72; position++) begin
      if (ecc_column(position) == syndrome) begin
        if (position < 64) data[position] = ~data[position];
        return 1;
      end
    end
    return 2;
  endfunction

  // tsv order on the pins
  function automatic logic [143:0] tsv_pack(logic [71:0] word0, logic [71:0] word1);
    logic [143:0] pins;
    for (int lane = 0; lane < 8; lane++) begin
      for (int k = 0; k < 8; k++) begin
        pins[2*(9*lane + k)]     = word0[8*lane + k];
        pins[2*(9*lane + k) + 1] = word1[8*lane + k];
      end
      pins[2*(9*lane + 8)]     = word0[64 + lane];
      pins[2*(9*lane + 8) + 1] = word1[64 + lane];
    end
    return pins;
  endfunction

  function automatic void tsv_unpack(logic [143:0] pins, output logic [71:0] word0, output logic [71:0] word1);
    for (int lane = 0; lane < 8; lane++) begin
      for (int k = 0; k < 8; k++) begin
        word0[8*lane + k] = pins[2*(9*lane + k)];
        word1[8*lane + k] = pins[2*(9*lane + k) + 1];
      end
      word0[64 + lane] = pins[2*(9*lane + 8)];
      word1[64 + lane] = pins[2*(9*lane + 8) + 1];
    end
  endfunction

  // address map
  typedef struct packed {
    logic        valid;
    logic [3:0]  bank;
    logic [15:0] row;
    logic [6:0]  column;
  } dram_address_t;

  function automatic dram_address_t map_address(logic [33:0] address, density_t d);
    dram_address_t mapped;
    logic [33:0] used;
    int taken;
    mapped = '0;
    used = 34'h1F;
    for (int i = 0; i < d.col_bits; i++) begin
      mapped.column[i] = address[5 + i];
      used[5 + i] = 1'b1;
    end
    for (int i = 0; i < 4; i++) begin
      mapped.bank[i] = address[d.bank_lsb + i];
      used[d.bank_lsb + i] = 1'b1;
    end
    taken = 0;
    for (int position = 5 + d.col_bits; position < 34 && taken < d.row_bits; position++) begin
      if (position >= d.bank_lsb && position < d.bank_lsb + 4) continue;
      mapped.row[taken] = address[position];
      used[position] = 1'b1;
      taken++;
    end
    mapped.valid = (taken == d.row_bits) && ((address & ~used) == 34'd0);
    return mapped;
  endfunction

  function automatic logic [33:0] compose_address(int bank, int row, int column, int offset, density_t d);
    logic [33:0] address;
    int taken;
    address = 34'(offset & 31);
    for (int i = 0; i < d.col_bits; i++) address[5 + i] = column[i];
    for (int i = 0; i < 4; i++) address[d.bank_lsb + i] = bank[i];
    taken = 0;
    for (int position = 5 + d.col_bits; position < 34 && taken < d.row_bits; position++) begin
      if (position >= d.bank_lsb && position < d.bank_lsb + 4) continue;
      address[position] = row[taken];
      taken++;
    end
    return address;
  endfunction

  // lowest address bit above the vault's capacity
  function automatic int capacity_bits(density_t d);
    return 5 + d.col_bits + 4 + d.row_bits;
  endfunction

  // physical key of a 64-bit word: bank, row, column, word in the column
  function automatic bit [31:0] word_key(logic [3:0] bank, logic [15:0] row, logic [6:0] column, int word);
    return {3'd0, bank, row, column, 2'(word)};
  endfunction

  function automatic bit [31:0] column_key(logic [3:0] bank, logic [15:0] row, logic [6:0] column);
    return word_key(bank, row, column, 0);
  endfunction

  // contents of a word that was never written
  function automatic logic [63:0] initial_word(bit [31:0] key);
    logic [63:0] value;
    value = {32'h5A17_C3E9, key} * 64'h9E37_79B9_7F4A_7C15;
    return value ^ (value >> 29);
  endfunction

  // request and response records
  class vault_request;
    int serial;
    bit unlock_channel;
    logic [3:0] command;
    logic [2:0] length_field;
    logic [10:0] tag;
    logic [33:0] address;
    logic [127:0] data[$];

    longint accept_cycle = -1;
    longint response_cycle = -1;
    bit accepted;
    bit answered;
    bit lost;
    bit dropped;

    // reference model state
    bit executed;
    bit malformed;
    bit write_type;
    bit [7:0] allowed_status;
    int expected_flits;
    logic [127:0] expected_clean[$];
    logic [127:0] mask_clean[$];
    logic [127:0] expected_uncorrectable[$];
    logic [127:0] mask_uncorrectable[$];

    logic [2:0] status;
    logic [127:0] response_data[$];

    function logic [127:0] header();
      return {76'd0, address, tag, length_field, command};
    endfunction

    function int bytes();
      return 16 * (int'(length_field) + 1);
    endfunction

    function string describe();
      return $sformatf("tag %0d %s %s 0x%0h len %0d", tag, command_name(command),
                       unlock_channel ? "(unlock ch)" : "", address, bytes());
    endfunction
  endclass

  class vault_response;
    logic [127:0] header;
    logic [127:0] data[$];
    longint cycle;
  endclass

  function automatic string command_name(logic [3:0] command);
    case (command)
      CMD_READ:         return "READ";
      CMD_WRITE:        return "WRITE";
      CMD_READ_LOCK:    return "READ_LOCK";
      CMD_WRITE_UNLOCK: return "WRITE_UNLOCK";
      CMD_UNLOCK:       return "UNLOCK";
      CMD_ADD:          return "ADD";
      CMD_CAS:          return "CAS";
      CMD_BIT_WRITE:    return "BIT_WRITE";
      default:          return $sformatf("CMD%0d", command);
    endcase
  endfunction

  function automatic string status_name(int status);
    case (status)
      ST_OK:             return "OK";
      ST_CORRECTED:      return "CORRECTED";
      ST_UNCORRECTABLE:  return "UNCORRECTABLE";
      ST_NOT_LOCKED:     return "NOT_LOCKED";
      ST_BAD_REQUEST:    return "BAD_REQUEST";
      ST_COMPARE_FAILED: return "COMPARE_FAILED";
      default:           return $sformatf("STATUS%0d", status);
    endcase
  endfunction

  // flits that follow the header, also for a malformed request
  function automatic int request_data_flits(logic [3:0] command, logic [2:0] length_field);
    case (command)
      CMD_WRITE, CMD_WRITE_UNLOCK: return int'(length_field) + 1;
      CMD_ADD, CMD_CAS:            return 1;
      CMD_BIT_WRITE:               return 2;
      default:                     return 0;
    endcase
  endfunction

  // failures and the recent request sequence
  longint cycle = 0;
  bit outputs_settled = 0;
  int unsigned failures = 0;
  bit capture_failures = 0;
  int unsigned captured_failures = 0;
  string captured_messages[$];
  string history[$];

  function automatic void note_history(string line);
    history.push_back(line);
    if (history.size() > 24) void'(history.pop_front());
  endfunction

  function automatic void bench_fail(string message);
    if (capture_failures) begin
      captured_failures++;
      captured_messages.push_back(message);
      return;
    end
    failures++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (failures == 1 && history.size() > 0) begin
      $display("  requests before the failure (cycle accepted, request):");
      foreach (history[i]) $display("    %s", history[i]);
    end
    if (failures >= 20) begin
      $display("BENCH FAIL stopped after %0d failures", failures);
      $finish;
    end
  endfunction

  // xorshift64* so a seed repeats the same stimulus on every simulator
  class vault_random;
    logic [63:0] state;

    function new(longint seed);
      state = 64'(seed) ^ 64'h2545_F491_4F6C_DD1D;
      if (state == 0) state = 64'd1;
      void'(next());
    endfunction

    function logic [63:0] next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int below(int limit);
      if (limit <= 1) return 0;
      return int'(next() % 64'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit percent(int chance);
      return below(100) < chance;
    endfunction

    function logic [127:0] flit();
      return {next(), next()};
    endfunction
  endclass

endpackage
