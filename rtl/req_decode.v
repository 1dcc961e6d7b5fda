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
  input  [5:0]   done_id
);

  assign sw_req_ready = 0;
  assign sw_req_unlock_ready = 0;
  assign wbuf_wr_en = 0;
  assign wbuf_wr_addr = 0;
  assign wbuf_wr_data = 0;
  assign opnd_wr_en = 0;
  assign opnd_wr_addr = 0;
  assign opnd_wr_data = 0;
  assign desc_wr_en = 0;
  assign desc_wr_addr = 0;
  assign desc_wr_data = 0;
  assign lk_valid = 0;
  assign lk_id = 0;
  assign lk_cmd = 0;
  assign lk_status = 0;
  assign lk_unlock_channel = 0;
  assign lk_rmw = 0;
  assign lk_bank = 0;
  assign lk_row = 0;
  assign lk_col = 0;
  assign lk_ncol = 0;
  assign lk_gmask = 0;

endmodule
