module request_channel #(
  parameter UNLOCK_CHANNEL = 0
) (
  input          clk,
  input          rst_n,
  input          scan_en,
  input          init_done,

  // switch port
  input          sw_valid,
  output         sw_ready,
  input  [127:0] sw_flit,

  // address map
  input  [2:0]   col_shift,
  input  [6:0]   col_mask,
  input  [3:0]   bank_offset,
  input  [15:0]  row_low_mask,
  input  [11:0]  capacity_mask,

  // slots
  input          slot_available,
  input  [5:0]   slot_id,
  input          response_slot_available,
  input  [4:0]   response_slot_id,
  output         needs_response_slot,

  // descriptor port
  output         desc_request,
  input          desc_grant,
  output         header_accept,
  output [6:0]   desc_addr,
  output [63:0]  desc_data,

  // buffer write stage
  output         stage_request,
  input          stage_grant,
  input          stage_holds_own,
  output         stage_operand,
  output [8:0]   stage_addr,
  output [127:0] head_flit,

  // lookup
  output         present,
  input          take,
  output [5:0]   lk_id,
  output [3:0]   lk_cmd,
  output         lk_bad,
  output         lk_rmw,
  output [3:0]   lk_bank,
  output [15:0]  lk_row,
  output [6:0]   lk_col,
  output [1:0]   lk_ncol,
  output [7:0]   lk_gmask
);

  // port register
  reg          port_valid;
  reg  [127:0] port_flit;
  reg          ready;
  reg          taken;

  // the pins see only the flops, so valid is sampled without reset and qualified by taken
  always @(posedge clk) begin
    port_valid <= sw_valid;
    port_flit <= sw_flit;
  end

  assign sw_ready = ready;

  wire arrival = port_valid & taken;

  // skid buffer
  reg  [1:0]   skid_full;
  reg          skid_head;
  reg  [127:0] skid_data_0;
  reg  [127:0] skid_data_1;
  wire         skid_clk_0;
  wire         skid_clk_1;

  wire         skid_empty = skid_full == 2'b00;
  wire         head_valid = !skid_empty | arrival;
  wire [127:0] skid_head_data = skid_head ? skid_data_1 : skid_data_0;

  assign head_flit = skid_empty ? port_flit : skid_head_data;

  wire pop;

  wire skid_pop = pop & !skid_empty;
  wire skid_push = arrival & !(pop & skid_empty);
  wire skid_tail = skid_empty ? skid_head : !skid_head;

  wire [1:0] skid_clear = skid_pop ? (skid_head ? 2'b10 : 2'b01) : 2'b00;
  wire [1:0] skid_set = skid_push ? (skid_tail ? 2'b10 : 2'b01) : 2'b00;
  wire [1:0] skid_full_next = (skid_full & ~skid_clear) | skid_set;

  // two flits can still arrive after ready falls: one in the port register and one on the pins
  wire ready_next = init_done & ((skid_full_next == 2'b00) | ((skid_full_next != 2'b11) & !ready));

  always @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      taken <= 1'b0;
      skid_full <= 2'b00;
      skid_head <= 1'b0;
    end else begin
      ready <= ready_next;
      taken <= ready;
      skid_full <= skid_full_next;
      if (skid_pop)
        skid_head <= !skid_head;
    end
  end

  // free entries load the port flit every cycle
  clock_gate u_skid_gate_0 (
    .clk       (clk),
    .enable    (!skid_full[0]),
    .scan_en   (scan_en),
    .gated_clk (skid_clk_0)
  );

  clock_gate u_skid_gate_1 (
    .clk       (clk),
    .enable    (!skid_full[1]),
    .scan_en   (scan_en),
    .gated_clk (skid_clk_1)
  );

  always @(posedge skid_clk_0) begin
    skid_data_0 <= port_flit;
  end

  always @(posedge skid_clk_1) begin
    skid_data_1 <= port_flit;
  end

  // header fields
  wire [3:0]  command = head_flit[3:0];
  wire [2:0]  length = head_flit[6:4];
  wire [10:0] tag = head_flit[17:7];
  wire [33:0] address = head_flit[51:18];

  wire [2:0] first_granule = address[6:4];
  wire [3:0] last_granule = {1'b0, first_granule} + {1'b0, length};

  wire is_read = command == 4'd0;
  wire is_write = command == 4'd1;
  wire is_read_lock = command == 4'd2;
  wire is_write_unlock = command == 4'd3;
  wire is_unlock = command == 4'd4;
  wire is_add = command == 4'd5;
  wire is_cas = command == 4'd6;
  wire is_bit_write = command == 4'd7;

  // checks
  wire unlock_command = is_write_unlock | is_unlock;
  wire wrong_channel = UNLOCK_CHANNEL ? !unlock_command : unlock_command;
  wire one_granule = is_unlock | is_add | is_cas | is_bit_write;
  wire misaligned = address[3:0] != 4'd0;
  wire crossing = last_granule[3];
  wire bad_length = one_granule & (length != 3'd0);
  wire beyond_capacity = (address[33:22] & capacity_mask) != 12'd0;

  wire malformed = command[3] | wrong_channel | misaligned | crossing | bad_length | beyond_capacity;

  assign needs_response_slot = !malformed & (is_read | is_read_lock | is_add | is_cas | is_bit_write);

  // data flits, also for a malformed request
  reg [3:0] flit_count;

  always @(*) begin
    case (command)
      4'd1, 4'd3: flit_count = {1'b0, length} + 4'd1;
      4'd5, 4'd6: flit_count = 4'd1;
      4'd7: flit_count = 4'd2;
      default: flit_count = 4'd0;
    endcase
  end

  // address map
  wire [19:0] above_column;

  genvar bit_index;
  generate
    for (bit_index = 0; bit_index < 20; bit_index = bit_index + 1) begin : g_above_column
      wire [4:0] window = address[8 + bit_index +: 5];
      assign above_column[bit_index] = window[col_shift];
    end
  endgenerate

  // the row skips the bank field
  wire [3:0]  bank = above_column[{1'b0, bank_offset} +: 4];
  wire [15:0] row = (above_column[15:0] & row_low_mask) | (above_column[19:4] & ~row_low_mask);
  wire [6:0]  column = address[11:5] & col_mask;

  wire [7:0] granule_mask = (8'hff << first_granule) & (8'hff >> (3'd7 - last_granule[2:0]));
  wire [1:0] column_count = last_granule[2:1] - first_granule[2:1];
  wire       partial = first_granule[0] | !last_granule[0];
  wire       rmw = is_add | is_cas | is_bit_write | ((is_write | is_write_unlock) & partial);

  // request register
  reg        busy;
  reg        word0_pending;
  reg [3:0]  flits_left;
  reg [5:0]  id;
  reg [4:0]  response_slot;
  reg [10:0] request_tag;
  reg [3:0]  request_command;
  reg [2:0]  request_length;
  reg        bad;
  reg        request_rmw;
  reg [3:0]  request_bank;
  reg [15:0] request_row;
  reg [6:0]  request_column;
  reg [1:0]  request_ncol;
  reg [7:0]  request_gmask;
  reg [2:0]  write_granule;

  wire expect_header = !busy | take;
  wire header_request = head_valid & expect_header & slot_available & (response_slot_available | !needs_response_slot);

  assign desc_request = word0_pending | header_request;
  assign header_accept = header_request & desc_grant;

  wire data_phase = flits_left != 4'd0;
  wire data_pop = head_valid & data_phase & (bad | stage_grant);
  wire last_data = flits_left == 4'd1;

  assign pop = header_accept | data_pop;

  assign stage_request = head_valid & data_phase & !bad;
  assign stage_operand = (request_command == 4'd5) | (request_command == 4'd6) | ((request_command == 4'd7) & last_data);
  assign stage_addr = {id, write_granule};

  assign present = busy & !word0_pending & !data_phase & !stage_holds_own;

  always @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      word0_pending <= 1'b0;
      flits_left <= 4'd0;
    end else begin
      if (header_accept) begin
        busy <= 1'b1;
        word0_pending <= 1'b1;
        flits_left <= flit_count;
      end else begin
        if (take)
          busy <= 1'b0;
        if (desc_grant)
          word0_pending <= 1'b0;
        if (data_pop)
          flits_left <= flits_left - 4'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (header_accept) begin
      id <= slot_id;
      response_slot <= needs_response_slot ? response_slot_id : 5'd0;
      request_tag <= tag;
      request_command <= command;
      request_length <= length;
      bad <= malformed;
      request_rmw <= rmw;
      request_bank <= bank;
      request_row <= row;
      request_column <= column;
      request_ncol <= column_count;
      request_gmask <= granule_mask;
      write_granule <= first_granule;
    end else if (data_pop & !stage_operand) begin
      write_granule <= write_granule + 3'd1;
    end
  end

  // descriptors: word 2*id+1 from the header, word 2*id a cycle later
  wire [63:0] word0 = {41'd0, response_slot, request_length, request_command, request_tag};
  wire [63:0] word1 = {17'd0, needs_response_slot ? response_slot_id : 5'd0, granule_mask, command, address[33:4]};

  assign desc_addr = word0_pending ? {id, 1'b0} : {slot_id, 1'b1};
  assign desc_data = word0_pending ? word0 : word1;

  // lookup fields
  assign lk_id = id;
  assign lk_cmd = request_command;
  assign lk_bad = bad;
  assign lk_rmw = request_rmw;
  assign lk_bank = request_bank;
  assign lk_row = request_row;
  assign lk_col = request_column;
  assign lk_ncol = request_ncol;
  assign lk_gmask = request_gmask;

endmodule
