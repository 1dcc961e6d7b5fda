module lock_table (
  input          clk,
  input          rst_n,
  input          scan_en,

  // lookup request
  input          lk_valid,
  output         lk_ready_ordinary,
  output         lk_ready_unlock,
  input  [5:0]   lk_id,
  input  [3:0]   lk_cmd,
  input  [2:0]   lk_status,
  input          lk_unlock_channel,
  input          lk_rmw,
  input  [3:0]   lk_bank,
  input  [15:0]  lk_row,
  input  [6:0]   lk_col,
  input  [1:0]   lk_ncol,
  input  [7:0]   lk_gmask,

  // bank queue push
  output         bq_valid,
  input  [15:0]  bq_full,
  output [3:0]   bq_bank,
  output [15:0]  bq_row,
  output [6:0]   bq_col,
  output [1:0]   bq_ncol,
  output [1:0]   bq_kind,
  output [5:0]   bq_id,
  output [4:0]   bq_entry,

  // entry release
  input          rel_valid,
  input  [4:0]   rel_entry,

  // completion in dispatch
  output         lc_valid,
  input          lc_ready,
  output [5:0]   lc_id,
  output [2:0]   lc_status,

  // status
  output [5:0]   lock_entries_used,
  output [5:0]   lock_sw_held
);

  localparam ENTRIES = 32;
  localparam WAITERS = 16;

  localparam [3:0] CMD_READ_LOCK = 4'd2;
  localparam [3:0] CMD_WRITE_UNLOCK = 4'd3;
  localparam [3:0] CMD_UNLOCK = 4'd4;

  localparam [1:0] KIND_READ = 2'd0;
  localparam [1:0] KIND_WRITE = 2'd1;
  localparam [1:0] KIND_RMW = 2'd2;

  localparam [2:0] STATUS_OK = 3'd0;
  localparam [2:0] STATUS_NOT_LOCKED = 3'd3;

  // software entries at most, the specification's quota
  localparam [5:0] SW_QUOTA = 6'd24;

  function [7:0] whole_columns;
    input [7:0] mask;
    begin
      whole_columns = {{2{mask[7] | mask[6]}}, {2{mask[5] | mask[4]}}, {2{mask[3] | mask[2]}}, {2{mask[1] | mask[0]}}};
    end
  endfunction

  // lowest set bit, whose top bit is implied when the others are clear
  function [3:0] lowest_of_16;
    input [14:0] bits;
    reg   [6:0]  half;
    reg   [2:0]  quarter;
    begin
      lowest_of_16[3] = bits[7:0] == 8'd0;
      half = lowest_of_16[3] ? bits[14:8] : bits[6:0];
      lowest_of_16[2] = half[3:0] == 4'd0;
      quarter = lowest_of_16[2] ? half[6:4] : half[2:0];
      lowest_of_16[1] = quarter[1:0] == 2'd0;
      lowest_of_16[0] = lowest_of_16[1] ? !quarter[2] : !quarter[0];
    end
  endfunction

  function [4:0] lowest_of_32;
    input [30:0] bits;
    reg   [14:0] half;
    reg   [6:0]  quarter;
    reg   [2:0]  eighth;
    begin
      lowest_of_32[4] = bits[15:0] == 16'd0;
      half = lowest_of_32[4] ? bits[30:16] : bits[14:0];
      lowest_of_32[3] = half[7:0] == 8'd0;
      quarter = lowest_of_32[3] ? half[14:8] : half[6:0];
      lowest_of_32[2] = quarter[3:0] == 4'd0;
      eighth = lowest_of_32[2] ? quarter[6:4] : quarter[2:0];
      lowest_of_32[1] = eighth[1:0] == 2'd0;
      lowest_of_32[0] = lowest_of_32[1] ? !eighth[2] : !eighth[0];
    end
  endfunction

  function [4:0] index_of_32;
    input [31:0] onehot;
    integer bit_index;
    begin
      index_of_32 = 5'd0;
      for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1)
        if (onehot[bit_index])
          index_of_32 = index_of_32 | bit_index[4:0];
    end
  endfunction

  // lookup stage
  reg        lookup_valid;
  reg [5:0]  lookup_id;
  reg [3:0]  lookup_cmd;
  reg [2:0]  lookup_status;
  reg        lookup_unlock_channel;
  reg        lookup_rmw;
  reg [3:0]  lookup_bank;
  reg [15:0] lookup_row;
  reg [6:0]  lookup_col;
  reg [1:0]  lookup_ncol;
  reg [7:0]  lookup_gmask;

  wire        lookup_bad = lookup_status != STATUS_OK;
  wire        lookup_write_unlock = lookup_unlock_channel & !lookup_bad & (lookup_cmd == CMD_WRITE_UNLOCK);
  wire [24:0] lookup_key = {lookup_bank, lookup_row, lookup_col[6:2]};
  wire [7:0]  lookup_wide = whole_columns(lookup_gmask);
  wire [7:0]  lookup_entry_mask = lookup_rmw ? lookup_wide : lookup_gmask;

  // dispatch stage
  reg                dispatch_valid;
  reg [5:0]          dispatch_id;
  reg [3:0]          dispatch_cmd;
  reg [2:0]          dispatch_status;
  reg                dispatch_unlock_channel;
  reg                dispatch_rmw;
  reg [3:0]          dispatch_bank;
  reg [15:0]         dispatch_row;
  reg [6:0]          dispatch_col;
  reg [1:0]          dispatch_ncol;
  reg [7:0]          dispatch_gmask;
  reg [ENTRIES-1:0]  dispatch_entry_hit;
  reg [WAITERS-1:0]  dispatch_waiter_hit;
  reg                dispatch_found;
  reg [4:0]          dispatch_named;

  wire        dispatch_bad = dispatch_status != STATUS_OK;
  wire        dispatch_unlock_kind = dispatch_unlock_channel & !dispatch_bad;
  wire        dispatch_write_unlock = dispatch_unlock_kind & (dispatch_cmd == CMD_WRITE_UNLOCK);
  wire        dispatch_read_lock = !dispatch_bad & (dispatch_cmd == CMD_READ_LOCK);
  wire        dispatch_taker = !dispatch_bad & !dispatch_unlock_channel & (dispatch_read_lock | dispatch_rmw);
  wire [24:0] dispatch_key = {dispatch_bank, dispatch_row, dispatch_col[6:2]};
  wire [7:0]  dispatch_wide = whole_columns(dispatch_gmask);
  wire [7:0]  dispatch_entry_mask = dispatch_rmw ? dispatch_wide : dispatch_gmask;
  wire [1:0]  dispatch_kind = dispatch_rmw ? KIND_RMW : ((dispatch_cmd == 4'd1) | dispatch_write_unlock) ? KIND_WRITE : KIND_READ;

  // entries
  reg  [ENTRIES-1:0] entry_valid;
  reg  [ENTRIES-1:0] entry_sw;
  reg  [ENTRIES-1:0] entry_claimed;
  reg  [5:0]         entries_used;
  reg  [5:0]         sw_held;

  wire [ENTRIES-1:0] entry_lookup_hit;
  wire [ENTRIES-1:0] entry_lookup_named;

  wire       table_full = &entry_valid;
  wire [4:0] free_entry = lowest_of_32(~entry_valid[30:0]);
  wire       quota_full = sw_held >= SW_QUOTA;

  // waiter slots
  reg  [WAITERS-1:0] waiter_valid;
  reg  [4:0]         waiters_free;
  wire [WAITERS*WAITERS-1:0] older_flat;

  wire [WAITERS-1:0] waiter_lookup_hit;
  wire [WAITERS-1:0] waiter_ready;
  wire [WAITERS-1:0] waiter_unlock;
  wire [WAITERS*4-1:0]  waiter_bank_flat;
  wire [WAITERS*16-1:0] waiter_row_flat;
  wire [WAITERS*7-1:0]  waiter_col_flat;
  wire [WAITERS*2-1:0]  waiter_ncol_flat;
  wire [WAITERS*8-1:0]  waiter_gmask_flat;
  wire [WAITERS*6-1:0]  waiter_id_flat;
  wire [WAITERS*5-1:0]  waiter_named_flat;
  wire [WAITERS*2-1:0]  waiter_kind_flat;
  wire [WAITERS-1:0]    waiter_rmw;
  wire [WAITERS-1:0]    waiter_read_lock;

  // outputs
  reg        bq_pending;
  reg [3:0]  bq_bank_q;
  reg [15:0] bq_row_q;
  reg [6:0]  bq_col_q;
  reg [1:0]  bq_ncol_q;
  reg [1:0]  bq_kind_q;
  reg [5:0]  bq_id_q;
  reg [4:0]  bq_entry_q;
  reg        lc_pending;
  reg [5:0]  lc_id_q;
  reg [2:0]  lc_status_q;

  wire bq_blocked = bq_full[bq_bank_q];
  wire bq_free = !bq_pending | !bq_blocked;
  wire lc_free = !lc_pending | lc_ready;

  // dispatch decision
  wire dispatch_to_lc = dispatch_bad | (dispatch_unlock_kind & (!dispatch_found | (dispatch_cmd == CMD_UNLOCK)));
  wire dispatch_conflict = (dispatch_entry_hit != 0) | (dispatch_waiter_hit != 0) | (dispatch_read_lock & quota_full) | (dispatch_taker & table_full);

  wire dispatch_lc = dispatch_valid & dispatch_to_lc & lc_free;
  wire dispatch_bank_go = dispatch_valid & !dispatch_to_lc & !dispatch_conflict & bq_free & !bq_full[dispatch_bank];
  wire dispatch_insert = dispatch_valid & !dispatch_to_lc & !dispatch_bank_go;
  wire dispatch_leaves = dispatch_lc | dispatch_bank_go | dispatch_insert;

  wire dispatch_take = dispatch_bank_go & dispatch_taker;
  wire dispatch_swap = dispatch_bank_go & dispatch_write_unlock & dispatch_rmw;
  wire dispatch_wu_release = dispatch_bank_go & dispatch_write_unlock & !dispatch_rmw;
  wire dispatch_unlock_release = dispatch_lc & dispatch_unlock_kind & dispatch_found & (dispatch_cmd == CMD_UNLOCK);
  wire dispatch_claim = dispatch_insert & dispatch_write_unlock;

  // oldest ready waiter
  reg [WAITERS-1:0] chosen;
  integer slot;

  always @(*) begin
    for (slot = 0; slot < WAITERS; slot = slot + 1)
      chosen[slot] = waiter_ready[slot] & ((waiter_ready & older_flat[WAITERS*slot +: WAITERS]) == 16'd0);
  end

  reg [3:0]  chosen_bank;
  reg [15:0] chosen_row;
  reg [6:0]  chosen_col;
  reg [1:0]  chosen_ncol;
  reg [7:0]  chosen_gmask;
  reg [5:0]  chosen_id;
  reg [4:0]  chosen_named;
  reg [1:0]  chosen_kind;
  reg        chosen_rmw;
  reg        chosen_read_lock;
  reg        chosen_unlock;

  always @(*) begin
    chosen_bank = 4'd0;
    chosen_row = 16'd0;
    chosen_col = 7'd0;
    chosen_ncol = 2'd0;
    chosen_gmask = 8'd0;
    chosen_id = 6'd0;
    chosen_named = 5'd0;
    chosen_kind = 2'd0;
    chosen_rmw = 1'b0;
    chosen_read_lock = 1'b0;
    chosen_unlock = 1'b0;
    for (slot = 0; slot < WAITERS; slot = slot + 1) begin
      chosen_bank = chosen_bank | ({4{chosen[slot]}} & waiter_bank_flat[4*slot +: 4]);
      chosen_row = chosen_row | ({16{chosen[slot]}} & waiter_row_flat[16*slot +: 16]);
      chosen_col = chosen_col | ({7{chosen[slot]}} & waiter_col_flat[7*slot +: 7]);
      chosen_ncol = chosen_ncol | ({2{chosen[slot]}} & waiter_ncol_flat[2*slot +: 2]);
      chosen_gmask = chosen_gmask | ({8{chosen[slot]}} & waiter_gmask_flat[8*slot +: 8]);
      chosen_id = chosen_id | ({6{chosen[slot]}} & waiter_id_flat[6*slot +: 6]);
      chosen_named = chosen_named | ({5{chosen[slot]}} & waiter_named_flat[5*slot +: 5]);
      chosen_kind = chosen_kind | ({2{chosen[slot]}} & waiter_kind_flat[2*slot +: 2]);
      chosen_rmw = chosen_rmw | (chosen[slot] & waiter_rmw[slot]);
      chosen_read_lock = chosen_read_lock | (chosen[slot] & waiter_read_lock[slot]);
      chosen_unlock = chosen_unlock | (chosen[slot] & waiter_unlock[slot]);
    end
  end

  wire chosen_any = waiter_ready != 0;
  wire chosen_taker = !chosen_unlock & (chosen_read_lock | chosen_rmw);

  // a waiter that finds the table or the quota full keeps its slot and its place in age order
  wire waiter_act = chosen_any & !dispatch_bank_go & bq_free;
  wire waiter_full_set = waiter_act & chosen_taker & table_full;
  wire waiter_quota_set = waiter_act & chosen_read_lock & quota_full & !table_full;
  wire waiter_go = waiter_act & !waiter_full_set & !waiter_quota_set;

  wire waiter_take = waiter_go & chosen_taker;
  wire waiter_swap = waiter_go & chosen_unlock & chosen_rmw;
  wire waiter_wu_release = waiter_go & chosen_unlock & !chosen_rmw;

  wire [WAITERS-1:0] waiter_leaving = waiter_go ? chosen : {WAITERS{1'b0}};

  // entry changes of this cycle
  wire       take = dispatch_take | waiter_take;
  wire       take_sw = dispatch_take ? dispatch_read_lock : chosen_read_lock;
  wire [7:0] take_mask = dispatch_take ? dispatch_entry_mask : (chosen_rmw ? whole_columns(chosen_gmask) : chosen_gmask);
  wire [24:0] take_key = dispatch_take ? dispatch_key : {chosen_bank, chosen_row, chosen_col[6:2]};

  wire [ENTRIES-1:0] take_vector = take ? (32'd1 << free_entry) : 32'd0;
  wire [ENTRIES-1:0] swap_vector = dispatch_swap ? (32'd1 << dispatch_named) : waiter_swap ? (32'd1 << chosen_named) : 32'd0;
  wire [ENTRIES-1:0] bank_release = rel_valid ? (32'd1 << rel_entry) : 32'd0;
  wire [ENTRIES-1:0] dispatch_release = (dispatch_unlock_release | dispatch_wu_release) ? (32'd1 << dispatch_named) : 32'd0;
  wire [ENTRIES-1:0] waiter_release = waiter_wu_release ? (32'd1 << chosen_named) : 32'd0;
  wire [ENTRIES-1:0] released = bank_release | dispatch_release | waiter_release;
  wire [ENTRIES-1:0] claim_vector = dispatch_claim ? (32'd1 << dispatch_named) : 32'd0;

  wire sw_release = dispatch_unlock_release | dispatch_wu_release | dispatch_swap | waiter_wu_release | waiter_swap;
  wire any_release = rel_valid | dispatch_unlock_release | dispatch_wu_release | waiter_wu_release;

  // the entry that a leaving waiter holds from now on, for the waiters behind it
  wire              waiter_new_entry = waiter_take | waiter_swap;
  wire [4:0]        waiter_entry_index = waiter_take ? free_entry : chosen_named;
  wire [ENTRIES-1:0] waiter_entry_vector = waiter_new_entry ? (32'd1 << waiter_entry_index) : 32'd0;

  // waiter insert
  wire [3:0]         insert_slot = lowest_of_16(~waiter_valid[14:0]);
  wire [WAITERS-1:0] insert_vector = dispatch_insert ? (16'd1 << insert_slot) : 16'd0;

  wire               dispatch_transfer = waiter_new_entry & ((dispatch_waiter_hit & chosen) != 0);
  wire [ENTRIES-1:0] insert_entry_wait = (dispatch_entry_hit & ~released) | (dispatch_transfer ? waiter_entry_vector : 32'd0);
  wire [WAITERS-1:0] insert_waiter_wait = dispatch_waiter_hit & ~waiter_leaving;
  wire               insert_quota = dispatch_read_lock & quota_full & !sw_release;
  wire               insert_full = dispatch_taker & table_full & !any_release;

  // lookup against the request in dispatch, which may take an entry or a waiter slot in this cycle
  wire        dispatch_new_entry = dispatch_take | dispatch_swap;
  wire        dispatch_new_sw = dispatch_take & dispatch_read_lock;
  wire [4:0]  dispatch_entry_index = dispatch_take ? free_entry : dispatch_named;
  wire        dispatch_key_match = dispatch_key == lookup_key;
  wire        dispatch_waiter_overlap = (lookup_rmw | dispatch_rmw) ? ((lookup_wide & dispatch_wide) != 8'd0) : ((lookup_gmask & dispatch_gmask) != 8'd0);
  wire        dispatch_entry_overlap = (lookup_entry_mask & dispatch_entry_mask) != 8'd0;
  wire        lookup_hits_new_entry = dispatch_new_entry & dispatch_key_match & dispatch_entry_overlap & !(lookup_write_unlock & dispatch_new_sw);
  wire        lookup_hits_new_waiter = dispatch_insert & dispatch_key_match & dispatch_waiter_overlap & (!lookup_write_unlock | dispatch_write_unlock);

  wire               lookup_transfer = waiter_new_entry & ((waiter_lookup_hit & chosen) != 0);
  wire [ENTRIES-1:0] lookup_entry_wait = (entry_lookup_hit & ~released) | (lookup_transfer ? waiter_entry_vector : 32'd0) | (lookup_hits_new_entry ? (32'd1 << dispatch_entry_index) : 32'd0);
  wire [WAITERS-1:0] lookup_waiter_wait = (waiter_lookup_hit & ~waiter_leaving) | (lookup_hits_new_waiter ? insert_vector : 16'd0);
  wire [ENTRIES-1:0] lookup_named = entry_lookup_named & ~released & ~claim_vector & ~swap_vector;

  // pipeline advance
  wire dispatch_done = !dispatch_to_lc | lc_free;
  wire lookup_advance = lookup_valid & (!dispatch_valid | dispatch_done);
  wire lookup_open = !lookup_valid | lookup_advance;

  // every request in lookup and dispatch may still take a waiter slot
  wire [4:0] waiters_claimable = {4'd0, lookup_valid} + {4'd0, dispatch_valid};

  assign lk_ready_ordinary = lookup_open & (waiters_free > waiters_claimable + 5'd2);
  assign lk_ready_unlock = lookup_open & (waiters_free > waiters_claimable);

  // counts
  wire [2:0] releases = {2'd0, rel_valid} + {2'd0, dispatch_unlock_release} + {2'd0, dispatch_wu_release} + {2'd0, waiter_wu_release};
  wire [2:0] sw_releases = {2'd0, dispatch_unlock_release} + {2'd0, dispatch_wu_release} + {2'd0, dispatch_swap} + {2'd0, waiter_wu_release} + {2'd0, waiter_swap};

  always @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
      dispatch_valid <= 1'b0;
      entry_valid <= {ENTRIES{1'b0}};
      entry_sw <= {ENTRIES{1'b0}};
      entry_claimed <= {ENTRIES{1'b0}};
      entries_used <= 6'd0;
      sw_held <= 6'd0;
      waiter_valid <= {WAITERS{1'b0}};
      waiters_free <= 5'd16;
      bq_pending <= 1'b0;
      lc_pending <= 1'b0;
    end else begin
      lookup_valid <= lk_valid | (lookup_valid & !lookup_advance);
      dispatch_valid <= lookup_advance | (dispatch_valid & !dispatch_leaves);
      entry_valid <= (entry_valid & ~released) | take_vector;
      entry_sw <= (entry_sw & ~swap_vector & ~take_vector) | (take_sw ? take_vector : 32'd0);
      entry_claimed <= (entry_claimed | claim_vector) & ~released & ~swap_vector & ~take_vector;
      entries_used <= entries_used + {5'd0, take} - {3'd0, releases};
      sw_held <= sw_held + {5'd0, take & take_sw} - {3'd0, sw_releases};
      waiter_valid <= (waiter_valid & ~waiter_leaving) | insert_vector;
      waiters_free <= waiters_free + {4'd0, waiter_go} - {4'd0, dispatch_insert};
      bq_pending <= (bq_pending & bq_blocked) | dispatch_bank_go | waiter_go;
      lc_pending <= (lc_pending & !lc_ready) | dispatch_lc;
    end
  end

  always @(posedge clk) begin
    if (lk_valid) begin
      lookup_id <= lk_id;
      lookup_cmd <= lk_cmd;
      lookup_status <= lk_status;
      lookup_unlock_channel <= lk_unlock_channel;
      lookup_rmw <= lk_rmw;
      lookup_bank <= lk_bank;
      lookup_row <= lk_row;
      lookup_col <= lk_col;
      lookup_ncol <= lk_ncol;
      lookup_gmask <= lk_gmask;
    end
  end

  always @(posedge clk) begin
    if (lookup_advance) begin
      dispatch_id <= lookup_id;
      dispatch_cmd <= lookup_cmd;
      dispatch_status <= lookup_status;
      dispatch_unlock_channel <= lookup_unlock_channel;
      dispatch_rmw <= lookup_rmw;
      dispatch_bank <= lookup_bank;
      dispatch_row <= lookup_row;
      dispatch_col <= lookup_col;
      dispatch_ncol <= lookup_ncol;
      dispatch_gmask <= lookup_gmask;
      dispatch_entry_hit <= lookup_entry_wait;
      dispatch_waiter_hit <= lookup_waiter_wait;
      dispatch_found <= lookup_named != 32'd0;
      dispatch_named <= index_of_32(lookup_named);
    end
  end

  // bank queue push, held while its bank is full
  always @(posedge clk) begin
    if (bq_free) begin
      if (dispatch_bank_go) begin
        bq_bank_q <= dispatch_bank;
        bq_row_q <= dispatch_row;
        bq_col_q <= dispatch_col;
        bq_ncol_q <= dispatch_ncol;
        bq_kind_q <= dispatch_kind;
        bq_id_q <= dispatch_id;
        bq_entry_q <= dispatch_entry_index;
      end else begin
        bq_bank_q <= chosen_bank;
        bq_row_q <= chosen_row;
        bq_col_q <= chosen_col;
        bq_ncol_q <= chosen_ncol;
        bq_kind_q <= chosen_kind;
        bq_id_q <= chosen_id;
        bq_entry_q <= waiter_entry_index;
      end
    end
  end

  assign bq_valid = bq_pending & !bq_blocked;
  assign bq_bank = bq_bank_q;
  assign bq_row = bq_row_q;
  assign bq_col = bq_col_q;
  assign bq_ncol = bq_ncol_q;
  assign bq_kind = bq_kind_q;
  assign bq_id = bq_id_q;
  assign bq_entry = bq_entry_q;

  // completion without a bank
  always @(posedge clk) begin
    if (lc_free) begin
      lc_id_q <= dispatch_id;
      lc_status_q <= dispatch_bad ? dispatch_status : (dispatch_found & (dispatch_cmd == CMD_UNLOCK)) ? STATUS_OK : STATUS_NOT_LOCKED;
    end
  end

  assign lc_valid = lc_pending;
  assign lc_id = lc_id_q;
  assign lc_status = lc_status_q;

  assign lock_entries_used = entries_used;
  assign lock_sw_held = sw_held;

  // entries
  genvar index;
  generate
    for (index = 0; index < ENTRIES; index = index + 1) begin : g_entry
      reg  [24:0] key;
      reg  [7:0]  mask;
      wire        key_clk;

      // a free entry loads the key of this cycle's taker
      clock_gate u_key_gate (
        .clk       (clk),
        .enable    (!entry_valid[index]),
        .scan_en   (scan_en),
        .gated_clk (key_clk)
      );

      always @(posedge key_clk) begin
        key <= take_key;
      end

      always @(posedge clk) begin
        if (!entry_valid[index])
          mask <= take_mask;
        else if (swap_vector[index])
          mask <= whole_columns(mask);
      end

      wire key_match = key == lookup_key;

      // a WRITE_UNLOCK waits only for read-modify-write entries
      assign entry_lookup_hit[index] = entry_valid[index] & key_match & ((mask & lookup_entry_mask) != 8'd0) & !(lookup_write_unlock & entry_sw[index]);
      assign entry_lookup_named[index] = entry_valid[index] & entry_sw[index] & !entry_claimed[index] & key_match & (mask == lookup_gmask);
    end
  endgenerate

  // waiter slots
  generate
    for (index = 0; index < WAITERS; index = index + 1) begin : g_waiter
      reg  [3:0]         bank;
      reg  [15:0]        row;
      reg  [6:0]         col;
      reg  [1:0]         ncol;
      reg  [7:0]         gmask;
      reg  [5:0]         id;
      reg  [4:0]         named;
      reg  [1:0]         kind;
      reg                rmw;
      reg                read_lock;
      reg                write_unlock;
      reg  [ENTRIES-1:0] wait_entry;
      reg  [WAITERS-1:0] wait_waiter;
      reg                wait_quota;
      reg                wait_full;
      wire               fields_clk;

      clock_gate u_fields_gate (
        .clk       (clk),
        .enable    (!waiter_valid[index]),
        .scan_en   (scan_en),
        .gated_clk (fields_clk)
      );

      always @(posedge fields_clk) begin
        bank <= dispatch_bank;
        row <= dispatch_row;
        col <= dispatch_col;
        ncol <= dispatch_ncol;
        gmask <= dispatch_gmask;
        id <= dispatch_id;
        named <= dispatch_named;
        kind <= dispatch_kind;
        rmw <= dispatch_rmw;
        read_lock <= dispatch_read_lock;
        write_unlock <= dispatch_write_unlock;
      end

      wire transfer = waiter_new_entry & ((wait_waiter & chosen) != 16'd0);

      always @(posedge clk) begin
        if (insert_vector[index]) begin
          wait_entry <= insert_entry_wait;
          wait_waiter <= insert_waiter_wait;
          wait_quota <= insert_quota;
          wait_full <= insert_full;
        end else begin
          wait_entry <= (wait_entry & ~released) | (transfer ? waiter_entry_vector : 32'd0);
          wait_waiter <= wait_waiter & ~waiter_leaving;
          wait_quota <= (wait_quota | (waiter_quota_set & chosen[index])) & !sw_release;
          wait_full <= (wait_full | (waiter_full_set & chosen[index])) & !any_release;
        end
      end

      wire waits = (wait_entry != 32'd0) | (wait_waiter != 16'd0) | wait_quota | wait_full;

      assign waiter_ready[index] = waiter_valid[index] & !waits & !bq_full[bank];

      wire key_match = {bank, row, col[6:2]} == lookup_key;
      wire overlap = (rmw | lookup_rmw) ? ((whole_columns(gmask) & lookup_wide) != 8'd0) : ((gmask & lookup_gmask) != 8'd0);

      // a WRITE_UNLOCK waits only behind older WRITE_UNLOCKs, which never wait for a lock
      assign waiter_lookup_hit[index] = waiter_valid[index] & key_match & overlap & (!lookup_write_unlock | write_unlock);

      assign waiter_unlock[index] = write_unlock;
      assign waiter_rmw[index] = rmw;
      assign waiter_read_lock[index] = read_lock;
      assign waiter_bank_flat[4*index +: 4] = bank;
      assign waiter_row_flat[16*index +: 16] = row;
      assign waiter_col_flat[7*index +: 7] = col;
      assign waiter_ncol_flat[2*index +: 2] = ncol;
      assign waiter_gmask_flat[8*index +: 8] = gmask;
      assign waiter_id_flat[6*index +: 6] = id;
      assign waiter_named_flat[5*index +: 5] = named;
      assign waiter_kind_flat[2*index +: 2] = kind;
    end
  endgenerate

  // age order of the waiter slots: first[i][j] for i < j says that slot i came first
  genvar younger;
  generate
    for (index = 0; index < WAITERS; index = index + 1) begin : g_age_row
      assign older_flat[WAITERS*index + index] = 1'b0;
      for (younger = index + 1; younger < WAITERS; younger = younger + 1) begin : g_age_pair
        reg first;

        always @(posedge clk) begin
          if (insert_vector[index])
            first <= 1'b0;
          else if (insert_vector[younger])
            first <= 1'b1;
        end

        assign older_flat[WAITERS*index + younger] = !first;
        assign older_flat[WAITERS*younger + index] = first;
      end
    end
  endgenerate

endmodule
