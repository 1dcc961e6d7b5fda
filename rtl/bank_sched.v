module bank_sched #(
  parameter BANK_QUEUE_DEPTH = 8
) (
  input          clk,
  input          rst_n,
  input          scan_en,

  // configuration
  input          cfg_loaded,
  input  [7:0]   cfg_trcd,
  input  [7:0]   cfg_trp,
  input  [7:0]   cfg_rl,
  input  [7:0]   cfg_wl,
  input  [7:0]   cfg_tras,
  input  [7:0]   cfg_trc,
  input  [7:0]   cfg_twr,
  input  [7:0]   cfg_twtr,
  input  [7:0]   cfg_trtp,
  input  [7:0]   cfg_trrd,
  input  [15:0]  cfg_trfc,
  input  [15:0]  cfg_trefi,
  input          cfg_refresh_en,
  output         init_done,

  // bank queue push
  input          bq_valid,
  output [15:0]  bq_full,
  input  [3:0]   bq_bank,
  input  [15:0]  bq_row,
  input  [6:0]   bq_col,
  input  [1:0]   bq_ncol,
  input  [1:0]   bq_kind,
  input  [5:0]   bq_id,
  input  [4:0]   bq_entry,

  // entry release
  output         rel_valid,
  output [4:0]   rel_entry,

  // read issue
  output         rdi_valid,
  output [5:0]   rdi_id,
  output [1:0]   rdi_col,
  output         rdi_rmw,
  output         rdi_last,
  output         rdi_pinned,

  // write issue
  output         wri_valid,
  output [5:0]   wri_id,
  output [1:0]   wri_col,
  output         wri_pinned,

  // read-modify-write column results
  input          rmw_done_valid,
  input  [5:0]   rmw_done_id,
  input          rmw_done_drop,

  // write completion
  output         wc_valid,
  output [5:0]   wc_id,

  // DRAM command
  output [2:0]   phy_cmd_code,
  output [3:0]   phy_cmd_bank,
  output [15:0]  phy_cmd_addr
);

  assign init_done = 0;
  assign bq_full = 0;
  assign rel_valid = 0;
  assign rel_entry = 0;
  assign rdi_valid = 0;
  assign rdi_id = 0;
  assign rdi_col = 0;
  assign rdi_rmw = 0;
  assign rdi_last = 0;
  assign rdi_pinned = 0;
  assign wri_valid = 0;
  assign wri_id = 0;
  assign wri_col = 0;
  assign wri_pinned = 0;
  assign wc_valid = 0;
  assign wc_id = 0;
  assign phy_cmd_code = 0;
  assign phy_cmd_bank = 0;
  assign phy_cmd_addr = 0;

endmodule
