module rsp_path (
  input          clk,
  input          rst_n,
  input          scan_en,

  // completions
  input          lc_valid,
  output         lc_ready,
  input  [5:0]   lc_id,
  input  [2:0]   lc_status,
  input          wc_valid,
  input  [5:0]   wc_id,
  input          dc_valid,
  input  [5:0]   dc_id,
  input  [2:0]   dc_status,

  // header memory, the completion queue
  output         hdr_wr_en,
  output [5:0]   hdr_wr_addr,
  output [63:0]  hdr_wr_data,
  output         hdr_rd_en,
  output [5:0]   hdr_rd_addr,
  input  [63:0]  hdr_rd_data,

  // descriptor read, second priority
  input          dp_desc_rd_en,
  output         rsp_desc_rd_en,
  output [6:0]   rsp_desc_rd_addr,
  input  [63:0]  desc_rd_data,

  // response data buffer read
  output         rbuf_rd_en,
  output [7:0]   rbuf_rd_addr,
  input  [127:0] rbuf_rd_data,

  // credits
  input          credit_load_valid,
  input  [7:0]   credit_load_value,
  output [7:0]   credits,
  output         credits_loaded,

  // switch response
  output         sw_rsp_valid,
  output [127:0] sw_rsp_flit,
  input          sw_rsp_credit,

  // request slot return
  output         done_valid,
  output [5:0]   done_id
);

  assign lc_ready = 0;
  assign hdr_wr_en = 0;
  assign hdr_wr_addr = 0;
  assign hdr_wr_data = 0;
  assign hdr_rd_en = 0;
  assign hdr_rd_addr = 0;
  assign rsp_desc_rd_en = 0;
  assign rsp_desc_rd_addr = 0;
  assign rbuf_rd_en = 0;
  assign rbuf_rd_addr = 0;
  assign credits = 0;
  assign credits_loaded = 0;
  assign sw_rsp_valid = 0;
  assign sw_rsp_flit = 0;
  assign done_valid = 0;
  assign done_id = 0;

endmodule
