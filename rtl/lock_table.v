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

  assign lk_ready_ordinary = 0;
  assign lk_ready_unlock = 0;
  assign bq_valid = 0;
  assign bq_bank = 0;
  assign bq_row = 0;
  assign bq_col = 0;
  assign bq_ncol = 0;
  assign bq_kind = 0;
  assign bq_id = 0;
  assign bq_entry = 0;
  assign lc_valid = 0;
  assign lc_id = 0;
  assign lc_status = 0;
  assign lock_entries_used = 0;
  assign lock_sw_held = 0;

endmodule
