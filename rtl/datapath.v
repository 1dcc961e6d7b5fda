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

  assign phy_wr_valid = 0;
  assign phy_wr_data = 0;
  assign dp_desc_rd_en = 0;
  assign dp_desc_rd_addr = 0;
  assign opnd_rd_en = 0;
  assign opnd_rd_addr = 0;
  assign wbuf_rd_en = 0;
  assign wbuf_rd_addr = 0;
  assign park_valid = 0;
  assign park_addr = 0;
  assign park_data = 0;
  assign rbuf_wr_en = 0;
  assign rbuf_wr_addr = 0;
  assign rbuf_wr_data = 0;
  assign rmw_done_valid = 0;
  assign rmw_done_id = 0;
  assign rmw_done_drop = 0;
  assign dc_valid = 0;
  assign dc_id = 0;
  assign dc_status = 0;
  assign ecc_corrected_inc = 0;
  assign ecc_uncorrectable_inc = 0;
  assign ecc_error_valid = 0;
  assign ecc_error_granule = 0;

endmodule
