`timescale 1ns/1ps

module vault_dram_model (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic [2:0]   cmd_code,
  input  logic [3:0]   cmd_bank,
  input  logic [15:0]  cmd_addr,
  input  logic         wr_valid,
  input  logic [143:0] wr_data,
  output logic         rd_valid,
  output logic [143:0] rd_data
);

  import vault_tb_pkg::*;

  localparam longint LONG_AGO = -1_000_000;

  typedef enum int {BANK_UNKNOWN, BANK_CLOSED, BANK_OPEN} bank_state_t;

  typedef struct {
    bit [31:0] column;
    int        beat;
    longint    issued;
  } write_beat_t;

  timing_t  timing = DEFAULT_TIMING;
  density_t density = DEFAULT_DENSITY;
  int       rd_delay = 0;

  // four code words of 72 bits per column, word 0 lowest
  logic [287:0] columns[bit [31:0]];

  bank_state_t bank_state[16];
  logic [15:0] open_row[16];
  longint      last_act[16];
  longint      last_pre[16];
  longint      last_rd[16];
  longint      last_wr[16];
  longint      last_column = LONG_AGO;
  longint      last_rd_any = LONG_AGO;
  longint      last_wr_any = LONG_AGO;
  longint      last_ref = LONG_AGO;
  longint      last_reset_low = LONG_AGO;

  logic [143:0] read_beats[longint];
  write_beat_t  write_beats[longint];
  bit [31:0]    cut_columns[$];

  bit     refresh_started = 0;
  longint refresh_origin = 0;
  int     refresh_done = 0;
  bit     refresh_late = 0;

  bit     measure = 0;
  longint busy_cycles = 0;
  longint window_cycles = 0;

  bit     measure_turnaround = 0;
  longint read_beat0[bit [31:0]];
  int     turnaround_max = -1;
  int     turnaround_count = 0;

  // cycle of the last RD and WR of each column
  longint column_rd[bit [31:0]];
  longint column_wr[bit [31:0]];
  // issue cycle of a WR whose beats a core reset cut
  longint column_cut[bit [31:0]];

  int     command_count[8];

  // power-up state: every bank unknown, nothing stored, no command seen
  function automatic void clear();
    for (int bank = 0; bank < 16; bank++) begin
      bank_state[bank] = BANK_UNKNOWN;
      open_row[bank] = '0;
      last_act[bank] = LONG_AGO;
      last_pre[bank] = LONG_AGO;
      last_rd[bank] = LONG_AGO;
      last_wr[bank] = LONG_AGO;
    end
    last_column = LONG_AGO;
    last_rd_any = LONG_AGO;
    last_wr_any = LONG_AGO;
    last_ref = LONG_AGO;
    columns.delete();
    read_beats.delete();
    write_beats.delete();
    cut_columns.delete();
    read_beat0.delete();
    column_rd.delete();
    column_wr.delete();
    column_cut.delete();
    refresh_started = 1'b0;
    refresh_late = 1'b0;
  endfunction

  initial begin
    void'($value$plusargs("rd_delay=%d", rd_delay));
    clear();
    foreach (command_count[code]) command_count[code] = 0;
    rd_valid = 1'b0;
    rd_data = '0;
  end

  // storage

  function automatic logic [287:0] column_words(bit [31:0] column);
    logic [287:0] words;
    if (columns.exists(column)) return columns[column];
    for (int word = 0; word < 4; word++) words[72*word +: 72] = ecc_encode(initial_word(column + 32'(word)));
    return words;
  endfunction

  function automatic logic [71:0] code_word(bit [31:0] column, int word);
    logic [287:0] words;
    words = column_words(column);
    return words[72*word +: 72];
  endfunction

  function automatic void inject(bit [31:0] column, int word, logic [71:0] flip);
    logic [287:0] words;
    words = column_words(column);
    words[72*word +: 72] ^= flip;
    columns[column] = words;
  endfunction

  // timing rules

  function automatic void violation(string rule, string detail);
    bench_fail($sformatf("DRAM %s: %s", rule, detail));
  endfunction

  // at least minimum cycles from an earlier command to this one
  function automatic void gap(string rule, string command, int bank, longint earlier, int minimum, string reference);
    if (cycle - earlier >= minimum) return;
    violation(rule, $sformatf("%s to bank %0d %0d cycles after %s, at least %0d", command, bank, cycle - earlier,
                              reference, minimum));
  endfunction

  // tRP counts from every PRE, also one to a bank that is already closed, as the timing table reads
  function automatic void close_bank(int bank, string command);
    if (bank_state[bank] == BANK_OPEN) begin
      gap("tRAS", command, bank, last_act[bank], timing.tras, "its ACT");
      gap("tRTP", command, bank, last_rd[bank], timing.trtp, "its RD");
      gap("tWR", command, bank, last_wr[bank], timing.wl + 2 + timing.twr, "its WR");
    end
    bank_state[bank] = BANK_CLOSED;
    last_pre[bank] = cycle;
  endfunction

  function automatic void column_command(bit write, int bank, logic [15:0] address);
    string name;
    bit [31:0] column;
    logic [287:0] words;
    name = write ? "WR" : "RD";
    if (bank_state[bank] != BANK_OPEN)
      violation("bank state", $sformatf("%s to bank %0d, which is not open", name, bank));
    gap("tRCD", name, bank, last_act[bank], timing.trcd, "its ACT");
    gap("tCCD", name, bank, last_column, 2, "the last RD or WR");
    if (int'(address) >= (1 << density.col_bits))
      violation("column", $sformatf("%s column 0x%0h beyond COL_BITS", name, address));
    column = column_key(4'(bank), open_row[bank], address[6:0]);
    if (write) begin
      gap("read to write", name, bank, last_rd_any, timing.rl + 4 - timing.wl, "the last RD");
      write_beats[cycle + timing.wl] = '{column: column, beat: 0, issued: cycle};
      write_beats[cycle + timing.wl + 1] = '{column: column, beat: 1, issued: cycle};
      last_wr[bank] = cycle;
      last_wr_any = cycle;
      column_wr[column] = cycle;
    end else begin
      gap("tWTR", name, bank, last_wr_any, timing.wl + 2 + timing.twtr, "the last WR");
      words = column_words(column);
      read_beats[cycle + timing.rl + rd_delay] = tsv_pack(words[71:0], words[143:72]);
      read_beats[cycle + timing.rl + rd_delay + 1] = tsv_pack(words[215:144], words[287:216]);
      read_beat0[column] = cycle + timing.rl + rd_delay;
      last_rd[bank] = cycle;
      last_rd_any = cycle;
      column_rd[column] = cycle;
    end
    last_column = cycle;
  endfunction

  function automatic void command(logic [2:0] code, int bank, logic [15:0] address);
    command_count[code]++;
    case (code)
      DRAM_NOP: ;
      DRAM_ACT: begin
        if (bank_state[bank] != BANK_CLOSED)
          violation("bank state", $sformatf("ACT to bank %0d, which is not closed", bank));
        gap("tRP", "ACT", bank, last_pre[bank], timing.trp, "its precharge");
        gap("tRC", "ACT", bank, last_act[bank], timing.trc, "its last ACT");
        for (int other = 0; other < 16; other++)
          if (other != bank) gap("tRRD", "ACT", bank, last_act[other], timing.trrd, "an ACT to another bank");
        gap("tRFC", "ACT", bank, last_ref, timing.trfc, "REF");
        if (int'(address) >= (1 << density.row_bits))
          violation("row", $sformatf("ACT row 0x%0h beyond ROW_BITS", address));
        bank_state[bank] = BANK_OPEN;
        open_row[bank] = address;
        last_act[bank] = cycle;
      end
      DRAM_RD: column_command(1'b0, bank, address);
      DRAM_WR: column_command(1'b1, bank, address);
      DRAM_PRE: close_bank(bank, "PRE");
      DRAM_PREA: for (int each = 0; each < 16; each++) close_bank(each, "PREA");
      DRAM_REF: begin
        for (int each = 0; each < 16; each++) begin
          if (bank_state[each] != BANK_CLOSED)
            violation("bank state", $sformatf("REF while bank %0d is not closed", each));
          gap("tRP", "REF", each, last_pre[each], timing.trp, "the precharge of that bank");
        end
        gap("tRFC", "REF", 0, last_ref, timing.trfc, "the last REF");
        last_ref = cycle;
        if (!refresh_started) begin
          refresh_started = 1'b1;
          refresh_origin = cycle;
          refresh_done = 0;
        end else refresh_done++;
      end
      default: violation("command", $sformatf("unknown command code %0d", code));
    endcase
  endfunction

  // a REF is due every tREFI from the first REF after reset and must follow within tREFI
  function automatic void check_refresh();
    longint required;
    if (!refresh_started || !timing.refresh_en || refresh_late) return;
    required = (cycle - refresh_origin) / timing.trefi - 1;
    if (refresh_done < required) begin
      refresh_late = 1'b1;
      bench_fail($sformatf("DRAM refresh: REF %0d of the schedule from cycle %0d (tREFI %0d) is over tREFI late",
                           refresh_done + 1, refresh_origin, timing.trefi));
    end
  endfunction

  // write data beats
  function automatic void write_beat();
    write_beat_t expected;
    logic [71:0] word0, word1;
    logic [287:0] words;
    if (!write_beats.exists(cycle)) begin
      if (wr_valid) violation("write data", "phy_wr_valid high outside the beats of a WR");
      return;
    end
    expected = write_beats[cycle];
    write_beats.delete(cycle);
    if (!wr_valid) begin
      // a core reset may cut the beats of a WR issued just before it
      if (last_reset_low >= expected.issued) begin
        cut_columns.push_back(expected.column);
        column_cut[expected.column] = expected.issued;
      end else bench_fail($sformatf("DRAM write data: beat %0d of the WR issued in cycle %0d is missing",
                                    expected.beat, expected.issued));
      return;
    end
    tsv_unpack(wr_data, word0, word1);
    words = column_words(expected.column);
    words[72*(2*expected.beat) +: 72] = word0;
    words[72*(2*expected.beat + 1) +: 72] = word1;
    columns[expected.column] = words;
    if (expected.beat == 0 && read_beat0.exists(expected.column)) begin
      if (measure_turnaround) begin
        int turnaround;
        turnaround = int'(cycle - read_beat0[expected.column]);
        turnaround_count++;
        if (turnaround > turnaround_max) turnaround_max = turnaround;
      end
      read_beat0.delete(expected.column);
    end
  endfunction

  bit trace = $test$plusargs("trace_dram");

  always @(posedge core_clk) begin
    if (trace && outputs_settled && cmd_code != DRAM_NOP)
      $display("%0d dram %s bank %0d addr 0x%0h", cycle, cmd_code == DRAM_ACT ? "ACT" : cmd_code == DRAM_RD ? "RD" :
               cmd_code == DRAM_WR ? "WR" : cmd_code == DRAM_PRE ? "PRE" : cmd_code == DRAM_PREA ? "PREA" : "REF",
               cmd_bank, cmd_addr);
    // The DRAM does not reset with the core: bank states and every timing rule carry over, and only the
    // refresh schedule starts again from the next REF.
    if (!core_rst_n) begin
      last_reset_low = cycle;
      refresh_started = 1'b0;
      refresh_late = 1'b0;
    end
    if (measure) begin
      window_cycles++;
      if (rd_valid || wr_valid) busy_cycles++;
    end
    if (outputs_settled) begin
      write_beat();
      command(cmd_code, int'(cmd_bank), cmd_addr);
      check_refresh();
    end
    if (read_beats.exists(cycle + 1)) begin
      rd_valid <= 1'b1;
      rd_data <= read_beats[cycle + 1];
      read_beats.delete(cycle + 1);
    end else begin
      rd_valid <= 1'b0;
      rd_data <= '0;
    end
  end

endmodule
