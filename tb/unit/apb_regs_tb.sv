`timescale 1ns/1ps

module apb_regs_tb;

  localparam ADDR_ID = 12'h000;
  localparam ADDR_STATUS = 12'h004;
  localparam ADDR_DENSITY = 12'h010;
  localparam ADDR_TIMING0 = 12'h020;
  localparam ADDR_TIMING1 = 12'h024;
  localparam ADDR_TIMING2 = 12'h028;
  localparam ADDR_REFRESH = 12'h02c;
  localparam ADDR_CREDIT = 12'h030;
  localparam ADDR_ECC_CORRECTED = 12'h040;
  localparam ADDR_ECC_UNCORRECTABLE = 12'h044;
  localparam ADDR_ERROR_ADDRESS = 12'h048;
  localparam ADDR_LOCK_STATUS = 12'h050;

  localparam [31:0] DEFAULT_DENSITY = {10'd0, 6'd10, 3'd0, 5'd14, 4'd0, 4'd5};
  localparam [31:0] DEFAULT_TIMING0 = {8'd9, 8'd13, 8'd13, 8'd13};
  localparam [31:0] DEFAULT_TIMING1 = {8'd7, 8'd14, 8'd43, 8'd30};
  localparam [31:0] DEFAULT_TIMING2 = {16'd144, 8'd4, 8'd7};
  localparam [31:0] DEFAULT_REFRESH = {15'd0, 1'b1, 16'd3510};

  // clocks, asynchronous with a slowly moving phase
  logic apb_clk = 1'b0;
  logic core_clk = 1'b0;
  real  core_half = 0.5555;

  initial begin
    #3.7;
    forever #5.0 apb_clk = ~apb_clk;
  end

  initial begin
    forever begin
      #(core_half) core_clk = ~core_clk;
    end
  end

  // resets at the pins, synchronized as at the top
  logic apb_rst_pin_n = 1'b0;
  logic core_rst_pin_n = 1'b0;
  wire  apb_rst_n;
  wire  core_rst_n;

  reset_sync u_apb_reset_sync (
    .clk       (apb_clk),
    .rst_n_in  (apb_rst_pin_n),
    .scan_mode (1'b0),
    .rst_n_out (apb_rst_n)
  );

  reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_pin_n),
    .scan_mode (1'b0),
    .rst_n_out (core_rst_n)
  );

  // dut
  logic        apb_psel = 0;
  logic        apb_penable = 0;
  logic        apb_pwrite = 0;
  logic [11:0] apb_paddr = 0;
  logic [31:0] apb_pwdata = 0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        cfg_loaded;
  logic [2:0]  cfg_col_bits;
  logic [4:0]  cfg_row_bits;
  logic [5:0]  cfg_bank_lsb;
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
  logic        credit_load_valid;
  logic [7:0]  credit_load_value;
  logic        init_done = 0;
  logic [7:0]  credits = 0;
  logic        credits_loaded = 0;
  logic [1:0]  ecc_corrected_inc = 0;
  logic [1:0]  ecc_uncorrectable_inc = 0;
  logic        ecc_error_valid = 0;
  logic [29:0] ecc_error_granule = 0;
  logic [5:0]  lock_entries_used = 0;
  logic [5:0]  lock_sw_held = 0;

  apb_regs dut (
    .apb_clk               (apb_clk),
    .apb_rst_n             (apb_rst_n),
    .core_clk              (core_clk),
    .core_rst_n            (core_rst_n),
    .scan_en               (1'b0),
    .apb_psel              (apb_psel),
    .apb_penable           (apb_penable),
    .apb_pwrite            (apb_pwrite),
    .apb_paddr             (apb_paddr),
    .apb_pwdata            (apb_pwdata),
    .apb_prdata            (apb_prdata),
    .apb_pready            (apb_pready),
    .apb_pslverr           (apb_pslverr),
    .cfg_loaded            (cfg_loaded),
    .cfg_col_bits          (cfg_col_bits),
    .cfg_row_bits          (cfg_row_bits),
    .cfg_bank_lsb          (cfg_bank_lsb),
    .cfg_trcd              (cfg_trcd),
    .cfg_trp               (cfg_trp),
    .cfg_rl                (cfg_rl),
    .cfg_wl                (cfg_wl),
    .cfg_tras              (cfg_tras),
    .cfg_trc               (cfg_trc),
    .cfg_twr               (cfg_twr),
    .cfg_twtr              (cfg_twtr),
    .cfg_trtp              (cfg_trtp),
    .cfg_trrd              (cfg_trrd),
    .cfg_trfc              (cfg_trfc),
    .cfg_trefi             (cfg_trefi),
    .cfg_refresh_en        (cfg_refresh_en),
    .credit_load_valid     (credit_load_valid),
    .credit_load_value     (credit_load_value),
    .init_done             (init_done),
    .credits               (credits),
    .credits_loaded        (credits_loaded),
    .ecc_corrected_inc     (ecc_corrected_inc),
    .ecc_uncorrectable_inc (ecc_uncorrectable_inc),
    .ecc_error_valid       (ecc_error_valid),
    .ecc_error_granule     (ecc_error_granule),
    .lock_entries_used     (lock_entries_used),
    .lock_sw_held          (lock_sw_held)
  );

  int errors = 0;
  int transfers = 0;
  int error_responses = 0;

  // register model of the APB side
  logic [31:0] model [5];

  function automatic int config_index(logic [11:0] addr);
    case (addr)
      ADDR_DENSITY: return 0;
      ADDR_TIMING0: return 1;
      ADDR_TIMING1: return 2;
      ADDR_TIMING2: return 3;
      ADDR_REFRESH: return 4;
      default: return -1;
    endcase
  endfunction

  function automatic logic [31:0] stored(int index, logic [31:0] data);
    case (index)
      0: return {10'd0, data[21:16], 3'd0, data[12:8], 5'd0, data[2:0]};
      4: return {15'd0, data[16:0]};
      default: return data;
    endcase
  endfunction

  function automatic bit in_range(int index, logic [31:0] data);
    int col = data[3:0];
    int row = data[12:8];
    int bank = data[21:16];
    int rl = data[23:16];
    int wl = data[31:24];
    case (index)
      0: return col >= 3 && col <= 7 && row >= 10 && row <= 16 && bank >= 5 + col && bank <= 33 - row;
      1: return data[7:0] != 0 && data[15:8] != 0 && rl >= 8 && rl <= 24 && wl >= 4 && wl <= rl - 2;
      2: return data[7:0] != 0 && data[15:8] != 0 && data[23:16] != 0 && data[31:24] != 0;
      3: return data[7:0] != 0 && data[15:8] != 0 && data[31:16] != 0;
      default: return data[15:0] >= 256;
    endcase
  endfunction

  task automatic model_reset();
    model[0] = DEFAULT_DENSITY;
    model[1] = DEFAULT_TIMING0;
    model[2] = DEFAULT_TIMING1;
    model[3] = DEFAULT_TIMING2;
    model[4] = DEFAULT_REFRESH;
  endtask

  function automatic logic [31:0] copy_value(int index);
    case (index)
      0: return {10'd0, cfg_bank_lsb, 3'd0, cfg_row_bits, 5'd0, cfg_col_bits};
      1: return {cfg_wl, cfg_rl, cfg_trp, cfg_trcd};
      2: return {cfg_twtr, cfg_twr, cfg_trc, cfg_tras};
      3: return {cfg_trfc, cfg_trrd, cfg_trtp};
      default: return {15'd0, cfg_refresh_en, cfg_trefi};
    endcase
  endfunction

  task automatic check_copy(string where);
    for (int i = 0; i < 5; i++) begin
      if (copy_value(i) !== model[i]) begin
        $display("ERROR %0t %s: core copy %0d is %h, %h expected", $time, where, i, copy_value(i), model[i]);
        errors++;
      end
    end
  endtask

  // APB master; it belongs to the APB reset domain and abandons a transfer
  // when that reset is asserted
  bit aborted;

  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit err);
    int waited = 0;
    aborted = 0;
    @(posedge apb_clk);
    #1;
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    @(posedge apb_clk);
    #1;
    apb_penable = 1;
    forever begin
      @(posedge apb_clk);
      if (apb_pready === 1'b1)
        break;
      if (!apb_rst_pin_n) begin
        aborted = 1;
        break;
      end
      if (apb_pready !== 1'b0) begin
        $display("ERROR %0t: apb_pready unknown", $time);
        errors++;
      end
      waited++;
      if (waited == 2000) begin
        $display("ERROR %0t: transfer to %h never completes", $time, addr);
        errors++;
        break;
      end
    end
    rdata = apb_prdata;
    err = apb_pslverr;
    transfers++;
    if (err)
      error_responses++;
    #1;
    apb_psel = 0;
    apb_penable = 0;
  endtask

  task automatic write_expect(logic [11:0] addr, logic [31:0] data, bit expect_error);
    logic [31:0] rdata;
    bit err;
    int index = config_index(addr);
    apb_access(1, addr, data, rdata, err);
    if (aborted)
      return;
    if (err !== expect_error) begin
      $display("ERROR %0t: write %h to %h gave slverr %0d", $time, data, addr, err);
      errors++;
    end
    if (index >= 0 && !err)
      model[index] = stored(index, data);
  endtask

  task automatic read_expect(logic [11:0] addr, logic [31:0] expected, bit expect_error);
    logic [31:0] rdata;
    bit err;
    apb_access(0, addr, 0, rdata, err);
    if (aborted)
      return;
    if (err !== expect_error || (!err && rdata !== expected)) begin
      $display("ERROR %0t: read of %h gave %h slverr %0d, %h slverr %0d expected",
               $time, addr, rdata, err, expected, expect_error);
      errors++;
    end
  endtask

  task automatic read_config_all(string where);
    read_expect(ADDR_DENSITY, model[0], 0);
    read_expect(ADDR_TIMING0, model[1], 0);
    read_expect(ADDR_TIMING1, model[2], 0);
    read_expect(ADDR_TIMING2, model[3], 0);
    read_expect(ADDR_REFRESH, model[4], 0);
  endtask

  // core side model
  int  credit_loads = 0;
  logic [7:0] last_credit_value;

  always @(posedge core_clk) begin
    if (core_rst_n && credit_load_valid) begin
      credit_loads++;
      last_credit_value = credit_load_value;
      credits <= credit_load_value;
      credits_loaded <= 1;
    end
    if (!core_rst_n) begin
      credits <= 0;
      credits_loaded <= 0;
    end
  end

  // counters follow the increments that the core side accepted
  longint corrected_total = 0;
  longint uncorrectable_total = 0;
  bit     ecc_traffic = 0;

  always @(negedge core_clk) begin
    ecc_corrected_inc <= 0;
    ecc_uncorrectable_inc <= 0;
    ecc_error_valid <= 0;
    if (ecc_traffic) begin
      ecc_corrected_inc <= 2'($urandom_range(2));
      ecc_uncorrectable_inc <= ($urandom_range(7) == 0) ? 2'($urandom_range(2)) : 2'd0;
      if ($urandom_range(15) == 0) begin
        ecc_error_valid <= 1;
        ecc_error_granule <= 30'($urandom);
      end
    end
  end

  always @(posedge core_clk) begin
    if (core_rst_n) begin
      corrected_total += ecc_corrected_inc;
      uncorrectable_total += ecc_uncorrectable_inc;
    end
  end

  // no transfer completes while the APB side is in reset; the synchronous reset
  // acts from the second edge with the synchronized reset low
  logic apb_reset_held = 0;

  always @(posedge apb_clk) begin
    apb_reset_held <= !apb_rst_n;
    if (apb_reset_held && !apb_rst_n && apb_pready !== 1'b0) begin
      $display("ERROR %0t: apb_pready %b while the APB side is in reset", $time, apb_pready);
      errors++;
    end
  end

  bit core_reset_checked = 0;

  always @(posedge core_clk) begin
    if (core_rst_n && $isunknown({cfg_loaded, credit_load_valid, cfg_col_bits, cfg_row_bits, cfg_bank_lsb,
                                  cfg_trcd, cfg_trp, cfg_rl, cfg_wl, cfg_tras, cfg_trc, cfg_twr, cfg_twtr,
                                  cfg_trtp, cfg_trrd, cfg_trfc, cfg_trefi, cfg_refresh_en})) begin
      $display("ERROR %0t: unknown configuration output", $time);
      errors++;
    end
  end

  // cfg_loaded must rise only with a copy equal to the APB registers
  logic cfg_loaded_q = 0;
  int   cfg_loaded_rises = 0;

  always @(posedge core_clk) begin
    cfg_loaded_q <= cfg_loaded;
    if (cfg_loaded === 1'b1 && cfg_loaded_q === 1'b0) begin
      cfg_loaded_rises++;
      check_copy("at cfg_loaded");
    end
  end

  task automatic core_reset(int cycles);
    @(negedge core_clk);
    core_rst_pin_n = 0;
    repeat (cycles) @(negedge core_clk);
    core_rst_pin_n = 1;
  endtask

  task automatic apb_reset(int cycles);
    @(negedge apb_clk);
    apb_rst_pin_n = 0;
    repeat (cycles) @(negedge apb_clk);
    apb_rst_pin_n = 1;
  endtask

  task automatic wait_loaded(string where);
    int n = 0;
    while (cfg_loaded !== 1'b1 && n < 20000) begin
      @(posedge core_clk);
      n++;
    end
    if (cfg_loaded !== 1'b1) begin
      $display("ERROR %0t %s: cfg_loaded never rises", $time, where);
      errors++;
    end
    check_copy(where);
    repeat (2) @(posedge core_clk);
  endtask

  // random traffic that checks itself; core register reads near a core reset may fail
  bit traffic_on = 0;
  bit traffic_busy = 0;
  int traffic_count = 0;
  bit core_in_reset;

  assign core_in_reset = !core_rst_pin_n || !core_rst_n;

  // a core register access near a core reset may end with slverr, until the
  // APB side has seen the core come back
  realtime core_reset_last = -1000;

  always @(posedge apb_clk) begin
    if (core_in_reset)
      core_reset_last = $realtime;
  end

  task automatic traffic();
    logic [31:0] rdata;
    logic [31:0] data;
    bit err;
    int pick;
    int index;
    bit reset_seen;
    while (traffic_on) begin
      traffic_busy = 1;
      pick = $urandom_range(9);
      index = $urandom_range(4);
      data = $urandom;
      if (pick < 3) begin
        // a config write, in range or not
        logic [11:0] addr = (index == 0) ? ADDR_DENSITY : (index == 4) ? ADDR_REFRESH : 12'(ADDR_TIMING0 + 4 * (index - 1));
        if ($urandom_range(1))
          data = stored(index, model[index]) ^ (32'h1 << $urandom_range(5));
        if (index == 0 && $urandom_range(1))
          data = {10'd0, 6'(6 + $urandom_range(3) + 5), 3'd0, 5'(10 + $urandom_range(6)), 4'd0, 4'(3 + $urandom_range(4))};
        if (index == 1 && $urandom_range(1))
          data = {8'(4 + $urandom_range(4)), 8'(12 + $urandom_range(12)), 8'(1 + $urandom_range(200)), 8'(1 + $urandom_range(200))};
        write_expect(addr, data, !in_range(index, data));
      end else if (pick < 6) begin
        logic [11:0] addr = (index == 0) ? ADDR_DENSITY : (index == 4) ? ADDR_REFRESH : 12'(ADDR_TIMING0 + 4 * (index - 1));
        read_expect(addr, model[index], 0);
      end else if (pick < 8) begin
        apb_access(0, ADDR_LOCK_STATUS, 0, rdata, err);
        reset_seen = core_in_reset || ($realtime - core_reset_last < 200);
        if (!reset_seen && !aborted && (err || rdata !== {18'd0, lock_sw_held, 2'd0, lock_entries_used})) begin
          $display("ERROR %0t: LOCK_STATUS read %h slverr %0d", $time, rdata, err);
          errors++;
        end
      end else if (pick < 9) begin
        apb_access(0, ADDR_ID, 0, rdata, err);
        if (!aborted && (err || rdata !== 32'h5643_0001)) begin
          $display("ERROR %0t: ID read %h slverr %0d", $time, rdata, err);
          errors++;
        end
      end else begin
        apb_access(0, 12'h0f0 + 12'(4 * index), 0, rdata, err);
        if (!aborted && !err) begin
          $display("ERROR %0t: unmapped read completed without slverr", $time);
          errors++;
        end
      end
      traffic_count++;
      traffic_busy = 0;
      repeat ($urandom_range(3)) @(posedge apb_clk);
    end
  endtask

  task automatic stop_traffic();
    traffic_on = 0;
    while (traffic_busy)
      @(posedge apb_clk);
  endtask

  initial begin
    int seed;
    logic [31:0] rdata;
    bit err;
    int loads_before;

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(32'h9e37_79b9 * seed));
    core_half = 0.5555 + 0.0001 * (seed % 7);
    model_reset();
    lock_entries_used = 6'd17;
    lock_sw_held = 6'd5;

    // power up: both resets, the APB side first
    repeat (10) @(posedge apb_clk);
    apb_rst_pin_n = 1;
    repeat (3) @(posedge apb_clk);
    core_rst_pin_n = 1;
    wait_loaded("power up");
    if (cfg_loaded_rises != 1) begin
      $display("ERROR: cfg_loaded rose %0d times", cfg_loaded_rises);
      errors++;
    end
    init_done = 1;

    // identity and defaults
    read_expect(ADDR_ID, 32'h5643_0001, 0);
    read_config_all("defaults");
    read_expect(ADDR_STATUS, 32'h1, 0);
    read_expect(ADDR_LOCK_STATUS, {18'd0, 6'd5, 2'd0, 6'd17}, 0);
    read_expect(ADDR_ECC_CORRECTED, 0, 0);
    read_expect(ADDR_ECC_UNCORRECTABLE, 0, 0);
    read_expect(ADDR_ERROR_ADDRESS, 0, 0);
    read_expect(ADDR_CREDIT, 0, 0);

    // writes are taken by the core before they complete
    write_expect(ADDR_DENSITY, {10'd0, 6'd12, 3'd0, 5'd16, 4'd0, 4'd7}, 0);
    check_copy("density write");
    write_expect(ADDR_TIMING0, {8'd22, 8'd24, 8'd200, 8'd1}, 0);
    check_copy("timing0 write");
    write_expect(ADDR_TIMING1, 32'hffff_ffff, 0);
    write_expect(ADDR_TIMING2, {16'hffff, 8'd1, 8'd255}, 0);
    write_expect(ADDR_REFRESH, {15'h7fff, 1'b0, 16'd256}, 0);
    check_copy("all written");
    read_config_all("written");

    // field ranges
    write_expect(ADDR_DENSITY, {10'd0, 6'd10, 3'd0, 5'd14, 4'd0, 4'd2}, 1);
    write_expect(ADDR_DENSITY, {10'd0, 6'd13, 3'd0, 5'd14, 4'd0, 4'd8}, 1);
    write_expect(ADDR_DENSITY, {10'd0, 6'd10, 3'd0, 5'd9, 4'd0, 4'd5}, 1);
    write_expect(ADDR_DENSITY, {10'd0, 6'd10, 3'd0, 5'd17, 4'd0, 4'd5}, 1);
    write_expect(ADDR_DENSITY, {10'd0, 6'd9, 3'd0, 5'd14, 4'd0, 4'd5}, 1);
    write_expect(ADDR_DENSITY, {10'd0, 6'd20, 3'd0, 5'd14, 4'd0, 4'd5}, 1);
    write_expect(ADDR_DENSITY, {10'd0, 6'd19, 3'd0, 5'd14, 4'd0, 4'd5}, 0);
    write_expect(ADDR_DENSITY, {10'd0, 6'd8, 3'd0, 5'd10, 4'd0, 4'd3}, 0);
    write_expect(ADDR_TIMING0, {8'd9, 8'd7, 8'd13, 8'd13}, 1);
    write_expect(ADDR_TIMING0, {8'd9, 8'd25, 8'd13, 8'd13}, 1);
    write_expect(ADDR_TIMING0, {8'd3, 8'd13, 8'd13, 8'd13}, 1);
    write_expect(ADDR_TIMING0, {8'd12, 8'd13, 8'd13, 8'd13}, 1);
    write_expect(ADDR_TIMING0, {8'd11, 8'd13, 8'd13, 8'd13}, 0);
    write_expect(ADDR_TIMING0, {8'd9, 8'd13, 8'd0, 8'd13}, 1);
    write_expect(ADDR_TIMING0, {8'd9, 8'd13, 8'd13, 8'd0}, 1);
    write_expect(ADDR_TIMING1, {8'd7, 8'd14, 8'd43, 8'd0}, 1);
    write_expect(ADDR_TIMING1, {8'd0, 8'd14, 8'd43, 8'd30}, 1);
    write_expect(ADDR_TIMING2, {16'd0, 8'd4, 8'd7}, 1);
    write_expect(ADDR_TIMING2, {16'd144, 8'd0, 8'd7}, 1);
    write_expect(ADDR_REFRESH, {15'd0, 1'b1, 16'd255}, 1);
    write_expect(ADDR_REFRESH, {15'd0, 1'b1, 16'd65535}, 0);
    check_copy("ranges");
    read_config_all("ranges");

    // unmapped addresses
    read_expect(12'h008, 0, 1);
    read_expect(12'h011, 0, 1);
    read_expect(12'h034, 0, 1);
    read_expect(12'h04c, 0, 1);
    read_expect(12'hffc, 0, 1);
    write_expect(12'h054, 32'h1, 1);
    write_expect(12'h012, 32'h1, 1);
    read_config_all("unmapped");

    // credit load: one pulse with the value, and the count read back
    loads_before = credit_loads;
    write_expect(ADDR_CREDIT, 32'hffff_ff2a, 0);
    repeat (4) @(posedge core_clk);
    if (credit_loads != loads_before + 1 || last_credit_value !== 8'h2a) begin
      $display("ERROR: %0d credit loads, value %h", credit_loads - loads_before, last_credit_value);
      errors++;
    end
    read_expect(ADDR_CREDIT, 32'h2a, 0);
    read_expect(ADDR_STATUS, 32'h3, 0);

    // error counters count, clear on a write and saturate
    ecc_traffic = 1;
    repeat (300) @(posedge core_clk);
    ecc_traffic = 0;
    repeat (4) @(posedge core_clk);
    read_expect(ADDR_ECC_CORRECTED, 32'(corrected_total), 0);
    read_expect(ADDR_ECC_UNCORRECTABLE, 32'(uncorrectable_total), 0);
    read_expect(ADDR_ERROR_ADDRESS, {2'd0, ecc_error_granule}, 0);
    write_expect(ADDR_ECC_CORRECTED, 0, 0);
    read_expect(ADDR_ECC_CORRECTED, 0, 0);
    read_expect(ADDR_ECC_UNCORRECTABLE, 32'(uncorrectable_total), 0);
    write_expect(ADDR_ECC_UNCORRECTABLE, 32'h1234, 0);
    read_expect(ADDR_ECC_UNCORRECTABLE, 0, 0);
    @(negedge core_clk);
    force dut.u_core_regs.ecc_corrected = 32'hffff_fff0;
    @(negedge core_clk);
    release dut.u_core_regs.ecc_corrected;
    ecc_traffic = 1;
    repeat (40) @(posedge core_clk);
    ecc_traffic = 0;
    repeat (4) @(posedge core_clk);
    read_expect(ADDR_ECC_CORRECTED, 32'hffff_ffff, 0);
    write_expect(ADDR_ECC_CORRECTED, 0, 0);

    // core reset alone in mid-traffic, long and short
    for (int round = 0; round < 8; round++) begin
      int rises_before;
      rises_before = cfg_loaded_rises;
      traffic_on = 1;
      fork
        traffic();
      join_none
      repeat (20 + $urandom_range(200)) @(posedge core_clk);
      case (round % 4)
        0: core_reset(2);
        1: core_reset(8);
        2: core_reset(60);
        default: core_reset(400 + $urandom_range(400));
      endcase
      init_done = 0;
      repeat (40) @(posedge core_clk);
      wait_loaded("core reset");
      init_done = 1;
      repeat (200 + $urandom_range(400)) @(posedge core_clk);
      stop_traffic();
      check_copy("after core reset traffic");
      if (cfg_loaded_rises != rises_before + 1) begin
        $display("ERROR: cfg_loaded rose %0d times after core reset", cfg_loaded_rises - rises_before);
        errors++;
      end
      read_config_all("after core reset");
    end

    // a write while the core is in reset completes at once and is resent
    @(negedge core_clk);
    core_rst_pin_n = 0;
    repeat (30) @(posedge apb_clk);
    write_expect(ADDR_TIMING1, {8'd3, 8'd4, 8'd5, 8'd6}, 0);
    read_expect(ADDR_STATUS, 0, 1);
    write_expect(ADDR_CREDIT, 32'h10, 1);
    read_expect(ADDR_TIMING1, {8'd3, 8'd4, 8'd5, 8'd6}, 0);
    loads_before = credit_loads;

    // an access in the first APB cycle after the core reset ends
    @(posedge apb_clk);
    #1;
    core_rst_pin_n = 1;
    apb_access(0, ADDR_LOCK_STATUS, 0, rdata, err);
    if (!err && rdata !== {18'd0, 6'd5, 2'd0, 6'd17}) begin
      $display("ERROR: LOCK_STATUS right after the core reset read %h", rdata);
      errors++;
    end
    wait_loaded("write in core reset");
    read_expect(ADDR_LOCK_STATUS, {18'd0, 6'd5, 2'd0, 6'd17}, 0);
    if (credit_loads != loads_before) begin
      $display("ERROR: credit load from a write refused in core reset");
      errors++;
    end

    // APB reset alone in mid-traffic: the core keeps its copy and nothing is resent
    for (int round = 0; round < 4; round++) begin
      logic [31:0] kept [5];
      int rises_before;
      rises_before = cfg_loaded_rises;
      traffic_on = 1;
      fork
        traffic();
      join_none
      repeat (10 + $urandom_range(60)) @(posedge apb_clk);
      // a write that the core has already seen may still land in the copy, so
      // the copy is taken once the reset has settled
      @(negedge apb_clk);
      apb_rst_pin_n = 0;
      while (apb_rst_n !== 1'b0)
        @(posedge apb_clk);
      model_reset();
      traffic_on = 0;
      repeat (3) @(posedge apb_clk);
      for (int i = 0; i < 5; i++)
        kept[i] = copy_value(i);
      repeat (2 + round * 10) @(posedge apb_clk);
      #1;
      apb_rst_pin_n = 1;
      while (traffic_busy)
        @(posedge apb_clk);
      repeat (50) @(posedge apb_clk);
      for (int i = 0; i < 5; i++) begin
        if (copy_value(i) !== kept[i]) begin
          $display("ERROR: core copy %0d changed by an APB reset", i);
          errors++;
        end
      end
      if (cfg_loaded !== 1'b1 || cfg_loaded_rises != rises_before) begin
        $display("ERROR: cfg_loaded dropped on an APB reset");
        errors++;
      end
      read_config_all("after APB reset");
      read_expect(ADDR_LOCK_STATUS, {18'd0, 6'd5, 2'd0, 6'd17}, 0);
    end

    // an access in the first APB cycle after the APB reset ends
    @(negedge apb_clk);
    apb_rst_pin_n = 0;
    repeat (6) @(posedge apb_clk);
    #1;
    apb_rst_pin_n = 1;
    while (apb_rst_n !== 1'b1)
      @(posedge apb_clk);
    apb_access(0, ADDR_STATUS, 0, rdata, err);
    if (err || rdata !== {30'd0, credits_loaded, init_done}) begin
      $display("ERROR: STATUS right after the APB reset read %h slverr %0d", rdata, err);
      errors++;
    end
    write_expect(ADDR_REFRESH, {15'd0, 1'b1, 16'd4000}, 0);
    if (copy_value(4) !== model[4]) begin
      $display("ERROR: REFRESH write after the APB reset not in the copy");
      errors++;
    end
    if (cfg_loaded !== 1'b1) begin
      $display("ERROR: cfg_loaded low after the APB resets");
      errors++;
    end

    $display("transfers %0d, slverr %0d, background %0d, cfg_loaded rises %0d",
             transfers, error_responses, traffic_count, cfg_loaded_rises);
    if (errors == 0)
      $display("PASS apb_regs_tb");
    else
      $display("FAIL apb_regs_tb: %0d errors", errors);
    $finish;
  end

  initial begin
    #3000000;
    $display("FAIL apb_regs_tb: watchdog");
    $finish;
  end

endmodule
