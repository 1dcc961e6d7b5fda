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

  localparam [3:0] CMD_READ = 4'd0;
  localparam [3:0] CMD_WRITE = 4'd1;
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

  function at_least_two_of_32;
    input [31:0] bits;
    reg   [15:0] any_1;
    reg   [15:0] two_1;
    reg   [7:0]  any_2;
    reg   [7:0]  two_2;
    reg   [3:0]  any_3;
    reg   [3:0]  two_3;
    reg   [1:0]  any_4;
    reg   [1:0]  two_4;
    integer pair;
    begin
      for (pair = 0; pair < 16; pair = pair + 1) begin
        any_1[pair] = bits[2*pair] | bits[2*pair+1];
        two_1[pair] = bits[2*pair] & bits[2*pair+1];
      end
      for (pair = 0; pair < 8; pair = pair + 1) begin
        any_2[pair] = any_1[2*pair] | any_1[2*pair+1];
        two_2[pair] = two_1[2*pair] | two_1[2*pair+1] | (any_1[2*pair] & any_1[2*pair+1]);
      end
      for (pair = 0; pair < 4; pair = pair + 1) begin
        any_3[pair] = any_2[2*pair] | any_2[2*pair+1];
        two_3[pair] = two_2[2*pair] | two_2[2*pair+1] | (any_2[2*pair] & any_2[2*pair+1]);
      end
      for (pair = 0; pair < 2; pair = pair + 1) begin
        any_4[pair] = any_3[2*pair] | any_3[2*pair+1];
        two_4[pair] = two_3[2*pair] | two_3[2*pair+1] | (any_3[2*pair] & any_3[2*pair+1]);
      end
      at_least_two_of_32 = two_4[0] | two_4[1] | (any_4[0] & any_4[1]);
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
  wire        lookup_read = !lookup_bad & !lookup_unlock_channel & (lookup_cmd == CMD_READ);
  wire        lookup_write_unlock = lookup_unlock_channel & !lookup_bad & (lookup_cmd == CMD_WRITE_UNLOCK);
  wire [24:0] lookup_key = {lookup_bank, lookup_row, lookup_col[6:2]};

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
  wire        dispatch_read = !dispatch_bad & !dispatch_unlock_channel & (dispatch_cmd == CMD_READ);
  wire        dispatch_read_lock = !dispatch_bad & !dispatch_unlock_channel & (dispatch_cmd == CMD_READ_LOCK);
  wire        dispatch_taker = !dispatch_bad & !dispatch_unlock_channel & (dispatch_read_lock | dispatch_rmw);
  wire [24:0] dispatch_key = {dispatch_bank, dispatch_row, dispatch_col[6:2]};
  wire [7:0]  dispatch_entry_mask = dispatch_rmw ? whole_columns(dispatch_gmask) : dispatch_gmask;
  wire [1:0]  dispatch_kind = dispatch_rmw ? KIND_RMW : ((dispatch_cmd == CMD_WRITE) | dispatch_write_unlock) ? KIND_WRITE : KIND_READ;

  // entries
  reg  [ENTRIES-1:0] entry_valid;
  reg  [ENTRIES-1:0] entry_sw;
  reg  [ENTRIES-1:0] entry_claimed;
  reg  [5:0]         entries_used;
  reg  [5:0]         sw_held;
  reg                table_full;
  reg                quota_full;

  wire [ENTRIES-1:0] entry_lookup_hit;
  wire [ENTRIES-1:0] entry_lookup_named;
  wire [ENTRIES-1:0] entry_recheck_hit;

  wire [4:0] free_entry = lowest_of_32(~entry_valid[30:0]);

  // waiter slots
  reg  [WAITERS-1:0]         waiter_valid;
  reg  [4:0]                 waiters_free;
  wire [WAITERS*WAITERS-1:0] older_flat;

  wire [WAITERS-1:0]    waiter_lookup_hit;
  wire [WAITERS-1:0]    waiter_ready;
  wire [WAITERS-1:0]    waiter_unlock;
  wire [WAITERS-1:0]    waiter_rmw;
  wire [WAITERS-1:0]    waiter_read_lock;
  wire [WAITERS*25-1:0] waiter_key_flat;
  wire [WAITERS*16-1:0] waiter_row_flat;
  wire [WAITERS*7-1:0]  waiter_col_flat;
  wire [WAITERS*2-1:0]  waiter_ncol_flat;
  wire [WAITERS*8-1:0]  waiter_gmask_flat;
  wire [WAITERS*6-1:0]  waiter_id_flat;
  wire [WAITERS*5-1:0]  waiter_named_flat;
  wire [WAITERS*2-1:0]  waiter_kind_flat;

  // bank queue pushes wait in a queue of two, so that no decision depends on this cycle's bq_full
  reg        push_head_valid;
  reg [41:0] push_head;
  reg        push_tail_valid;
  reg [41:0] push_tail;
  reg [15:0] bank_full_seen;
  reg        lc_pending;
  reg [5:0]  lc_id_q;
  reg [2:0]  lc_status_q;

  wire push_leaves = push_head_valid & !bq_full[push_head[41:38]];
  wire push_room = !push_tail_valid;
  wire lc_free = !lc_pending;

  // oldest ready waiter, selected a cycle ahead of its dispatch
  reg [WAITERS-1:0] chosen;
  integer slot;

  always @(*) begin
    for (slot = 0; slot < WAITERS; slot = slot + 1)
      chosen[slot] = waiter_ready[slot] & ((waiter_ready & older_flat[WAITERS*slot +: WAITERS]) == 16'd0);
  end

  reg [24:0] chosen_key;
  reg [7:0]  chosen_gmask;
  reg [4:0]  chosen_named;
  reg        chosen_rmw;
  reg        chosen_read_lock;
  reg        chosen_unlock;

  always @(*) begin
    chosen_key = 25'd0;
    chosen_gmask = 8'd0;
    chosen_named = 5'd0;
    chosen_rmw = 1'b0;
    chosen_read_lock = 1'b0;
    chosen_unlock = 1'b0;
    for (slot = 0; slot < WAITERS; slot = slot + 1) begin
      chosen_key = chosen_key | ({25{chosen[slot]}} & waiter_key_flat[25*slot +: 25]);
      chosen_gmask = chosen_gmask | ({8{chosen[slot]}} & waiter_gmask_flat[8*slot +: 8]);
      chosen_named = chosen_named | ({5{chosen[slot]}} & waiter_named_flat[5*slot +: 5]);
      chosen_rmw = chosen_rmw | (chosen[slot] & waiter_rmw[slot]);
      chosen_read_lock = chosen_read_lock | (chosen[slot] & waiter_read_lock[slot]);
      chosen_unlock = chosen_unlock | (chosen[slot] & waiter_unlock[slot]);
    end
  end

  // a selected waiter keeps an empty vector until it leaves, because only the going waiter can gain a bit
  reg               selected_valid;
  reg [WAITERS-1:0] selected;
  reg [24:0]        selected_key;
  reg [7:0]         selected_gmask;
  reg [4:0]         selected_named;
  reg               selected_rmw;
  reg               selected_read_lock;
  reg               selected_unlock;

  always @(posedge clk) begin
    if (!rst_n)
      selected_valid <= 1'b0;
    else
      selected_valid <= waiter_ready != 16'd0;
  end

  always @(posedge clk) begin
    selected <= chosen;
    selected_key <= chosen_key;
    selected_gmask <= chosen_gmask;
    selected_named <= chosen_named;
    selected_rmw <= chosen_rmw;
    selected_read_lock <= chosen_read_lock;
    selected_unlock <= chosen_unlock;
  end

  // a waiter that takes or widens an entry is compared again with the entries, a cycle before it goes
  wire selected_taker = !selected_unlock & (selected_read_lock | selected_rmw);

  reg [ENTRIES-1:0] released_last;
  reg               going_valid;
  reg [WAITERS-1:0] going;
  reg [24:0]        going_key;
  reg [7:0]         going_gmask;
  reg [4:0]         going_named;
  reg               going_rmw;
  reg               going_read_lock;
  reg               going_unlock;
  reg [ENTRIES-1:0] going_hits;

  always @(posedge clk) begin
    if (!rst_n)
      going_valid <= 1'b0;
    else
      going_valid <= selected_valid;
  end

  always @(posedge clk) begin
    going <= selected;
    going_key <= selected_key;
    going_gmask <= selected_gmask;
    going_named <= selected_named;
    going_rmw <= selected_rmw;
    going_read_lock <= selected_read_lock;
    going_unlock <= selected_unlock;
    going_hits <= (selected_taker | selected_unlock) ? entry_recheck_hit : 32'd0;
  end

  reg [15:0] going_row;
  reg [6:0]  going_col;
  reg [1:0]  going_ncol;
  reg [5:0]  going_id;
  reg [1:0]  going_kind;

  always @(*) begin
    going_row = 16'd0;
    going_col = 7'd0;
    going_ncol = 2'd0;
    going_id = 6'd0;
    going_kind = 2'd0;
    for (slot = 0; slot < WAITERS; slot = slot + 1) begin
      going_row = going_row | ({16{going[slot]}} & waiter_row_flat[16*slot +: 16]);
      going_col = going_col | ({7{going[slot]}} & waiter_col_flat[7*slot +: 7]);
      going_ncol = going_ncol | ({2{going[slot]}} & waiter_ncol_flat[2*slot +: 2]);
      going_id = going_id | ({6{going[slot]}} & waiter_id_flat[6*slot +: 6]);
      going_kind = going_kind | ({2{going[slot]}} & waiter_kind_flat[2*slot +: 2]);
    end
  end

  wire       going_taker = !going_unlock & (going_read_lock | going_rmw);
  wire [7:0] going_entry_mask = going_rmw ? whole_columns(going_gmask) : going_gmask;

  // an entry taken or widened in the compare cycle is checked here; a waiter that conflicts, or finds
  // the table or the quota full, keeps its slot with that bit set
  reg               changed_last;
  reg [24:0]        changed_key;
  reg [7:0]         changed_mask;
  reg               changed_rmw;
  reg [4:0]         changed_index;

  wire going_hits_change = (going_taker | going_unlock) & changed_last & (changed_key == going_key) & ((changed_mask & going_gmask) != 8'd0) & (!going_unlock | changed_rmw);

  wire [ENTRIES-1:0] going_hits_held = going_hits & ~released_last;

  wire waiter_act = going_valid & push_room;
  wire waiter_conflict = (going_hits_held != 32'd0) | going_hits_change;
  wire waiter_full = going_taker & table_full;
  wire waiter_over_quota = going_read_lock & quota_full;
  wire waiter_go = waiter_act & !waiter_conflict & !waiter_full & !waiter_over_quota;
  wire waiter_stays = waiter_act & !waiter_go;

  wire waiter_take = waiter_go & going_taker;
  wire waiter_swap = waiter_go & going_unlock & going_rmw;
  wire waiter_wu_release = waiter_go & going_unlock & !going_rmw;

  wire [WAITERS-1:0] waiter_leaving = waiter_go ? going : {WAITERS{1'b0}};
  wire [ENTRIES-1:0] waiter_conflicts = going_hits_held | (going_hits_change ? (32'd1 << changed_index) : 32'd0);

  // changes of the last cycle, applied to every stored vector in this one
  reg [WAITERS-1:0] left_last;
  reg               moved_last;
  reg [ENTRIES-1:0] moved_entry_last;
  reg               sw_release_last;
  reg               any_release_last;

  // the entry taken or widened in the last cycle, which the lookup of the request in dispatch did not see
  wire dispatch_hits_change = changed_last & (changed_key == dispatch_key) & ((changed_mask & dispatch_gmask) != 8'd0) & (!dispatch_write_unlock | changed_rmw);

  wire               dispatch_moved = moved_last & ((dispatch_waiter_hit & left_last) != 16'd0);
  wire [ENTRIES-1:0] dispatch_entry_wait = (dispatch_entry_hit & ~released_last) | (dispatch_moved ? moved_entry_last : 32'd0) | (dispatch_hits_change ? (32'd1 << changed_index) : 32'd0);
  wire [WAITERS-1:0] dispatch_waiter_wait = dispatch_waiter_hit & ~left_last;

  // a waiter that left with an entry passes its bit on, so only one that left without an entry clears it
  wire dispatch_entry_busy = ((dispatch_entry_hit & ~released_last) != 32'd0) | dispatch_hits_change;
  wire dispatch_waiter_busy = (dispatch_waiter_hit & ~(left_last & {WAITERS{!moved_last}})) != 16'd0;

  // dispatch decision: the going waiter goes first, and a request that cannot reach its bank queue
  // in this cycle waits in a slot with an empty vector
  wire dispatch_to_lc = dispatch_bad | (dispatch_unlock_kind & (!dispatch_found | (dispatch_cmd == CMD_UNLOCK)));
  wire dispatch_conflict = dispatch_entry_busy | dispatch_waiter_busy | (dispatch_read_lock & quota_full) | (dispatch_taker & table_full);

  wire dispatch_lc = dispatch_valid & dispatch_to_lc & lc_free;
  wire dispatch_bank_go = dispatch_valid & !dispatch_to_lc & !dispatch_conflict & push_room & !bank_full_seen[dispatch_bank] & !going_valid;
  wire dispatch_insert = dispatch_valid & !dispatch_to_lc & !dispatch_bank_go;
  wire dispatch_leaves = dispatch_lc | dispatch_bank_go | dispatch_insert;

  wire dispatch_take = dispatch_bank_go & dispatch_taker;
  wire dispatch_swap = dispatch_bank_go & dispatch_write_unlock & dispatch_rmw;
  wire dispatch_wu_release = dispatch_bank_go & dispatch_write_unlock & !dispatch_rmw;
  wire dispatch_unlock_release = dispatch_lc & dispatch_unlock_kind & dispatch_found & (dispatch_cmd == CMD_UNLOCK);
  wire dispatch_claim = dispatch_insert & dispatch_write_unlock;

  // entry changes of this cycle
  wire        take = dispatch_take | waiter_take;
  wire        take_sw = dispatch_take ? dispatch_read_lock : going_read_lock;
  wire [7:0]  take_mask = dispatch_take ? dispatch_entry_mask : going_entry_mask;
  wire [24:0] take_key = dispatch_take ? dispatch_key : going_key;

  wire [ENTRIES-1:0] take_vector = take ? (32'd1 << free_entry) : 32'd0;
  wire [ENTRIES-1:0] swap_vector = dispatch_swap ? (32'd1 << dispatch_named) : waiter_swap ? (32'd1 << going_named) : 32'd0;
  wire [ENTRIES-1:0] bank_release = rel_valid ? (32'd1 << rel_entry) : 32'd0;
  wire [ENTRIES-1:0] dispatch_release = (dispatch_unlock_release | dispatch_wu_release) ? (32'd1 << dispatch_named) : 32'd0;
  wire [ENTRIES-1:0] waiter_release = waiter_wu_release ? (32'd1 << going_named) : 32'd0;
  wire [ENTRIES-1:0] released = bank_release | dispatch_release | waiter_release;
  wire [ENTRIES-1:0] claim_vector = dispatch_claim ? (32'd1 << dispatch_named) : 32'd0;

  wire sw_release = dispatch_unlock_release | dispatch_wu_release | dispatch_swap | waiter_wu_release | waiter_swap;
  wire any_release = rel_valid | dispatch_unlock_release | dispatch_wu_release | waiter_wu_release;

  wire        change = take | dispatch_swap | waiter_swap;
  wire [4:0]  change_index = take ? free_entry : dispatch_swap ? dispatch_named : going_named;
  wire [24:0] change_key = dispatch_bank_go ? dispatch_key : going_key;
  wire [7:0]  change_mask = dispatch_bank_go ? dispatch_entry_mask : going_entry_mask;
  wire        change_rmw = !(take & take_sw);

  // the entry that a leaving waiter holds from now on, for the waiters behind it
  wire               waiter_new_entry = waiter_take | waiter_swap;
  wire [4:0]         waiter_entry_index = waiter_take ? free_entry : going_named;
  wire [ENTRIES-1:0] waiter_entry_vector = waiter_new_entry ? (32'd1 << waiter_entry_index) : 32'd0;

  always @(posedge clk) begin
    if (!rst_n) begin
      released_last <= {ENTRIES{1'b0}};
      left_last <= {WAITERS{1'b0}};
      moved_last <= 1'b0;
      sw_release_last <= 1'b0;
      any_release_last <= 1'b0;
      changed_last <= 1'b0;
    end else begin
      released_last <= released;
      left_last <= waiter_leaving;
      moved_last <= waiter_new_entry;
      sw_release_last <= sw_release;
      any_release_last <= any_release;
      changed_last <= change;
    end
  end

  always @(posedge clk) begin
    moved_entry_last <= waiter_entry_vector;
    changed_key <= change_key;
    changed_mask <= change_mask;
    changed_rmw <= change_rmw;
    changed_index <= change_index;
  end

  // waiter insert
  wire [3:0]         insert_slot = lowest_of_16(~waiter_valid[14:0]);
  wire [WAITERS-1:0] insert_vector = dispatch_insert ? (16'd1 << insert_slot) : 16'd0;

  // lookup against the request in dispatch, which may take a waiter slot in this cycle; an entry taken
  // or widened in this cycle, a release and a waiter move reach the looked-up request in dispatch
  wire [4:0] dispatch_entry_index = dispatch_take ? free_entry : dispatch_named;
  wire       lookup_hits_new_waiter = dispatch_insert & (dispatch_key == lookup_key) & ((lookup_gmask & dispatch_gmask) != 8'd0) & !(lookup_read & dispatch_read) & !lookup_write_unlock;

  wire [WAITERS-1:0] lookup_waiter_wait = waiter_lookup_hit | (lookup_hits_new_waiter ? insert_vector : 16'd0);

  // only the request in dispatch can release, claim or widen a software entry that a lookup can name
  wire               dispatch_acts_on_named = dispatch_valid & dispatch_unlock_kind & dispatch_found & ((dispatch_cmd != CMD_UNLOCK) | lc_free);
  wire [ENTRIES-1:0] lookup_named = entry_lookup_named & ~(dispatch_acts_on_named ? (32'd1 << dispatch_named) : 32'd0);

  // pipeline advance
  wire dispatch_done = !dispatch_to_lc | lc_free;
  wire lookup_advance = lookup_valid & (!dispatch_valid | dispatch_done);
  wire lookup_open = !lookup_valid | lookup_advance;

  // every request in lookup and dispatch may still take a waiter slot; the last insert is not yet counted
  reg        took_last;
  reg        took_sw_last;
  reg        inserted_last;
  reg [2:0]  releases_last;
  reg [2:0]  sw_releases_last;

  wire [4:0] waiters_open = waiters_free - {4'd0, inserted_last};
  wire [4:0] waiters_claimable = {4'd0, lookup_valid} + {4'd0, dispatch_valid};

  assign lk_ready_ordinary = lookup_open & (waiters_open > waiters_claimable + 5'd2);
  assign lk_ready_unlock = lookup_open & (waiters_open > waiters_claimable);

  // full flags for the next cycle; the quota flag ignores this cycle's releases
  wire [ENTRIES-1:0] entry_free = ~entry_valid;
  wire               two_free = at_least_two_of_32(entry_free);
  wire               table_full_next = !two_free & ((entry_free == 32'd0) | take) & !any_release;

  wire [5:0] sw_held_next = sw_held + {5'd0, took_sw_last} - {3'd0, sw_releases_last};
  wire       quota_full_next = (sw_held_next >= SW_QUOTA) | ((sw_held_next == SW_QUOTA - 6'd1) & take & take_sw);

  // counts, from the changes of the last cycle
  wire [2:0] releases = {2'd0, rel_valid} + {2'd0, dispatch_unlock_release} + {2'd0, dispatch_wu_release} + {2'd0, waiter_wu_release};
  wire [2:0] sw_releases = {2'd0, dispatch_unlock_release} + {2'd0, dispatch_wu_release} + {2'd0, dispatch_swap} + {2'd0, waiter_wu_release} + {2'd0, waiter_swap};

  // bank queue push
  wire        push_new = dispatch_bank_go | waiter_go;
  wire [41:0] push_data = waiter_go ? {going_key[24:21], going_row, going_col, going_ncol, going_kind, going_id, waiter_entry_index}
                                    : {dispatch_bank, dispatch_row, dispatch_col, dispatch_ncol, dispatch_kind, dispatch_id, dispatch_entry_index};

  always @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
      dispatch_valid <= 1'b0;
      entry_valid <= {ENTRIES{1'b0}};
      entry_sw <= {ENTRIES{1'b0}};
      entry_claimed <= {ENTRIES{1'b0}};
      entries_used <= 6'd0;
      sw_held <= 6'd0;
      table_full <= 1'b0;
      quota_full <= 1'b0;
      took_last <= 1'b0;
      took_sw_last <= 1'b0;
      inserted_last <= 1'b0;
      releases_last <= 3'd0;
      sw_releases_last <= 3'd0;
      waiter_valid <= {WAITERS{1'b0}};
      waiters_free <= 5'd16;
      push_head_valid <= 1'b0;
      push_tail_valid <= 1'b0;
      lc_pending <= 1'b0;
    end else begin
      lookup_valid <= lk_valid | (lookup_valid & !lookup_advance);
      dispatch_valid <= lookup_advance | (dispatch_valid & !dispatch_leaves);
      entry_valid <= (entry_valid & ~released) | take_vector;
      entry_sw <= (entry_sw & ~swap_vector & ~take_vector) | (take_sw ? take_vector : 32'd0);
      entry_claimed <= (entry_claimed | claim_vector) & ~released & ~swap_vector & ~take_vector;
      took_last <= take;
      took_sw_last <= take & take_sw;
      inserted_last <= dispatch_insert;
      releases_last <= releases;
      sw_releases_last <= sw_releases;
      entries_used <= entries_used + {5'd0, took_last} - {3'd0, releases_last};
      sw_held <= sw_held_next;
      table_full <= table_full_next;
      quota_full <= quota_full_next;
      waiter_valid <= (waiter_valid & ~waiter_leaving) | insert_vector;
      waiters_free <= waiters_free + {4'd0, left_last != 16'd0} - {4'd0, inserted_last};
      push_head_valid <= (push_head_valid & !push_leaves) | push_tail_valid | push_new;
      push_tail_valid <= (push_tail_valid | push_new & push_head_valid) & !push_leaves;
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
      dispatch_entry_hit <= entry_lookup_hit;
      dispatch_waiter_hit <= lookup_waiter_wait;
      dispatch_found <= lookup_named != 32'd0;
      dispatch_named <= index_of_32(lookup_named);
    end
  end

  // bank queue push, held while its bank is full
  always @(posedge clk) begin
    bank_full_seen <= bq_full;
    if (!push_head_valid | push_leaves)
      push_head <= push_tail_valid ? push_tail : push_data;
    if (!push_tail_valid & push_head_valid & !push_leaves)
      push_tail <= push_data;
  end

  assign bq_valid = push_leaves;
  assign bq_bank = push_head[41:38];
  assign bq_row = push_head[37:22];
  assign bq_col = push_head[21:15];
  assign bq_ncol = push_head[14:13];
  assign bq_kind = push_head[12:11];
  assign bq_id = push_head[10:5];
  assign bq_entry = push_head[4:0];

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

      // a WRITE_UNLOCK waits only for read-modify-write entries
      wire lookup_match = entry_valid[index] & (key == lookup_key);
      assign entry_lookup_hit[index] = lookup_match & ((mask & lookup_gmask) != 8'd0) & !(lookup_write_unlock & entry_sw[index]);
      assign entry_lookup_named[index] = lookup_match & entry_sw[index] & !entry_claimed[index] & (mask == lookup_gmask);
      assign entry_recheck_hit[index] = entry_valid[index] & (key == selected_key) & ((mask & selected_gmask) != 8'd0) & !(selected_unlock & entry_sw[index]);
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
      reg                read;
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
        read <= dispatch_read;
        read_lock <= dispatch_read_lock;
        write_unlock <= dispatch_write_unlock;
      end

      // a free slot follows the request in dispatch, so an insert needs no load enable
      wire moved_in = moved_last & ((wait_waiter & left_last) != 16'd0);
      wire stays = waiter_stays & going[index];

      always @(posedge clk) begin
        if (!waiter_valid[index]) begin
          wait_entry <= dispatch_entry_wait;
          wait_waiter <= dispatch_waiter_wait;
          wait_quota <= dispatch_read_lock & quota_full;
          wait_full <= dispatch_taker & table_full;
        end else begin
          wait_entry <= (wait_entry & ~released_last) | (moved_in ? moved_entry_last : 32'd0) | (stays & waiter_conflict ? waiter_conflicts : 32'd0);
          wait_waiter <= wait_waiter & ~left_last;
          wait_quota <= (wait_quota | (stays & waiter_over_quota)) & !sw_release_last;
          wait_full <= (wait_full | (stays & waiter_full)) & !any_release_last;
        end
      end

      wire waits = (wait_entry != 32'd0) | (wait_waiter != 16'd0) | wait_quota | wait_full;

      assign waiter_ready[index] = waiter_valid[index] & !waits & !bank_full_seen[bank] & !selected[index] & !going[index];

      // two READs never order each other, and a WRITE_UNLOCK waits for no waiter
      assign waiter_lookup_hit[index] = waiter_valid[index] & ({bank, row, col[6:2]} == lookup_key) & ((gmask & lookup_gmask) != 8'd0) & !(read & lookup_read) & !lookup_write_unlock;

      assign waiter_unlock[index] = write_unlock;
      // only KIND_RMW sets bit 1 of the kind, so no separate flag is stored
      assign waiter_rmw[index] = kind[1];
      assign waiter_read_lock[index] = read_lock;
      assign waiter_key_flat[25*index +: 25] = {bank, row, col[6:2]};
      assign waiter_row_flat[16*index +: 16] = row;
      assign waiter_col_flat[7*index +: 7] = col;
      assign waiter_ncol_flat[2*index +: 2] = ncol;
      assign waiter_gmask_flat[8*index +: 8] = gmask;
      assign waiter_id_flat[6*index +: 6] = id;
      assign waiter_named_flat[5*index +: 5] = named;
      assign waiter_kind_flat[2*index +: 2] = kind;
    end
  endgenerate

  // age order of the waiter slots: first says that the lower slot of the pair came first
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
