source /opt/signoff/sdc.tcl

set shift_period 10000
set port_share 0.4

# clocks
create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name apb_clk -period $shift_period [get_ports apb_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# shift mode: the scan logic is on
set_case_analysis 1 [get_ports scan_mode]
# scan_en is not held at 1 here, though it is 1 while the chains shift: the kit's clock gate gives its
# clock-to-gated-clock rise only by an arc without a condition, beside conditional fall arcs, and with
# scan_en held at 1 the condition of one of those is true, so the timer drops the unconditional arc and
# passes no rising edge through any clock gate. On run 26's final database 9,357 of 17,017 register
# clock pins then had no rising clock in this mode, and their chain hops were not timed. With scan_en
# free (an input on core_clk like the others) every clock gate passes its edges, and this mode times the
# scan and the functional paths alike at the shift period.

# on-chip variation
set_timing_derate -cell_delay -early 0.95
set_timing_derate -cell_delay -late 1.05
set_timing_derate -net_delay -early 0.95
set_timing_derate -net_delay -late 1.05
# the register files have a typical view only, so they carry twice the derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
# same reason as above, late side
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 6 [get_ports {sw_req_ready sw_req_unlock_ready sw_rsp_valid sw_rsp_flit[*]}]
set_load 3 [get_ports {phy_cmd_code[*] phy_cmd_bank[*] phy_cmd_addr[*] phy_wr_valid phy_wr_data[*]}]
set_load 4 [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[*]}]

set core_side [at_mean_arrival core_clk]
set apb_side [at_mean_arrival apb_clk]
set port_delay [expr {$port_share * $shift_period}]

# every port on its own clock, 40% of the period in and out
set core_inputs [get_ports {sw_req_valid sw_req_flit[*] sw_req_unlock_valid sw_req_unlock_flit[*] sw_rsp_credit
  phy_rd_valid phy_rd_data[*] scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {sw_req_ready sw_req_unlock_ready sw_rsp_valid sw_rsp_flit[*]
  phy_cmd_code[*] phy_cmd_bank[*] phy_cmd_addr[*] phy_wr_valid phy_wr_data[*]
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_in[7]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[7]}]
set_input_delay {*}$core_side -max $port_delay $core_inputs
set_input_delay {*}$core_side -min 0 $core_inputs
set_output_delay {*}$core_side -max $port_delay $core_outputs
set_output_delay {*}$core_side -min 0 $core_outputs
set_input_delay {*}$apb_side -max $port_delay $apb_inputs
set_input_delay {*}$apb_side -min 0 $apb_inputs
set_output_delay {*}$apb_side -max $port_delay $apb_outputs
set_output_delay {*}$apb_side -min 0 $apb_outputs

# resets
set_input_delay {*}$core_side -max $port_delay [get_ports core_rst_n]
set_input_delay {*}$core_side -min 0 [get_ports core_rst_n]
set_input_delay {*}$apb_side -max $port_delay [get_ports apb_rst_n]
set_input_delay {*}$apb_side -min 0 [get_ports apb_rst_n]
# core_rst_n stays asynchronous in shift and enters a two-flop synchronizer through D; bounded by one period
set_max_delay $shift_period -ignore_clock_latency -from [get_ports core_rst_n]
# the synchronizer resolves metastability, so the reset has no hold relation
set_false_path -hold -from [get_ports core_rst_n]
# apb_rst_n, the same as core_rst_n
set_max_delay $shift_period -ignore_clock_latency -from [get_ports apb_rst_n]
# same reason as for core_rst_n
set_false_path -hold -from [get_ports apb_rst_n]

# crossings
# the clocks stay asynchronous in shift; the handshake data is held until acknowledged, so one destination period bounds it
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
# the handshake holds the data, so there is no hold relation between the clocks
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
# status returns to apb_clk by the same handshake
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
# same reason as the configuration crossing
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
