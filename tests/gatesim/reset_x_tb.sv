`timescale 1ns/1ps
module reset_x_tb;

  parameter integer RESET_APB_CYCLES = 16;
  parameter integer WINDOW_CORE_CYCLES = 3000;

  reg core_clk = 0;
  reg apb_clk = 0;
  reg core_rst_n = 0;
  reg apb_rst_n = 0;

  wire         sw_req_ready;
  wire         sw_req_unlock_ready;
  wire         sw_rsp_valid;
  wire [127:0] sw_rsp_flit;
  wire [2:0]   phy_cmd_code;
  wire [3:0]   phy_cmd_bank;
  wire [15:0]  phy_cmd_addr;
  wire         phy_wr_valid;
  wire [143:0] phy_wr_data;
  wire [31:0]  apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire [7:0]   scan_out;

  // clocks
  always #0.5555 core_clk = ~core_clk;
  initial begin
    #2.7;
    forever #5 apb_clk = ~apb_clk;
  end

  // functional mode, idle inputs
  vault_ctrl dut (
    .core_clk (core_clk), .core_rst_n (core_rst_n), .apb_clk (apb_clk), .apb_rst_n (apb_rst_n),
    .scan_en (1'b0), .scan_mode (1'b0), .scan_in (8'd0), .scan_out (scan_out),
    .sw_req_valid (1'b0), .sw_req_flit (128'd0), .sw_req_ready (sw_req_ready),
    .sw_req_unlock_valid (1'b0), .sw_req_unlock_flit (128'd0), .sw_req_unlock_ready (sw_req_unlock_ready),
    .sw_rsp_valid (sw_rsp_valid), .sw_rsp_flit (sw_rsp_flit), .sw_rsp_credit (1'b0),
    .phy_cmd_code (phy_cmd_code), .phy_cmd_bank (phy_cmd_bank), .phy_cmd_addr (phy_cmd_addr),
    .phy_wr_valid (phy_wr_valid), .phy_wr_data (phy_wr_data),
    .phy_rd_valid (1'b0), .phy_rd_data (144'd0),
    .apb_psel (1'b0), .apb_penable (1'b0), .apb_pwrite (1'b0), .apb_paddr (12'd0),
    .apb_pwdata (32'd0), .apb_prdata (apb_prdata), .apb_pready (apb_pready), .apb_pslverr (apb_pslverr)
  );

  // control outputs, in print order
  localparam integer CONTROLS = 8;
  wire [17:0] control = {sw_req_ready, sw_req_unlock_ready, sw_rsp_valid, phy_cmd_code,
                         phy_wr_valid, apb_pready, apb_pslverr, scan_out};
  reg [8*20-1:0] control_name [0:CONTROLS-1];
  integer control_width [0:CONTROLS-1];

  // qualified by a valid or by phy_cmd_code, reported only
  localparam integer QUALIFIED = 5;
  reg [8*20-1:0] qualified_name [0:QUALIFIED-1];

  reg window = 0;
  integer samples = 0;
  integer unknown_samples [0:CONTROLS-1];
  real first_unknown [0:CONTROLS-1];
  integer qualified_unknown [0:QUALIFIED-1];
  integer ready_cycle = -1;
  integer core_cycles = 0;
  integer i, j, k;
  reg bad;

  function automatic is_known(input [143:0] value, input integer bits);
    integer k;
    begin
      is_known = 1;
      for (k = 0; k < bits; k = k + 1)
        if (value[k] !== 1'b0 && value[k] !== 1'b1)
          is_known = 0;
    end
  endfunction

  function automatic [7:0] control_value(input integer index);
    case (index)
      0: control_value = sw_req_ready;
      1: control_value = sw_req_unlock_ready;
      2: control_value = sw_rsp_valid;
      3: control_value = phy_cmd_code;
      4: control_value = phy_wr_valid;
      5: control_value = apb_pready;
      6: control_value = apb_pslverr;
      default: control_value = scan_out;
    endcase
  endfunction

  function automatic [143:0] qualified_value(input integer index);
    case (index)
      0: qualified_value = phy_cmd_bank;
      1: qualified_value = phy_cmd_addr;
      2: qualified_value = sw_rsp_flit;
      3: qualified_value = phy_wr_data;
      default: qualified_value = apb_prdata;
    endcase
  endfunction

  initial begin
    control_name[0] = "sw_req_ready";        control_width[0] = 1;
    control_name[1] = "sw_req_unlock_ready"; control_width[1] = 1;
    control_name[2] = "sw_rsp_valid";        control_width[2] = 1;
    control_name[3] = "phy_cmd_code";        control_width[3] = 3;
    control_name[4] = "phy_wr_valid";        control_width[4] = 1;
    control_name[5] = "apb_pready";          control_width[5] = 1;
    control_name[6] = "apb_pslverr";         control_width[6] = 1;
    control_name[7] = "scan_out";            control_width[7] = 8;
    qualified_name[0] = "phy_cmd_bank";
    qualified_name[1] = "phy_cmd_addr";
    qualified_name[2] = "sw_rsp_flit";
    qualified_name[3] = "phy_wr_data";
    qualified_name[4] = "apb_prdata";
    for (i = 0; i < CONTROLS; i = i + 1) begin
      unknown_samples[i] = 0;
      first_unknown[i] = -1.0;
    end
    for (i = 0; i < QUALIFIED; i = i + 1)
      qualified_unknown[i] = 0;
  end

  // every change and every clock edge inside the window
  always @(control or posedge core_clk or posedge apb_clk or negedge core_clk) begin
    if (window) begin
      samples = samples + 1;
      for (j = 0; j < CONTROLS; j = j + 1)
        if (!is_known(control_value(j), control_width[j])) begin
          if (unknown_samples[j] == 0)
            first_unknown[j] = $realtime;
          unknown_samples[j] = unknown_samples[j] + 1;
        end
    end
  end

  always @(posedge core_clk) begin
    if (window) begin
      core_cycles = core_cycles + 1;
      if (ready_cycle < 0 && sw_req_ready === 1'b1)
        ready_cycle = core_cycles;
      for (k = 0; k < QUALIFIED; k = k + 1)
        if (!is_known(qualified_value(k), 144))
          qualified_unknown[k] = qualified_unknown[k] + 1;
    end
  end

  // reset, release off the clock edges, window
  initial begin
    repeat (RESET_APB_CYCLES) @(posedge apb_clk);
    #3.3 core_rst_n = 1;
    #1.7 apb_rst_n = 1;
    window = 1;
    repeat (WINDOW_CORE_CYCLES) @(posedge core_clk);
    #0.3;
    window = 0;

    bad = 0;
    for (i = 0; i < CONTROLS; i = i + 1) begin
      if (!is_known(control_value(i), control_width[i]) || unknown_samples[i] != 0)
        bad = 1;
      $display("control %0s width %0d final %b unknown_samples %0d first_unknown_ns %0.3f",
               control_name[i], control_width[i], control_value(i), unknown_samples[i], first_unknown[i]);
    end
    for (i = 0; i < QUALIFIED; i = i + 1)
      $display("qualified %0s unknown_cycles %0d of %0d", qualified_name[i], qualified_unknown[i], core_cycles);
    $display("window core_cycles %0d samples %0d sw_req_ready_cycle %0d", core_cycles, samples, ready_cycle);
    $display("reset_x_tb: %s", bad ? "UNKNOWN CONTROL OUTPUT" : "all control outputs known");
    $finish;
  end

endmodule
