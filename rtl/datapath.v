module datapath (
  input          clk,
  input          rst_n,
  input          scan_en,

  // configuration
  input  [7:0]   cfg_rl,
  input  [7:0]   cfg_wl,

  // read issue
  input          rdi_valid,
  input  [5:0]   rdi_id,
  input  [1:0]   rdi_col,
  input          rdi_rmw,
  input          rdi_last,
  input          rdi_pinned,

  // write issue
  input          wri_valid,
  input  [5:0]   wri_id,
  input  [1:0]   wri_col,
  input          wri_pinned,

  // PHY data
  input          phy_rd_valid,
  input  [143:0] phy_rd_data,
  output         phy_wr_valid,
  output [143:0] phy_wr_data,

  // descriptor read, first priority
  output         dp_desc_rd_en,
  output [6:0]   dp_desc_rd_addr,
  input  [63:0]  desc_rd_data,

  // operand buffer read
  output         opnd_rd_en,
  output [5:0]   opnd_rd_addr,
  input  [127:0] opnd_rd_data,

  // write data buffer read
  output         wbuf_rd_en,
  output [8:0]   wbuf_rd_addr,
  input  [127:0] wbuf_rd_data,

  // parked results
  output         park_valid,
  output [8:0]   park_addr,
  output [127:0] park_data,

  // response data buffer write
  output         rbuf_wr_en,
  output [7:0]   rbuf_wr_addr,
  output [127:0] rbuf_wr_data,

  // read-modify-write column results
  output         rmw_done_valid,
  output [5:0]   rmw_done_id,
  output         rmw_done_drop,

  // parked write-backs, for the request slots
  output         parked_valid,
  output [5:0]   parked_id,
  output [1:0]   parked_col,
  output         write_read_valid,
  output [5:0]   write_read_id,
  output [1:0]   write_read_col,

  // completion
  output         dc_valid,
  output [5:0]   dc_id,
  output [2:0]   dc_status,

  // error counting
  output [1:0]   ecc_corrected_inc,
  output [1:0]   ecc_uncorrectable_inc,
  output         ecc_error_valid,
  output [29:0]  ecc_error_granule
);

  // read path to atomic unit
  wire         fetch_start;
  wire [5:0]   fetch_id;
  wire [1:0]   fetch_col;
  wire         fetch_rmw;
  wire [5:0]   operand_id;
  wire [5:0]   merge_id;
  wire [1:0]   merge_col;
  wire         merge_pinned;
  wire [3:0]   merge_cmd;
  wire [1:0]   merge_mask;
  wire [127:0] syndrome_data;
  wire [15:0]  syndrome_check;
  wire [1:0]   syndrome_uncorrectable;
  wire [127:0] corrected_data;
  wire [1:0]   corrected_uncorrectable;
  wire         rmw_response_write;
  wire         compare_failed;

  // atomic unit to write path
  wire         buffer_read_en;
  wire [8:0]   buffer_read_addr;
  wire [127:0] buffer_data;
  wire         pinned_valid;
  wire [143:0] pinned_beat;

  rd_path u_rd_path (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .scan_en                 (scan_en),
    .cfg_rl                  (cfg_rl),
    .rdi_valid               (rdi_valid),
    .rdi_id                  (rdi_id),
    .rdi_col                 (rdi_col),
    .rdi_rmw                 (rdi_rmw),
    .rdi_last                (rdi_last),
    .rdi_pinned              (rdi_pinned),
    .phy_rd_valid            (phy_rd_valid),
    .phy_rd_data             (phy_rd_data),
    .dp_desc_rd_en           (dp_desc_rd_en),
    .dp_desc_rd_addr         (dp_desc_rd_addr),
    .desc_rd_data            (desc_rd_data),
    .rbuf_wr_en              (rbuf_wr_en),
    .rbuf_wr_addr            (rbuf_wr_addr),
    .rbuf_wr_data            (rbuf_wr_data),
    .fetch_start             (fetch_start),
    .fetch_id                (fetch_id),
    .fetch_col               (fetch_col),
    .fetch_rmw               (fetch_rmw),
    .operand_id              (operand_id),
    .merge_id                (merge_id),
    .merge_col               (merge_col),
    .merge_pinned            (merge_pinned),
    .merge_cmd               (merge_cmd),
    .merge_mask              (merge_mask),
    .syndrome_data           (syndrome_data),
    .syndrome_check          (syndrome_check),
    .syndrome_uncorrectable  (syndrome_uncorrectable),
    .corrected_data          (corrected_data),
    .corrected_uncorrectable (corrected_uncorrectable),
    .rmw_response_write      (rmw_response_write),
    .compare_failed          (compare_failed),
    .dc_valid                (dc_valid),
    .dc_id                   (dc_id),
    .dc_status               (dc_status),
    .parked_valid            (parked_valid),
    .parked_id               (parked_id),
    .parked_col              (parked_col),
    .ecc_corrected_inc       (ecc_corrected_inc),
    .ecc_uncorrectable_inc   (ecc_uncorrectable_inc),
    .ecc_error_valid         (ecc_error_valid),
    .ecc_error_granule       (ecc_error_granule)
  );

  atomic_unit u_atomic_unit (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .scan_en                 (scan_en),
    .fetch_start             (fetch_start),
    .fetch_id                (fetch_id),
    .fetch_col               (fetch_col),
    .fetch_rmw               (fetch_rmw),
    .operand_id              (operand_id),
    .merge_id                (merge_id),
    .merge_col               (merge_col),
    .merge_pinned            (merge_pinned),
    .merge_cmd               (merge_cmd),
    .merge_mask              (merge_mask),
    .syndrome_data           (syndrome_data),
    .syndrome_check          (syndrome_check),
    .syndrome_uncorrectable  (syndrome_uncorrectable),
    .corrected_data          (corrected_data),
    .corrected_uncorrectable (corrected_uncorrectable),
    .buffer_read_en          (buffer_read_en),
    .buffer_read_addr        (buffer_read_addr),
    .buffer_data             (buffer_data),
    .opnd_rd_en              (opnd_rd_en),
    .opnd_rd_addr            (opnd_rd_addr),
    .opnd_rd_data            (opnd_rd_data),
    .rmw_response_write      (rmw_response_write),
    .compare_failed          (compare_failed),
    .pinned_valid            (pinned_valid),
    .pinned_beat             (pinned_beat),
    .park_valid              (park_valid),
    .park_addr               (park_addr),
    .park_data               (park_data),
    .rmw_done_valid          (rmw_done_valid),
    .rmw_done_id             (rmw_done_id),
    .rmw_done_drop           (rmw_done_drop)
  );

  wr_path u_wr_path (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .cfg_wl           (cfg_wl),
    .wri_valid        (wri_valid),
    .wri_id           (wri_id),
    .wri_col          (wri_col),
    .wri_pinned       (wri_pinned),
    .buffer_read_en   (buffer_read_en),
    .buffer_read_addr (buffer_read_addr),
    .buffer_data      (buffer_data),
    .wbuf_rd_en       (wbuf_rd_en),
    .wbuf_rd_addr     (wbuf_rd_addr),
    .wbuf_rd_data     (wbuf_rd_data),
    .pinned_valid     (pinned_valid),
    .pinned_beat      (pinned_beat),
    .write_read_valid (write_read_valid),
    .write_read_id    (write_read_id),
    .write_read_col   (write_read_col),
    .phy_wr_valid     (phy_wr_valid),
    .phy_wr_data      (phy_wr_data)
  );

endmodule
