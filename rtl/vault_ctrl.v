module vault_ctrl #(
  parameter BANK_QUEUE_DEPTH = 8
) (
  // clocks and resets
  input          core_clk,
  input          core_rst_n,
  input          apb_clk,
  input          apb_rst_n,

  // switch request, ordinary channel
  input          sw_req_valid,
  output         sw_req_ready,
  input  [127:0] sw_req_flit,

  // switch request, unlock channel
  input          sw_req_unlock_valid,
  output         sw_req_unlock_ready,
  input  [127:0] sw_req_unlock_flit,

  // switch response
  output         sw_rsp_valid,
  output [127:0] sw_rsp_flit,
  input          sw_rsp_credit,

  // DRAM command
  output [2:0]   phy_cmd_code,
  output [3:0]   phy_cmd_bank,
  output [15:0]  phy_cmd_addr,

  // PHY data, in TSV order
  output         phy_wr_valid,
  output [143:0] phy_wr_data,
  input          phy_rd_valid,
  input  [143:0] phy_rd_data,

  // APB
  input          apb_psel,
  input          apb_penable,
  input          apb_pwrite,
  input  [11:0]  apb_paddr,
  input  [31:0]  apb_pwdata,
  output [31:0]  apb_prdata,
  output         apb_pready,
  output         apb_pslverr,

  // scan
  input          scan_en,
  input          scan_mode,
  input  [7:0]   scan_in,
  output [7:0]   scan_out
);

  // resets
  wire core_rst_sync_n;
  wire apb_rst_sync_n;

  reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_sync_n)
  );

  reset_sync u_apb_reset_sync (
    .clk       (apb_clk),
    .rst_n_in  (apb_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (apb_rst_sync_n)
  );

  // configuration and status
  wire         cfg_loaded;
  wire [2:0]   cfg_col_bits;
  wire [4:0]   cfg_row_bits;
  wire [5:0]   cfg_bank_lsb;
  wire [7:0]   cfg_trcd;
  wire [7:0]   cfg_trp;
  wire [7:0]   cfg_rl;
  wire [7:0]   cfg_wl;
  wire [7:0]   cfg_tras;
  wire [7:0]   cfg_trc;
  wire [7:0]   cfg_twr;
  wire [7:0]   cfg_twtr;
  wire [7:0]   cfg_trtp;
  wire [7:0]   cfg_trrd;
  wire [15:0]  cfg_trfc;
  wire [15:0]  cfg_trefi;
  wire         cfg_refresh_en;
  wire         credit_load_valid;
  wire [7:0]   credit_load_value;
  wire         init_done;
  wire [7:0]   credits;
  wire         credits_loaded;
  wire [1:0]   ecc_corrected_inc;
  wire [1:0]   ecc_uncorrectable_inc;
  wire         ecc_error_valid;
  wire [29:0]  ecc_error_granule;
  wire [5:0]   lock_entries_used;
  wire [5:0]   lock_sw_held;

  // buffer ports
  wire         wbuf_wr_en;
  wire [8:0]   wbuf_wr_addr;
  wire [127:0] wbuf_wr_data;
  wire         wbuf_rd_en;
  wire [8:0]   wbuf_rd_addr;
  wire [127:0] wbuf_rd_data;
  wire         opnd_wr_en;
  wire [5:0]   opnd_wr_addr;
  wire [127:0] opnd_wr_data;
  wire         opnd_rd_en;
  wire [5:0]   opnd_rd_addr;
  wire [127:0] opnd_rd_data;
  wire         desc_wr_en;
  wire [6:0]   desc_wr_addr;
  wire [63:0]  desc_wr_data;
  wire [63:0]  desc_rd_data;
  wire         dp_desc_rd_en;
  wire [6:0]   dp_desc_rd_addr;
  wire         rsp_desc_rd_en;
  wire [6:0]   rsp_desc_rd_addr;
  wire         rbuf_wr_en;
  wire [7:0]   rbuf_wr_addr;
  wire [127:0] rbuf_wr_data;
  wire         rbuf_rd_en;
  wire [7:0]   rbuf_rd_addr;
  wire [127:0] rbuf_rd_data;
  wire         hdr_wr_en;
  wire [5:0]   hdr_wr_addr;
  wire [63:0]  hdr_wr_data;
  wire         hdr_rd_en;
  wire [5:0]   hdr_rd_addr;
  wire [63:0]  hdr_rd_data;
  wire         park_valid;
  wire [8:0]   park_addr;
  wire [127:0] park_data;

  // lookup, bank queues, issue and completion
  wire         lk_valid;
  wire         lk_ready_ordinary;
  wire         lk_ready_unlock;
  wire [5:0]   lk_id;
  wire [3:0]   lk_cmd;
  wire [2:0]   lk_status;
  wire         lk_unlock_channel;
  wire         lk_rmw;
  wire [3:0]   lk_bank;
  wire [15:0]  lk_row;
  wire [6:0]   lk_col;
  wire [1:0]   lk_ncol;
  wire [7:0]   lk_gmask;
  wire         bq_valid;
  wire [15:0]  bq_full;
  wire [3:0]   bq_bank;
  wire [15:0]  bq_row;
  wire [6:0]   bq_col;
  wire [1:0]   bq_ncol;
  wire [1:0]   bq_kind;
  wire [5:0]   bq_id;
  wire [4:0]   bq_entry;
  wire         rel_valid;
  wire [4:0]   rel_entry;
  wire         rdi_valid;
  wire [5:0]   rdi_id;
  wire [1:0]   rdi_col;
  wire         rdi_rmw;
  wire         rdi_last;
  wire         rdi_pinned;
  wire         wri_valid;
  wire [5:0]   wri_id;
  wire [1:0]   wri_col;
  wire         wri_pinned;
  wire         rmw_done_valid;
  wire [5:0]   rmw_done_id;
  wire         rmw_done_drop;
  wire         lc_valid;
  wire         lc_ready;
  wire [5:0]   lc_id;
  wire [2:0]   lc_status;
  wire         wc_valid;
  wire         wb_valid;
  wire [5:0]   wc_id;
  wire         dc_valid;
  wire [5:0]   dc_id;
  wire [2:0]   dc_status;
  wire         done_valid;
  wire [5:0]   done_id;
  wire         parked_valid;
  wire [5:0]   parked_id;
  wire [1:0]   parked_col;
  wire         write_read_valid;
  wire [5:0]   write_read_id;
  wire [1:0]   write_read_col;

  apb_regs u_apb_regs (
    .apb_clk               (apb_clk),
    .apb_rst_n             (apb_rst_sync_n),
    .core_clk              (core_clk),
    .core_rst_n            (core_rst_sync_n),
    .scan_en               (scan_en),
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

  req_decode u_req_decode (
    .clk                 (core_clk),
    .rst_n               (core_rst_sync_n),
    .scan_en             (scan_en),
    .cfg_col_bits        (cfg_col_bits),
    .cfg_row_bits        (cfg_row_bits),
    .cfg_bank_lsb        (cfg_bank_lsb),
    .init_done           (init_done),
    .sw_req_valid        (sw_req_valid),
    .sw_req_ready        (sw_req_ready),
    .sw_req_flit         (sw_req_flit),
    .sw_req_unlock_valid (sw_req_unlock_valid),
    .sw_req_unlock_ready (sw_req_unlock_ready),
    .sw_req_unlock_flit  (sw_req_unlock_flit),
    .park_valid          (park_valid),
    .park_addr           (park_addr),
    .park_data           (park_data),
    .wbuf_wr_en          (wbuf_wr_en),
    .wbuf_wr_addr        (wbuf_wr_addr),
    .wbuf_wr_data        (wbuf_wr_data),
    .opnd_wr_en          (opnd_wr_en),
    .opnd_wr_addr        (opnd_wr_addr),
    .opnd_wr_data        (opnd_wr_data),
    .desc_wr_en          (desc_wr_en),
    .desc_wr_addr        (desc_wr_addr),
    .desc_wr_data        (desc_wr_data),
    .lk_valid            (lk_valid),
    .lk_ready_ordinary   (lk_ready_ordinary),
    .lk_ready_unlock     (lk_ready_unlock),
    .lk_id               (lk_id),
    .lk_cmd              (lk_cmd),
    .lk_status           (lk_status),
    .lk_unlock_channel   (lk_unlock_channel),
    .lk_rmw              (lk_rmw),
    .lk_bank             (lk_bank),
    .lk_row              (lk_row),
    .lk_col              (lk_col),
    .lk_ncol             (lk_ncol),
    .lk_gmask            (lk_gmask),
    .done_valid          (done_valid),
    .done_id             (done_id),
    .write_done_valid    (wc_valid),
    .write_done_id       (wc_id),
    .write_done_col      (wri_col),
    .parked_valid        (parked_valid),
    .parked_id           (parked_id),
    .parked_col          (parked_col),
    .write_read_valid    (write_read_valid),
    .write_read_id       (write_read_id),
    .write_read_col      (write_read_col)
  );

  lock_table u_lock_table (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .scan_en           (scan_en),
    .lk_valid          (lk_valid),
    .lk_ready_ordinary (lk_ready_ordinary),
    .lk_ready_unlock   (lk_ready_unlock),
    .lk_id             (lk_id),
    .lk_cmd            (lk_cmd),
    .lk_status         (lk_status),
    .lk_unlock_channel (lk_unlock_channel),
    .lk_rmw            (lk_rmw),
    .lk_bank           (lk_bank),
    .lk_row            (lk_row),
    .lk_col            (lk_col),
    .lk_ncol           (lk_ncol),
    .lk_gmask          (lk_gmask),
    .bq_valid          (bq_valid),
    .bq_full           (bq_full),
    .bq_bank           (bq_bank),
    .bq_row            (bq_row),
    .bq_col            (bq_col),
    .bq_ncol           (bq_ncol),
    .bq_kind           (bq_kind),
    .bq_id             (bq_id),
    .bq_entry          (bq_entry),
    .rel_valid         (rel_valid),
    .rel_entry         (rel_entry),
    .lc_valid          (lc_valid),
    .lc_ready          (lc_ready),
    .lc_id             (lc_id),
    .lc_status         (lc_status),
    .lock_entries_used (lock_entries_used),
    .lock_sw_held      (lock_sw_held)
  );

  bank_sched #(
    .BANK_QUEUE_DEPTH (BANK_QUEUE_DEPTH)
  ) u_bank_sched (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .scan_en        (scan_en),
    .cfg_loaded     (cfg_loaded),
    .cfg_trcd       (cfg_trcd),
    .cfg_trp        (cfg_trp),
    .cfg_rl         (cfg_rl),
    .cfg_wl         (cfg_wl),
    .cfg_tras       (cfg_tras),
    .cfg_trc        (cfg_trc),
    .cfg_twr        (cfg_twr),
    .cfg_twtr       (cfg_twtr),
    .cfg_trtp       (cfg_trtp),
    .cfg_trrd       (cfg_trrd),
    .cfg_trfc       (cfg_trfc),
    .cfg_trefi      (cfg_trefi),
    .cfg_refresh_en (cfg_refresh_en),
    .init_done      (init_done),
    .bq_valid       (bq_valid),
    .bq_full        (bq_full),
    .bq_bank        (bq_bank),
    .bq_row         (bq_row),
    .bq_col         (bq_col),
    .bq_ncol        (bq_ncol),
    .bq_kind        (bq_kind),
    .bq_id          (bq_id),
    .bq_entry       (bq_entry),
    .rel_valid      (rel_valid),
    .rel_entry      (rel_entry),
    .rdi_valid      (rdi_valid),
    .rdi_id         (rdi_id),
    .rdi_col        (rdi_col),
    .rdi_rmw        (rdi_rmw),
    .rdi_last       (rdi_last),
    .rdi_pinned     (rdi_pinned),
    .wri_valid      (wri_valid),
    .wri_id         (wri_id),
    .wri_col        (wri_col),
    .wri_pinned     (wri_pinned),
    .rmw_done_valid (rmw_done_valid),
    .rmw_done_id    (rmw_done_id),
    .rmw_done_drop  (rmw_done_drop),
    .wc_valid       (wc_valid),
    .wb_valid       (wb_valid),
    .wc_id          (wc_id),
    .phy_cmd_code   (phy_cmd_code),
    .phy_cmd_bank   (phy_cmd_bank),
    .phy_cmd_addr   (phy_cmd_addr)
  );

  datapath u_datapath (
    .clk                   (core_clk),
    .rst_n                 (core_rst_sync_n),
    .scan_en               (scan_en),
    .cfg_rl                (cfg_rl),
    .cfg_wl                (cfg_wl),
    .rdi_valid             (rdi_valid),
    .rdi_id                (rdi_id),
    .rdi_col               (rdi_col),
    .rdi_rmw               (rdi_rmw),
    .rdi_last              (rdi_last),
    .rdi_pinned            (rdi_pinned),
    .wri_valid             (wri_valid),
    .wri_id                (wri_id),
    .wri_col               (wri_col),
    .wri_pinned            (wri_pinned),
    .phy_rd_valid          (phy_rd_valid),
    .phy_rd_data           (phy_rd_data),
    .phy_wr_valid          (phy_wr_valid),
    .phy_wr_data           (phy_wr_data),
    .dp_desc_rd_en         (dp_desc_rd_en),
    .dp_desc_rd_addr       (dp_desc_rd_addr),
    .desc_rd_data          (desc_rd_data),
    .opnd_rd_en            (opnd_rd_en),
    .opnd_rd_addr          (opnd_rd_addr),
    .opnd_rd_data          (opnd_rd_data),
    .wbuf_rd_en            (wbuf_rd_en),
    .wbuf_rd_addr          (wbuf_rd_addr),
    .wbuf_rd_data          (wbuf_rd_data),
    .park_valid            (park_valid),
    .park_addr             (park_addr),
    .park_data             (park_data),
    .rbuf_wr_en            (rbuf_wr_en),
    .rbuf_wr_addr          (rbuf_wr_addr),
    .rbuf_wr_data          (rbuf_wr_data),
    .rmw_done_valid        (rmw_done_valid),
    .rmw_done_id           (rmw_done_id),
    .rmw_done_drop         (rmw_done_drop),
    .parked_valid          (parked_valid),
    .parked_id             (parked_id),
    .parked_col            (parked_col),
    .write_read_valid      (write_read_valid),
    .write_read_id         (write_read_id),
    .write_read_col        (write_read_col),
    .dc_valid              (dc_valid),
    .dc_id                 (dc_id),
    .dc_status             (dc_status),
    .ecc_corrected_inc     (ecc_corrected_inc),
    .ecc_uncorrectable_inc (ecc_uncorrectable_inc),
    .ecc_error_valid       (ecc_error_valid),
    .ecc_error_granule     (ecc_error_granule)
  );

  rsp_path u_rsp_path (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .scan_en           (scan_en),
    .lc_valid          (lc_valid),
    .lc_ready          (lc_ready),
    .lc_id             (lc_id),
    .lc_status         (lc_status),
    .wc_valid          (wc_valid),
    .wb_valid          (wb_valid),
    .wc_id             (wc_id),
    .dc_valid          (dc_valid),
    .dc_id             (dc_id),
    .dc_status         (dc_status),
    .parked_valid      (parked_valid),
    .parked_id         (parked_id),
    .hdr_wr_en         (hdr_wr_en),
    .hdr_wr_addr       (hdr_wr_addr),
    .hdr_wr_data       (hdr_wr_data),
    .hdr_rd_en         (hdr_rd_en),
    .hdr_rd_addr       (hdr_rd_addr),
    .hdr_rd_data       (hdr_rd_data),
    .dp_desc_rd_en     (dp_desc_rd_en),
    .rsp_desc_rd_en    (rsp_desc_rd_en),
    .rsp_desc_rd_addr  (rsp_desc_rd_addr),
    .desc_rd_data      (desc_rd_data),
    .rbuf_rd_en        (rbuf_rd_en),
    .rbuf_rd_addr      (rbuf_rd_addr),
    .rbuf_rd_data      (rbuf_rd_data),
    .credit_load_valid (credit_load_valid),
    .credit_load_value (credit_load_value),
    .credits           (credits),
    .credits_loaded    (credits_loaded),
    .sw_rsp_valid      (sw_rsp_valid),
    .sw_rsp_flit       (sw_rsp_flit),
    .sw_rsp_credit     (sw_rsp_credit),
    .done_valid        (done_valid),
    .done_id           (done_id)
  );

  // memories
  sram_array #(
    .WORDS       (512),
    .WIDTH       (128),
    .MACRO_WORDS (128)
  ) u_wr_buffer (
    .clk     (core_clk),
    .rd_en   (wbuf_rd_en),
    .rd_addr (wbuf_rd_addr),
    .rd_data (wbuf_rd_data),
    .wr_en   (wbuf_wr_en),
    .wr_addr (wbuf_wr_addr),
    .wr_data (wbuf_wr_data)
  );

  sram_array #(
    .WORDS       (256),
    .WIDTH       (128),
    .MACRO_WORDS (128)
  ) u_rsp_buffer (
    .clk     (core_clk),
    .rd_en   (rbuf_rd_en),
    .rd_addr (rbuf_rd_addr),
    .rd_data (rbuf_rd_data),
    .wr_en   (rbuf_wr_en),
    .wr_addr (rbuf_wr_addr),
    .wr_data (rbuf_wr_data)
  );

  sram_array #(
    .WORDS       (64),
    .WIDTH       (128),
    .MACRO_WORDS (64)
  ) u_operand_buffer (
    .clk     (core_clk),
    .rd_en   (opnd_rd_en),
    .rd_addr (opnd_rd_addr),
    .rd_data (opnd_rd_data),
    .wr_en   (opnd_wr_en),
    .wr_addr (opnd_wr_addr),
    .wr_data (opnd_wr_data)
  );

  // the datapath reads descriptors at a fixed offset from its RD, so it goes first
  wire         desc_rd_en = dp_desc_rd_en | rsp_desc_rd_en;
  wire [6:0]   desc_rd_addr = dp_desc_rd_en ? dp_desc_rd_addr : rsp_desc_rd_addr;

  sram_array #(
    .WORDS       (128),
    .WIDTH       (64),
    .MACRO_WORDS (128)
  ) u_descriptor_ram (
    .clk     (core_clk),
    .rd_en   (desc_rd_en),
    .rd_addr (desc_rd_addr),
    .rd_data (desc_rd_data),
    .wr_en   (desc_wr_en),
    .wr_addr (desc_wr_addr),
    .wr_data (desc_wr_data)
  );

  sram_array #(
    .WORDS       (64),
    .WIDTH       (64),
    .MACRO_WORDS (64)
  ) u_header_ram (
    .clk     (core_clk),
    .rd_en   (hdr_rd_en),
    .rd_addr (hdr_rd_addr),
    .rd_data (hdr_rd_data),
    .wr_en   (hdr_wr_en),
    .wr_addr (hdr_wr_addr),
    .wr_data (hdr_wr_data)
  );

  // chains are stitched after synthesis
  assign scan_out = 8'b0;

endmodule
