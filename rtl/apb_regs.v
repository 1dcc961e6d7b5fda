module apb_regs (
  input          apb_clk,
  input          apb_rst_n,
  input          core_clk,
  input          core_rst_n,
  input          scan_en,

  // APB
  input          apb_psel,
  input          apb_penable,
  input          apb_pwrite,
  input  [11:0]  apb_paddr,
  input  [31:0]  apb_pwdata,
  output [31:0]  apb_prdata,
  output         apb_pready,
  output         apb_pslverr,

  // configuration copy, core_clk
  output         cfg_loaded,
  output [2:0]   cfg_col_bits,
  output [4:0]   cfg_row_bits,
  output [5:0]   cfg_bank_lsb,
  output [7:0]   cfg_trcd,
  output [7:0]   cfg_trp,
  output [7:0]   cfg_rl,
  output [7:0]   cfg_wl,
  output [7:0]   cfg_tras,
  output [7:0]   cfg_trc,
  output [7:0]   cfg_twr,
  output [7:0]   cfg_twtr,
  output [7:0]   cfg_trtp,
  output [7:0]   cfg_trrd,
  output [15:0]  cfg_trfc,
  output [15:0]  cfg_trefi,
  output         cfg_refresh_en,
  output         credit_load_valid,
  output [7:0]   credit_load_value,

  // status, core_clk
  input          init_done,
  input  [7:0]   credits,
  input          credits_loaded,
  input  [1:0]   ecc_corrected_inc,
  input  [1:0]   ecc_uncorrectable_inc,
  input          ecc_error_valid,
  input  [29:0]  ecc_error_granule,
  input  [5:0]   lock_entries_used,
  input  [5:0]   lock_sw_held
);

  assign apb_prdata = 0;
  assign apb_pready = 0;
  assign apb_pslverr = 0;
  assign cfg_loaded = 0;
  assign cfg_col_bits = 0;
  assign cfg_row_bits = 0;
  assign cfg_bank_lsb = 0;
  assign cfg_trcd = 0;
  assign cfg_trp = 0;
  assign cfg_rl = 0;
  assign cfg_wl = 0;
  assign cfg_tras = 0;
  assign cfg_trc = 0;
  assign cfg_twr = 0;
  assign cfg_twtr = 0;
  assign cfg_trtp = 0;
  assign cfg_trrd = 0;
  assign cfg_trfc = 0;
  assign cfg_trefi = 0;
  assign cfg_refresh_en = 0;
  assign credit_load_valid = 0;
  assign credit_load_value = 0;

endmodule
