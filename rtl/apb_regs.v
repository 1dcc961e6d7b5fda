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

  localparam TARGET_DENSITY = 4'd0;
  localparam TARGET_TIMING0 = 4'd1;
  localparam TARGET_TIMING1 = 4'd2;
  localparam TARGET_TIMING2 = 4'd3;
  localparam TARGET_REFRESH = 4'd4;
  localparam TARGET_STATUS = 4'd5;
  localparam TARGET_CREDIT = 4'd6;
  localparam TARGET_ECC_CORRECTED = 4'd7;
  localparam TARGET_ECC_UNCORRECTABLE = 4'd8;
  localparam TARGET_ERROR_ADDRESS = 4'd9;
  localparam TARGET_LOCK_STATUS = 4'd10;

  localparam STATE_IDLE = 2'd0;
  localparam STATE_ACCESS = 2'd1;
  localparam STATE_RESEND = 2'd2;
  localparam STATE_RESEND_GAP = 2'd3;

  // crossing
  wire        transfer_start;
  wire        transfer_idle;
  wire        transfer_done;
  wire        transfer_cancel;
  wire        core_ready;
  wire        transfer_valid;
  wire        transfer_ready;
  wire        resend_request;
  wire        resend_seen;
  wire [31:0] core_read_data;
  reg  [3:0]  transfer_target;
  reg         transfer_write;
  reg  [31:0] transfer_data;

  cdc_handshake u_transfer (
    .src_clk       (apb_clk),
    .src_rst_n     (apb_rst_n),
    .src_start     (transfer_start),
    .src_idle      (transfer_idle),
    .src_done      (transfer_done),
    .src_cancel    (transfer_cancel),
    .src_dst_ready (core_ready),
    .dst_clk       (core_clk),
    .dst_rst_n     (core_rst_n),
    .dst_valid     (transfer_valid),
    .dst_ready     (transfer_ready)
  );

  sync_2ff u_resend_sync (
    .clk (apb_clk),
    .d   (resend_request),
    .q   (resend_seen)
  );

  core_regs u_core_regs (
    .clk                   (core_clk),
    .rst_n                 (core_rst_n),
    .scan_en               (scan_en),
    .transfer_valid        (transfer_valid),
    .transfer_ready        (transfer_ready),
    .transfer_target       (transfer_target),
    .transfer_write        (transfer_write),
    .transfer_data         (transfer_data),
    .read_data             (core_read_data),
    .resend_request        (resend_request),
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

  // address decode
  wire hit_id = apb_paddr == 12'h000;
  wire hit_status = apb_paddr == 12'h004;
  wire hit_density = apb_paddr == 12'h010;
  wire hit_timing0 = apb_paddr == 12'h020;
  wire hit_timing1 = apb_paddr == 12'h024;
  wire hit_timing2 = apb_paddr == 12'h028;
  wire hit_refresh = apb_paddr == 12'h02c;
  wire hit_credit = apb_paddr == 12'h030;
  wire hit_ecc_corrected = apb_paddr == 12'h040;
  wire hit_ecc_uncorrectable = apb_paddr == 12'h044;
  wire hit_error_address = apb_paddr == 12'h048;
  wire hit_lock_status = apb_paddr == 12'h050;

  wire hit_config = hit_density | hit_timing0 | hit_timing1 | hit_timing2 | hit_refresh;
  wire hit_core = hit_status | hit_credit | hit_ecc_corrected | hit_ecc_uncorrectable | hit_error_address | hit_lock_status;
  wire hit_any = hit_id | hit_config | hit_core;

  reg [3:0] access_target;

  always @(*) begin
    case (1'b1)
      hit_density:           access_target = TARGET_DENSITY;
      hit_timing0:           access_target = TARGET_TIMING0;
      hit_timing1:           access_target = TARGET_TIMING1;
      hit_timing2:           access_target = TARGET_TIMING2;
      hit_refresh:           access_target = TARGET_REFRESH;
      hit_status:            access_target = TARGET_STATUS;
      hit_credit:            access_target = TARGET_CREDIT;
      hit_ecc_corrected:     access_target = TARGET_ECC_CORRECTED;
      hit_ecc_uncorrectable: access_target = TARGET_ECC_UNCORRECTABLE;
      hit_error_address:     access_target = TARGET_ERROR_ADDRESS;
      default:               access_target = TARGET_LOCK_STATUS;
    endcase
  end

  // field ranges of a write
  wire [3:0] new_col = apb_pwdata[3:0];
  wire [4:0] new_row = apb_pwdata[12:8];
  wire [5:0] new_bank = apb_pwdata[21:16];
  wire [7:0] new_rl = apb_pwdata[23:16];
  wire [7:0] new_wl = apb_pwdata[31:24];

  wire density_ok = (new_col >= 4'd3) & (new_col <= 4'd7)
                  & (new_row >= 5'd10) & (new_row <= 5'd16)
                  & ({2'b0, new_bank} >= {4'd0, new_col} + 8'd5)
                  & ({2'b0, new_bank} + {3'd0, new_row} <= 8'd33);
  wire timing0_ok = (apb_pwdata[7:0] != 8'd0) & (apb_pwdata[15:8] != 8'd0)
                  & (new_rl >= 8'd8) & (new_rl <= 8'd24)
                  & (new_wl >= 8'd4) & ({1'b0, new_wl} + 9'd2 <= {1'b0, new_rl});
  wire timing1_ok = (apb_pwdata[7:0] != 8'd0) & (apb_pwdata[15:8] != 8'd0)
                  & (apb_pwdata[23:16] != 8'd0) & (apb_pwdata[31:24] != 8'd0);
  wire timing2_ok = (apb_pwdata[7:0] != 8'd0) & (apb_pwdata[15:8] != 8'd0)
                  & (apb_pwdata[31:16] != 16'd0);
  wire refresh_ok = apb_pwdata[15:8] != 8'd0;

  wire range_ok = ~(hit_density & ~density_ok) & ~(hit_timing0 & ~timing0_ok)
                & ~(hit_timing1 & ~timing1_ok) & ~(hit_timing2 & ~timing2_ok)
                & ~(hit_refresh & ~refresh_ok);

  // registers held on apb_clk
  reg  [2:0]  density_col;
  reg  [4:0]  density_row;
  reg  [5:0]  density_bank;
  reg  [31:0] timing0;
  reg  [31:0] timing1;
  reg  [31:0] timing2;
  reg  [15:0] refresh_interval;
  reg         refresh_enable;
  reg  [4:0]  config_load;
  wire        timing0_clk;
  wire        timing1_clk;
  wire        timing2_clk;

  wire [31:0] density_value = {10'd0, density_bank, 3'd0, density_row, 5'd0, density_col};
  wire [31:0] refresh_value = {15'd0, refresh_enable, refresh_interval};

  always @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      density_col <= 3'd5;
      density_row <= 5'd14;
      density_bank <= 6'd10;
    end else if (config_load[0]) begin
      density_col <= transfer_data[2:0];
      density_row <= transfer_data[12:8];
      density_bank <= transfer_data[21:16];
    end
  end

  clock_gate u_timing0_gate (
    .clk       (apb_clk),
    .enable    (config_load[1] | ~apb_rst_n),
    .scan_en   (scan_en),
    .gated_clk (timing0_clk)
  );

  always @(posedge timing0_clk) begin
    if (!apb_rst_n)
      timing0 <= {8'd9, 8'd13, 8'd13, 8'd13};
    else
      timing0 <= transfer_data;
  end

  clock_gate u_timing1_gate (
    .clk       (apb_clk),
    .enable    (config_load[2] | ~apb_rst_n),
    .scan_en   (scan_en),
    .gated_clk (timing1_clk)
  );

  always @(posedge timing1_clk) begin
    if (!apb_rst_n)
      timing1 <= {8'd7, 8'd14, 8'd43, 8'd30};
    else
      timing1 <= transfer_data;
  end

  clock_gate u_timing2_gate (
    .clk       (apb_clk),
    .enable    (config_load[3] | ~apb_rst_n),
    .scan_en   (scan_en),
    .gated_clk (timing2_clk)
  );

  always @(posedge timing2_clk) begin
    if (!apb_rst_n)
      timing2 <= {16'd144, 8'd4, 8'd7};
    else
      timing2 <= transfer_data;
  end

  always @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      refresh_interval <= 16'd3510;
      refresh_enable <= 1'b1;
    end else if (config_load[4]) begin
      refresh_interval <= transfer_data[15:0];
      refresh_enable <= transfer_data[16];
    end
  end

  reg [31:0] config_value;

  always @(*) begin
    case (access_target)
      TARGET_DENSITY: config_value = density_value;
      TARGET_TIMING0: config_value = timing0;
      TARGET_TIMING1: config_value = timing1;
      TARGET_TIMING2: config_value = timing2;
      default:        config_value = refresh_value;
    endcase
  end

  // resend order
  reg  [2:0]  resend_index;
  reg  [31:0] resend_value;

  always @(*) begin
    case (resend_index)
      3'd0:    resend_value = density_value;
      3'd1:    resend_value = timing0;
      3'd2:    resend_value = timing1;
      3'd3:    resend_value = timing2;
      default: resend_value = refresh_value;
    endcase
  end

  // transfer control
  reg  [1:0]  state;
  reg         ready_out;
  reg         error_out;
  reg  [31:0] read_out;

  wire access = apb_psel & apb_penable & ~ready_out & (state == STATE_IDLE);
  wire local_write = apb_pwrite & hit_config & range_ok;
  wire needs_core = hit_core | local_write;
  wire channel_free = transfer_idle & core_ready & (config_load == 5'd0);

  wire resend_begin = (state == STATE_IDLE) & resend_seen & channel_free;
  wire access_now = access & ~resend_begin & (~needs_core | ~core_ready);
  wire access_send = access & ~resend_begin & needs_core & channel_free;
  wire resend_send = (state == STATE_RESEND_GAP) & transfer_idle & core_ready;

  always @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      state <= STATE_IDLE;
      resend_index <= 3'd0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (resend_begin) begin
            state <= STATE_RESEND_GAP;
            resend_index <= 3'd0;
          end else if (access_send) begin
            state <= STATE_ACCESS;
          end
        end

        STATE_ACCESS: begin
          if (transfer_done | transfer_cancel)
            state <= STATE_IDLE;
        end

        STATE_RESEND: begin
          if (transfer_cancel | (transfer_done & (resend_index == 3'd4))) begin
            state <= STATE_IDLE;
          end else if (transfer_done) begin
            state <= STATE_RESEND_GAP;
            resend_index <= resend_index + 3'd1;
          end
        end

        default: begin
          if (~core_ready)
            state <= STATE_IDLE;
          else if (resend_send)
            state <= STATE_RESEND;
        end
      endcase
    end
  end

  assign transfer_start = access_send | resend_send;

  always @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      config_load <= 5'd0;
    end else begin
      config_load[0] <= (access_now | access_send) & local_write & hit_density;
      config_load[1] <= (access_now | access_send) & local_write & hit_timing0;
      config_load[2] <= (access_now | access_send) & local_write & hit_timing1;
      config_load[3] <= (access_now | access_send) & local_write & hit_timing2;
      config_load[4] <= (access_now | access_send) & local_write & hit_refresh;
    end
  end

  // held transfer contents are not reset, because the core side may still be
  // serving a request that an APB reset has just abandoned
  always @(posedge apb_clk) begin
    if (resend_send) begin
      transfer_target <= {1'b0, resend_index};
      transfer_write <= 1'b1;
      transfer_data <= resend_value;
    end else if (access_now | access_send) begin
      transfer_target <= access_target;
      transfer_write <= apb_pwrite;
      transfer_data <= apb_pwdata;
    end
  end

  // response
  always @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      ready_out <= 1'b0;
      error_out <= 1'b0;
      read_out <= 32'd0;
    end else begin
      ready_out <= 1'b0;
      error_out <= 1'b0;
      read_out <= 32'd0;

      if (access_now) begin
        ready_out <= 1'b1;
        error_out <= ~hit_any | (apb_pwrite & ~range_ok) | hit_core;
        if (~apb_pwrite & hit_id)
          read_out <= 32'h5643_0001;
        else if (~apb_pwrite & hit_config)
          read_out <= config_value;
      end else if ((state == STATE_ACCESS) & transfer_done) begin
        ready_out <= 1'b1;
        if (~transfer_write)
          read_out <= core_read_data;
      end else if ((state == STATE_ACCESS) & transfer_cancel) begin
        ready_out <= 1'b1;
        error_out <= transfer_target >= TARGET_STATUS;
      end
    end
  end

  assign apb_pready = ready_out;
  assign apb_pslverr = error_out;
  assign apb_prdata = read_out;

endmodule
