`timescale 1ns/1ps

module vault_ctrl_tb;

  import vault_tb_pkg::*;
  import vault_ref_pkg::*;

  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic apb_rst_n = 1'b0;
  real  core_period = 1.111;

  logic         sw_req_valid;
  logic         sw_req_ready;
  logic [127:0] sw_req_flit;
  logic         sw_req_unlock_valid;
  logic         sw_req_unlock_ready;
  logic [127:0] sw_req_unlock_flit;
  logic         sw_rsp_valid;
  logic [127:0] sw_rsp_flit;
  logic         sw_rsp_credit;
  logic [2:0]   phy_cmd_code;
  logic [3:0]   phy_cmd_bank;
  logic [15:0]  phy_cmd_addr;
  logic         phy_wr_valid;
  logic [143:0] phy_wr_data;
  logic         phy_rd_valid;
  logic [143:0] phy_rd_data;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [7:0]   scan_out;

  vault_ctrl dut (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .apb_clk             (apb_clk),
    .apb_rst_n           (apb_rst_n),
    .sw_req_valid        (sw_req_valid),
    .sw_req_ready        (sw_req_ready),
    .sw_req_flit         (sw_req_flit),
    .sw_req_unlock_valid (sw_req_unlock_valid),
    .sw_req_unlock_ready (sw_req_unlock_ready),
    .sw_req_unlock_flit  (sw_req_unlock_flit),
    .sw_rsp_valid        (sw_rsp_valid),
    .sw_rsp_flit         (sw_rsp_flit),
    .sw_rsp_credit       (sw_rsp_credit),
    .phy_cmd_code        (phy_cmd_code),
    .phy_cmd_bank        (phy_cmd_bank),
    .phy_cmd_addr        (phy_cmd_addr),
    .phy_wr_valid        (phy_wr_valid),
    .phy_wr_data         (phy_wr_data),
    .phy_rd_valid        (phy_rd_valid),
    .phy_rd_data         (phy_rd_data),
    .apb_psel            (apb_psel),
    .apb_penable         (apb_penable),
    .apb_pwrite          (apb_pwrite),
    .apb_paddr           (apb_paddr),
    .apb_pwdata          (apb_pwdata),
    .apb_prdata          (apb_prdata),
    .apb_pready          (apb_pready),
    .apb_pslverr         (apb_pslverr),
    .scan_en             (1'b0),
    .scan_mode           (1'b0),
    .scan_in             (8'd0),
    .scan_out            (scan_out)
  );

  vault_dram_model u_dram (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .cmd_code   (phy_cmd_code),
    .cmd_bank   (phy_cmd_bank),
    .cmd_addr   (phy_cmd_addr),
    .wr_valid   (phy_wr_valid),
    .wr_data    (phy_wr_data),
    .rd_valid   (phy_rd_valid),
    .rd_data    (phy_rd_data)
  );

  vault_switch_model u_switch (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .req_valid    (sw_req_valid),
    .req_ready    (sw_req_ready),
    .req_flit     (sw_req_flit),
    .unlock_valid (sw_req_unlock_valid),
    .unlock_ready (sw_req_unlock_ready),
    .unlock_flit  (sw_req_unlock_flit),
    .rsp_valid    (sw_rsp_valid),
    .rsp_flit     (sw_rsp_flit),
    .rsp_credit   (sw_rsp_credit)
  );

  vault_apb_driver u_apb (
    .apb_clk (apb_clk),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .paddr   (apb_paddr),
    .pwdata  (apb_pwdata),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr)
  );

  string    test_name = "workload";
  int       seed = 1;
  int       queue_depth = 8;
  longint   watchdog_limit = 150000;
  density_t density = DEFAULT_DENSITY;
  timing_t  timing = DEFAULT_TIMING;
  bit       custom_config = 0;
  int       serial = 0;

  vault_ref_model model = new;
  vault_random    random;

  // clocks

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  // apb_clk starts at an odd offset so that its edges drift against core_clk
  initial begin
    #3.7;
    forever #5.0 apb_clk = ~apb_clk;
  end

  always @(posedge core_clk) cycle <= cycle + 1;

  // a netlist may start from any state, so its outputs count only once the reset held from time 0 has acted
  always @(posedge core_clk) if (cycle == 4) outputs_settled <= 1'b1;

  // scoreboard

  bit reset_pending = 0;
  bit trace = 0;

  // bank and row of every request taken since the last core reset
  bit rows_asked[bit [19:0]];

  function automatic void note_row(vault_request request);
    dram_address_t mapped;
    mapped = map_address(request.address, model.density);
    rows_asked[{mapped.bank, mapped.row}] = 1'b1;
  endfunction

  always @(negedge core_clk) begin
    vault_request request;
    vault_response response;
    while (u_switch.accepted.size() > 0) begin
      request = u_switch.accepted.pop_front();
      note_history($sformatf("%0d  %s", request.accept_cycle, request.describe()));
      if (trace) begin
        $display("%0d taken %s", request.accept_cycle, request.describe());
        foreach (request.data[k]) $display("    data %0d 0x%h", k, request.data[k]);
      end
      note_row(request);
      model.arrive(request);
    end
    while (u_switch.responses.size() > 0) begin
      response = u_switch.responses.pop_front();
      if (trace) begin
        $display("%0d answer tag %0d status %0d, %0d flits", response.cycle, response.header[18:8],
                 response.header[21:19], response.data.size());
        foreach (response.data[k]) $display("    data %0d 0x%h", k, response.data[k]);
      end
      model.respond(response);
    end
    while (u_dram.cut_columns.size() > 0) model.mark_column_unknown(u_dram.cut_columns.pop_front());
    u_switch.dropped.delete();
    if (!core_rst_n) begin
      reset_pending = 1'b1;
      rows_asked.delete();
    end
    else if (reset_pending) begin
      reset_pending = 1'b0;
      model.core_reset();
      u_switch.discard_partial_response();
    end
  end

  // ports while the core is in reset and during start-up

  longint fall_cycle = 0;
  longint rise_cycle = -1;
  bit     in_reset = 1'b1;
  bit     channels_open = 0;
  bit [7:0] reported = '0;

  function automatic void report_once(int index, string message);
    if (reported[index]) return;
    reported[index] = 1'b1;
    bench_fail(message);
  endfunction

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      if (!in_reset) begin
        fall_cycle = cycle;
        reported = '0;
      end
      in_reset = 1'b1;
      channels_open = 1'b0;
    end else if (in_reset) begin
      in_reset = 1'b0;
      rise_cycle = cycle;
      if (trace) $display("%0d core reset released", cycle);
    end
    if ((in_reset && cycle >= fall_cycle + 4) || (!in_reset && cycle <= rise_cycle + 1)) begin
      if (sw_req_ready || sw_req_unlock_ready) report_once(0, "a request channel is ready while the core is in reset");
      if (sw_rsp_valid) report_once(1, "sw_rsp_valid high while the core is in reset");
      if (phy_cmd_code != DRAM_NOP) report_once(2, "a DRAM command other than NOP while the core is in reset");
      if (phy_wr_valid) report_once(3, "phy_wr_valid high while the core is in reset");
    end
    if (!in_reset && !channels_open && (sw_req_ready || sw_req_unlock_ready)) begin
      channels_open = 1'b1;
      if (u_dram.last_ref <= rise_cycle || cycle < u_dram.last_ref + timing.trfc)
        report_once(4, $sformatf("request channels opened in cycle %0d, before the start-up REF and tRFC (REF at %0d)",
                                 cycle, u_dram.last_ref));
    end
    if (!in_reset && channels_open && scan_out != 8'd0) report_once(5, "scan_out is not 0 in functional operation");

    // open-page policy: a row is opened only for a request
    if (outputs_settled && !in_reset && phy_cmd_code == DRAM_ACT && !rows_asked.exists({phy_cmd_bank, phy_cmd_addr}))
      report_once(6, $sformatf("ACT to bank %0d row 0x%0h in cycle %0d, which no request taken since the reset needs",
                               phy_cmd_bank, phy_cmd_addr, cycle));
  end

  // cycles of the measurement window in which the switch had no request to offer
  longint starved_cycles = 0;

  always @(posedge core_clk) if (u_dram.measure && u_switch.queued() == 0) starved_cycles++;

  // watchdog

  always @(posedge core_clk) begin
    if (cycle == watchdog_limit) begin
      bench_fail($sformatf("watchdog: test %s still running after %0d cycles with %0d requests open",
                           test_name, cycle, model.open_requests()));
      list_open(8);
      $finish;
    end
  end

  function automatic void list_open(int limit);
    int shown;
    shown = 0;
    foreach (model.outstanding[tag]) begin
      if (shown == limit) break;
      $display("  open: %s, %s, taken in cycle %0d", model.outstanding[tag].describe(),
               model.outstanding[tag].accepted ? "taken" : "not yet taken by the vault",
               model.outstanding[tag].accept_cycle);
      shown++;
    end
  endfunction

  // requests

  function automatic vault_request make(logic [3:0] command, logic [33:0] address, int bytes = 16);
    vault_request request;
    request = new;
    request.command = command;
    request.address = address;
    request.length_field = 3'((bytes / 16) - 1);
    request.unlock_channel = command == CMD_UNLOCK || command == CMD_WRITE_UNLOCK;
    for (int k = 0; k < request_data_flits(command, request.length_field); k++) request.data.push_back(random.flit());
    return request;
  endfunction

  function automatic vault_request make_add(logic [33:0] address, logic [63:0] addend);
    vault_request request;
    request = make(CMD_ADD, address);
    request.data[0] = {64'd0, addend};
    return request;
  endfunction

  function automatic vault_request make_cas(logic [33:0] address, logic [63:0] compare, logic [63:0] swap);
    vault_request request;
    request = make(CMD_CAS, address);
    request.data[0] = {swap, compare};
    return request;
  endfunction

  function automatic vault_request make_bit_write(logic [33:0] address, logic [127:0] value, logic [127:0] mask);
    vault_request request;
    request = make(CMD_BIT_WRITE, address);
    request.data[0] = value;
    request.data[1] = mask;
    return request;
  endfunction

  // a CAS whose compare value is the word as the model now holds it, when it holds it
  function automatic vault_request make_matching_cas(logic [33:0] address);
    logic [63:0] compare;
    compare = model.word_known(address, 0) ? model.word_value(address, 0) : random.next();
    return make_cas(address, compare, random.next());
  endfunction

  function automatic vault_request make_atomic(logic [33:0] address);
    case (random.below(3))
      0:       return make_add(address, random.next());
      1:       return random.percent(50) ? make_matching_cas(address) : make_cas(address, random.next(), random.next());
      default: return make_bit_write(address, random.flit(), random.flit());
    endcase
  endfunction

  task automatic send(vault_request request);
    while (!model.register(request)) @(posedge core_clk);
    serial++;
    request.serial = serial;
    u_switch.push(request);
  endtask

  task automatic clocks(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_answer(vault_request request, int limit, string context_text = "");
    int waited;
    waited = 0;
    while (!request.answered && !request.lost && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (!request.answered && !request.lost)
      bench_fail($sformatf("no response within %0d cycles to %s %s", limit, request.describe(), context_text));
  endtask

  task automatic send_wait(vault_request request, int limit = 3000);
    send(request);
    wait_answer(request, limit);
  endtask

  task automatic expect_waiting(vault_request request, int cycles, string reason);
    clocks(cycles);
    if (request.answered) bench_fail($sformatf("%s answered in cycle %0d, but %s", request.describe(),
                                               request.response_cycle, reason));
  endtask

  task automatic drain(int limit = 20000);
    int waited;
    waited = 0;
    while ((model.open_requests() > 0 || u_switch.queued() > 0) && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (model.open_requests() > 0) begin
      bench_fail($sformatf("drain: %0d requests still have no response after %0d cycles", model.open_requests(),
                           limit));
      list_open(8);
    end
  endtask

  function automatic logic [33:0] address_at(int bank, int row, int column, int offset = 0);
    return compose_address(bank, row, column, offset, density);
  endfunction

  function automatic logic [33:0] random_block();
    return address_at(random.below(16), random.below(1 << density.row_bits),
                      4 * random.below(1 << (density.col_bits - 2)));
  endfunction

  function automatic logic [33:0] random_granule();
    return random_block() + 34'(16 * random.below(8));
  endfunction

  // registers

  task automatic register_access(bit write, logic [11:0] address, logic [31:0] value, output logic [31:0] data,
                                 input bit expect_error, input bit at_edge = 1'b0);
    bit error, timed_out;
    u_apb.transfer(write, address, value, data, error, timed_out, at_edge);
    if (timed_out) bench_fail($sformatf("APB %s of 0x%03h did not complete", write ? "write" : "read", address));
    else if (error != expect_error)
      bench_fail($sformatf("APB %s of 0x%03h: pslverr %0d, expected %0d", write ? "write" : "read", address, error,
                           expect_error));
  endtask

  task automatic register_write(logic [11:0] address, logic [31:0] value, bit expect_error = 1'b0);
    logic [31:0] ignored;
    register_access(1'b1, address, value, ignored, expect_error);
  endtask

  task automatic register_read(logic [11:0] address, output logic [31:0] value, input bit expect_error = 1'b0);
    register_access(1'b0, address, 32'd0, value, expect_error);
  endtask

  task automatic register_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask = '1);
    logic [31:0] value;
    register_read(address, value);
    if ((value & mask) != (expected & mask))
      bench_fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h (mask 0x%08h)", address, value, expected,
                           mask));
  endtask

  // start-up

  task automatic configure();
    register_write(REG_DENSITY, density_value(density));
    register_write(REG_TIMING0, timing0_value(timing));
    register_write(REG_TIMING1, timing1_value(timing));
    register_write(REG_TIMING2, timing2_value(timing));
    register_write(REG_REFRESH, refresh_value(timing));
  endtask

  task automatic use_config();
    u_dram.timing = timing;
    u_dram.density = density;
    model.density = density;
  endtask

  // The APB side learns of a core reset through a two-stage synchronizer on apb_clk, so for a few apb_clk cycles
  // after a short reset ends it still answers STATUS with pslverr. The first poll waits that out.
  task automatic wait_ready(int polls = 400);
    logic [31:0] status;
    repeat (8) @(posedge apb_clk);
    for (int poll = 0; poll < polls; poll++) begin
      register_read(REG_STATUS, status);
      if (status[0]) return;
      repeat (4) @(posedge apb_clk);
    end
    bench_fail($sformatf("STATUS ready is not set %0d reads after the core reset ended", polls));
  endtask

  // the switch must hold none of the vault's flits when CREDIT is written
  task automatic load_credits(int credits);
    if (u_switch.buffer_count != 0) bench_fail("CREDIT written while the switch holds flits of the vault");
    u_switch.buffer_size = credits;
    u_switch.credits_loaded(credits);
    register_write(REG_CREDIT, 32'(credits));
  endtask

  task automatic release_apb_reset();
    repeat (4) @(posedge apb_clk);
    apb_rst_n <= 1'b1;
    repeat (4) @(posedge apb_clk);
  endtask

  task automatic start_vault(int credits = 32);
    use_config();
    release_apb_reset();
    if (custom_config) configure();
    @(posedge core_clk);
    core_rst_n <= 1'b1;
    wait_ready();
    load_credits(credits);
  endtask

  // non-default density and timing within the ranges of the register map
  task automatic pick_custom_config();
    custom_config = 1'b1;
    density = '{col_bits: 6, row_bits: 12, bank_lsb: 13};
    timing = '{trcd: 15, trp: 15, rl: 14, wl: 10, tras: 34, trc: 49, twr: 16, twtr: 8, trtp: 8, trrd: 5,
               trfc: 160, trefi: 1800, refresh_en: 1'b1};
  endtask

  // random traffic over a set of blocks

  bit traffic_stop = 0;

  function automatic vault_request make_malformed(logic [33:0] block, int kind);
    vault_request request;
    logic [33:0] granule;
    granule = block + 34'(16 * random.below(8));
    case (kind)
      0: begin
        request = make(4'(8 + random.below(8)), granule);
        request.unlock_channel = random.percent(50);
      end
      1: begin
        request = make(CMD_UNLOCK, granule);
        request.unlock_channel = 1'b0;
      end
      2: begin
        request = make(CMD_WRITE_UNLOCK, block, 32);
        request.unlock_channel = 1'b0;
      end
      3: begin
        request = make(CMD_READ, granule);
        request.unlock_channel = 1'b1;
      end
      4: begin
        request = make(CMD_WRITE, block, 64);
        request.unlock_channel = 1'b1;
      end
      5: begin
        request = make(CMD_ADD, granule);
        request.unlock_channel = 1'b1;
      end
      6: request = make(CMD_READ, granule + 34'(8));
      7: request = make(CMD_WRITE, block + 34'h60, 64);
      8: begin
        request = make(CMD_ADD, granule);
        request.length_field = 3'd1;
      end
      9: begin
        request = make(CMD_CAS, granule);
        request.length_field = 3'd2;
      end
      10: begin
        request = make(CMD_BIT_WRITE, granule);
        request.length_field = 3'd3;
      end
      11: request = make(CMD_UNLOCK, granule, 32);
      12: request = make(CMD_READ, granule | (34'd1 << 33));
      13: request = make(CMD_WRITE, block | (34'd1 << capacity_bits(density)), 32);
      14: request = make(CMD_WRITE_UNLOCK, block + 34'(4), 16);
      default: begin
        granule = block + 34'(16 * random.range(1, 7));
        request = make(CMD_READ_LOCK, granule, 16 * (9 - int'(granule[6:4])));
      end
    endcase
    return request;
  endfunction

  localparam int MALFORMED_KINDS = 16;

  function automatic vault_request make_random(logic [33:0] blocks[$], int read_percent, int write_percent,
                                               int atomic_percent);
    logic [33:0] block;
    int pick, first, count;
    block = blocks[random.below(blocks.size())];
    first = random.below(8);
    count = random.range(1, 8 - first);
    pick = random.below(100);
    if (pick < read_percent) return make(CMD_READ, block + 34'(16 * first), 16 * count);
    if (pick < read_percent + write_percent) return make(CMD_WRITE, block + 34'(16 * first), 16 * count);
    if (pick < read_percent + write_percent + atomic_percent) return make_atomic(block + 34'(16 * first));
    return make_malformed(block, random.below(MALFORMED_KINDS));
  endfunction

  task automatic random_traffic(logic [33:0] blocks[$], int count, int max_open, int read_percent,
                                int write_percent, int atomic_percent);
    for (int i = 0; i < count && !traffic_stop; i++) begin
      while (model.open_requests() >= max_open && !traffic_stop) @(posedge core_clk);
      if (traffic_stop) break;
      send(make_random(blocks, read_percent, write_percent, atomic_percent));
    end
  endtask

  // READs to other banks keep the vault busy so that atomic results are parked
  task automatic background_reads(int bank_skip, int max_open);
    logic [33:0] address;
    while (!traffic_stop) begin
      while (model.open_requests() >= max_open && !traffic_stop) @(posedge core_clk);
      if (traffic_stop) break;
      address = random_block();
      if (int'(map_address(address, density).bank) == bank_skip) continue;
      send(make(CMD_READ, address, 64));
    end
  endtask

  // sustained workload

  task automatic test_workload();
    int requests;
    int open_limit;
    vault_request request;
    logic [33:0] address;
    real percent;
    requests = 4000;
    void'($value$plusargs("requests=%d", requests));
    open_limit = 80;
    u_switch.gap_percent = 2;
    u_switch.drain_percent = 95;
    start_vault(64);
    for (int i = 0; i < requests; i++) begin
      while (model.open_requests() >= open_limit) @(posedge core_clk);
      if (i == requests / 10) u_dram.measure = 1'b1;
      if (i == requests * 9 / 10) u_dram.measure = 1'b0;
      address = random_block() + 34'(64 * random.below(2));
      case (random.below(20))
        0, 1: request = make_atomic(address + 34'(16 * random.below(4)));
        default: request = make(random.percent(50) ? CMD_READ : CMD_WRITE, address, 64);
      endcase
      send(request);
    end
    u_dram.measure = 1'b0;
    drain();
    if (u_dram.window_cycles == 0) bench_fail("workload: the measurement window is empty");
    else begin
      percent = 100.0 * real'(u_dram.busy_cycles) / real'(u_dram.window_cycles);
      $display("workload: %0d requests, %0d of %0d cycles with a data beat in the window, %0d with no request offered",
               requests, u_dram.busy_cycles, u_dram.window_cycles, starved_cycles);
      $display("FIGURE bus_busy_pct %0.1f", percent);
      if (percent < 70.0)
        bench_fail($sformatf("data bus busy %0.1f%% under the sustained workload, below 70%%", percent));
    end
  endtask

  // choice between a pinned and a parked write-back

  localparam int DISPATCH_CYCLES = 6;

  int pin_choices_judged = 0;
  int pin_choices_at_edge = 0;

  function automatic bit [31:0] column_of(logic [33:0] address);
    dram_address_t mapped;
    mapped = map_address(address, density);
    return column_key(mapped.bank, mapped.row, mapped.column);
  endfunction

  function automatic longint last_command(vault_request request);
    bit [31:0] column;
    column = column_of(request.address);
    if (request.command == CMD_READ) return u_dram.column_rd.exists(column) ? u_dram.column_rd[column] : -1;
    return u_dram.column_wr.exists(column) ? u_dram.column_wr[column] : -1;
  endfunction

  // A request that dispatch sent two or more cycles before the atomic's RD, and that had issued no column command
  // by then, was seen at the choice, so the result must be parked. A request taken in the cycle right after the
  // atomic is not judged, because decode holds its header back a cycle.
  function automatic void check_pin_choice(vault_request atomic, vault_request other);
    bit [31:0] column;
    longint read_cycle, sent;
    bit pinned;
    column = column_of(atomic.address);
    if (!u_dram.column_rd.exists(column)) return;
    read_cycle = u_dram.column_rd[column];
    sent = other.accept_cycle + DISPATCH_CYCLES;
    if (other.accept_cycle < atomic.accept_cycle + 2 || sent > read_cycle - 2 || last_command(other) <= read_cycle)
      return;
    pin_choices_judged++;
    if (sent == read_cycle - 2) pin_choices_at_edge++;
    pinned = u_dram.column_wr.exists(column) && u_dram.column_wr[column] == read_cycle + timing.rl + 6 - timing.wl;
    if (pinned)
      bench_fail($sformatf("%s was sent to its bank queue in cycle %0d, before the RD of %s in cycle %0d, and the write-back was pinned",
                           other.describe(), sent, atomic.describe(), read_cycle));
  endfunction

  // uncontended atomics on an idle vault

  task automatic test_atomic();
    vault_request request;
    logic [33:0] address;
    logic [33:0] targets[$];
    start_vault(16);
    u_dram.measure_turnaround = 1'b1;

    // carry out of the low word, wrap at 2^64
    address = address_at(3, 77, 8);
    send_wait(make_add(address, 64'hFFFF_FFFF_FFFF_FFFF));
    clocks(40);
    send_wait(make_add(address, 64'd1));
    clocks(40);
    targets.push_back(address);

    // compare and swap, both outcomes
    address = address_at(6, 1201, 3, 16);
    send_wait(make_matching_cas(address));
    clocks(40);
    send_wait(make_cas(address, ~model.word_value(address, 0), 64'h1234));
    clocks(40);
    targets.push_back(address);

    // bit-write with an empty, a full and a sparse mask
    address = address_at(12, 9000, 30);
    send_wait(make_bit_write(address, random.flit(), '0));
    clocks(40);
    send_wait(make_bit_write(address, random.flit(), '1));
    clocks(40);
    send_wait(make_bit_write(address, random.flit(), 128'hF0F0_0000_FFFF_0001_8000_0000_0000_00FF));
    clocks(40);
    targets.push_back(address);

    // more idle atomics per bank than a bank queue holds, so an entry kept after its write-back shows
    for (int round = 0; round < 13; round++)
      for (int bank = 0; bank < 16; bank++) begin
        address = address_at(bank, 500 + 16 * round + bank, (2 * bank + round) % 32, 16 * ((bank + round) % 2));
        send_wait(make_atomic(address));
        if (round == 0) targets.push_back(address);
        clocks(30);
      end

    // an idle atomic behind reads of another row, so that its pinned write-back leaves from a later queue entry
    for (int depth = 1; depth < 8; depth++)
      for (int bank = 0; bank < 16; bank++) begin
        vault_request add, read;
        vault_request reads[$];
        for (int i = 0; i < depth; i++) begin
          read = make(CMD_READ, address_at(bank, 1700 + 2 * depth, 4 * i), 32);
          send(read);
          reads.push_back(read);
        end
        address = address_at(bank, 1701 + 2 * depth, 4 * depth + 2, 16 * (bank % 2));
        add = make_add(address, 64'(bank + 1));
        send(add);
        wait_answer(add, 3000);
        foreach (reads[i]) wait_answer(reads[i], 3000);
        clocks(30);
        read = make(CMD_READ, address);
        send(read);
        wait_answer(read, 2000, $sformatf("after the write-back of an atomic from entry %0d of its bank queue", depth));
      end

    for (int i = 0; i < 24; i++) begin
      address = random_granule();
      send_wait(make_atomic(address));
      targets.push_back(address);
      clocks(40);
    end
    u_dram.measure_turnaround = 1'b0;

    // a READ or WRITE taken just behind an idle ADD, on both sides of the choice between a pinned and a parked
    // write-back, with the ADD's row open from the start so that a READ taken two cycles behind it arrives in the
    // last cycle that the choice sees
    u_switch.gap_percent = 0;
    send_wait(make(CMD_READ, address_at(2, 700, 3), 32));
    for (int kind = 0; kind < 3; kind++)
      for (int offset = 0; offset < 12; offset++) begin
        vault_request add, other;
        address = address_at(2, 700, 3, 16 * (offset % 2));
        add = make_add(address, 64'(offset + 1));
        case (kind)
          0: other = make(CMD_READ, address_at(9, 300, 5), 32);
          1: other = make(CMD_READ, address_at(2, 701, 9), 32);
          default: other = make(CMD_WRITE, address_at(9, 300, 6), 32);
        endcase
        send(add);
        while (!add.accepted) @(posedge core_clk);
        clocks(offset);
        send(other);
        wait_answer(add, 2000);
        wait_answer(other, 2000);
        clocks(60);
        check_pin_choice(add, other);
        send_wait(make(CMD_READ, {address[33:5], 5'd0}, 32));
      end
    u_switch.gap_percent = 10;
    $display("atomic: %0d requests queued at the choice of a write-back, %0d of them arriving", pin_choices_judged,
             pin_choices_at_edge);
    if (pin_choices_at_edge == 0)
      bench_fail("atomic: no request was sent to its bank queue in the cycle before the pick of an atomic's RD");

    foreach (targets[i]) send(make(CMD_READ, {targets[i][33:5], 5'd0}, 32));
    drain();
    if (u_dram.turnaround_count == 0) bench_fail("atomic: no write-back followed the read of an atomic's column");
    else begin
      $display("atomic: %0d write-backs measured", u_dram.turnaround_count);
      $display("FIGURE atomic_turnaround_cycles %0d", u_dram.turnaround_max);
      if (u_dram.turnaround_max > 6)
        bench_fail($sformatf("atomic turnaround %0d cycles from read data to write data, above 6",
                             u_dram.turnaround_max));
    end
  endtask

  // locks

  int adds_at_quota = 0;
  int adds_answered = 0;

  // with 24 READ_LOCKs held, 12 ADDs in flight can take every lock entry
  task automatic add_stream(logic [33:0] base, int most);
    vault_request adds[$];
    vault_request request;
    while (!traffic_stop || adds.size() > 0) begin
      if (!traffic_stop && adds.size() < most) begin
        request = make_add(base + 34'(16 * random.below(64)), random.next());
        send(request);
        adds.push_back(request);
      end
      @(posedge core_clk);
      for (int i = adds.size() - 1; i >= 0; i--) begin
        if (adds[i].answered || adds[i].lost) begin
          adds_answered++;
          if (model.lock_demand() > LOCK_QUOTA) adds_at_quota++;
          adds.delete(i);
        end
      end
    end
  endtask

  int threads_running = 0;

  task automatic lock_thread(logic [33:0] address, int bytes, int rounds);
    vault_request request;
    for (int round = 0; round < rounds; round++) begin
      request = make(CMD_READ_LOCK, address, bytes);
      send_wait(request, 20000);
      clocks(random.range(100, 300));
      send_wait(make(CMD_WRITE_UNLOCK, address, bytes), 3000);
    end
    threads_running--;
  endtask

  task automatic lock_threads(int threads, int rounds);
    logic [33:0] lock_base;
    logic [33:0] add_base;
    logic [31:0] lock_status;
    int most_held;
    lock_base = address_at(2, 333, 0);
    add_base = address_at(11, 4000, 0);
    adds_at_quota = 0;
    adds_answered = 0;
    traffic_stop = 1'b0;
    fork
      add_stream(add_base, threads > LOCK_QUOTA ? 12 : 6);
    join_none
    threads_running = threads;
    for (int thread = 0; thread < threads; thread++) begin
      automatic logic [33:0] address = lock_base + 34'(32 * thread);
      automatic int bytes = thread % 3 == 0 ? 32 : 16;
      fork
        lock_thread(address, bytes, rounds);
      join_none
    end
    most_held = 0;
    while (threads_running > 0) begin
      register_read(REG_LOCK_STATUS, lock_status);
      if (int'(lock_status[13:8]) > LOCK_QUOTA)
        bench_fail($sformatf("LOCK_STATUS shows %0d READ_LOCKs held, above 24", lock_status[13:8]));
      if (int'(lock_status[13:8]) > most_held) most_held = int'(lock_status[13:8]);
      repeat (10) @(posedge apb_clk);
    end
    traffic_stop = 1'b1;
    drain();
    traffic_stop = 1'b0;
    $display("locks: %0d threads, at most %0d READ_LOCKs in LOCK_STATUS, %0d of %0d ADDs answered past the quota",
             threads, most_held, adds_at_quota, adds_answered);
    if (threads > LOCK_QUOTA && adds_at_quota == 0)
      bench_fail($sformatf("locks: no ADD was answered while READ_LOCKs waited for the quota (%0d threads)", threads));
  endtask

  task automatic test_locks();
    vault_request lock, unlock, request;
    vault_request waiting[$];
    logic [33:0] address;
    logic [33:0] block;
    int offsets[$];
    start_vault(32);

    // requests to a locked address wait outside the bank queues
    $display("locks: READ_LOCK, %0d requests to the locked address, WRITE_UNLOCK", 2 * queue_depth + 1);
    address = address_at(5, 100, 7, 16);
    lock = make(CMD_READ_LOCK, address);
    send_wait(lock);
    for (int i = 0; i < 2 * queue_depth + 1; i++) begin
      case (i % 4)
        0: request = make(CMD_READ, address);
        1: request = make(CMD_WRITE, address);
        2: request = make_add(address, 64'(i));
        default: request = make(CMD_READ, {address[33:5], 5'd0}, 32);
      endcase
      send(request);
      waiting.push_back(request);
    end
    clocks(300);
    foreach (waiting[i])
      if (waiting[i].answered) bench_fail($sformatf("%s answered while its granule is locked", waiting[i].describe()));
    send_wait(make(CMD_WRITE_UNLOCK, address), 3000);
    foreach (waiting[i]) wait_answer(waiting[i], 5000, "after the WRITE_UNLOCK");
    waiting.delete();

    // waiters take the lock one at a time, oldest first
    $display("locks: two queued READ_LOCKs of a held address");
    address = address_at(9, 2222, 12, 16);
    lock = make(CMD_READ_LOCK, address);
    send_wait(lock);
    waiting.push_back(make(CMD_READ_LOCK, address));
    waiting.push_back(make(CMD_WRITE, {address[33:5], 5'd0}, 32));
    waiting.push_back(make(CMD_READ_LOCK, address));
    foreach (waiting[i]) send(waiting[i]);
    expect_waiting(waiting[0], 200, "the first holder has not unlocked");
    send_wait(make(CMD_UNLOCK, address));
    wait_answer(waiting[0], 3000, "after the first unlock");
    expect_waiting(waiting[2], 300, "the second holder has not unlocked");
    if (waiting[1].answered) bench_fail("a WRITE queued behind a READ_LOCK ran while that READ_LOCK held the lock");
    send_wait(make(CMD_UNLOCK, address));
    wait_answer(waiting[1], 3000);
    wait_answer(waiting[2], 3000, "after the second unlock");
    send_wait(make(CMD_WRITE_UNLOCK, address));
    waiting.delete();

    // unlock while every ordinary request slot is held by a waiter
    $display("locks: UNLOCK with the ordinary request slots full of waiters");
    address = address_at(14, 15000, 2);
    send_wait(make(CMD_READ_LOCK, address));
    for (int i = 0; i < 64; i++) begin
      request = make(CMD_READ, address);
      send(request);
      waiting.push_back(request);
    end
    clocks(400);
    unlock = make(CMD_UNLOCK, address);
    send_wait(unlock, 2000);
    foreach (waiting[i]) wait_answer(waiting[i], 8000, "after the UNLOCK");
    waiting.delete();

    // the owner reads the other half of its locked column
    $display("locks: READ_LOCK 0x100 and READ 0x110 of one block");
    lock = make(CMD_READ_LOCK, 34'h100);
    send_wait(lock);
    request = make(CMD_READ, 34'h110);
    send(request);
    wait_answer(request, 2000, "while the other granule of its column is locked");
    send_wait(make(CMD_UNLOCK, 34'h100));

    // a write over two columns, each held by a parked ADD
    $display("locks: ADD 0x00, ADD 0x40 and a 128-byte WRITE at 0x00 under load");
    traffic_stop = 1'b0;
    fork
      background_reads(1, 40);
    join_none
    for (int i = 0; i < 6; i++) begin
      block = address_at(1, 600 + i, 4 * i);
      clocks(100);
      send(make_add(block, random.next()));
      send(make_add(block + 34'h40, random.next()));
      send(make(CMD_WRITE, block, 128));
      send(make(CMD_READ, block, 128));
    end
    traffic_stop = 1'b1;
    drain();
    traffic_stop = 1'b0;

    // a release in the cycle of a lookup
    $display("locks: READ X swept around the write-back of ADD X");
    u_switch.gap_percent = 0;
    for (int pass = 0; pass < 2; pass++) begin
      if (pass == 1) begin
        traffic_stop = 1'b0;
        fork
          background_reads(3, 24);
        join_none
      end
      for (int delay = 0; delay < 64; delay += pass + 1) begin
        vault_request add, read;
        address = address_at(3, 3000 + delay + 100 * pass, 5, 16 * (delay % 2));
        add = make_add(address, 64'(delay + 1));
        read = make(CMD_READ, address);
        send(add);
        while (!add.accepted) @(posedge core_clk);
        clocks(delay);
        send(read);
        wait_answer(read, 3000);
        wait_answer(add, 3000);
        if (pass == 0 && read.answered) offsets.push_back(int'(read.accept_cycle - u_dram.last_wr[3]));
        clocks(30);
      end
      traffic_stop = 1'b1;
      drain();
      traffic_stop = 1'b0;
    end
    if (offsets.size() > 0) begin
      int earliest, latest;
      earliest = offsets[0];
      latest = offsets[0];
      foreach (offsets[i]) begin
        if (offsets[i] < earliest) earliest = offsets[i];
        if (offsets[i] > latest) latest = offsets[i];
      end
      $display("locks: READs taken from %0d to %0d cycles after the ADD's WR on an idle vault", earliest, latest);
    end
    u_switch.gap_percent = 10;

    // the quota of READ_LOCKs beside a stream of ADDs
    lock_threads(25, 3);
    lock_threads(40, 2);

    unlock_stream(48, 0);
    unlock_stream(24, 32);
    unlock_stream(16, 128);
    last_free_pair();
    full_table_release();
  endtask

  // Decode takes a flit a cycle and one more cycle a request to hand its header to lookup, so a stream with every
  // resource free must be taken at that rate. UNLOCKs and WRITE_UNLOCKs that name no READ_LOCK have no effect.
  task automatic unlock_stream(int count, int bytes);
    vault_request unlocks[$];
    vault_request request;
    longint span;
    int flits;
    u_switch.gap_percent = 0;
    u_switch.drain_percent = 100;
    for (int i = 0; i < count; i++) begin
      if (bytes == 0) request = make(CMD_UNLOCK, address_at(12, 4300, 4 * (i % 8), 16 * (i % 2)));
      else request = make(CMD_WRITE_UNLOCK, address_at(12, 4300, 4 * (i % 8)), bytes);
      send(request);
      unlocks.push_back(request);
    end
    flits = 1 + request.data.size();
    foreach (unlocks[i]) while (!unlocks[i].accepted) @(posedge core_clk);
    span = unlocks[count - 1].accept_cycle - unlocks[0].accept_cycle;
    $display("locks: %0d back-to-back %s requests of %0d flit%s taken in %0d cycles", count,
             command_name(request.command), flits, flits == 1 ? "" : "s", span);
    if (span > (count - 1) * (flits + 1) + 2)
      bench_fail($sformatf("the unlock channel took %0d requests of %0d flits in %0d cycles, more than %0d a request",
                           count, flits, span, flits + 1));
    drain();
    u_switch.gap_percent = 10;
    u_switch.drain_percent = 70;
  endtask

  // Entries are taken lowest first. Twenty-four READ_LOCKs hold entries 0 to 23 and eight ADDs queued in one
  // bank (two banks below a queue depth of 8), each on a row of its own, hold 24 to 31 for some hundreds of cycles. Unlocking the sixth READ_LOCK and
  // then the fifth leaves entries 4 and 5 free, and two ADDs that waited for the fifth take one each.
  task automatic last_free_pair();
    vault_request locks[$];
    vault_request lock, holder, first, second, write_unlock;
    logic [33:0] block;
    logic [31:0] value;

    $display("locks: two ADDs woken together take the last two free entries");
    clocks(300);
    register_expect(REG_LOCK_STATUS, 32'h0, 32'h0000_3F3F);

    // entries 0 to 23
    block = address_at(6, 4100, 8);
    for (int i = 0; i < LOCK_QUOTA; i++) begin
      if (i == 4) lock = make(CMD_READ_LOCK, block, 64);
      else lock = make(CMD_READ_LOCK, address_at(13, 4000 + i / 8, 4 * (i % 8)));
      send_wait(lock);
      locks.push_back(lock);
    end

    // waiters in two columns of the fifth lock
    first = make_add(block, 64'd3);
    second = make_add(block + 34'h20, 64'd5);
    send(first);
    send(second);

    // entries 24 to 31, in bank 1 as far as its queue holds them and in bank 2 after that
    for (int i = 0; i < 8; i++) begin
      holder = make_add(address_at(i < queue_depth ? 1 : 2, 4200 + i, 8), 64'(i + 1));
      send(holder);
    end
    while (!holder.accepted) @(posedge core_clk);
    clocks(10);

    // free 5, then 4
    send(make(CMD_UNLOCK, locks[5].address));
    write_unlock = make(CMD_WRITE_UNLOCK, block, 64);
    send(write_unlock);
    while (!write_unlock.accepted) @(posedge core_clk);
    clocks(20);
    register_read(REG_LOCK_STATUS, value);
    if (value[5:0] != 6'd32 || value[13:8] != 6'd22)
      bench_fail($sformatf("LOCK_STATUS reads %0d entries in use and %0d READ_LOCKs held once two ADDs were woken %s",
                           value[5:0], value[13:8], "with two entries free, expected 32 and 22"));
    drain();

    foreach (locks[i]) if (i != 4 && i != 5) send_wait(make(CMD_UNLOCK, locks[i].address));
    clocks(200);
    register_expect(REG_LOCK_STATUS, 32'h0, 32'h0000_3F3F);
  endtask

  // the first WR in bank 1 or 2 from cycle holder_wr_from on, for full_table_release
  longint holder_wr_from = -1;
  longint first_holder_wr = -1;
  always @(posedge core_clk)
    if (holder_wr_from >= 0 && first_holder_wr < holder_wr_from) begin
      if (u_dram.last_wr[1] >= holder_wr_from) first_holder_wr <= u_dram.last_wr[1];
      else if (u_dram.last_wr[2] >= holder_wr_from) first_holder_wr <= u_dram.last_wr[2];
    end

  function automatic bit holder_wrote();
    return holder_wr_from >= 0 && first_holder_wr >= holder_wr_from;
  endfunction

  // Lock table, in the Vault controller specification: a request that needs an entry when none is free takes a
  // waiter slot with its full bit set, and any release clears every full bit. Twenty-four READ_LOCKs hold entries
  // 0 to 23 and eight ADDs on rows of their own in banks 1 and 2 hold 24 to 31 until their write-backs, which
  // LOCK_STATUS confirms. An ADD to bank 7 then finds the table full and waits. Each round frees an entry in one
  // way of its own: a WR of one of the eight ADDs, whose entry bank_sched releases (round 0, with nothing else
  // released); an UNLOCK (round 1); a WRITE_UNLOCK of a whole column, which releases its software entry when it
  // leaves dispatch (round 2); and a WRITE_UNLOCK of a whole column sent while READs on rows of their own fill its
  // bank queue, so that it waits in a slot and releases its entry when it leaves the slot (round 3). In round 0 the
  // ADD's RD must follow the first WR of the eight; in the others it must follow the taking of the request that
  // releases and come before any WR of the eight. The ADD is answered at its own write-back WR.
  task automatic full_table_release();
    vault_request locks[$];
    vault_request holders[$];
    vault_request late, unlock;
    longint late_rd;
    string released_by;
    logic [31:0] value;

    $display("locks: an ADD that finds every entry held, woken by a bank release, an UNLOCK and a WRITE_UNLOCK");
    clocks(300);
    register_expect(REG_LOCK_STATUS, 32'h0, 32'h0000_3F3F);
    for (int i = 0; i < LOCK_QUOTA; i++) begin
      locks.push_back(make(CMD_READ_LOCK, address_at(13, 4400 + i / 8, 4 * (i % 8)), i == 1 || i == 2 ? 32 : 16));
      send_wait(locks[i]);
    end

    for (int round = 0; round < 4; round++) begin
      holder_wr_from = cycle;
      for (int i = 0; i < 8; i++) begin
        holders.push_back(make_add(address_at(i < queue_depth ? 1 : 2, 4500 + 10 * round + i, 8), 64'(i + 1)));
        send(holders[i]);
      end
      while (!holders[7].accepted) @(posedge core_clk);
      if (round == 3)
        for (int i = 0; i < queue_depth + 3; i++) send(make(CMD_READ, address_at(13, 4800 + i, 0)));
      clocks(10);
      register_read(REG_LOCK_STATUS, value);
      if (value[5:0] != 6'd32 || value[13:8] != 6'd24)
        bench_fail($sformatf("LOCK_STATUS reads %0d entries in use and %0d READ_LOCKs held, expected 32 and 24",
                             value[5:0], value[13:8]));
      late = make_add(address_at(7, 4600 + round, 8), 64'(round + 1));
      send(late);
      while (!late.accepted) @(posedge core_clk);
      clocks(10);
      if (holder_wrote())
        bench_fail($sformatf("one of the eight ADDs wrote back before %s reached the lock table", late.describe()));
      if (round == 0) begin
        released_by = "bank_sched's release of a read-modify-write entry";
      end else begin
        unlock = make(round == 1 ? CMD_UNLOCK : CMD_WRITE_UNLOCK, locks[round - 1].address, locks[round - 1].bytes());
        send(unlock);
        released_by = $sformatf("the %s's release of a software entry", command_name(unlock.command));
        if (round == 3) released_by = {released_by, " once its bank queue had room"};
      end
      wait_answer(late, 3000, {"after ", released_by});
      late_rd = u_dram.last_rd[7];
      if (late.answered && round == 0 && (!holder_wrote() || late_rd < first_holder_wr))
        bench_fail($sformatf("%s read in cycle %0d, while all 32 entries were held", late.describe(), late_rd));
      if (late.answered && round > 0 && (late_rd < unlock.accept_cycle || (holder_wrote() && first_holder_wr < late_rd)))
        bench_fail($sformatf("%s read in cycle %0d, %s; only %s should have freed an entry for it", late.describe(), late_rd,
                             late_rd < unlock.accept_cycle ? "before the request that releases an entry was taken"
                                                           : "only after one of the eight ADDs that held entries wrote back",
                             released_by));
      if (round > 0) begin
        wait_answer(unlock, 2000);
        // a READ_LOCK of its own takes the released entry's place, so that 24 are held again
        locks[round - 1] = make(CMD_READ_LOCK, address_at(13, 4410 + round, 0));
        send_wait(locks[round - 1]);
      end
      foreach (holders[i]) wait_answer(holders[i], 5000);
      holders.delete();
      drain();
    end
    holder_wr_from = -1;

    foreach (locks[i]) send_wait(make(CMD_UNLOCK, locks[i].address));
    clocks(200);
    register_expect(REG_LOCK_STATUS, 32'h0, 32'h0000_3F3F);
  endtask

  // columns and partial writes

  task automatic test_columns();
    vault_request lock, request;
    logic [33:0] address;
    logic [33:0] block;
    start_vault(32);

    $display("columns: ADD 0x1000, ADD 0x1010, READ 0x1000 of 32 bytes");
    send(make_add(34'h1000, 64'h0000_0001_0000_0001));
    send(make_add(34'h1010, 64'h0000_0100_0000_0100));
    send(make(CMD_READ, 34'h1000, 32));
    drain();

    $display("columns: WRITE 0x1010 of 16 bytes, READ 0x1000");
    send(make(CMD_WRITE, 34'h1010));
    send(make(CMD_READ, 34'h1000));
    send(make(CMD_READ, 34'h1000, 32));
    drain();

    $display("columns: WRITE of 64 bytes at A - 32 while A is locked");
    address = 34'h1060;
    lock = make(CMD_READ_LOCK, address);
    send_wait(lock);
    request = make(CMD_WRITE, address - 34'd32, 64);
    send(request);
    expect_waiting(request, 300, "it covers a locked granule");
    send_wait(make(CMD_WRITE_UNLOCK, address));
    wait_answer(request, 3000, "after the WRITE_UNLOCK");
    send(make(CMD_READ, address - 34'd32, 64));
    drain();

    $display("columns: ADD 0x1000 interleaved with WRITE 0x1010 of 16 bytes");
    for (int i = 0; i < 8; i++) begin
      send(make_add(34'h1000, 64'(3 * i + 1)));
      send(make(CMD_WRITE, 34'h1010));
    end
    send(make(CMD_READ, 34'h1000, 32));
    drain();

    $display("columns: WRITE 0x10 of 32 bytes, ADD 0x30, READ 0x00 of 64 bytes");
    block = address_at(6, 5000, 16);
    send(make(CMD_WRITE, block + 34'h10, 32));
    send(make_add(block + 34'h30, 64'h55));
    send(make(CMD_READ, block, 64));
    drain();

    $display("columns: partial writes and atomics on both granules of a column");
    for (int i = 0; i < 4; i++) begin
      block = address_at(i, 700, 4 * i);
      send(make_add(block, 64'd7));
      send(make(CMD_WRITE, block + 34'h10));
      send(make_bit_write(block + 34'h10, random.flit(), random.flit()));
      send(make_matching_cas(block));
      send(make(CMD_WRITE, block + 34'h10, 48));
      send(make_add(block + 34'h30, 64'd9));
      send(make(CMD_READ, block, 128));
    end
    drain();

    // the Locks section of the interface lets requests to the other half of a locked column run
    $display("columns: ADD and a 16-byte WRITE to the other half of a READ_LOCKed column");
    block = address_at(10, 1234, 20);
    send_wait(make(CMD_READ_LOCK, block));
    request = make_add(block + 34'h10, 64'd5);
    send(request);
    wait_answer(request, 2000, "while the other granule of its column is locked");
    request = make(CMD_WRITE, block + 34'h10);
    send(request);
    wait_answer(request, 2000, "while the other granule of its column is locked");
    send_wait(make(CMD_UNLOCK, block));
    send(make(CMD_READ, block, 32));
    drain();

    model_counterexamples();
  endtask

  // Cases found by the Murphi models, run at full size. Offsets 0x00, 0x10 and 0x20 of a block stand for the
  // models' 0x100, 0x110 and 0x120.

  task automatic hold_other_locks(int count, ref vault_request locks[$]);
    vault_request lock;
    for (int i = 0; i < count; i++) begin
      lock = make(CMD_READ_LOCK, address_at(15, 7000 + i / 8, 4 * (i % 8)));
      send_wait(lock);
      locks.push_back(lock);
    end
  endtask

  task automatic release_locks(ref vault_request locks[$]);
    foreach (locks[i]) send_wait(make(CMD_UNLOCK, locks[i].address));
    locks.delete();
  endtask

  task automatic model_counterexamples();
    vault_request lock, first, read, add, write;
    vault_request others[$];
    logic [33:0] block;

    $display("columns: waiter moved to an entry");
    block = address_at(0, 800, 0);
    send(make_add(block, 64'd1));
    lock = make(CMD_READ_LOCK, block);
    send(lock);
    send(make(CMD_WRITE, block + 34'h10, 32));
    wait_answer(lock, 3000);
    send_wait(make(CMD_WRITE_UNLOCK, block));
    send(make(CMD_READ, block, 64));
    drain();

    $display("columns: woken lock-taker finds the quota gone");
    block = address_at(0, 801, 0);
    hold_other_locks(LOCK_QUOTA - 1, others);
    inject(block + 34'h10, 1, random_flip(2));
    send(make(CMD_WRITE, block + 34'h10));
    lock = make(CMD_READ_LOCK, block);
    send(lock);
    first = make(CMD_READ_LOCK, block + 34'h20);
    send(first);
    read = make(CMD_READ, block, 48);
    send(read);
    wait_answer(first, 3000);
    expect_waiting(read, 300, "READ_LOCK 0x00 ahead of it waits for the quota");
    send_wait(make(CMD_UNLOCK, block + 34'h20));
    wait_answer(lock, 3000, "after the quota freed");
    expect_waiting(read, 300, "0x00 is locked");
    send_wait(make(CMD_UNLOCK, block));
    wait_answer(read, 3000);
    release_locks(others);
    send(make(CMD_WRITE, block, 64));
    drain();

    $display("columns: holder waits for its own WRITE 0x10 of 32 bytes");
    block = address_at(0, 802, 0);
    send_wait(make(CMD_READ_LOCK, block));
    write = make(CMD_WRITE, block + 34'h10, 32);
    send(write);
    wait_answer(write, 2000, "sent by the holder of READ_LOCK 0x00, which it does not cover");
    send_wait(make(CMD_UNLOCK, block));

    $display("columns: holder's ADD behind another requester's waiting READ");
    block = address_at(0, 803, 0);
    send_wait(make(CMD_READ_LOCK, block + 34'h20));
    read = make(CMD_READ, block, 48);
    send(read);
    add = make_add(block, 64'd1);
    send(add);
    expect_waiting(add, 300, "it overlaps an older READ that waits for the lock");
    send_wait(make(CMD_UNLOCK, block + 34'h20));
    drain();

    $display("columns: no waiter slot dependency");
    block = address_at(0, 804, 0);
    send(make(CMD_WRITE, block + 34'h10));
    send(make(CMD_READ, block, 48));
    send(make_add(block + 34'h20, 64'd1));
    drain();

    $display("columns: one entry recorded, two locks");
    block = address_at(0, 805, 0);
    inject(block, 0, random_flip(2));
    send(make(CMD_WRITE, block + 34'h10));
    send(make_add(block + 34'h20, 64'd1));
    send(make(CMD_READ, block, 48));
    drain();
    send(make(CMD_WRITE, block, 32));
    drain();

    $display("columns: no column widening");
    block = address_at(0, 806, 0);
    send(make(CMD_WRITE, block + 34'h10));
    send(make_add(block, 64'd1));
    send(make(CMD_READ, block, 32));
    drain();

    $display("columns: two WRITEs behind a READ_LOCK, then UNLOCK");
    block = address_at(0, 807, 0);
    send_wait(make(CMD_READ_LOCK, block));
    send(make(CMD_WRITE, block, 32));
    send(make(CMD_WRITE, block, 32));
    clocks(100);
    send_wait(make(CMD_UNLOCK, block));
    send(make(CMD_READ, block, 32));
    drain();

    $display("columns: READ looked up around the fixed write-back while 0x20 is locked");
    for (int delay = 0; delay < 36; delay++) begin
      block = address_at(0, 900 + delay, 0);
      send_wait(make(CMD_READ_LOCK, block + 34'h20));
      write = delay % 2 == 0 ? make(CMD_WRITE, block + 34'h10) : make_add(block, 64'(delay));
      send(write);
      while (!write.accepted) @(posedge core_clk);
      clocks(delay);
      read = make(CMD_READ, block, 48);
      send(read);
      expect_waiting(read, 80, "0x20 is locked");
      send_wait(make(CMD_UNLOCK, block + 34'h20));
      wait_answer(read, 3000);
      clocks(20);
    end

    $display("columns: waiter dispatched on one dependency");
    block = address_at(0, 808, 0);
    send_wait(make(CMD_READ_LOCK, block));
    send(make_add(block, 64'd1));
    send(make(CMD_READ, block));
    clocks(100);
    send_wait(make(CMD_WRITE_UNLOCK, block));
    drain();

    $display("columns: batch on the threshold alone");
    block = address_at(0, 809, 0);
    send_wait(make(CMD_READ_LOCK, block));
    inject(block + 34'h10, 1, random_flip(2));
    send(make_add(block + 34'h10, 64'd1));
    send(make(CMD_WRITE, block, 32));
    clocks(100);
    send_wait(make(CMD_WRITE_UNLOCK, block));
    drain();
    send(make(CMD_READ, block, 32));
    drain();
  endtask

  // write batching

  task automatic test_batching();
    vault_request writes[$];
    logic [33:0] address;
    start_vault(32);
    for (int shape = 0; shape < 3; shape++) begin
      $display("batching: %0d WRITEs to bank 5, shape %0d", queue_depth + 1, shape);
      for (int i = 0; i < queue_depth + 1; i++) begin
        case (shape)
          0: address = address_at(5, 200 + 7 * i + 100 * shape, 4 * (i % 8));
          1: address = address_at(5, 555, i % 32);
          default: address = address_at(5, 900 + i, i % 32, 16 * (i % 2));
        endcase
        writes.push_back(make(CMD_WRITE, address, shape == 2 ? 16 : shape == 1 ? 32 : 64));
      end
      foreach (writes[i]) send(writes[i]);
      foreach (writes[i]) wait_answer(writes[i], 5000, "with nothing else queued");
      foreach (writes[i]) send(make(CMD_READ, writes[i].address, writes[i].bytes()));
      drain();
      writes.delete();
    end
  endtask

  // ecc

  function automatic logic [71:0] random_flip(int bits, int word_bits = 72);
    logic [71:0] flip;
    int position;
    flip = '0;
    while ($countones(flip) < bits) begin
      position = random.below(word_bits);
      flip[position] = 1'b1;
    end
    return flip;
  endfunction

  // word 0 and 1 of the granule, word 2 and 3 of the other granule of the column
  task automatic inject(logic [33:0] granule, int word, logic [71:0] flip);
    dram_address_t mapped;
    mapped = map_address(granule, density);
    u_dram.inject(column_key(mapped.bank, mapped.row, mapped.column), 2 * int'(granule[4]) + word, flip);
    model.inject(granule, word, flip);
  endtask

  task automatic ecc_case(int operation, int place, bit loaded, int bits);
    vault_request request;
    logic [33:0] granule;
    logic [33:0] other;
    granule = address_at(4, 100 + 16 * operation + 4 * place + 2 * loaded + bits, 9 + place, 16 * (operation % 2));
    other = granule ^ 34'h10;
    case (place)
      0: inject(granule, 0, random_flip(bits));
      1: inject(granule, 1, random_flip(bits));
      default: inject(other, place - 2, random_flip(bits));
    endcase
    case (operation)
      0: request = make_add(granule, random.next());
      1: request = make_matching_cas(granule);
      2: request = make_bit_write(granule, random.flit(), random.flit());
      default: request = make(CMD_WRITE, granule);
    endcase
    send_wait(request, 4000);
    if (bits == 2 && request.answered && request.status != 3'(ST_UNCORRECTABLE))
      bench_fail($sformatf("%s on a column with an uncorrectable word answered %s", request.describe(),
                           status_name(int'(request.status))));
    clocks(50);
    send_wait(make(CMD_READ, {granule[33:5], 5'd0}, 32), 4000);
  endtask

  task automatic test_ecc();
    logic [33:0] granule;
    start_vault(32);

    $display("ecc: double-bit errors at atomic targets and in the other words of their columns");
    for (int loaded = 0; loaded < 2; loaded++) begin
      if (loaded) begin
        traffic_stop = 1'b0;
        fork
          background_reads(4, 30);
        join_none
      end
      for (int operation = 0; operation < 4; operation++)
        for (int place = 0; place < 4; place++) begin
          ecc_case(operation, place, loaded, 2);
          if (!loaded) clocks(40);
        end
      traffic_stop = 1'b1;
      drain();
    end

    $display("ecc: single-bit errors in data and check bits");
    traffic_stop = 1'b0;
    for (int operation = 0; operation < 4; operation++)
      for (int place = 0; place < 4; place++) ecc_case(operation, place, 1'b0, 1);
    for (int i = 0; i < 8; i++) begin
      granule = address_at(8, 50 + i, i);
      inject(granule, i % 2, i < 4 ? random_flip(1, 64) : 72'(1) << (64 + i));
      send_wait(make(CMD_READ, granule), 3000);
      send_wait(make(CMD_READ, granule), 3000);
    end
    drain();

    $display("ecc: a single-bit error at every position of every code word of a column");
    for (int word = 0; word < 4; word++)
      for (int position = 0; position < 72; position++) begin
        granule = address_at(position % 16, 1000 + 8 * word + position / 16, position % 32, 16 * (word / 2));
        inject(granule, word % 2, 72'(1) << position);
        send(make(CMD_READ, {granule[33:5], 5'd0}, 32));
      end
    drain();

    $display("ecc: whole-column writes over uncorrectable columns");
    for (int i = 0; i < 4; i++) begin
      granule = address_at(9, 60 + i, 4 * i);
      if (i < 2) begin
        inject(granule, i, random_flip(2));
        send_wait(make(CMD_WRITE, granule, 32 + 32 * i), 3000);
      end else begin
        send_wait(make(CMD_READ_LOCK, granule, 32), 3000);
        inject(granule + 34'h10, i - 2, random_flip(2));
        send_wait(make(CMD_WRITE_UNLOCK, granule, 32), 3000);
      end
      send_wait(make(CMD_READ, granule, 32), 3000);
    end
    drain();
  endtask

  // The interface takes read data missing at RD + RL as uncorrectable, so the late first beat must not be used as
  // the second. No column may be left with new data under valid check bits.
  task automatic test_late_data();
    vault_request request;
    logic [33:0] columns[$];
    logic [287:0] original[$];
    logic [71:0] word;
    logic [63:0] data;
    dram_address_t mapped;
    bit [31:0] key;
    start_vault(32);
    model.late_reads = 1'b1;
    $display("ecc: read data at RL + %0d", u_dram.rd_delay);
    for (int i = 0; i < 20; i++) begin
      logic [33:0] granule;
      granule = address_at(i % 16, 2000 + i, 2 * i % 32, 16 * (i % 2));
      mapped = map_address(granule, density);
      key = column_key(mapped.bank, mapped.row, mapped.column);
      columns.push_back({granule[33:5], 5'd0});
      original.push_back(u_dram.column_words(key));
      case (i % 5)
        0: request = make_add(granule, random.next());
        1: request = make_matching_cas(granule);
        2: request = make_bit_write(granule, random.flit(), random.flit());
        3: request = make(CMD_WRITE, granule);
        default: request = make(CMD_READ, granule);
      endcase
      send_wait(request, 4000);
      clocks(60);
      for (int w = 0; w < 4; w++) begin
        word = u_dram.code_word(key, w);
        if (word != original[i][72*w +: 72] && ecc_decode(word, data) != 2)
          bench_fail($sformatf("%s with late read data left word %0d of its column with new data and valid check bits",
                               request.describe(), w));
      end
    end
    u_dram.rd_delay = 0;
    model.late_reads = 1'b0;
    clocks(50);
    foreach (columns[i]) send_wait(make(CMD_READ, columns[i], 32), 3000);
    drain();
  endtask

  // core reset alone in mid-traffic

  task automatic core_reset_in_traffic(logic [33:0] written[$], logic [33:0] scratch[$]);
    vault_request first;
    logic [31:0] value;
    int credits;
    credits = u_switch.buffer_size;

    u_switch.drain_percent = 25;
    traffic_stop = 1'b0;
    fork
      random_traffic(scratch, 100000, 40, 35, 45, 15);
      begin
        forever begin
          if (traffic_stop) break;
          send(make(CMD_READ, written[random.below(written.size())], 64));
          clocks(random.range(4, 20));
        end
      end
    join_none
    clocks(random.range(600, 900));
    while (u_switch.buffer_count == 0) @(posedge core_clk);

    $display("core_reset: reset in cycle %0d with %0d flits in the switch buffer, %0d requests open", cycle,
             u_switch.buffer_count, model.open_requests());
    traffic_stop = 1'b1;
    @(posedge core_clk);
    core_rst_n <= 1'b0;
    fork
      begin
        clocks(40);
        register_read(REG_CREDIT, value, 1'b1);
        register_expect(REG_DENSITY, density_value(density));
      end
    join
    clocks(10);

    // a request presented in the first cycle after the reset ends
    @(negedge core_clk);
    u_switch.gap_percent = 0;
    first = make(CMD_READ, written[0], 64);
    send(first);
    @(posedge core_clk);
    core_rst_n <= 1'b1;
    @(posedge core_clk);
    if (!sw_req_valid) bench_fail("the request after the reset was not presented in the first cycle");
    u_switch.gap_percent = 10;

    wait_ready();
    register_expect(REG_CREDIT, 32'd0);
    while (u_switch.buffer_count > 0) @(posedge core_clk);
    clocks(20);
    register_expect(REG_CREDIT, 32'd0);
    register_expect(REG_STATUS, 32'h1, 32'h3);

    // hold the switch so that the vault must stop at exactly the loaded credits
    u_switch.hold_drain = 1'b1;
    load_credits(credits);
    register_expect(REG_STATUS, 32'h3, 32'h3);
    clocks(200);
    u_switch.hold_drain = 1'b0;
    u_switch.drain_percent = 60;
    wait_answer(first, 3000, "presented in the first cycle after the reset");
    drain();
  endtask

  task automatic test_core_reset();
    logic [33:0] written[$];
    logic [33:0] scratch[$];
    logic [33:0] address;
    pick_custom_config();
    start_vault(8);

    $display("core_reset: data written before the resets");
    for (int i = 0; i < 48; i++) begin
      address = random_block() + 34'(64 * random.below(2));
      written.push_back(address);
      send(make(CMD_WRITE, address, 64));
    end
    drain();
    clocks(300);
    model.mark_epoch();
    for (int i = 0; i < 6; i++) scratch.push_back(address_at(i * 3 % 16, 50 + i % 2, 4 * i));

    for (int round = 0; round < 2; round++) core_reset_in_traffic(written, scratch);

    $display("core_reset: data after the resets");
    foreach (written[i]) send(make(CMD_READ, written[i], 64));
    drain();
    traffic_stop = 1'b0;
    random_traffic(scratch, 400, 30, 40, 40, 20);
    drain();

    reset_after_act(written[0]);
  endtask

  // At the nominal clocks the resend of the copied registers after a core reset takes longer than the largest
  // tRAS, so no reset there tells the start-up wait from none. This one runs core_clk at a quarter of the APB
  // rate, where the resend is short, and resets the core right after an ACT with tRAS at its maximum.
  task automatic reset_after_act(logic [33:0] written_block);
    vault_request request;
    logic [33:0] address;
    real nominal;
    real slow;
    longint act_cycle;
    int acts;
    int credits;
    credits = u_switch.buffer_size;
    slow = 40.0;

    $display("core_reset: a row opened just before a reset, tRAS 255, core_clk at %0.1f ns", slow);
    clocks(300);
    timing.tras = 255;
    timing.trc = 255;
    register_write(REG_TIMING1, timing1_value(timing));
    use_config();

    nominal = core_period;
    core_period = slow;
    clocks(4);

    // open a row and reset
    u_switch.gap_percent = 0;
    address = address_at(7, 2500, 3);
    request = make(CMD_READ, address, 32);
    acts = u_dram.command_count[DRAM_ACT];
    send(request);
    while (u_dram.command_count[DRAM_ACT] == acts) @(posedge core_clk);
    act_cycle = u_dram.last_act[7];
    core_rst_n <= 1'b0;
    clocks(6);
    core_rst_n <= 1'b1;
    clocks(4);
    wait_ready();
    $display("core_reset: ACT in cycle %0d, PREA %0d cycles later", act_cycle, u_dram.last_pre[7] - act_cycle);
    load_credits(credits);

    // back to speed
    core_period = nominal;
    u_switch.gap_percent = 10;
    send_wait(make(CMD_READ, address, 32));
    send_wait(make(CMD_READ, written_block, 64));
  endtask

  // timing rules across a core reset

  task automatic reset_and_restart(int low_cycles);
    core_rst_n <= 1'b0;
    clocks(low_cycles);
    core_rst_n <= 1'b1;
    wait_ready();
    while (u_switch.buffer_count > 0) @(posedge core_clk);
    load_credits(u_switch.buffer_size);
  endtask

  // Sign-off caps the bench at twelve runs, so this follows the core reset test on its running vault, which
  // takes the new timing while idle and then a core reset.
  task automatic test_reset_refresh();
    longint ref_cycle;
    int refs, reads, writes, first_bank;
    real nominal;
    drain();
    timing.trfc = 600;
    timing.trefi = 2400;
    timing.refresh_en = 1'b1;
    configure();
    use_config();
    clocks(800);
    reset_and_restart(4);

    $display("reset_refresh: core reset in the cycle after a REF, tRFC %0d, tREFI %0d", timing.trfc, timing.trefi);
    refs = u_dram.command_count[DRAM_REF];
    while (u_dram.command_count[DRAM_REF] == refs) @(posedge core_clk);
    ref_cycle = u_dram.last_ref;
    reset_and_restart(4);
    $display("reset_refresh: REF in cycle %0d, start-up REF %0d cycles later", ref_cycle, u_dram.last_ref - ref_cycle);
    for (int i = 0; i < 16; i++) send(make(CMD_READ, address_at(i, 100 + i, 2 * i), 64));
    drain();

    // At the rated clocks the resend of the copied registers outlasts every rule of the table, so the bursts run
    // with core_clk at a quarter of the APB rate, where the start-up wait alone must keep the rules.
    nominal = core_period;
    for (int round = 0; round < 3; round++) begin
      if (round == 0) begin
        timing.tras = 200;
        timing.twr = 255;
        timing.twtr = 255;
        timing.trrd = 60;
      end else begin
        timing.tras = 30;
        timing.twr = 14;
        timing.twtr = 7;
        timing.trrd = 255;
      end
      timing.trc = 255;
      timing.trtp = 255;
      timing.trfc = 20;
      $display("reset_refresh: core reset right after a RD and a WR, core_clk at 40 ns, tRAS %0d, tRC %0d, tRTP %0d, %s",
               timing.tras, timing.trc, timing.trtp,
               $sformatf("tWR %0d, tWTR %0d, tRRD %0d", timing.twr, timing.twtr, timing.trrd));

      // software changes timing only while the vault is idle, and the wait lets every rule of the old set run out
      core_period = nominal;
      register_write(REG_TIMING1, timing1_value(timing));
      register_write(REG_TIMING2, timing2_value(timing));
      use_config();
      clocks(800);
      core_period = 40.0;
      clocks(4);

      // from the second round on the burst stays in one bank, since with tRRD long a second bank would push its
      // RDs far ahead of the reset
      reads = u_dram.command_count[DRAM_RD];
      writes = u_dram.command_count[DRAM_WR];
      send(make(CMD_READ, address_at(3, 200 + round, 8), 64));
      send(make(CMD_WRITE, address_at(round == 0 ? 5 : 3, 200 + round, 12), 32));
      while (u_dram.command_count[DRAM_RD] < reads + 2 || u_dram.command_count[DRAM_WR] < writes + 1)
        @(posedge core_clk);
      $display("reset_refresh: reset in cycle %0d, last ACT %0d, RD %0d, WR %0d", cycle,
               u_dram.last_act[5] > u_dram.last_act[3] ? u_dram.last_act[5] : u_dram.last_act[3], u_dram.last_rd_any,
               u_dram.last_wr_any);
      reset_and_restart(4);

      // after the start-up the bank of the burst is asked for first, for tRC, or in the last round another bank,
      // for tRRD
      first_bank = round == 2 ? 5 : 3;
      send(make(CMD_READ, address_at(first_bank, 210 + round, 8), 32));
      send(make(CMD_READ, address_at(8 - first_bank, 210 + round, 12), 32));
      send(make(CMD_WRITE, address_at(3, 210 + round, 16), 32));
      drain();
    end
    core_period = nominal;
  endtask

  // answered read-modify-writes across a core reset

  int rmw_judged = 0;
  int rmw_undefined = 0;

  function automatic logic [127:0] rmw_result(vault_request request, logic [127:0] value);
    case (request.command)
      CMD_ADD:       value[63:0] = value[63:0] + request.data[0][63:0];
      CMD_CAS:       if (value[63:0] == request.data[0][63:0]) value[63:0] = request.data[0][127:64];
      CMD_BIT_WRITE: value = (value & ~request.data[1]) | (request.data[0] & request.data[1]);
      default:       value = request.data[0];
    endcase
    return value;
  endfunction

  // The granule is touched by this request alone, so its value after the reset depends on no request that the
  // reset cut. The READs around it keep the vault busy, so that the write-back is parked for a later batch.
  task automatic rmw_before_reset(logic [3:0] command, int attempt, int delay);
    vault_request rmw, check;
    logic [33:0] granule;
    logic [127:0] old_value, new_value;
    bit [31:0] column;
    longint write_cycle;
    string write_text;
    granule = address_at(attempt % 16, 3000 + attempt, (5 * attempt) % 32, 16 * (attempt % 2));
    column = column_of(granule);
    old_value = {model.word_value(granule, 1), model.word_value(granule, 0)};
    case (command)
      CMD_ADD:       rmw = make_add(granule, random.next());
      CMD_CAS:       rmw = make_cas(granule, old_value[63:0], random.next());
      CMD_BIT_WRITE: rmw = make_bit_write(granule, random.flit(), random.flit());
      default:       rmw = make(CMD_WRITE, granule);
    endcase
    new_value = rmw_result(rmw, old_value);

    for (int i = 0; i < 20; i++) send(make(CMD_READ, random_block(), 64));
    send(rmw);
    for (int i = 0; i < 20; i++) send(make(CMD_READ, random_block(), 64));
    wait_answer(rmw, 4000);
    if (!rmw.answered) return;
    clocks(delay);
    reset_and_restart(4);

    // a WR cut by the reset leaves its column undefined, so that attempt says nothing about the data
    write_cycle = u_dram.column_wr.exists(column) ? u_dram.column_wr[column] : -1;
    if (write_cycle > rmw.accept_cycle) write_text = $sformatf("its column written in cycle %0d", write_cycle);
    else write_text = "no WR of its column before the reset";
    if (u_dram.column_cut.exists(column) && u_dram.column_cut[column] > rmw.accept_cycle) begin
      rmw_undefined++;
      $display("reset_rmw: %s answered in cycle %0d, its WR in cycle %0d cut by the reset %0d cycles later",
               rmw.describe(), rmw.response_cycle, u_dram.column_cut[column], delay);
      drain();
      return;
    end

    check = make(CMD_READ, granule);
    send_wait(check);
    drain();
    if (!check.answered) return;
    rmw_judged++;
    if (int'(check.status) != ST_OK || check.response_data.size() != 1 || check.response_data[0] != new_value)
      bench_fail($sformatf("%s after a core reset: %s 0x%h, expected 0x%h from %s answered in cycle %0d, %s, 0x%h before",
                           check.describe(), status_name(int'(check.status)),
                           check.response_data.size() > 0 ? check.response_data[0] : 128'h0, new_value, rmw.describe(),
                           rmw.response_cycle, write_text, old_value));
  endtask

  // A reset at once can cut the beats of a write-back issued just before the response. A reset WL + 2 cycles
  // later leaves whole every WR issued before the response, so those attempts are always judged.
  task automatic test_reset_rmw();
    logic [3:0] commands[4] = '{CMD_ADD, CMD_CAS, CMD_BIT_WRITE, CMD_WRITE};
    int delays[2];
    drain();
    timing = DEFAULT_TIMING;
    configure();
    use_config();
    clocks(800);
    u_switch.buffer_size = 255;
    reset_and_restart(4);
    delays = '{0, timing.wl + 2};
    for (int round = 0; round < 2; round++)
      foreach (commands[i])
        foreach (delays[j]) begin
          $display("reset_rmw: %s in round %0d, core reset %0d cycles after its response", command_name(commands[i]),
                   round, delays[j]);
          rmw_before_reset(commands[i], 8 * round + 2 * i + j, delays[j]);
        end
    $display("reset_rmw: %0d attempts judged, %0d with the write-back cut by the reset", rmw_judged, rmw_undefined);
    if (rmw_judged == 0) bench_fail("reset_rmw: every write-back was cut by the reset, so no attempt was judged");
  endtask

  // APB reset alone in mid-traffic

  task automatic test_apb_reset();
    logic [33:0] blocks[$];
    logic [31:0] value;
    int ready_seen;
    pick_custom_config();
    start_vault(16);
    for (int i = 0; i < 8; i++) blocks.push_back(address_at(2 * i, 300 + i, 4 * i));

    traffic_stop = 1'b0;
    fork
      random_traffic(blocks, 3000, 30, 40, 40, 20);
    join_none
    clocks(1500);

    $display("apb_reset: APB reset in cycle %0d", cycle);
    @(posedge apb_clk);
    apb_rst_n <= 1'b0;
    u_apb.probe(REG_ID, 6, ready_seen);
    if (ready_seen > 0) bench_fail("apb_pready high while apb_rst_n is low");
    @(posedge apb_clk);
    apb_rst_n <= 1'b1;
    register_access(1'b0, REG_DENSITY, 32'd0, value, 1'b0, 1'b1);
    if (value != density_value(DEFAULT_DENSITY))
      bench_fail($sformatf("DENSITY reads 0x%08h in the first access after the APB reset, expected its reset value",
                           value));
    register_expect(REG_TIMING0, timing0_value(DEFAULT_TIMING));
    register_expect(REG_REFRESH, refresh_value(DEFAULT_TIMING));
    register_expect(REG_STATUS, 32'h3, 32'h3);
    register_read(REG_CREDIT, value);
    if (int'(value) > u_switch.buffer_size)
      bench_fail($sformatf("CREDIT reads %0d after the APB reset, above the %0d loaded", value, u_switch.buffer_size));

    // the core still runs on its copy of the custom density and timing
    clocks(3000);
    traffic_stop = 1'b1;
    drain();
    traffic_stop = 1'b0;
    foreach (blocks[i]) send(make(CMD_READ, blocks[i], 128));
    drain();
  endtask

  // register map, error counters, lock status and malformed requests

  task automatic test_registers();
    logic [31:0] value;
    logic [33:0] granule;
    logic [33:0] block;
    vault_request request;
    logic [11:0] unmapped[$] = '{12'h008, 12'h00C, 12'h014, 12'h01C, 12'h034, 12'h03C, 12'h04C, 12'h054, 12'h060,
                                 12'h100, 12'h800, 12'hFFC};
    use_config();
    release_apb_reset();

    $display("registers: accesses while the core is in reset");
    register_read(REG_STATUS, value, 1'b1);
    register_read(REG_CREDIT, value, 1'b1);
    register_expect(REG_ID, 32'h5643_0001);
    @(posedge core_clk);
    core_rst_n <= 1'b1;
    repeat (5) @(posedge apb_clk);
    register_expect(REG_STATUS, 32'h0, 32'h1);
    wait_ready();

    $display("registers: reset values");
    register_expect(REG_ID, 32'h5643_0001);
    register_expect(REG_STATUS, 32'h1);
    register_expect(REG_DENSITY, 32'h000A_0E05);
    register_expect(REG_TIMING0, 32'h090D_0D0D);
    register_expect(REG_TIMING1, 32'h070E_2B1E);
    register_expect(REG_TIMING2, 32'h0090_0407);
    register_expect(REG_REFRESH, 32'h0001_0DB6);
    register_expect(REG_CREDIT, 32'h0);
    register_expect(REG_ECC_CORRECTED, 32'h0);
    register_expect(REG_ECC_UNCORRECTABLE, 32'h0);
    register_expect(REG_ERROR_ADDRESS, 32'h0);
    register_expect(REG_LOCK_STATUS, 32'h0);

    $display("registers: unmapped addresses");
    foreach (unmapped[i]) begin
      register_read(unmapped[i], value, 1'b1);
      register_write(unmapped[i], 32'hFFFF_FFFF, 1'b1);
    end

    $display("registers: writes outside a field's range");
    register_write(REG_DENSITY, 32'h000A_0E02, 1'b1);
    register_write(REG_DENSITY, 32'h000A_0E08, 1'b1);
    register_write(REG_DENSITY, 32'h000A_0905, 1'b1);
    register_write(REG_DENSITY, 32'h000A_1105, 1'b1);
    register_write(REG_DENSITY, 32'h0009_0E05, 1'b1);
    register_write(REG_DENSITY, 32'h0014_0E05, 1'b1);
    register_write(REG_TIMING0, 32'h090D_0D00, 1'b1);
    register_write(REG_TIMING0, 32'h0907_0D0D, 1'b1);
    register_write(REG_TIMING0, 32'h0919_0D0D, 1'b1);
    register_write(REG_TIMING0, 32'h030D_0D0D, 1'b1);
    register_write(REG_TIMING0, 32'h0C0D_0D0D, 1'b1);
    register_write(REG_TIMING1, 32'h070E_2B00, 1'b1);
    register_write(REG_TIMING2, 32'h0090_0007, 1'b1);
    register_write(REG_TIMING2, 32'h0000_0407, 1'b1);
    register_write(REG_REFRESH, 32'h0001_00FF, 1'b1);
    register_expect(REG_DENSITY, 32'h000A_0E05);
    register_expect(REG_TIMING0, 32'h090D_0D0D);
    register_expect(REG_TIMING1, 32'h070E_2B1E);
    register_expect(REG_TIMING2, 32'h0090_0407);
    register_expect(REG_REFRESH, 32'h0001_0DB6);

    $display("registers: writes to read-only registers");
    register_write(REG_ID, 32'h0);
    register_write(REG_STATUS, 32'h0);
    register_write(REG_ERROR_ADDRESS, 32'hFFFF_FFFF);
    register_write(REG_LOCK_STATUS, 32'hFFFF_FFFF);
    register_expect(REG_ID, 32'h5643_0001);
    register_expect(REG_STATUS, 32'h1);
    register_expect(REG_ERROR_ADDRESS, 32'h0);
    register_expect(REG_LOCK_STATUS, 32'h0);

    $display("registers: writes at the ends of the ranges");
    register_write(REG_DENSITY, 32'h0011_1007);
    register_expect(REG_DENSITY, 32'h0011_1007);
    register_write(REG_DENSITY, 32'h0008_0A03);
    register_expect(REG_DENSITY, 32'h0008_0A03);
    register_write(REG_DENSITY, 32'h000A_0E05);
    register_write(REG_REFRESH, 32'h0001_0100);
    register_expect(REG_REFRESH, 32'h0001_0100);
    register_write(REG_REFRESH, 32'h0001_0DB6);

    $display("registers: credits");
    load_credits(16);
    register_expect(REG_CREDIT, 32'd16);
    register_expect(REG_STATUS, 32'h3);

    // The switch returns no credit, so once the vault's credits are spent every response waits and each request
    // keeps its slot. A held READ_LOCK and 56 waiting WRITEs leave 8 slots, 4 of them kept for the unlock channel.
    $display("registers: UNLOCK with 56 request slots held by responses that wait for credits");
    begin
      vault_request held[$];
      int spare;
      block = address_at(7, 1414, 8);
      send_wait(make(CMD_READ_LOCK, block));
      while (u_switch.buffer_count > 0) @(posedge core_clk);
      clocks(20);
      u_switch.hold_drain = 1'b1;
      register_read(REG_CREDIT, value);
      spare = int'(value[7:0]);
      for (int i = 0; i < spare + 56; i++) begin
        request = make(CMD_WRITE, address_at(i % 16, 1500 + i / 16, 4 * (i % 8)), 32);
        send(request);
        held.push_back(request);
      end
      foreach (held[i]) while (!held[i].accepted) @(posedge core_clk);
      clocks(400);
      register_expect(REG_LOCK_STATUS, 32'h0000_0101, 32'h0000_3F3F);
      send(make(CMD_UNLOCK, block));
      for (int poll = 0; poll < 20; poll++) begin
        register_read(REG_LOCK_STATUS, value);
        if (value[13:8] == 6'd0) break;
      end
      if (value[13:8] != 6'd0)
        bench_fail("an UNLOCK did not release its READ_LOCK while 56 request slots were held");
      u_switch.hold_drain = 1'b0;
      drain();
    end

    $display("registers: error counters and error address");
    for (int i = 0; i < 3; i++) begin
      granule = address_at(i, 10 + i, i, 16);
      inject(granule, 1, random_flip(1));
      send_wait(make(CMD_READ, {granule[33:5], 5'd0}, 32));
    end
    register_expect(REG_ECC_CORRECTED, 32'd3);
    for (int i = 0; i < 2; i++) begin
      granule = address_at(5 + i, 20 + i, 4 + i, 16 * i);
      inject(granule, i, random_flip(2));
      send_wait(make(CMD_READ, {granule[33:5], 5'd0}, 32));
    end
    register_expect(REG_ECC_UNCORRECTABLE, 32'd2);
    register_expect(REG_ERROR_ADDRESS, {2'b00, granule[33:4]});
    register_write(REG_ECC_CORRECTED, 32'd0);
    register_expect(REG_ECC_CORRECTED, 32'd0);
    register_write(REG_ECC_UNCORRECTABLE, 32'hFFFF_FFFF);
    register_expect(REG_ECC_UNCORRECTABLE, 32'd0);

    $display("registers: lock status");
    block = address_at(9, 99, 12);
    send_wait(make(CMD_READ_LOCK, block));
    send_wait(make(CMD_READ_LOCK, block + 34'h20, 32));
    send_wait(make(CMD_READ_LOCK, block + 34'h50, 48));
    register_expect(REG_LOCK_STATUS, 32'h0000_0303, 32'h0000_3F3F);
    send_wait(make(CMD_UNLOCK, block));
    send_wait(make(CMD_WRITE_UNLOCK, block + 34'h20, 32));
    send_wait(make(CMD_WRITE_UNLOCK, block + 34'h50, 48));
    register_expect(REG_LOCK_STATUS, 32'h0, 32'h0000_3F3F);

    $display("registers: unlocks that name no held READ_LOCK");
    send_wait(make(CMD_UNLOCK, block));
    send_wait(make(CMD_WRITE_UNLOCK, block + 34'h40, 64));
    send_wait(make(CMD_READ_LOCK, block, 32));
    send_wait(make(CMD_UNLOCK, block));
    request = make(CMD_READ, block);
    send(request);
    expect_waiting(request, 200, "a READ_LOCK of 32 bytes still holds it after an UNLOCK of 16 bytes");
    send_wait(make(CMD_WRITE_UNLOCK, block, 32));
    wait_answer(request, 2000);
    send(make(CMD_READ, block, 128));
    drain();

    $display("registers: back-to-back bursts on both channels while no response can leave");
    u_switch.gap_percent = 0;
    u_switch.hold_drain = 1'b1;
    block = address_at(12, 1212, 20);
    for (int i = 0; i < 40; i++) begin
      send(make(CMD_UNLOCK, block + 34'(16 * (i % 8))));
      if (i % 2 == 0) send(make(CMD_WRITE_UNLOCK, block, 64));
      send(make(i % 2 ? CMD_WRITE : CMD_READ, block + 34'h40, 32));
    end
    clocks(400);
    u_switch.hold_drain = 1'b0;
    u_switch.gap_percent = 10;
    drain();

    $display("registers: malformed requests on both channels");
    block = address_at(13, 1313, 24);
    for (int kind = 0; kind < MALFORMED_KINDS; kind++) send_wait(make_malformed(block, kind));
    for (int i = 0; i < 40; i++) send(make_malformed(block, random.below(MALFORMED_KINDS)));
    send(make(CMD_READ, block, 128));
    drain();
  endtask

  // collisions over a small region with every command

  task automatic locker(logic [33:0] blocks[$], int rounds);
    vault_request lock;
    logic [33:0] address;
    int bytes;
    for (int round = 0; round < rounds && !traffic_stop; round++) begin
      bytes = random.percent(50) ? 16 : 32;
      address = blocks[random.below(blocks.size())] + 34'(bytes * random.below(128 / bytes));
      lock = make(CMD_READ_LOCK, address, bytes);
      send_wait(lock, 20000);
      clocks(random.range(20, 200));
      if (bytes == 16 && random.percent(50)) send_wait(make(CMD_UNLOCK, address));
      else send_wait(make(CMD_WRITE_UNLOCK, address, bytes));
    end
    threads_running--;
  endtask

  // unlocks that can never match a READ_LOCK of the lockers
  task automatic stray_unlocks(logic [33:0] locked_blocks[$], logic [33:0] free_blocks[$]);
    vault_request request;
    while (!traffic_stop) begin
      clocks(random.range(50, 150));
      if (random.percent(50))
        request = make(CMD_UNLOCK, free_blocks[random.below(free_blocks.size())] + 34'(16 * random.below(8)));
      else request = make(CMD_WRITE_UNLOCK, locked_blocks[random.below(locked_blocks.size())] + 34'h20, 48);
      send(request);
    end
  endtask

  task automatic test_mixed();
    logic [33:0] locked_blocks[$];
    logic [33:0] free_blocks[$];
    logic [33:0] all_blocks[$];
    vault_request first, second, request;
    logic [33:0] block;
    int requests;
    requests = 1500;
    if (seed % 2 == 0) begin
      u_switch.gap_percent = 30;
      u_switch.drain_percent = 40;
      start_vault(8);
    end else start_vault(32);

    locked_blocks.push_back(address_at(2, 40, 0));
    locked_blocks.push_back(address_at(2, 40, 4));
    locked_blocks.push_back(address_at(2, 41, 8));
    locked_blocks.push_back(address_at(9, 40, 0));
    free_blocks.push_back(address_at(2, 40, 8));
    free_blocks.push_back(address_at(2, 42, 0));
    free_blocks.push_back(address_at(9, 41, 12));
    all_blocks = {locked_blocks, free_blocks};

    $display("mixed: a write that covers two locked columns");
    block = locked_blocks[0];
    first = make(CMD_READ_LOCK, block);
    second = make(CMD_READ_LOCK, block + 34'h20, 32);
    send_wait(first);
    send_wait(second);
    request = make(CMD_WRITE, block, 64);
    send(request);
    expect_waiting(request, 200, "both of its columns are locked");
    send_wait(make(CMD_UNLOCK, block));
    expect_waiting(request, 200, "its second column is still locked");
    send_wait(make(CMD_WRITE_UNLOCK, block + 34'h20, 32));
    wait_answer(request, 3000);
    send(make(CMD_READ, block, 128));
    drain();

    $display("mixed: atomics on both granules of a column");
    block = locked_blocks[1];
    for (int i = 0; i < 4; i++) begin
      send(make_add(block + 34'h40, 64'(i + 1)));
      send(make_add(block + 34'h50, 64'(i + 3)));
      send(make_matching_cas(block + 34'h40));
      send(make_bit_write(block + 34'h50, random.flit(), random.flit()));
    end
    send(make(CMD_READ, block + 34'h40, 32));
    drain();

    $display("mixed: %0d random requests with lockers", requests);
    traffic_stop = 1'b0;
    threads_running = 3;
    for (int i = 0; i < 3; i++)
      fork
        locker(locked_blocks, 1000);
      join_none
    fork
      stray_unlocks(locked_blocks, free_blocks);
    join_none
    random_traffic(all_blocks, requests, 24, 30, 35, 32);
    traffic_stop = 1'b1;
    while (threads_running > 0) @(posedge core_clk);
    drain();
    foreach (all_blocks[i]) send(make(CMD_READ, all_blocks[i], 128));
    drain();
  endtask

  // run

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("queue_depth=%d", queue_depth));
    void'($value$plusargs("watchdog=%d", watchdog_limit));
    trace = $test$plusargs("trace");
    random = new(longint'(seed) * 1000003 + longint'(test_name.len()) * 7919 + longint'(test_name[0]));
    u_switch.random = new(longint'(seed) * 31 + 17);
    $display("test %s, seed %0d, core_clk %0.3f ns", test_name, seed, core_period);

    case (test_name)
      "workload":   test_workload();
      "atomic":     test_atomic();
      "locks":      test_locks();
      "columns":    test_columns();
      "batching":   test_batching();
      "ecc":        if (u_dram.rd_delay > 0) test_late_data(); else test_ecc();
      "core_reset": begin
        test_core_reset();
        test_reset_refresh();
        test_reset_rmw();
      end
      "apb_reset":  test_apb_reset();
      "registers":  test_registers();
      "mixed":      test_mixed();
      default:      bench_fail($sformatf("unknown test %s", test_name));
    endcase

    drain();
    clocks(20);
    $display("%s: %0d responses checked, %0d requests sent, %0d ACT, %0d RD, %0d WR, %0d REF, switch buffer peak %0d",
             test_name, model.checked_responses, serial, u_dram.command_count[DRAM_ACT], u_dram.command_count[DRAM_RD],
             u_dram.command_count[DRAM_WR], u_dram.command_count[DRAM_REF], u_switch.buffer_peak);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d failures", failures);
    $finish;
  end

endmodule
