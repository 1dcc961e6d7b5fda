module core_regs (
  input          clk,
  input          rst_n,
  input          scan_en,

  // register transfer from the APB side, held until acknowledged
  input          transfer_valid,
  input          transfer_ready,
  input  [3:0]   transfer_target,
  input          transfer_write,
  input  [31:0]  transfer_data,
  output [31:0]  read_data,
  output         resend_request,

  // configuration copy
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

  // status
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

  wire write = transfer_valid & transfer_write;

  // configuration loads
  // the copy is written one cycle after the transfer is served, so that each
  // clock gate has a registered enable. The APB side still holds the data then.
  reg [4:0] cfg_load;
  reg [4:0] cfg_received;
  reg       loaded;
  reg       resend;

  always @(posedge clk) begin
    if (!rst_n) begin
      cfg_load <= 5'b0;
      cfg_received <= 5'b0;
      loaded <= 1'b0;
      resend <= 1'b0;
    end else begin
      cfg_load[0] <= write & (transfer_target == TARGET_DENSITY);
      cfg_load[1] <= write & (transfer_target == TARGET_TIMING0);
      cfg_load[2] <= write & (transfer_target == TARGET_TIMING1);
      cfg_load[3] <= write & (transfer_target == TARGET_TIMING2);
      cfg_load[4] <= write & (transfer_target == TARGET_REFRESH);
      cfg_received <= cfg_received | cfg_load;
      loaded <= &cfg_received;
      resend <= transfer_ready & ~&cfg_received;
    end
  end

  assign cfg_loaded = loaded;
  assign resend_request = resend;

  // configuration copy
  reg  [2:0]  density_col;
  reg  [4:0]  density_row;
  reg  [5:0]  density_bank;
  reg  [31:0] timing0;
  reg  [31:0] timing1;
  reg  [31:0] timing2;
  reg  [15:0] refresh_interval;
  reg         refresh_enable;
  wire        timing0_clk;
  wire        timing1_clk;
  wire        timing2_clk;

  always @(posedge clk) begin
    if (!rst_n) begin
      density_col <= 3'd5;
      density_row <= 5'd14;
      density_bank <= 6'd10;
    end else if (cfg_load[0]) begin
      density_col <= transfer_data[2:0];
      density_row <= transfer_data[12:8];
      density_bank <= transfer_data[21:16];
    end
  end

  clock_gate u_timing0_gate (
    .clk       (clk),
    .enable    (cfg_load[1] | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (timing0_clk)
  );

  always @(posedge timing0_clk) begin
    if (!rst_n)
      timing0 <= {8'd9, 8'd13, 8'd13, 8'd13};
    else
      timing0 <= transfer_data;
  end

  clock_gate u_timing1_gate (
    .clk       (clk),
    .enable    (cfg_load[2] | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (timing1_clk)
  );

  always @(posedge timing1_clk) begin
    if (!rst_n)
      timing1 <= {8'd7, 8'd14, 8'd43, 8'd30};
    else
      timing1 <= transfer_data;
  end

  clock_gate u_timing2_gate (
    .clk       (clk),
    .enable    (cfg_load[3] | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (timing2_clk)
  );

  always @(posedge timing2_clk) begin
    if (!rst_n)
      timing2 <= {16'd144, 8'd4, 8'd7};
    else
      timing2 <= transfer_data;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      refresh_interval <= 16'd3510;
      refresh_enable <= 1'b1;
    end else if (cfg_load[4]) begin
      refresh_interval <= transfer_data[15:0];
      refresh_enable <= transfer_data[16];
    end
  end

  assign cfg_col_bits = density_col;
  assign cfg_row_bits = density_row;
  assign cfg_bank_lsb = density_bank;
  assign cfg_trcd = timing0[7:0];
  assign cfg_trp = timing0[15:8];
  assign cfg_rl = timing0[23:16];
  assign cfg_wl = timing0[31:24];
  assign cfg_tras = timing1[7:0];
  assign cfg_trc = timing1[15:8];
  assign cfg_twr = timing1[23:16];
  assign cfg_twtr = timing1[31:24];
  assign cfg_trtp = timing2[7:0];
  assign cfg_trrd = timing2[15:8];
  assign cfg_trfc = timing2[31:16];
  assign cfg_trefi = refresh_interval;
  assign cfg_refresh_en = refresh_enable;

  // credit load
  reg       credit_load;
  reg [7:0] credit_value;

  always @(posedge clk) begin
    if (!rst_n)
      credit_load <= 1'b0;
    else
      credit_load <= write & (transfer_target == TARGET_CREDIT);
  end

  always @(posedge clk) begin
    if (!rst_n)
      credit_value <= 8'd0;
    else if (write & (transfer_target == TARGET_CREDIT))
      credit_value <= transfer_data[7:0];
  end

  assign credit_load_valid = credit_load;
  assign credit_load_value = credit_value;

  // error counters, saturating
  reg  [31:0] ecc_corrected;
  reg  [31:0] ecc_uncorrectable;
  wire [32:0] corrected_sum = {1'b0, ecc_corrected} + {31'b0, ecc_corrected_inc};
  wire [32:0] uncorrectable_sum = {1'b0, ecc_uncorrectable} + {31'b0, ecc_uncorrectable_inc};

  always @(posedge clk) begin
    if (!rst_n)
      ecc_corrected <= 32'd0;
    else if (write & (transfer_target == TARGET_ECC_CORRECTED))
      ecc_corrected <= {30'd0, ecc_corrected_inc};
    else if (corrected_sum[32])
      ecc_corrected <= 32'hffff_ffff;
    else
      ecc_corrected <= corrected_sum[31:0];
  end

  always @(posedge clk) begin
    if (!rst_n)
      ecc_uncorrectable <= 32'd0;
    else if (write & (transfer_target == TARGET_ECC_UNCORRECTABLE))
      ecc_uncorrectable <= {30'd0, ecc_uncorrectable_inc};
    else if (uncorrectable_sum[32])
      ecc_uncorrectable <= 32'hffff_ffff;
    else
      ecc_uncorrectable <= uncorrectable_sum[31:0];
  end

  reg [29:0] error_address;

  always @(posedge clk) begin
    if (!rst_n)
      error_address <= 30'd0;
    else if (ecc_error_valid)
      error_address <= ecc_error_granule;
  end

  // read data, held while the acknowledge is up
  reg [31:0] read_value;
  reg [31:0] read_hold;

  always @(*) begin
    case (transfer_target)
      TARGET_STATUS:            read_value = {30'd0, credits_loaded, init_done};
      TARGET_CREDIT:            read_value = {24'd0, credits};
      TARGET_ECC_CORRECTED:     read_value = ecc_corrected;
      TARGET_ECC_UNCORRECTABLE: read_value = ecc_uncorrectable;
      TARGET_ERROR_ADDRESS:     read_value = {2'd0, error_address};
      TARGET_LOCK_STATUS:       read_value = {18'd0, lock_sw_held, 2'd0, lock_entries_used};
      default:                  read_value = 32'd0;
    endcase
  end

  always @(posedge clk) begin
    if (transfer_valid)
      read_hold <= read_value;
  end

  assign read_data = read_hold;

endmodule
