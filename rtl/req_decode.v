module req_decode (
  input          clk,
  input          rst_n,
  input          scan_en,

  // configuration
  input  [2:0]   cfg_col_bits,
  input  [4:0]   cfg_row_bits,
  input  [5:0]   cfg_bank_lsb,
  input          init_done,

  // ordinary channel
  input          sw_req_valid,
  output         sw_req_ready,
  input  [127:0] sw_req_flit,

  // unlock channel
  input          sw_req_unlock_valid,
  output         sw_req_unlock_ready,
  input  [127:0] sw_req_unlock_flit,

  // parked results, written ahead of flits
  input          park_valid,
  input  [8:0]   park_addr,
  input  [127:0] park_data,

  // write data buffer write port
  output         wbuf_wr_en,
  output [8:0]   wbuf_wr_addr,
  output [127:0] wbuf_wr_data,

  // operand buffer write port
  output         opnd_wr_en,
  output [5:0]   opnd_wr_addr,
  output [127:0] opnd_wr_data,

  // descriptor write port
  output         desc_wr_en,
  output [6:0]   desc_wr_addr,
  output [63:0]  desc_wr_data,

  // lookup request
  output         lk_valid,
  input          lk_ready_ordinary,
  input          lk_ready_unlock,
  output [5:0]   lk_id,
  output [3:0]   lk_cmd,
  output [2:0]   lk_status,
  output         lk_unlock_channel,
  output         lk_rmw,
  output [3:0]   lk_bank,
  output [15:0]  lk_row,
  output [6:0]   lk_col,
  output [1:0]   lk_ncol,
  output [7:0]   lk_gmask,

  // request slot return
  input          done_valid,
  input  [5:0]   done_id,

  // last WR of a plain write
  input          write_done_valid,
  input  [5:0]   write_done_id,
  input  [1:0]   write_done_col,

  // parked write-backs
  input          parked_valid,
  input  [5:0]   parked_id,
  input  [1:0]   parked_col,
  input          write_read_valid,
  input  [5:0]   write_read_id,
  input  [1:0]   write_read_col
);

  // address map from DENSITY, registered because it changes only while idle
  reg  [2:0]  col_shift;
  reg  [6:0]  col_mask;
  reg  [3:0]  bank_offset;
  reg  [15:0] row_low_mask;
  reg  [11:0] capacity_mask;

  wire [5:0] bank_gap = cfg_bank_lsb - 6'd5 - {3'd0, cfg_col_bits};
  wire [5:0] capacity_bits = 6'd9 + {3'd0, cfg_col_bits} + {1'd0, cfg_row_bits};

  always @(posedge clk) begin
    col_shift <= cfg_col_bits - 3'd3;
    col_mask <= ~(7'h7f << cfg_col_bits);
    bank_offset <= bank_gap[3:0];
  end

  genvar map_index;
  generate
    for (map_index = 0; map_index < 16; map_index = map_index + 1) begin : g_row_low_mask
      localparam [5:0] ROW_BIT = map_index;
      always @(posedge clk) begin
        row_low_mask[map_index] <= bank_gap > ROW_BIT;
      end
    end
    for (map_index = 0; map_index < 12; map_index = map_index + 1) begin : g_capacity_mask
      localparam [5:0] ADDRESS_BIT = 22 + map_index;
      always @(posedge clk) begin
        capacity_mask[map_index] <= capacity_bits <= ADDRESS_BIT;
      end
    end
  endgenerate

  // lowest set bit of a byte, whose top bit is implied when the others are clear
  function [2:0] lowest_of_8;
    input [6:0] bits;
    reg   [2:0] half;
    begin
      lowest_of_8[2] = bits[3:0] == 4'd0;
      half = lowest_of_8[2] ? bits[6:4] : bits[2:0];
      lowest_of_8[1] = half[1:0] == 2'd0;
      lowest_of_8[0] = lowest_of_8[1] ? !half[2] : !half[0];
    end
  endfunction

  // request slots
  // a slot whose last WR has still to read the write buffer (a plain write, or the write-back
  // of a parked result) stays closed after its response, because the next request in the slot
  // would overwrite those beats
  reg  [63:0] slot_free;
  reg  [63:0] slot_unread;
  reg  [1:0]  slot_last_col [0:63];
  reg  [6:0]  slot_count;
  reg  [31:0] response_slot_free;
  reg  [5:0]  response_slot_owner [0:31];
  reg         done_pending;
  reg  [5:0]  done_slot;

  wire [6:0] slot_group_any;
  wire [2:0] slot_group_low [0:7];
  wire [3:0] response_slot_group_any;
  wire [2:0] response_slot_group_low [0:3];

  wire [62:0] slot_open = slot_free[62:0] & ~slot_unread[62:0];

  genvar group;
  generate
    for (group = 0; group < 8; group = group + 1) begin : g_slot_group
      assign slot_group_low[group] = lowest_of_8(slot_open[8*group +: 7]);
    end
    for (group = 0; group < 7; group = group + 1) begin : g_slot_group_any
      assign slot_group_any[group] = slot_open[8*group +: 8] != 8'd0;
    end
    for (group = 0; group < 4; group = group + 1) begin : g_response_slot_group
      assign response_slot_group_any[group] = response_slot_free[8*group +: 8] != 8'd0;
      assign response_slot_group_low[group] = lowest_of_8(response_slot_free[8*group +: 7]);
    end
  endgenerate

  wire [2:0] slot_group = lowest_of_8(slot_group_any);
  wire [5:0] slot_id = {slot_group, slot_group_low[slot_group]};
  wire [1:0] response_slot_group;
  assign response_slot_group[1] = response_slot_group_any[1:0] == 2'd0;
  assign response_slot_group[0] = response_slot_group[1] ? !response_slot_group_any[2] : !response_slot_group_any[0];
  wire [4:0] response_slot_id = {response_slot_group, response_slot_group_low[response_slot_group]};
  wire       response_slot_available = response_slot_group_any != 4'd0;

  // four slots are kept for the unlock channel
  wire ordinary_slot_available = slot_count > 7'd4;
  wire unlock_slot_available = slot_count != 7'd0;

  // channels
  wire         unlock_needs_response_slot;
  wire         unlock_desc_request;
  wire         unlock_header_accept;
  wire [6:0]   unlock_desc_addr;
  wire [63:0]  unlock_desc_data;
  wire         unlock_stage_request;
  wire         unlock_stage_operand;
  wire [8:0]   unlock_stage_addr;
  wire [127:0] unlock_head_flit;
  wire         unlock_present;
  wire [5:0]   unlock_lk_id;
  wire [3:0]   unlock_lk_cmd;
  wire         unlock_lk_bad;
  wire         unlock_lk_rmw;
  wire [3:0]   unlock_lk_bank;
  wire [15:0]  unlock_lk_row;
  wire [6:0]   unlock_lk_col;
  wire [1:0]   unlock_lk_ncol;
  wire [7:0]   unlock_lk_gmask;

  wire         ordinary_needs_response_slot;
  wire         ordinary_desc_request;
  wire         ordinary_header_accept;
  wire [6:0]   ordinary_desc_addr;
  wire [63:0]  ordinary_desc_data;
  wire         ordinary_stage_request;
  wire         ordinary_stage_operand;
  wire [8:0]   ordinary_stage_addr;
  wire [127:0] ordinary_head_flit;
  wire         ordinary_present;
  wire [5:0]   ordinary_lk_id;
  wire [3:0]   ordinary_lk_cmd;
  wire         ordinary_lk_bad;
  wire         ordinary_lk_rmw;
  wire [3:0]   ordinary_lk_bank;
  wire [15:0]  ordinary_lk_row;
  wire [6:0]   ordinary_lk_col;
  wire [1:0]   ordinary_lk_ncol;
  wire [7:0]   ordinary_lk_gmask;

  // the unlock channel goes first at every shared port
  wire unlock_desc_grant = unlock_desc_request;
  wire ordinary_desc_grant = ordinary_desc_request & !unlock_desc_request;

  reg          stage_write;
  reg          stage_operand;
  reg          stage_unlock;
  reg  [8:0]   stage_addr;
  reg  [127:0] stage_data;
  wire         stage_clk;

  wire stage_hold = stage_write & park_valid;
  wire unlock_stage_grant = unlock_stage_request & !stage_hold;
  wire ordinary_stage_grant = ordinary_stage_request & !stage_hold & !unlock_stage_request;
  wire stage_busy = stage_write | stage_operand;

  wire unlock_take = unlock_present & lk_ready_unlock;
  wire ordinary_take = ordinary_present & lk_ready_ordinary & !unlock_take;

  request_channel #(
    .UNLOCK_CHANNEL (1)
  ) u_unlock_channel (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .init_done       (init_done),
    .sw_valid        (sw_req_unlock_valid),
    .sw_ready        (sw_req_unlock_ready),
    .sw_flit         (sw_req_unlock_flit),
    .col_shift       (col_shift),
    .col_mask        (col_mask),
    .bank_offset     (bank_offset),
    .row_low_mask    (row_low_mask),
    .capacity_mask   (capacity_mask),
    .slot_available  (unlock_slot_available),
    .slot_id         (slot_id),
    .response_slot_available (response_slot_available),
    .response_slot_id        (response_slot_id),
    .needs_response_slot     (unlock_needs_response_slot),
    .desc_request    (unlock_desc_request),
    .desc_grant      (unlock_desc_grant),
    .header_accept   (unlock_header_accept),
    .desc_addr       (unlock_desc_addr),
    .desc_data       (unlock_desc_data),
    .stage_request   (unlock_stage_request),
    .stage_grant     (unlock_stage_grant),
    .stage_holds_own (stage_busy & stage_unlock),
    .stage_operand   (unlock_stage_operand),
    .stage_addr      (unlock_stage_addr),
    .head_flit       (unlock_head_flit),
    .present         (unlock_present),
    .take            (unlock_take),
    .lk_id           (unlock_lk_id),
    .lk_cmd          (unlock_lk_cmd),
    .lk_bad          (unlock_lk_bad),
    .lk_rmw          (unlock_lk_rmw),
    .lk_bank         (unlock_lk_bank),
    .lk_row          (unlock_lk_row),
    .lk_col          (unlock_lk_col),
    .lk_ncol         (unlock_lk_ncol),
    .lk_gmask        (unlock_lk_gmask)
  );

  request_channel #(
    .UNLOCK_CHANNEL (0)
  ) u_ordinary_channel (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .init_done       (init_done),
    .sw_valid        (sw_req_valid),
    .sw_ready        (sw_req_ready),
    .sw_flit         (sw_req_flit),
    .col_shift       (col_shift),
    .col_mask        (col_mask),
    .bank_offset     (bank_offset),
    .row_low_mask    (row_low_mask),
    .capacity_mask   (capacity_mask),
    .slot_available  (ordinary_slot_available),
    .slot_id         (slot_id),
    .response_slot_available (response_slot_available),
    .response_slot_id        (response_slot_id),
    .needs_response_slot     (ordinary_needs_response_slot),
    .desc_request    (ordinary_desc_request),
    .desc_grant      (ordinary_desc_grant),
    .header_accept   (ordinary_header_accept),
    .desc_addr       (ordinary_desc_addr),
    .desc_data       (ordinary_desc_data),
    .stage_request   (ordinary_stage_request),
    .stage_grant     (ordinary_stage_grant),
    .stage_holds_own (stage_busy & !stage_unlock),
    .stage_operand   (ordinary_stage_operand),
    .stage_addr      (ordinary_stage_addr),
    .head_flit       (ordinary_head_flit),
    .present         (ordinary_present),
    .take            (ordinary_take),
    .lk_id           (ordinary_lk_id),
    .lk_cmd          (ordinary_lk_cmd),
    .lk_bad          (ordinary_lk_bad),
    .lk_rmw          (ordinary_lk_rmw),
    .lk_bank         (ordinary_lk_bank),
    .lk_row          (ordinary_lk_row),
    .lk_col          (ordinary_lk_col),
    .lk_ncol         (ordinary_lk_ncol),
    .lk_gmask        (ordinary_lk_gmask)
  );

  // slot allocation and return
  wire slot_take = unlock_header_accept | ordinary_header_accept;
  wire response_slot_take = (unlock_header_accept & unlock_needs_response_slot) | (ordinary_header_accept & ordinary_needs_response_slot);

  wire [63:0] slot_taken = slot_take ? (64'd1 << slot_id) : 64'd0;
  wire [63:0] slot_returned = done_pending ? (64'd1 << done_slot) : 64'd0;

  // unread slots
  reg        write_done;
  reg [5:0]  write_done_slot;
  reg [1:0]  write_done_column;
  reg        last_read;
  reg [5:0]  last_read_slot;

  always @(posedge clk) begin
    if (!rst_n) begin
      write_done <= 1'b0;
      last_read <= 1'b0;
    end else begin
      write_done <= write_done_valid;
      last_read <= write_read_valid && slot_unread[write_read_id] && slot_last_col[write_read_id] == write_read_col;
    end
  end

  always @(posedge clk) begin
    write_done_slot <= write_done_id;
    write_done_column <= write_done_col;
    last_read_slot <= write_read_id;
    if (parked_valid)
      slot_last_col[parked_id] <= parked_col;
    if (write_done)
      slot_last_col[write_done_slot] <= write_done_column;
  end

  wire [63:0] slot_parked_set = parked_valid ? (64'd1 << parked_id) : 64'd0;
  wire [63:0] slot_written_set = write_done ? (64'd1 << write_done_slot) : 64'd0;
  wire [63:0] slot_read_clear = last_read ? (64'd1 << last_read_slot) : 64'd0;

  // a slot opens on its response unless still unread, or on its last read once answered
  wire done_opens = done_pending && (!slot_unread[done_slot] || (last_read && last_read_slot == done_slot));
  wire read_opens = last_read && slot_free[last_read_slot];

  reg [31:0] response_slot_returned;
  integer response_slot_index;

  always @(*) begin
    for (response_slot_index = 0; response_slot_index < 32; response_slot_index = response_slot_index + 1)
      response_slot_returned[response_slot_index] = done_pending & !response_slot_free[response_slot_index] & (response_slot_owner[response_slot_index] == done_slot);
  end

  wire [31:0] response_slot_taken = response_slot_take ? (32'd1 << response_slot_id) : 32'd0;

  always @(posedge clk) begin
    if (!rst_n) begin
      slot_free <= {64{1'b1}};
      slot_unread <= 64'd0;
      slot_count <= 7'd64;
      response_slot_free <= {32{1'b1}};
      done_pending <= 1'b0;
    end else begin
      slot_free <= (slot_free & ~slot_taken) | slot_returned;
      slot_unread <= (slot_unread & ~slot_read_clear) | slot_parked_set | slot_written_set;
      slot_count <= slot_count + {6'd0, done_opens} + {6'd0, read_opens} - {6'd0, slot_take};
      response_slot_free <= (response_slot_free & ~response_slot_taken) | response_slot_returned;
      done_pending <= done_valid;
    end
  end

  always @(posedge clk) begin
    done_slot <= done_id;
    if (response_slot_take)
      response_slot_owner[response_slot_id] <= slot_id;
  end

  // descriptor port
  reg        desc_enable;
  reg [6:0]  desc_address;
  reg [63:0] desc_word;

  always @(posedge clk) begin
    if (!rst_n)
      desc_enable <= 1'b0;
    else
      desc_enable <= unlock_desc_request | ordinary_desc_request;
  end

  always @(posedge clk) begin
    desc_address <= unlock_desc_request ? unlock_desc_addr : ordinary_desc_addr;
    desc_word <= unlock_desc_request ? unlock_desc_data : ordinary_desc_data;
  end

  assign desc_wr_en = desc_enable;
  assign desc_wr_addr = desc_address;
  assign desc_wr_data = desc_word;

  // buffer write stage, held while a parked result takes the write buffer
  always @(posedge clk) begin
    if (!rst_n) begin
      stage_write <= 1'b0;
      stage_operand <= 1'b0;
      stage_unlock <= 1'b0;
    end else if (!stage_hold) begin
      stage_write <= (unlock_stage_grant & !unlock_stage_operand) | (ordinary_stage_grant & !ordinary_stage_operand);
      stage_operand <= (unlock_stage_grant & unlock_stage_operand) | (ordinary_stage_grant & ordinary_stage_operand);
      stage_unlock <= unlock_stage_request;
    end
  end

  always @(posedge clk) begin
    if (!stage_hold)
      stage_addr <= unlock_stage_request ? unlock_stage_addr : ordinary_stage_addr;
  end

  clock_gate u_stage_gate (
    .clk       (clk),
    .enable    (!stage_hold),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  always @(posedge stage_clk) begin
    stage_data <= unlock_stage_request ? unlock_head_flit : ordinary_head_flit;
  end

  assign wbuf_wr_en = park_valid | stage_write;
  assign wbuf_wr_addr = park_valid ? park_addr : stage_addr;
  assign wbuf_wr_data = park_valid ? park_data : stage_data;
  assign opnd_wr_en = stage_operand;
  assign opnd_wr_addr = stage_addr[8:3];
  assign opnd_wr_data = stage_data;

  // lookup request
  assign lk_valid = unlock_take | ordinary_take;
  assign lk_unlock_channel = unlock_take;
  assign lk_id = unlock_take ? unlock_lk_id : ordinary_lk_id;
  assign lk_cmd = unlock_take ? unlock_lk_cmd : ordinary_lk_cmd;
  assign lk_status = (unlock_take ? unlock_lk_bad : ordinary_lk_bad) ? 3'd4 : 3'd0;
  assign lk_rmw = unlock_take ? unlock_lk_rmw : ordinary_lk_rmw;
  assign lk_bank = unlock_take ? unlock_lk_bank : ordinary_lk_bank;
  assign lk_row = unlock_take ? unlock_lk_row : ordinary_lk_row;
  assign lk_col = unlock_take ? unlock_lk_col : ordinary_lk_col;
  assign lk_ncol = unlock_take ? unlock_lk_ncol : ordinary_lk_ncol;
  assign lk_gmask = unlock_take ? unlock_lk_gmask : ordinary_lk_gmask;

endmodule
